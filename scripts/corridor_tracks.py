#!/usr/bin/env python3
"""Horizontal M4 and M6 tracks that cross the through-bus corridor at given x positions, by kind of net.

A net counts as the bus when it lies on the way from a stage-1 flop of the through-bus to a stage-2 flop, through
the buffers and inverters between them. The corridor is taken from
the through-bus pins. Each wire segment on a horizontal layer that spans an x position inside the corridor takes one
track there.

usage: corridor_tracks.py LAYOUT.def [--at X ...]
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LAYERS = {"M4": 0.048, "M6": 0.064}
STAGE1 = re.compile(r"^g_capture\[\d+\]\.u_stage1\.")
STAGE2 = re.compile(r"^g_capture\[\d+\]\.u_stage2\.")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout")
    parser.add_argument("--at", type=float, nargs="*", default=None, help="x positions in um, the die's center by default")
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pins = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S)
    corridor = [1e18, -1e18]
    for statement in pins.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and place and name.group(1).startswith("cap_"):
            corridor = [min(corridor[0], int(place.group(2))), max(corridor[1], int(place.group(2)))]
    if corridor[0] > corridor[1]:
        raise SystemExit("corridor_tracks: FAIL: no through-bus pin in the layout")
    positions = [round(x * units) for x in args.at] if args.at else [(die[0] + die[2]) // 2]

    section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise SystemExit("corridor_tracks: FAIL: the layout has no nets")
    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    masters = {name.replace("\\", ""): master
               for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)}
    statements = section.group(1).split(";\n")
    net_pins = {}
    driven = {}
    for statement in statements:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        pins = [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])]
        net_pins[match.group(1)] = pins
        for name, pin in pins:
            if pin in ("Y", "QN"):
                driven[name] = match.group(1)
    # Follow each stage-1 output through buffers and inverters to the stage-2 flop
    bus = set()
    for net, pins in net_pins.items():
        if not any(pin == "QN" and STAGE1.match(name) for name, pin in pins):
            continue
        way = [net]
        index = 0
        while index < len(way):
            for name, pin in net_pins[way[index]]:
                if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(name, "")) and driven.get(name) not in way:
                    way.append(driven[name])
            index += 1
        if any(pin == "D" and STAGE2.match(name) for step in way for name, pin in net_pins[step]):
            bus.update(way)
    tracks = {(x, layer, kind): set() for x in positions for layer in LAYERS for kind in ("bus", "other")}
    nets = Counter()
    for statement in statements:
        header = statement.split("+", 1)
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or len(header) < 2 or "ROUTED" not in header[1]:
            continue
        kind = "bus" if match.group(1) in bus else "other"
        nets[kind] += 1
        for route in re.split(r"\b(?:ROUTED|NEW)\b", header[1])[1:]:
            words = route.split()
            if not words or words[0] not in LAYERS:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous and y == previous[1] and corridor[0] <= y <= corridor[1]:
                    low, high = sorted((previous[0], x))
                    for position in positions:
                        if low < position < high:
                            tracks[(position, words[0], kind)].add(y)
                previous = (x, y)
    ways = sum(1 for net in bus if any(pin == "D" and STAGE2.match(name) for name, pin in net_pins[net]))
    if ways != 513:
        raise SystemExit(f"corridor_tracks: FAIL: found {ways} ways from stage 1 to stage 2, not 513")

    height = (corridor[1] - corridor[0]) / units
    print(f"corridor_tracks: {args.layout}: corridor {corridor[0] / units:.2f} to {corridor[1] / units:.2f} um, "
          f"{ways} bits on {nets['bus']} bus nets, {nets['other']} other nets routed")
    for position in positions:
        line = []
        total = 0
        for layer, pitch in LAYERS.items():
            capacity = int(height / pitch) + 1
            bus = len(tracks[(position, layer, "bus")])
            other = len(tracks[(position, layer, "other")])
            total += capacity
            line.append(f"{layer} {bus} bus + {other} other of {capacity}")
        print(f"corridor_tracks: at x {position / units:.2f} um: {', '.join(line)} tracks")


if __name__ == "__main__":
    sys.exit(main())
