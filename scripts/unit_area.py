#!/usr/bin/env python3
"""Placed cell area of a layout by unit and by floorplan band.

Synthesis flattens the design, so only registers and a few named cells keep their unit's name. Every other cell
takes the unit that most of its neighbors have, over nets of at most MAX_FANOUT pins, repeated until no label
changes; a cell that no labelled cell reaches stays "unassigned". Clock and scan enable nets are left out, as
their fanout exceeds the bound. Taps and fill count as "taps and fill". Each band's density is the area of the
cells placed in it over its free area (the band less the macros in it and their halos).

usage: unit_area.py LAYOUT.def LEF... [--bands NAME:Y0:Y1 ...] [--halo UM] [--csv OUT.csv]
"""

import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

MAX_FANOUT = 16

# Units in the order of the data flow; the first pattern that a name matches wins
UNITS = [
    ("through-bus stage 1", ["g_capture*.u_stage1.*"]),
    ("through-bus stage 2", ["g_capture*.u_stage2.*"]),
    ("input stage", ["u_frontend.u_input_stage.*"]),
    ("classifier", ["u_frontend.u_classifier.*"]),
    ("mapper", ["u_frontend.u_mapper.*"]),
    ("order table", ["u_frontend.u_order_table.*"]),
    ("reject source", ["u_frontend.u_reject_source.*"]),
    ("block buffer collars", ["u_frontend.*bb_ram*"]),
    ("front end, other", ["u_frontend.*"]),
    ("index maps", ["g_lane*.u_lane.u_index_map.*"]),
    ("context formers", ["g_lane*.u_lane.u_former.*"]),
    ("coders", ["g_lane*.u_lane.u_coder.*"]),
    ("bit writers", ["g_lane*.u_lane.u_bit_writer.*"]),
    ("output writers", ["g_lane*.u_lane.u_out_writer.*"]),
    ("lane macro collars", ["g_lane*.u_lane.u_ctx_ram.*", "g_lane*.u_lane.u_obuf_ram.*"]),
    ("lanes, other", ["g_lane*.u_lane.*"]),
    ("packer", ["u_packer.*"]),
    ("registers", ["u_regs.*"]),
    ("ring node and crossing", ["u_ring_node.*", "u_ring_crossing.*"]),
    ("BIST controller", ["u_bist.*"]),
    ("clocks and resets", ["u_clock_reset.*"]),
    ("spare cells", ["spare_*"]),
]
TAPS = ("TAPCELL*", "FILLER*", "DECAP*")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise SystemExit(f"unit_area: FAIL: {path} has no components")
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
        components[name.replace("\\", "")] = (master, location)
    nets = []
    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if section:
        for statement in section.group(1).split(";"):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            nets.append([name.replace("\\", "") for name, _ in pins if name != "PIN"])
    return components, nets


def unit_of(name):
    for unit, patterns in UNITS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--bands", nargs="*", default=[], help="NAME:Y0:Y1 in um, north or south order")
    parser.add_argument("--halo", type=float, default=0.0)
    parser.add_argument("--csv")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lefs)
    components, nets = read_def(args.layout)
    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        raise SystemExit(f"unit_area: FAIL: no LEF size for {', '.join(missing[:5])}")

    labels = {}
    macros = {}
    for name, (master, location) in components.items():
        width, height = sizes[master]
        if location is None:
            raise SystemExit(f"unit_area: FAIL: {name} is not placed")
        if width * height > 50:
            macros[name] = (master, location)
            continue
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in TAPS):
            labels[name] = "taps and fill"
        else:
            unit = unit_of(name)
            if unit:
                labels[name] = unit
    neighbors = defaultdict(list)
    for pins in nets:
        cells = [name for name in pins if name in components and name not in macros]
        if 2 <= len(cells) <= MAX_FANOUT:
            for cell in cells:
                neighbors[cell].extend(other for other in cells if other != cell)
    fixed = set(labels)
    for _ in range(200):
        changed = 0
        for name in components:
            if name in fixed or name in macros:
                continue
            votes = Counter(labels[other] for other in neighbors[name] if other in labels
                            and labels[other] != "taps and fill")
            if votes:
                best = max(sorted(votes), key=votes.get)
                if labels.get(name) != best:
                    labels[name] = best
                    changed += 1
        if not changed:
            break
    else:
        raise SystemExit("unit_area: FAIL: the labels did not settle in 200 rounds")

    bands = []
    for text in args.bands:
        name, y0, y1 = text.rsplit(":", 2)
        bands.append((name, float(y0), float(y1)))
    area = Counter()
    cells = Counter()
    band_area = defaultdict(Counter)
    for name, (master, location) in components.items():
        if name in macros:
            continue
        width, height = sizes[master]
        unit = labels.get(name, "unassigned")
        area[unit] += width * height
        cells[unit] += 1
        y = location[1] + height / 2
        for band, y0, y1 in bands:
            if y0 <= y < y1:
                band_area[band][unit] += width * height

    order = [unit for unit, _ in UNITS] + ["unassigned", "taps and fill"]
    total = sum(area.values())
    print(f"unit_area: {args.layout}: {len(components) - len(macros)} cells, {total:.0f} um2, {len(macros)} macros")
    print(f"{'unit':28s} {'cells':>7s} {'um2':>9s} {'share':>6s}")
    for unit in order:
        if cells[unit]:
            print(f"{unit:28s} {cells[unit]:7d} {area[unit]:9.0f} {100 * area[unit] / total:5.1f}%")
    rows = []
    if bands:
        die_x0 = min(location[0] for _, location in components.values())
        widths = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           Path(args.layout).read_text()[:20000])
        units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", Path(args.layout).read_text()[:5000]).group(1))
        core_x0, core_x1 = args.halo, int(widths.group(3)) / units - args.halo
        del die_x0
        print(f"{'band':12s} {'y0':>7s} {'y1':>7s} {'free um2':>9s} {'cell um2':>9s} {'density':>8s}")
        for band, y0, y1 in bands:
            free = (core_x1 - core_x0) * (y1 - y0)
            for master, location in macros.values():
                width, height = sizes[master]
                if location[2] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                overlap_y = max(0.0, min(y1, location[1] + height + args.halo) - max(y0, location[1] - args.halo))
                free -= (width + 2 * args.halo) * overlap_y
            used = sum(band_area[band].values())
            print(f"{band:12s} {y0:7.2f} {y1:7.2f} {free:9.0f} {used:9.0f} {100 * used / free:7.1f}%")
            rows.append([band, y0, y1, round(free), round(used), round(100 * used / free, 1)]
                        + [round(band_area[band][unit]) for unit in order])
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["unit", "cells", "um2"])
            for unit in order:
                writer.writerow([unit, cells[unit], round(area[unit], 1)])
            if rows:
                writer.writerow([])
                writer.writerow(["band", "y0", "y1", "free_um2", "cell_um2", "density_pct"] + order)
                writer.writerows(rows)


if __name__ == "__main__":
    sys.exit(main())
