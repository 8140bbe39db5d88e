#!/usr/bin/env python3
# Memory BIST activity of the final netlist

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_sim  # noqa: E402

RUNNING_FLOP = "u_bist.running$_DFFE_PP_"
WINDOW_MODULE = "tb_activity_window"


def fail(message):
    print(f"mode-power: FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    """Run a command into a log, failing on a non-zero exit or a time-out."""
    print(f"mode-power: {' '.join(str(word) for word in command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as stream:
        try:
            result = subprocess.run([str(word) for word in command], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} took more than {timeout} s")
        except OSError as error:
            fail(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text(errors="replace").splitlines()[-15:]))
        fail(f"{command[0]} exited with {result.returncode}")


def window_module(flop, settle_ns, length_ns, vcd):
    """A second top that dumps the netlist's nets over a window inside the first BIST pass."""
    pin = f"tb_eremurus_txc.dut.{scan_sim.escaped(flop)}.QN"
    return f"""module {WINDOW_MODULE};
  logic idle_value;
  logic dumping = 1'b0;
  logic left = 1'b0;

  always @({pin}) begin
    if (dumping) left = 1'b1;
  end

  initial begin
    #1000;
    idle_value = {pin};
    if (idle_value !== 1'b0 && idle_value !== 1'b1) begin
      $display("mode-power: window: the BIST state flop is unknown at 1000 ns");
      $finish;
    end
    wait ({pin} !== idle_value);
    $display("mode-power: window: BIST started at %0t", $realtime);
    #({settle_ns});
    $display("mode-power: window: dump from %0t", $realtime);
    $dumpfile("{vcd}");
    $dumpvars(0, tb_eremurus_txc.dut);
    dumping = 1'b1;
    #({length_ns});
    if (left) begin
      $display("mode-power: window: BIST ended inside the window");
    end else begin
      $display("mode-power: window: dump to %0t, BIST running throughout", $realtime);
    end
    $dumpflush;
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--design", required=True, type=Path)
    parser.add_argument("--config", required=True, type=Path, help="sign-off configuration, for the memory models")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--cache", type=Path, help="folder for the cell models, shared with the scan shift simulation")
    parser.add_argument("--simulator", required=True, help="simulator command, to which -f FILES is added")
    # The window counts in core clock cycles, so that it lies inside one March C- pass in either speed grade
    parser.add_argument("--settle-cycles", type=int, default=85, help="from the BIST start to the window")
    parser.add_argument("--length-cycles", type=int, default=1000, help="the window, inside one March C- pass")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    vcd = work / "bist.vcd"
    vcd.unlink(missing_ok=True)

    # Find the BIST state flop in the netlist
    netlist = arguments.netlist.resolve()
    masters, pinless = scan_sim.read_instances(netlist)
    if RUNNING_FLOP not in masters:
        fail(f"{netlist.name} has no flop {RUNNING_FLOP}")
    print(f"mode-power: {netlist.name}: {len(masters)} instances, BIST state from {RUNNING_FLOP}", flush=True)
    clashes = scan_sim.rename_clashes(netlist, work / "renamed_netlist.v")
    if clashes:
        netlist = work / "renamed_netlist.v"

    # Give every kit cell a model, and the cells without pins an empty one
    models = scan_sim.cell_models((arguments.cache or work).resolve())
    memories = scan_sim.macro_models(arguments.config)
    known = scan_sim.defined_modules([models, scan_sim.CLOCK_GATE_MODEL, *memories])
    missing = sorted(set(masters.values()) - known)
    unmodelled = [master for master in missing if master not in pinless]
    if unmodelled:
        fail(f"no model for {', '.join(unmodelled[:8])}")
    (work / "physical.v").write_text("".join(f"module {master};\nendmodule\n" for master in missing))
    design = json.loads(arguments.design.read_text())
    period = design["clocks"][0]["period_ns"]
    settle_ns = round(arguments.settle_cycles * period, 3)
    length_ns = round(arguments.length_cycles * period, 3)
    (work / "window.sv").write_text(window_module(RUNNING_FLOP, settle_ns, length_ns, vcd))

    # Run the bench's BIST case on the netlist, with the window as a second top
    bench = design["bench"]
    words = [*(ROOT / name for name in bench["files"]), netlist, work / "window.sv"]
    for library in [models, work / "physical.v", scan_sim.CLOCK_GATE_MODEL, *memories]:
        words += ["-v", library]
    for define in bench.get("defines") or []:
        words += ["-D", define]
    files = work / "files.f"
    files.write_text("\n".join(str(word) for word in words) + "\n")
    command = [*shlex.split(arguments.simulator), "-f", str(files), "+test=bist", f"+period_ns={period}"]
    run(command, work / "run.log", arguments.timeout, cwd=ROOT)

    # Take the window from the run's report
    lines = (work / "run.log").read_text(errors="replace").splitlines()
    report = [line for line in lines if line.startswith("mode-power: ")]
    print("\n".join(report), flush=True)
    errors = [line for line in lines if re.search(r"\bERROR\b|BENCH FAIL", line)]
    if errors:
        fail(f"the bench reported an error: {errors[0]}")
    if not any("BIST running throughout" in line for line in report):
        fail("the window does not lie inside a BIST pass")
    if not vcd.is_file() or vcd.stat().st_size == 0:
        fail(f"no activity was written to {vcd}")
    print(f"mode-power: activity of {arguments.length_cycles} cycles ({length_ns:g} ns) of March C- in {vcd} "
          f"({vcd.stat().st_size / 1e6:.0f} MB)", flush=True)


if __name__ == "__main__":
    main()
