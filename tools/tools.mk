# Tools of the flow

# ---------------------------------------------------------------------------
# Place and route
# laypnr takes OpenROAD's Tcl. Each flow script runs in a batch session of its own, which writes a log
# and ends with a non-zero status on any error.
PNR ?= laypnr
pnr_script = $(PNR) -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(1)

# laypnr's hold repair also pads ends that already meet the margin, against crosstalk that sign-off does not
# time (RSZ-9495). -hold_missed_only leaves those alone and keeps the margin for the ends that miss it.
export PNR_HOLD_OPTIONS ?= -hold_missed_only

# A metal-only ECO may add no cell, so laypnr's detailed route cures antennas there with metal bridges alone,
# in place of the repeaters and diodes that it may insert otherwise.
export PNR_ECO_ROUTE_OPTIONS ?= -bridge_antennas
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# gatesyn runs tools/synth.tcl on the slow corner of the kit, LVT, RVT and SLVT mixed, with the macros' typical
# Liberty last. The script reads constraints/func.sdc, which sources /opt/signoff/sdc.tcl.
SYNTH ?= gatesyn
SYNTH_DIR := $(BUILD)/synth
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_REPORTS := $(SYNTH_DIR)/reports
export GATESYN_CACHE ?= $(abspath build/cache/liberty)

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(DESIGN_JSON) $(GRADE_FLOW)
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR) $(GATESYN_CACHE)
	rm -rf $(SYNTH_STAGES)
	SYNTH_INCLUDES="$(RTL_INC)" SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTH) tools/synth.tcl $(TOP) $@ \
	    constraints/func.sdc $(SYNTH_STAGES) $(SYNTH_REPORTS) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------------------
# Equivalence
# eqcheck proves the last netlist of the flow against the RTL, with scan_en and test_mode held at 0 and scan_out
# taken off both sides. tools/eqcheck.py writes the reference, the job and the inputs below the real build folder.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_WALL_S ?= 3600

.PHONY: eqcheck equivalence
equivalence: eqcheck
eqcheck: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(DESIGN_JSON)
	$(PYTHON) tools/eqcheck.py --design $(DESIGN_JSON) --netlist $(EQUIV_NETLIST) --stages $(SYNTH_STAGES) \
	    --libraries $(SYNTH_REPORTS)/libraries.txt \
	    --work $(BUILD)/eqcheck --wall $(EQCHECK_WALL_S)

# ---------------------------------------------------------------------------
# Simulation
# Poppy runs the testbench once for each run that design.json lists, as the sign-off bench check does, and then
# each extra bench of the sign-off configuration. SIM_BENCHES names the tops of the benches to run, all by default.
SIM_BENCHES ?=
.PHONY: sim
sim:
	$(PYTHON) tools/sim.py --design $(DESIGN_JSON) --config $(SIGNOFF_CONFIG) --work $(BUILD)/sim \
	    $(addprefix --bench ,$(SIM_BENCHES))

# ---------------------------------------------------------------------------
# Workload power of a layout stage
# Poppy runs the locked bench's workload case on the RTL and dumps the top's ports. laypnr plays them through the
# netlist of a saved stage (POWER_STAGE, with the routed layout's SPEF from 7_eco on) at the typical corner, and
# reports the power of macros, clock gates, clock buffers, registers and the rest, for judging layout trials.
WORKLOAD_VCD := $(BUILD)/power/workload.vcd
POWER_STAGE ?= 5_cts

.PHONY: pnr-power
$(WORKLOAD_VCD): $(RTL_FILES) $(DESIGN_JSON) $(wildcard tb/*.sv) tools/workload_vcd.py
	$(PYTHON) tools/workload_vcd.py --design $(DESIGN_JSON) --config $(SIGNOFF_CONFIG) --work $(dir $@) \
	    --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell

pnr-power: $(WORKLOAD_VCD) $(PNR_RESULTS)/$(POWER_STAGE).odb
	PNR_CORNERS=typical POWER_STAGE=$(POWER_STAGE) POWER_VCD=$(WORKLOAD_VCD) POWER_SCOPE=tb_eremurus_txc/dut \
	    POWER_SPEF=$(if $(filter 7_% 8_%,$(POWER_STAGE)),$(PNR_LAYOUT)/eremurus_txc.spef) \
	    $(call pnr_script,tools/power_trial.tcl,$(PNR_LOGS)/power_$(POWER_STAGE).log) > /dev/null
	grep '^power' $(PNR_LOGS)/power_$(POWER_STAGE).log
