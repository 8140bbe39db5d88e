# Tests of the force_raw change to the reference model

import importlib.util
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_force_raw  # noqa: E402

CASES_DIR = gen_force_raw.DEFAULT_OUT
BASE_MODEL = gen_force_raw.ROOT / "model" / "txc_model.py"


@pytest.fixture(scope="module")
def patched(tmp_path_factory):
    print("applying the model's change to a copy of model/")
    return gen_force_raw.patched_model(tmp_path_factory.mktemp("patched"))


@pytest.fixture(scope="module")
def base():
    spec = importlib.util.spec_from_file_location("base_txc_model", BASE_MODEL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Independent raw record: palette in order of first appearance, k bits an index, least significant first

def slow_raw_record(x, y, pixels):
    colors = list(dict.fromkeys(pixels))
    count = len(colors)
    levels = (count - 1).bit_length()
    padded = colors + [0] * (count % 2)
    palette_words = [padded[i] | padded[i + 1] << 32 for i in range(0, len(padded), 2)]
    payload = "".join(format(colors.index(p), f"0{levels}b")[::-1] for p in pixels) if levels else ""
    payload_words = [int(payload[i:i + 64][::-1], 2) for i in range(0, len(payload), 64)]
    header = x | y << 12 | count << 24 | len(payload_words) << 32
    return [header] + palette_words + payload_words


def random_blocks(generator, seed, per_count):
    rng = random.Random(seed)
    blocks = []
    for count in range(1, 9):
        for number in range(per_count):
            place = (rng.randrange(4096), rng.randrange(4096))
            style = ("text", "noise", "sparse")[number % 3]
            blocks.append(generator.kept_block(rng, place, count, style))
    return blocks


# FORCE_RAW at 0

def test_default_is_the_base_model(patched, base):
    model, generator = patched
    blocks = random_blocks(generator, 31, 12)
    blocks += [generator.rejected_block(random.Random(count), 7, 9, count) for count in (9, 40, 256)]
    for block in blocks:
        expected = base.encode_block(block.x, block.y, block.pixels).words
        assert model.encode_block(block.x, block.y, block.pixels).words == expected, block.label
        assert model.encode_block(block.x, block.y, block.pixels, force_raw=False).words == expected
    print(f"{len(blocks)} blocks give the base model's records with FORCE_RAW at 0")


# FORCE_RAW at 1

def test_forced_record_fields(patched):
    model, generator = patched
    blocks = random_blocks(generator, 47, 15)
    changed = 0
    for block in blocks:
        normal = model.encode_block(block.x, block.y, block.pixels)
        forced = model.encode_block(block.x, block.y, block.pixels, force_raw=True)
        header = forced.words[0]
        levels = model.levels_for(normal.colors)
        palette_words = (normal.colors + 1) // 2

        # header: format 0, W = R, coded bit count 0, the rest as without the bit
        assert header & 0xFFFFFF == model.coordinates(block.x, block.y)
        assert (header >> 24) & 0xF == normal.colors
        assert (header >> 28) & 1 == 0
        assert (header >> 32) & 0xFF == 4 * levels
        assert (header >> 40) & 0x3FF == 0
        assert (header >> 29) & 0x7 == 0 and header >> 50 == 0
        assert forced.dest == 0 and not forced.coded

        # palette and raw payload unchanged
        assert forced.words[1:1 + palette_words] == normal.words[1:1 + palette_words]
        raw = model.pack_bits(model.raw_bits(model.index_map(block.pixels, model.palette_of(block.pixels)), levels))
        assert forced.words[1 + palette_words:] == raw
        assert len(forced.words) == 1 + palette_words + 4 * levels <= 17

        # a record that is raw anyway does not change, and the lane still codes the block
        if not normal.coded:
            assert forced.words == normal.words, block.label
        else:
            changed += 1
        assert forced.coded_bits == normal.coded_bits and forced.decisions == normal.decisions
    assert 0 < changed < len(blocks)
    print(f"{len(blocks)} forced records checked, {changed} differ from the record without the bit")


def test_forced_record_against_slow_assembly(patched):
    model, generator = patched
    for block in random_blocks(generator, 53, 6):
        forced = model.encode_block(block.x, block.y, block.pixels, force_raw=True)
        assert forced.words == slow_raw_record(block.x, block.y, block.pixels), block.label


def test_forced_records_decode_to_their_blocks(patched):
    model, generator = patched
    blocks = random_blocks(generator, 59, 20)
    for block in blocks:
        forced = model.encode_block(block.x, block.y, block.pixels, force_raw=True)
        decoded = model.decode_record(forced.words)
        assert decoded.pixels == block.pixels, block.label
        assert (decoded.x, decoded.y, decoded.rejected, decoded.coded) == (block.x, block.y, False, False)
        assert decoded.palette == model.palette_of(block.pixels)
        assert decoded.bits_read == 0
    print(f"{len(blocks)} forced records decoded back to their blocks")


def test_one_color_and_rejected_records_unchanged(patched):
    model, generator = patched
    one_color = model.encode_block(3, 4, [0x12345678] * 256, force_raw=True)
    assert one_color.words == [(4 << 12) | 3 | (1 << 24), 0x12345678]
    for count in (9, 10, 100, 256):
        block = generator.rejected_block(random.Random(count), 4095, 17, count)
        normal = model.encode_block(block.x, block.y, block.pixels)
        forced = model.encode_block(block.x, block.y, block.pixels, force_raw=True)
        assert forced.words == normal.words and forced.dest == 1 and len(forced.words) == 129
        assert model.decode_record(forced.words).pixels == block.pixels


def test_coded_boundary_forced_raw(patched):
    model, generator = patched

    # a block whose coded payload is one word shorter than raw, so that only the bit makes it raw
    rng = random.Random(5)
    found = 0
    for _ in range(600):
        block = generator.noise_block(rng, 1, 2, rng.choice((2, 3, 5)), density=rng.uniform(0.05, 0.6))
        normal = model.encode_block(block.x, block.y, block.pixels)
        if not normal.coded or (normal.coded_bits + 63) // 64 != normal.raw_words - 1:
            continue
        forced = model.encode_block(block.x, block.y, block.pixels, force_raw=True)
        assert (forced.words[0] >> 32) & 0xFF == normal.raw_words
        assert model.decode_record(forced.words).pixels == block.pixels
        found += 1
    assert found > 0
    print(f"{found} blocks coded one word shorter than raw, each forced raw")


def test_forced_record_with_coded_header_is_caught(patched):
    model, generator = patched
    block = generator.text_block(random.Random(3), 5, 6, 8)
    forced = model.encode_block(block.x, block.y, block.pixels, force_raw=True)
    for change in (1 << 28, 200 << 40, 1 << 32):
        words = list(forced.words)
        words[0] ^= change
        with pytest.raises(model.RecordError):
            model.decode_record(words)


# Vectors

@pytest.fixture(scope="module")
def fresh_cases(patched, tmp_path_factory):
    model, generator = patched
    directory = tmp_path_factory.mktemp("cases")
    gen_force_raw.write_all(directory, model, generator)
    return directory


def stored_names():
    names = []
    for name in gen_force_raw.CASES:
        names += [f"{name}.{suffix}" for suffix in ("in.hex", "out.hex", "count.hex", "raw.out.hex", "raw.count.hex")]
    return names + ["README.rst"]


@pytest.mark.parametrize("file_name", stored_names())
def test_vectors_are_current(file_name, fresh_cases):
    stored = CASES_DIR / file_name
    assert stored.exists(), f"{stored} is missing, run eco/force_raw/gen_force_raw.py"
    assert stored.read_text() == (fresh_cases / file_name).read_text(), \
        f"{stored} differs from the generator, run eco/force_raw/gen_force_raw.py"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def parse_records(words):
    records = []
    position = 0
    while words[position] != (1 << 64) - 1:
        descriptor = words[position]
        length = (descriptor >> 32) & 0xFF
        records.append((descriptor, words[position + 1:position + 1 + length]))
        position += 1 + length
    assert position == len(words) - 1
    return records


def parse_blocks(words):
    blocks = []
    position = 0
    while words[position] != (1 << 64) - 1:
        descriptor = words[position]
        sent = (descriptor >> 32) & 0xFF
        extra = (descriptor >> 48) & 0xFF if (descriptor >> 40) & 1 else 0
        blocks.append((descriptor, sent, words[position + 1:position + 1 + sent + extra]))
        position += 1 + sent + extra
    return blocks


@pytest.mark.parametrize("name", list(gen_force_raw.CASES))
def test_vectors_decode_to_their_blocks(name, patched):
    model, _ = patched
    blocks = [block for block in parse_blocks(read_hex(CASES_DIR / f"{name}.in.hex")) if block[1] == 128]
    coded = parse_records(read_hex(CASES_DIR / f"{name}.out.hex"))
    raw = parse_records(read_hex(CASES_DIR / f"{name}.raw.out.hex"))
    assert len(blocks) == len(coded) == len(raw)

    differ = 0
    for (descriptor, _, beats), (coded_descriptor, coded_words), (raw_descriptor, raw_words) in \
            zip(blocks, coded, raw):
        pixels = model.beats_to_pixels(beats[:128])
        assert model.decode_record(coded_words).pixels == pixels
        decoded = model.decode_record(raw_words)
        assert decoded.pixels == pixels and not decoded.coded
        assert descriptor & 0xFFFFFF == coded_descriptor & 0xFFFFFF == raw_descriptor & 0xFFFFFF
        assert (raw_descriptor >> 40) & 1 == (coded_descriptor >> 40) & 1 == decoded.rejected
        differ += raw_words != coded_words

    # counters: only CODED_RECORDS changes
    coded_counters = read_hex(CASES_DIR / f"{name}.count.hex")
    raw_counters = read_hex(CASES_DIR / f"{name}.raw.count.hex")
    assert raw_counters[5] == 0 and coded_counters[5] == differ
    assert raw_counters[:5] == coded_counters[:5]
    print(f"{name}: {len(raw)} records decoded, {differ} differ with FORCE_RAW set")


def test_case_contents(patched):
    model, generator = patched
    mix = gen_force_raw.build_case("raw_mix", generator)
    counts = [len(model.palette_of(block.pixels)) for block in mix]
    assert set(range(1, 9)) <= set(counts) and sum(count > 8 for count in counts) >= 3
    records = gen_force_raw.expected_records(model, mix, False)
    kept = [record for record in records if not record.dest]
    assert sum(record.coded for record in kept) >= 8
    assert any(not record.coded and record.levels for record in kept)

    text = gen_force_raw.build_case("raw_text", generator)
    records = gen_force_raw.expected_records(model, text, False)
    assert len(text) == 40 and all(record.colors == 8 and record.coded for record in records)
