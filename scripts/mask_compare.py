#!/usr/bin/env python3
"""Mask layers that differ between two GDS files."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"mask-compare: FAIL: {message}")
    sys.exit(1)


def say(message):
    print(f"mask-compare: {message}", flush=True)


def layer_names(path):
    """Layer names of the kit's layer properties, such as M3 for 30/0, by layer and datatype."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        words = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s+(\S+)", name)
        if match and words:
            purpose = "" if words.group(2) == "drawing" else f" {words.group(2).lower()}"
            names[(int(match.group(1)), int(match.group(2)))] = words.group(1) + purpose
    if not names:
        fail(f"{path} names no layers")
    return names


def read(path):
    if not Path(path).is_file():
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    if layout.top_cell() is None:
        fail(f"{path} has no single top cell")
    return layout


def cell_layers(layout, cell_index, cache):
    """Layers that a cell and its children draw on."""
    if cell_index in cache:
        return cache[cell_index]
    cell = layout.cell(cell_index)
    found = set()
    for layer in layout.layer_indexes():
        if not cell.shapes(layer).is_empty():
            info = layout.get_info(layer)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, child, cache)
    cache[cell_index] = found
    return found


def compare(base, changed):
    """Shapes and instances found in only one layout, counted by layer; returns (same, counts, cells)."""
    diff = db.LayoutDiff()
    counts = {}
    cells = set()
    where = {"layer": None, "cell": None}
    caches = ({}, {})

    def count(key, side):
        counts.setdefault(key, [0, 0])[side] += 1
        cells.add(where["cell"])

    def begin_cell(cell_a, cell_b):
        where["cell"] = cell_a.name if cell_a is not None else cell_b.name

    def begin_layer(layer, index_a, index_b):
        where["layer"] = (layer.layer, layer.datatype)

    def shape_only(side):
        return lambda *_: count(where["layer"], side)

    def instance_only(side):
        layout = base if side == 0 else changed

        def handler(instance, *_):
            for key in cell_layers(layout, instance.cell_index, caches[side]):
                count(key, side)
        return handler

    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    for kind in ("polygon", "path", "box", "edge", "text"):
        getattr(diff, f"on_{kind}_in_a_only").add(shape_only(0))
        getattr(diff, f"on_{kind}_in_b_only").add(shape_only(1))
    diff.on_instance_in_a_only += instance_only(0)
    diff.on_instance_in_b_only += instance_only(1)

    # Only a verbose comparison reports each difference
    same = diff.compare(base, changed, db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)
    return same, counts, cells


def main():
    parser = argparse.ArgumentParser(description="Mask layers that differ between two GDS files")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-shape", help="draw a box on this layer of the changed layout first")
    parser.add_argument("--expect", help="fail unless exactly this layer differs")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    say(f"reading {arguments.base} and {arguments.changed}")
    base = read(arguments.base)
    changed = read(arguments.changed)

    # Draw a test shape, for the check of a bad input
    if arguments.add_shape:
        numbers = [key for key, name in names.items() if name == arguments.add_shape]
        if not numbers:
            fail(f"no layer {arguments.add_shape}")
        layer = changed.layer(*numbers[0])
        box = changed.top_cell().bbox()
        changed.top_cell().shapes(layer).insert(db.Box(box.left, box.bottom, box.left + 100, box.bottom + 100))

    same, counts, cells = compare(base, changed)
    rows = sorted(counts.items())
    lines = [f"# Mask layers of {arguments.changed} that differ from {arguments.base}, written by "
             "scripts/mask_compare.py",
             "# layer gds only_in_base only_in_changed"]
    for (layer, datatype), (only_base, only_changed) in rows:
        name = names.get((layer, datatype), "unnamed")
        lines.append(f"{name.replace(' ', '_')} {layer}/{datatype} {only_base} {only_changed}")
    if same:
        lines.append("# no layer differs")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    changed_names = sorted({names.get(key, f"{key[0]}/{key[1]}") for key in counts})
    say(f"{len(counts)} layers differ ({', '.join(changed_names) or 'none'}), "
        f"in cells {', '.join(sorted(cells)) or '-'}")
    say(f"written to {arguments.out}")
    if arguments.expect is not None and changed_names != [arguments.expect]:
        fail(f"expected only {arguments.expect} to differ, found {', '.join(changed_names) or 'none'}")


if __name__ == "__main__":
    main()
