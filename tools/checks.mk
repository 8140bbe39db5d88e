# Simulator commands of the own checks

# ---------------------------------------------------------------------------
# Poppy runs the unknown-output check of the RTL and the scan shift of the netlist. Registers and memories
# start unknown, which the unknown-output check relies on, and the netlist runs without its specify blocks.
# Each command takes the folder of its build cache; the scripts add -f with their file list.
CHECK_THREADS ?= 4
xcheck_simulator = poppy sim --top tb_xcheck --timescale 1ns/1ps --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(abspath $(1))
scan_simulator = poppy sim --top tb_scan_shift --timescale 1ns/1ps -nospecify --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(abspath $(1))
# The test-mode power run has two tops, the bench and the module that dumps the activity window.
power_simulator = poppy sim --timescale 1ns/1ps -nospecify --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(abspath $(1))
# The FORCE_RAW bench on the ECO's netlists runs from X as well, with the seed of the sign-off's netlist runs.
force_raw_simulator = poppy sim --top tb_force_raw --timescale 1ns/1ps -nospecify --seed 1 \
    --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(abspath $(1))
# Its start states, as the sign-off's netlist runs take them: unknown, three random starts and all ones, each of
# the last four in two states inside the design instance
force_raw_two_state = --two-state=$(1) --two-state-scope tb_force_raw.dut
force_raw_starts = --start "x=" --start "random1=$(call force_raw_two_state,random:1)" \
    --start "random2=$(call force_raw_two_state,random:2)" --start "random3=$(call force_raw_two_state,random:3)" \
    --start "ones=$(call force_raw_two_state,1)"
# ---------------------------------------------------------------------------
