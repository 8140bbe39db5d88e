#!/usr/bin/env python3
# FORCE_RAW testbench on netlists

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_sim  # noqa: E402

BENCH_TOP = "tb_force_raw"
DESIGN_TOP = "eremurus_txc"


def fail(message):
    print(f"force-raw-bench: FAIL: {message}", flush=True)
    sys.exit(1)


def read_bench(config):
    """The extra bench entry of tb_force_raw in the sign-off configuration."""
    if not config.is_file():
        fail(f"no sign-off configuration {config}")
    entries = [entry for entry in tomllib.loads(config.read_text()).get("extra_bench", [])
               if entry.get("top") == BENCH_TOP]
    if len(entries) != 1:
        fail(f"{config} has {len(entries)} extra benches with top {BENCH_TOP}, not one")
    bench = entries[0]
    if not bench.get("plusargs"):
        fail(f"{config} gives {BENCH_TOP} no runs")
    for name in bench["files"]:
        if not (ROOT / name).is_file():
            fail(f"no bench file {ROOT / name}")
    return bench


def run_name(plusargs):
    found = re.search(r"\+test=(\S+)", plusargs)
    return found.group(1) if found else ",".join(word.lstrip("+") for word in plusargs.split())


def tie_low(netlist, target, instance, pin):
    """Copy the netlist with one pin of one instance tied low."""
    text = netlist.read_text()
    found = re.search(rf"^\s*\S+\s+{re.escape(scan_sim.escaped(instance))}|^\s*\S+\s+{re.escape(instance)}\s*\(",
                      text, re.M)
    if not found:
        fail(f"cannot find {instance} in {netlist} to tie its {pin} low")
    end = text.find(");", found.start())
    block = text[found.start():end]
    changed, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", block)
    if count != 1:
        fail(f"{instance} has {count} pins {pin}")
    target.write_text(text[:found.start()] + changed + text[end:])


def prepare(name, netlist, work, models, memories, bench, tie):
    """Write the file list of one netlist: bench, netlist, then the cell and memory models as libraries."""
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    masters, pinless = scan_sim.read_instances(netlist)
    if DESIGN_TOP not in scan_sim.defined_modules([netlist]):
        fail(f"{netlist} defines no module {DESIGN_TOP}")

    # Tie a pin low on request, in a copy
    if tie:
        instance, pin = tie.rsplit(":", 1)
        if instance not in masters:
            fail(f"{netlist.name} has no instance {instance}")
        copy = folder / "tied_netlist.v"
        tie_low(netlist, copy, instance, pin)
        print(f"force-raw-bench: {name}: pin {pin} of {instance} ({masters[instance]}) tied low in {copy}",
              flush=True)
        netlist = copy

    # Rename instances that share a name with a net, in a copy
    clashes = scan_sim.rename_clashes(netlist, folder / "renamed_netlist.v")
    if clashes:
        print(f"force-raw-bench: {name}: {clashes} instances renamed that share their name with a net", flush=True)
        netlist = folder / "renamed_netlist.v"

    # Give every kit cell a model, and the cells without pins an empty one
    known = scan_sim.defined_modules([models, scan_sim.CLOCK_GATE_MODEL, *memories])
    missing = sorted(set(masters.values()) - known)
    unmodelled = [master for master in missing if master not in pinless]
    if unmodelled:
        fail(f"no model for {', '.join(unmodelled[:8])} in {netlist.name}")
    (folder / "physical.v").write_text("".join(f"module {master};\nendmodule\n" for master in missing))

    words = [*(ROOT / path for path in bench["files"]), netlist]
    for library in [models, folder / "physical.v", scan_sim.CLOCK_GATE_MODEL, *memories]:
        words += ["-v", library]
    for include in bench.get("inc") or []:
        words += ["-I", ROOT / include]
    for define in bench.get("defines") or []:
        words += ["-D", define]
    files = folder / "files.f"
    files.write_text("\n".join(str(word) for word in words) + "\n")
    print(f"force-raw-bench: {name}: {netlist} with {len(masters)} instances, file list {files}", flush=True)
    return files, netlist


