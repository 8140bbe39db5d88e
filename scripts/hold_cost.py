#!/usr/bin/env python3
"""Cost of the hold repair on a final layout: count, area and workload power of the hold buffers.

Hold buffers are the cells that the flow's hold repair inserts (instances named holdN, and port_holdN in front of
the ring inputs) and the delay cells (HB*) that it sizes cells into. The spare cells' delay cells, told by their
prefix, are no hold repair and are left out. The count and area come from the final DEF and the kit's LEF sizes, the power
from the sign-off power run's table of instances (workload activity, typical corner). Any file that is
missing, a row that does not parse, or a layout without hold buffers stops the report with an error.
"""

import argparse
import csv
import gzip
import re
import sys
from pathlib import Path


def fail(message):
    print(f"hold-cost: FAIL: {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        macro = None
        with opener(path, "rt") as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
    if not sizes:
        fail("the LEF files give no cell sizes")
    return sizes


def def_components(path):
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
    if not components:
        fail(f"{path} has no COMPONENTS section")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--lef", required=True, nargs="+", type=Path)
    parser.add_argument("--power", required=True, type=Path, help="the sign-off power run's instances.tsv")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    arguments = parser.parse_args()

    for path in [arguments.layout, arguments.power, *arguments.lef]:
        if not path.is_file():
            fail(f"cannot read {path}")

    sizes = lef_sizes(arguments.lef)
    components = def_components(arguments.layout)
    inserted = {name for name, cell in components.items() if re.fullmatch(r"(port_)?hold\d+", name)}
    delay_cells = {name for name, cell in components.items()
                   if cell.startswith("HB") and not name.startswith(arguments.spare_prefix)}
    buffers = inserted | delay_cells
    if not buffers:
        fail(f"{arguments.layout} has no hold buffer")
    missing = sorted({components[name] for name in buffers} - set(sizes))
    if missing:
        fail(f"the LEF files give no size for {', '.join(missing)}")
    area = sum(sizes[components[name]] for name in buffers)
    # Cell area as the flow counts it: no macros, fillers, decaps or taps
    skipped = ("fakeram", "fakeregfile", "DECAP", "FILLER", "TAPCELL")
    cell_area = sum(sizes.get(cell, 0.0) for cell in components.values() if not cell.startswith(skipped))

    total = 0.0
    hold = 0.0
    seen = set()
    with open(arguments.power) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        wanted = {"instance", "cell", "total_w"}
        lacking = sorted(wanted - set(reader.fieldnames or []))
        if lacking:
            fail(f"{arguments.power} lacks the columns {', '.join(lacking)}")
        for number, row in enumerate(reader, start=2):
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{arguments.power} line {number} does not parse")
            total += power
            name = row["instance"].replace("\\", "")
            if name in buffers:
                hold += power
                seen.add(name)
    absent = buffers - seen
    if absent:
        fail(f"{len(absent)} hold buffers of the layout are not in {arguments.power}, such as {sorted(absent)[0]}")

    lines = [
        f"# Hold repair cost of {arguments.label}; written by scripts/hold_cost.py",
        "figure,value",
        f"hold_buffers_inserted,{len(inserted)}",
        f"delay_cells,{len(delay_cells)}",
        f"hold_buffers_all,{len(buffers)}",
        f"hold_buffer_area_um2,{area:.1f}",
        f"hold_buffer_area_pct_of_cells,{100 * area / cell_area:.2f}",
        f"hold_buffer_power_mw,{1e3 * hold:.3f}",
        f"instance_power_mw,{1e3 * total:.3f}",
        f"hold_buffer_power_pct,{100 * hold / total:.2f}",
    ]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"hold-cost: {len(buffers)} hold buffers ({len(inserted)} inserted, {len(delay_cells)} delay cells), "
          f"{area:.1f} um2 ({100 * area / cell_area:.2f}% of cell area), {1e3 * hold:.3f} mW of "
          f"{1e3 * total:.3f} mW ({100 * hold / total:.2f}%)")


if __name__ == "__main__":
    main()
