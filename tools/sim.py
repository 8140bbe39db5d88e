#!/usr/bin/env python3
# Testbench runs in Poppy

import argparse
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--bench", action="append", default=[],
                        help="top of a bench to run, once for each; every bench when left out")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    config = tomllib.loads(Path(arguments.config).read_text())
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # The design's bench, then each extra bench of the sign-off configuration
    benches = [design["bench"], *config.get("extra_bench", [])]
    if arguments.bench:
        unknown = set(arguments.bench) - {bench["top"] for bench in benches}
        if unknown:
            print(f"sim: FAIL: no bench with the top {', '.join(sorted(unknown))} in {arguments.design} or "
                  f"{arguments.config}")
            return 1
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    period = design["clocks"][0]["period_ns"]
    total = 0
    failed = []
    for number, bench in enumerate(benches):
        if arguments.bench and bench["top"] not in arguments.bench:
            continue
        folder = work if number == 0 else work / bench["top"]
        folder.mkdir(parents=True, exist_ok=True)

        # Collect the sources: RTL, macro models, kit cell models and the bench
        words = [*design["files"], *models, *bench["files"]]
        for model in KIT_MODELS:
            words += ["-v", str(kit / model)]
        for include in [*(design.get("inc") or []), *(bench.get("inc") or [])]:
            words += ["-I", include]
        for define in [*(design.get("defines") or []), *(bench.get("defines") or [])]:
            words += ["-D", define]
        if bench.get("timescale"):
            words += ["--timescale", bench["timescale"]]
        files = folder / "sources.f"
        files.write_text("\n".join(words) + "\n")

        # Run each plusarg set with the first clock's period last, as sign-off does
        runs = bench.get("plusargs") or [""]
        for plusargs in runs:
            name = run_name(plusargs)
            log = folder / f"{name}.log"
            command = ["poppy", "sim", "-f", str(files), "--top", bench["top"], "--seed", arguments.seed,
                       "--cache", str(folder / "cache"), *plusargs.split(), f"+period_ns={period}"]
            total += 1
            print(f"sim: {bench['top']} run {total}: {name}", flush=True)
            try:
                result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                        timeout=arguments.timeout)
                output, status = result.stdout, result.returncode
            except subprocess.TimeoutExpired as expired:
                output, status = (expired.stdout or b"").decode(errors="replace") + "\nsim: timed out\n", -1
            log.write_text(output)
            lines = [line for line in output.splitlines() if line.strip()]
            for line in lines:
                if line.startswith("FIGURE"):
                    print(f"sim:   {line}")
            passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
            print(f"sim:   {'PASS' if passed else 'FAIL'} ({log})", flush=True)
            if not passed:
                failed.append(f"{bench['top']}:{name}")

    print(f"{total - len(failed)} passed, {len(failed)} failed" + (f": {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
