#!/usr/bin/env python3
"""Clock stage stability probes"""

import argparse
import re
import sys

TRUNK = re.compile(r"^trunk: (\d+) columns, (\d+) regions with clones, spine at ([\d.]+) um$")
CLONE = re.compile(r"^clone of group (\d) in (\w+)\s+(\d+) registers, (\d+) levels,\s+(\d+) buffers, (\d+) pads, "
                   r"arrival ([\d.]+) ps \(([\d.]+) to ([\d.]+)\)$")
CELLS = re.compile(r"^distribution: (\d+) clones, (\d+) trunk buffers, (\d+) local tree buffers, (\d+) pads, "
                   r"(\d+) gate buffers, (\d+) leaf pads$")
MEAN = re.compile(r"^distribution: (\d+) registers, mean arrival ([\d.]+) ps, ([\d.]+) to ([\d.]+) ps, skew ([\d.]+) ps")


def fail(message):
    print(f"clock-probes: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Read the clock stage's report of the distribution from its log."""
    report = {"clones": {}}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        line = line.rstrip()
        if match := TRUNK.match(line):
            report["trunk"] = match.groups()
        elif match := CLONE.match(line):
            group, region, registers, levels, buffers, pads, mean, earliest, latest = match.groups()
            report["clones"][(group, region)] = {
                "levels": int(levels), "mean": float(mean), "registers": int(registers)}
        elif match := CELLS.match(line):
            report["buffers"] = sum(int(value) for value in match.groups()[1:])
        elif match := MEAN.match(line):
            report["mean"] = float(match.group(2))
    for key in ("trunk", "buffers", "mean"):
        if key not in report:
            fail(f"{path} has no {key} line of the distribution's report")
    if not report["clones"]:
        fail(f"{path} has no clone line of the distribution's report")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="log of the layout's clock stage")
    parser.add_argument("--probe", action="append", required=True, help="NAME=LOG of a nudged clock stage")
    parser.add_argument("--buffer-change", type=float, default=5.0, help="largest change of the buffer count, %%")
    parser.add_argument("--skew", type=float, default=40.0, help="largest spread of the clones' mean arrivals, ps")
    parser.add_argument("--mean-change", type=float, default=10.0, help="largest move of the mean arrival, ps")
    arguments = parser.parse_args()

    base = read_report(arguments.base)
    print(f"clock-probes: base: {len(base['clones'])} clones, {base['buffers']} clock buffers, "
          f"mean arrival {base['mean']:.1f} ps")
    faults = []
    print("| probe | clones | levels changed | clock buffers | change | clone spread | mean arrival | move |")
    print("|---|---|---|---|---|---|---|---|")
    for entry in arguments.probe:
        name, _, path = entry.partition("=")
        probe = read_report(path)
        if probe["trunk"] != base["trunk"]:
            faults.append(f"{name}: trunk {probe['trunk']} against {base['trunk']}")
        if set(probe["clones"]) != set(base["clones"]):
            faults.append(f"{name}: clones {sorted(set(probe['clones']) ^ set(base['clones']))} differ")
        changed = [key for key in base["clones"]
                   if key in probe["clones"] and probe["clones"][key]["levels"] != base["clones"][key]["levels"]]
        for key in changed:
            faults.append(f"{name}: clone of group {key[0]} in {key[1]} has {probe['clones'][key]['levels']} levels "
                          f"against {base['clones'][key]['levels']}")
        change = 100.0 * (probe["buffers"] - base["buffers"]) / base["buffers"]
        if abs(change) > arguments.buffer_change:
            faults.append(f"{name}: clock buffers changed by {change:+.1f}%")
        means = [clone["mean"] for clone in probe["clones"].values()]
        spread = max(means) - min(means)
        if spread > arguments.skew:
            faults.append(f"{name}: clone mean arrivals spread over {spread:.1f} ps")
        move = probe["mean"] - base["mean"]
        if abs(move) > arguments.mean_change:
            faults.append(f"{name}: mean arrival moved by {move:+.1f} ps")
        print(f"| {name} | {len(probe['clones'])} | {len(changed)} | {probe['buffers']} | {change:+.1f}% | "
              f"{spread:.1f} ps | {probe['mean']:.1f} ps | {move:+.1f} ps |")
    for fault in faults:
        print(f"clock-probes: {fault}")
    if faults:
        fail(f"{len(faults)} of the stability limits missed")
    print(f"clock-probes: PASS: {len(arguments.probe)} probes keep the trunk, clones and levels, buffers within "
          f"{arguments.buffer_change:g}%, clones within {arguments.skew:g} ps and the mean within "
          f"{arguments.mean_change:g} ps")


if __name__ == "__main__":
    main()
