#!/usr/bin/env python3
# Workload activity at the ports, from Poppy

import argparse
import json
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim import KIT_MODELS  # noqa: E402

DUMP_MODULE = "tb_port_dump"


def fail(message):
    print(f"workload-vcd: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration, for the memory models")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--kit", required=True, type=Path, help="folder of the kit's cell models")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    vcd = work / "workload.vcd"
    vcd.unlink(missing_ok=True)

    # Dump the top's own signals, ports among them, from a second top
    design = json.loads(arguments.design.read_text())
    bench = design["bench"]
    (work / "dump.sv").write_text(f"module {DUMP_MODULE};\n  initial begin\n    $dumpfile(\"{vcd}\");\n"
                                  f"    $dumpvars(1, {bench['top']}.dut);\n  end\nendmodule\n")

    # List the RTL, the memory models, the bench and the kit cells
    config = tomllib.loads(arguments.config.read_text())
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    words = [*design["files"], *models, *bench["files"], str(work / "dump.sv")]
    for model in KIT_MODELS:
        words += ["-v", str(arguments.kit / model)]
    for define in [*(design.get("defines") or []), *(bench.get("defines") or [])]:
        words += ["-D", define]
    if bench.get("timescale"):
        words += ["--timescale", bench["timescale"]]
    files = work / "sources.f"
    files.write_text("\n".join(words) + "\n")

    # Run the workload case at the grade's core clock period
    period = design["clocks"][0]["period_ns"]
    command = ["poppy", "sim", "-f", str(files), "--top", bench["top"], "--top", DUMP_MODULE, "--seed", "1",
               "--cache", str(work / "cache"), "+test=workload", f"+period_ns={period}"]
    print(f"workload-vcd: workload at {period} ns into {vcd}", flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the workload run took more than {arguments.timeout} s")
    (work / "run.log").write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    if result.returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS":
        print("\n".join(lines[-10:]))
        fail(f"the workload run did not pass (exit {result.returncode}, log {work / 'run.log'})")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        fail(f"no activity was written to {vcd}")
    print(f"workload-vcd: {vcd.stat().st_size / 1e6:.0f} MB of port activity", flush=True)


if __name__ == "__main__":
    main()
