#!/usr/bin/env python3
# Requirement targets outside sign-off

import argparse
import re
import sys
from pathlib import Path

import spare_cells

SLVT_SHARE_MAX = 35.0
OUTLINE_TOLERANCE = 0.03
GROUPS = 4
GROUP_SPREAD_MAX = 5.0
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"targets: FAIL: {message}", flush=True)
    sys.exit(1)


def read_def(path):
    """Die box, cell masters and the through-bus pin positions of a DEF, in DEF units."""
    if not path.is_file():
        fail(f"no layout {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and components and pins):
        fail(f"{path} lacks its units, a rectangular die area, components or pins")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(2), re.M)
    if len(masters) != int(components.group(1)):
        fail(f"{path} declares {components.group(1)} components and holds {len(masters)}")
    bus = {"cap_in": [], "cap_out": []}
    for statement in components_split(pins.group(2)):
        name = statement.split()[0]
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        for prefix in bus:
            if name.startswith(prefix + "_"):
                if not placed:
                    fail(f"pin {name} is not placed in {path}")
                bus[prefix].append(int(placed.group(1)))
    scale = float(units.group(1))
    return [int(value) / scale for value in die.groups()], masters, {key: [x / scale for x in xs] for key, xs in bus.items()}


def components_split(section):
    return [part.strip() for part in re.split(r"^\s*-\s+", section, flags=re.M) if part.strip()]


def read_groups(path):
    """Flop count of each stagger group, and the chained flops, from the chain definition."""
    if not path.is_file():
        fail(f"no chain file {path}")
    counts = [0] * GROUPS
    chained = set()
    group = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain \d+ (\d+) scan_in\[\d+\] scan_out\[\d+\] \d+", line.strip())
        if header:
            group = int(header.group(1))
            if group >= GROUPS:
                fail(f"{path}:{number}: group {group}")
        elif group is not None and re.fullmatch(r"\S+", line.strip()):
            counts[group] += 1
            chained.add(line.strip())
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    return counts, chained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--unchained-flops", required=True, type=int, help="flops outside the chains, spares aside")
    parser.add_argument("--aspect", required=True, type=float, help="the design's outline ratio, width over height")
    parser.add_argument("--expect-miss", metavar="TARGET", help="pass only if this target is missed")
    arguments = parser.parse_args()
    print(f"targets: reading {arguments.layout} and {arguments.chains}", flush=True)
    die, masters, bus = read_def(arguments.layout)
    counts, chained = read_groups(arguments.chains)
    rows = []

    # Threshold mix of the standard cells, fill, decap and taps left out
    cells = [master for master in masters if KIT_CELL.search(master) and not PHYSICAL_CELLS.match(master)]
    if not cells:
        fail(f"no standard cells in {arguments.layout}")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    lvt = sum(1 for master in cells if master.endswith("_L"))
    share = 100.0 * slvt / len(cells)
    rows.append(("SLVT share", f"<= {SLVT_SHARE_MAX:g}% of cells",
                 f"{share:.1f}% ({slvt} of {len(cells)}, LVT {100.0 * lvt / len(cells):.1f}%)",
                 share <= SLVT_SHARE_MAX))

    # Outline ratio, with the long axis west to east along the through-bus
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    west = bus["cap_in"] and max(abs(x - die[0]) for x in bus["cap_in"]) < 1.0
    east = bus["cap_out"] and max(abs(x - die[2]) for x in bus["cap_out"]) < 1.0
    rows.append(("outline", f"{arguments.aspect:g}:1, long axis west-east",
                 f"{width:.2f} x {height:.2f} um, {ratio:.3f}:1, through-bus "
                 f"{'west to east' if west and east else 'not on the west and east edges'}",
                 abs(ratio - arguments.aspect) <= OUTLINE_TOLERANCE and width > height and bool(west and east)))

    # Flop counts of the stagger groups
    spread = 100.0 * (max(counts) - min(counts)) / max(counts) if max(counts) else 100.0
    rows.append(("stagger groups", f"flop counts within {GROUP_SPREAD_MAX:g}%",
                 f"{' / '.join(str(count) for count in counts)}, spread {spread:.1f}%",
                 spread <= GROUP_SPREAD_MAX))

    # Flops outside the chains: the phase counter, and the spare flops that no change has put to use
    try:
        instances, loads, _, _ = spare_cells.read_def(arguments.layout)
    except spare_cells.LayoutError as error:
        fail(str(error))
    spares, others = spare_cells.flops_outside_chains(instances, loads, chained, arguments.spare_prefix)
    rows.append(("flops outside the chains", f"{arguments.unchained_flops}, and unused spares",
                 f"{len(others)}{' (' + ', '.join(others[:3]) + ')' if others else ''}, "
                 f"and {len(spares)} unused spares",
                 len(others) == arguments.unchained_flops))

    # Print the table
    widths = [max(len(str(row[column])) for row in rows + [("target", "limit", "measured")]) for column in range(3)]
    print(f"{'target':<{widths[0]}}  {'limit':<{widths[1]}}  {'measured':<{widths[2]}}  result")
    for name, limit, measured, met in rows:
        print(f"{name:<{widths[0]}}  {limit:<{widths[1]}}  {measured:<{widths[2]}}  {'met' if met else 'MISSED'}")
    print("Starting utilization, chain balance and chain groups are held by the floorplan check, signal layers by "
          "sign-off's routing check, and the shift windows' IR drop by the shift-window IR check.")
    missed = [row[0] for row in rows if not row[3]]
    print(f"targets: {len(rows) - len(missed)} met, {len(missed)} missed", flush=True)

    if arguments.expect_miss:
        if arguments.expect_miss not in missed:
            fail(f"the bad input did not miss '{arguments.expect_miss}'")
        print(f"targets: the bad input missed '{arguments.expect_miss}' as expected")
        return
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
