#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import handoff_views  # noqa: E402
import spare_cells  # noqa: E402

BENCH = ROOT / "tests/scan/tb_scan_shift.sv"
CLOCK_GATE_MODEL = ROOT / "tests/models/clock_gates.v"
LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                  "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
CHAINS = 16
GROUPS = 4
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"scan-sim: FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    """Run a command into a log, failing on a non-zero exit or a time-out."""
    print(f"scan-sim: {' '.join(str(word) for word in command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(word) for word in command], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} took more than {timeout} s")
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}")


def read_chains(path):
    """Chains as (group, scan_in, scan_out, length, [flops from scan_in to scan_out]), and the group lines if any."""
    chains, groups = handoff_views.read_chain_file(path)
    if len(chains) != CHAINS:
        fail(f"{path} lists {len(chains)} chains, not {CHAINS}")
    for position, (index, group, scan_in, scan_out, length, flops) in enumerate(chains):
        if index != position:
            fail(f"{path}: chain {index} out of order")
        if len(flops) != length:
            fail(f"{path}: chain {index} is said to hold {length} flops but lists {len(flops)}")
        if scan_in != f"scan_in[{index}]" or scan_out != f"scan_out[{index}]":
            fail(f"{path}: chain {index} runs from {scan_in} to {scan_out}")
        if not 0 <= group < GROUPS:
            fail(f"{path}: chain {index} is in group {group}")
    return [[group, scan_in, scan_out, length, flops] for _, group, scan_in, scan_out, length, flops in chains], groups


def read_instances(path):
    """Instance name to master, and the masters whose instances have no pins."""
    if not path.is_file():
        fail(f"no netlist {path}")
    masters = {}
    pinless = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    for line in path.read_text().splitlines():
        found = pattern.match(line)
        if not found or found.group(1) in KEYWORDS:
            continue
        master, name, rest = found.groups()
        name = name[1:] if name.startswith("\\") else name
        masters[name] = master
        if rest.strip().startswith(");"):
            pinless.add(master)
    if not masters:
        fail(f"no instances found in {path}")
    return masters, pinless


def cell_models(folder):
    """Functional models of the kit's cells from its typical Liberty, the clock gates left out."""
    folder.mkdir(parents=True, exist_ok=True)
    models = folder / "cells.v"
    if models.is_file() and models.stat().st_size > 0:
        return models
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libraries = folder / "liberty"
    libraries.mkdir(parents=True, exist_ok=True)
    script = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            source = platform / f"asap7sc7p5t_{group.format(vt=threshold)}"
            if not source.is_file():
                fail(f"no Liberty file {source}")
            target = libraries / source.name.removesuffix(".gz")
            if source.suffix == ".gz":
                subprocess.run(f"gzip -dc '{source}' > '{target}'", shell=True, check=True)
            else:
                shutil.copyfile(source, target)
            script.append(f"read_liberty -ignore_miss_func {target}")
    script.append(f"write_verilog -noattr {models}.partial")
    print(f"scan-sim: building cell models from {len(script) - 1} Liberty files", flush=True)
    run(["yosys", "-q", "-p", "; ".join(script)], folder / "cells.log", 600)
    Path(f"{models}.partial").rename(models)
    shutil.rmtree(libraries)
    return models


def macro_models(config):
    """The memory models that the sign-off configuration names."""
    if not config.is_file():
        fail(f"no sign-off configuration {config}")
    models = [ROOT / model for macro in tomllib.loads(config.read_text()).get("macro", []) for model in macro["model"]]
    if not models:
        fail(f"{config} names no memory models")
    return models


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", Path(path).read_text(), re.M))
    return names


def escaped(name):
    return f"\\{name} "


def write_chain_map(chains, path):
    longest = max(chain[3] for chain in chains)
    lines = [f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {longest};",
             f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(chain[3]) for chain in chains)}}};",
             f"localparam int CHAIN_GROUP [CHAINS] = '{{{', '.join(str(chain[0]) for chain in chains)}}};",
             "logic [LONGEST-1:0] chain_state [CHAINS];",
             "logic [LONGEST-1:0] chain_clock [CHAINS];"]
    for index, chain in enumerate(chains):
        for signal, pin in (("chain_state", "QN"), ("chain_clock", "CLK")):
            pins = ",\n    ".join(f"dut.{escaped(name)}.{pin}" for name in reversed(chain[4]))
            lines.append(f"assign {signal}[{index}] = LONGEST'({{\n    {pins}}});")
    path.write_text("\n".join(lines) + "\n")


def rename_clashes(netlist, target):
    """Copy the netlist with instances renamed that share a name with a net, which Verilog forbids."""
    text = netlist.read_text()
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    clashes = 0

    def rename(found):
        nonlocal clashes
        if found.group(1).strip() in KEYWORDS or found.group(2) not in nets:
            return found.group(0)
        clashes += 1
        return f"{found.group(1)} {found.group(2)}_cell {found.group(3)}"

    text = re.sub(r"^(\s*[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\()", rename, text, flags=re.M)
    if clashes:
        target.write_text(text)
    return clashes


