diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -8,7 +8,10 @@
 The decisions are coded by the regular path of the H.264 CABAC encoder (ITU-T Recommendation H.264,
 clause 9.3.4.2), whose range and state transition tables are typed into the file. The model then
 flushes the coder, chooses the shorter of the coded and raw payloads and assembles the header, palette
-and payload words. A block with more than eight colors gives a rejected record.
+and payload words. A block with more than eight colors gives a rejected record. With ``force_raw=True``,
+the model encodes a block as the block does with ``CTRL.FORCE_RAW`` set (release 1.3): a kept block keeps
+its raw payload, with format 0 and a coded bit count of 0, while its palette and raw payload stay as they
+are.
 
 ``decode_record`` turns any record back into its block (palette, index map and pixels). It checks
 every header field, the palette order, the payload length and the end of the coded string, so you
@@ -73,5 +76,8 @@
        pixels of its input block, the counters agree with the records, and each case has the content
        that its name promises
 
+The tests of ``force_raw`` and the vectors of its extra testbench are kept with the metal-only change
+``force_raw`` in ``eco/force_raw/``.
+
 The ``lane_r1`` test also codes each block from the states that the previous block left behind and
 checks that the first 32 coded bits then differ, so a state leak between blocks shows in that case.
diff -ruN a/model/txc_model.py b/model/txc_model.py
--- a/model/txc_model.py
+++ b/model/txc_model.py
@@ -298,8 +298,8 @@
     return levels > 0 and coded_words < raw_words
 
 
-def encode_block(x, y, pixels, tables=H264_TABLES):
-    """Return the record of one complete block (kept or rejected)."""
+def encode_block(x, y, pixels, tables=H264_TABLES, force_raw=False):
+    """Return the record of one complete block (kept or rejected), with FORCE_RAW as force_raw."""
     assert len(pixels) == PIXELS
     palette = palette_of(pixels)
     if len(palette) > MAX_COLORS:
@@ -316,9 +316,10 @@
     palette_words = [(padded[2 * i + 1] << 32) | padded[2 * i] for i in range(len(padded) // 2)]
 
     # raw and coded payloads
+    # The block is coded also under FORCE_RAW, as the lane codes it, and only the raw payload is kept.
     raw = pack_bits(raw_bits(indices, levels))
     coded_bits = encode_indices(indices, levels, tables) if levels else []
-    coded = payload_is_coded(len(coded_bits), levels)
+    coded = payload_is_coded(len(coded_bits), levels) and not force_raw
     payload = pack_bits(coded_bits) if coded else raw
     bit_count = len(coded_bits) if coded else 0
 