def run_bench(simulator, start, files, plusargs, period, log, timeout):
    """One run from the top of the repository, from one start state, with the core clock period last; its verdict
    and seconds."""
    command = [*shlex.split(simulator), *shlex.split(start), "-f", str(files), *plusargs.split(),
               f"+period_ns={period}"]
    (log.parent / f"{log.stem}.cmd").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=ROOT)
        output, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output, status = output + f"\nforce-raw-bench: timed out after {timeout} s\n", -1
    except OSError as error:
        output, status = f"force-raw-bench: cannot run {command[0]}: {error}\n", -1
    seconds = time.monotonic() - start
    log.write_text(output)
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    passed = status == 0 and bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
    findings = [line for line in lines if re.search(r"\bERROR\b|^\[[^]]*\] FAIL\b|BENCH FAIL|timed out|cannot run",
                                                    line)]
    if not passed and not findings:
        findings = [f"exit {status}, last line '{lines[-1] if lines else ''}'"]
    return passed, seconds, findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, action="append", metavar="NAME=PATH",
                        help="a netlist to run, such as synth=... or final=...")
    parser.add_argument("--design", required=True, type=Path, help="design file, for the core clock period")
    parser.add_argument("--config", required=True, type=Path,
                        help="sign-off configuration, for the bench and the memory models")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--cache", type=Path, help="folder for the cell models, shared between runs")
    parser.add_argument("--summary", type=Path, help="where the table of runs goes, by default WORK/summary.txt")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, to which -f FILES and the plusargs are added")
    parser.add_argument("--test", action="append", help="run only this +test of the bench")
    parser.add_argument("--start", action="append", metavar="NAME=OPTIONS",
                        help="a start state of the design's registers and memories: its name, and the simulator "
                             "options that give it (none for unknown values); every run goes from each start")
    parser.add_argument("--tie-low", metavar="INSTANCE:PIN", help="tie one pin low in a copy, to see the check fail")
    parser.add_argument("--expect-failure", metavar="TEXT",
                        help="pass only if every run fails with TEXT in its log")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    summary = (arguments.summary or work / "summary.txt").resolve()
    summary.unlink(missing_ok=True)

    # Read the bench's runs and the core clock period
    bench = read_bench(arguments.config)
    runs = bench["plusargs"]
    if arguments.test:
        runs = [plusargs for plusargs in runs if run_name(plusargs) in arguments.test]
        unknown = sorted(set(arguments.test) - {run_name(plusargs) for plusargs in runs})
        if unknown:
            fail(f"{BENCH_TOP} has no run {', '.join(unknown)}")
    if not arguments.design.is_file():
        fail(f"no design file {arguments.design}")
    period = json.loads(arguments.design.read_text())["clocks"][0]["period_ns"]
    netlists = []
    for entry in arguments.netlist:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail(f"--netlist {entry} is not NAME=PATH")
        if not Path(path).is_file():
            fail(f"no netlist {path}")
        netlists.append((name, Path(path).resolve()))
    starts = []
    for entry in arguments.start or ["x="]:
        name, equals, options = entry.partition("=")
        if not name or not equals or not re.fullmatch(r"[A-Za-z0-9_]+", name):
            fail(f"--start {entry} is not NAME=OPTIONS")
        if name in {start for start, _ in starts}:
            fail(f"start {name} is given twice")
        starts.append((name, options))
    print(f"force-raw-bench: {len(runs)} run{'s' * (len(runs) != 1)} of {BENCH_TOP} on {len(netlists)} "
          f"netlist{'s' * (len(netlists) != 1)} from {len(starts)} start state{'s' * (len(starts) != 1)} "
          f"({', '.join(name for name, _ in starts)}), clock period {period} ns", flush=True)

    # Write a file list for each netlist
    models = scan_sim.cell_models((arguments.cache or work).resolve())
    memories = scan_sim.macro_models(arguments.config)
    lists = []
    for name, netlist in netlists:
        files, simulated = prepare(name, netlist, work, models, memories, bench, arguments.tie_low)
        lists.append((name, files, simulated))

    # Run every run on every netlist from every start, the first of a netlist and start building the image
    rows = []
    for name, files, _ in lists:
        for start, options in starts:
            for plusargs in runs:
                test = run_name(plusargs)
                log = work / name / start / f"{test}.log"
                log.parent.mkdir(parents=True, exist_ok=True)
                label = f"{name} {start} {test}"
                print(f"force-raw-bench: {label} ...", flush=True)
                passed, seconds, findings = run_bench(arguments.simulator, options, files, plusargs, period, log,
                                                      arguments.timeout)
                print(f"force-raw-bench: {label}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s ({log})",
                      flush=True)
                for line in findings[:6]:
                    print(f"force-raw-bench:   {line}", flush=True)
                rows.append((test, name, start, passed, seconds, log, findings))

    # Write the table of runs
    width = max(len(row[0]) for row in rows)
    start_width = max(5, *(len(start) for start, _ in starts))
    lines = [f"# {BENCH_TOP} on netlists, clock period {period} ns",
             *(f"# {name}: {simulated}" for name, _, simulated in lists),
             *(f"# start {start}: {options or 'unknown values'}" for start, options in starts),
             f"{'run':<{width}}  netlist  {'start':<{start_width}}  result  seconds  log"]
    for test, name, start, passed, seconds, log, _ in rows:
        shown = log.relative_to(summary.parent) if log.is_relative_to(summary.parent) else log
        lines.append(f"{test:<{width}}  {name:<7}  {start:<{start_width}}  {'PASS' if passed else 'FAIL':<6}  "
                     f"{seconds:7.1f}  {shown}")
    misses = [f"{test} on {name} from {start}" for test, name, start, passed, *_ in rows if not passed]
    lines.append(f"{len(rows) - len(misses)} passed, {len(misses)} failed")
    if misses:
        lines.append(f"missed: {', '.join(misses)}")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    print(f"force-raw-bench: {sum(row[4] for row in rows):.0f} s in all, table in {summary}", flush=True)

    # Decide
    if arguments.expect_failure:
        caught = [row for row in rows if not row[3] and any(arguments.expect_failure in line for line in row[6])]
        if len(caught) != len(rows):
            fail(f"the bad input was not caught as expected ('{arguments.expect_failure}') in "
                 f"{len(rows) - len(caught)} of {len(rows)} runs")
        print(f"force-raw-bench: the bad input failed as expected in {len(rows)} of {len(rows)} runs", flush=True)
        return
    if misses:
        fail(f"{len(misses)} of {len(rows)} runs failed: {', '.join(misses)}")
    print(f"force-raw-bench: PASS, {len(rows)} runs", flush=True)


if __name__ == "__main__":
    main()