def cut_link(netlist, target, flop):
    """Copy the netlist with the scan input of one flop tied low."""
    text = netlist.read_text()
    start = text.find(f"\\{flop} ")
    if start < 0:
        start = text.find(f" {flop} (")
    if start < 0:
        fail(f"cannot find {flop} to cut its scan input")
    end = text.find(");", start)
    block = text[start:end]
    changed, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", block)
    if count != 1:
        fail(f"{flop} has {count} scan inputs")
    target.write_text(text[:start] + changed + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration, for the memory models")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--cache", type=Path, help="folder for the cell models, shared between runs")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--unchained-flops", required=True, type=int, help="flops outside the chains, spares aside")
    parser.add_argument("--cut", metavar="CHAIN:POSITION", help="tie one flop's scan input low, to see the check fail")
    parser.add_argument("--expect-failure", metavar="TEXT", help="pass only if the bench fails with TEXT in its report")
    parser.add_argument("--simulator", required=True, help="simulator command, to which -f FILES is added")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains and find each flop in the netlist
    chains, groups = read_chains(arguments.chains)
    netlist = arguments.netlist.resolve()
    masters, pinless = read_instances(netlist)
    for index, chain in enumerate(chains):
        for name in chain[4]:
            if name not in masters:
                fail(f"chain {index} lists {name}, which {netlist.name} lacks")
            if not masters[name].startswith("SDFH"):
                fail(f"chain {index} lists {name}, a {masters[name]}")
    lengths = [chain[3] for chain in chains]
    print(f"scan-sim: {netlist.name}: {len(masters)} instances, {sum(lengths)} chain flops in {len(chains)} chains "
          f"of {min(lengths)} to {max(lengths)}", flush=True)

    # Count the flops outside the chains, where only the phase counter and the unused spares may stand
    connections = handoff_views.read_netlist(netlist)
    chained = {name for chain in chains for name in chain[4]}
    spares, others = spare_cells.flops_outside_chains(*connections, chained, arguments.spare_prefix,
                                                      spare_cells.verilog_ports(netlist))
    print(f"scan-sim: outside the chains {len(others)} flops against {arguments.unchained_flops}, "
          f"and {len(spares)} unused spare flops", flush=True)
    if len(others) != arguments.unchained_flops:
        fail(f"{len(others)} flops stand outside the chains, such as {', '.join(others[:4])}")

    # Hold the stagger groups of a hand-off file to their clock gates in the netlist
    if groups:
        listed = [[index, *chain[:4], chain[4]] for index, chain in enumerate(chains)]
        faults = handoff_views.check_chains(listed, groups, connections, arguments.chains)
        for fault in faults[:10]:
            print(f"scan-sim: {fault}", flush=True)
        if faults:
            fail(f"{arguments.chains} disagrees with {netlist.name} ({len(faults)} found)")
        print(f"scan-sim: every group's chains are clocked by its gate alone: "
              f"{', '.join(line['gate'] for _, line in sorted(groups.items()))}", flush=True)
    else:
        print(f"scan-sim: note: {arguments.chains.name} has no group lines, so the groups' gates are not checked",
              flush=True)

    # Cut one link on request, in a copy
    if arguments.cut:
        chain, position = (int(value) for value in arguments.cut.split(":"))
        flop = chains[chain][4][position]
        cut_netlist = work / "cut_netlist.v"
        cut_link(netlist, cut_netlist, flop)
        print(f"scan-sim: scan input of {flop} (chain {chain}, position {position}) tied low in {cut_netlist}")
        netlist = cut_netlist

    # Rename instances that share a name with a net, in a copy
    clashes = rename_clashes(netlist, work / "renamed_netlist.v")
    if clashes:
        print(f"scan-sim: note: {clashes} instances share their name with a net, which is not legal Verilog; "
              f"they are renamed in {work / 'renamed_netlist.v'}", flush=True)
        netlist = work / "renamed_netlist.v"

    # Give every kit cell a model, and the cells without pins an empty one
    models = cell_models((arguments.cache or work).resolve())
    memories = macro_models(arguments.config)
    known = defined_modules([models, CLOCK_GATE_MODEL, *memories])
    missing = sorted(set(masters.values()) - known)
    physical = [master for master in missing if master in pinless]
    unmodelled = [master for master in missing if master not in pinless]
    if unmodelled:
        fail(f"no model for {', '.join(unmodelled[:8])}")
    (work / "physical.v").write_text("".join(f"module {master};\nendmodule\n" for master in physical))
    write_chain_map(chains, work / "chain_map.svh")

    # Run the bench in the simulator, on a list of its files
    files = work / "files.f"
    files.write_text("\n".join(str(path) for path in [f"-I{work}", BENCH, netlist, models, work / "physical.v",
                                                       CLOCK_GATE_MODEL, *memories]) + "\n")
    run([*shlex.split(arguments.simulator), "-f", files], work / "run.log", arguments.timeout, cwd=work)

    # Take the verdict from the bench's last word
    lines = (work / "run.log").read_text(errors="replace").splitlines()
    report = [line for line in lines if line.startswith("scan: ") and not re.match(r"scan: \d+ of \d+ cycles", line)]
    print("\n".join(report), flush=True)
    verdicts = [line.strip() for line in lines if line.startswith("SCAN ")]
    verdict = verdicts[-1] if verdicts else "the bench gave no verdict"
    if arguments.expect_failure:
        if verdict == "SCAN PASS" or not any(arguments.expect_failure in line for line in report):
            fail(f"the bad input was not caught as expected ('{arguments.expect_failure}'): {verdict}")
        print(f"scan-sim: the bad input failed as expected: {verdict}", flush=True)
        return
    if verdict != "SCAN PASS":
        fail(verdict)
    print("scan-sim: PASS", flush=True)


if __name__ == "__main__":
    main()
