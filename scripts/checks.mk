# Own checks

include tools/checks.mk

.PHONY: xcheck xcheck-bad scan-sim scan-sim-final scan-sim-bad scan-sim-handoff-bad scan-sim-spare-bad

# Unknown outputs after reset, in a four-state run of the RTL from power-up
XCHECK_WORK := $(BUILD)/xcheck
xcheck_run = $(PYTHON) scripts/xcheck.py --design $(DESIGN_JSON) --config $(SIGNOFF_CONFIG) \
    --simulator "$(call xcheck_simulator,$(XCHECK_WORK)/cache)"

xcheck:
	$(xcheck_run) --work $(XCHECK_WORK)/rtl

# Remove the reset of the input stage's skid count, which must leave in_tready unknown
xcheck-bad:
	$(xcheck_run) --work $(XCHECK_WORK)/bad --patch tests/xcheck/input_count_without_reset.patch \
	    --expect-failure "in_tready unknown"

# Scan shift through every chain, on the placed netlist and on the final one
# Each run starts from an empty folder, because the simulator's cache of a large netlist takes gigabytes.
SCAN_SIM_WORK := $(BUILD)/scan_sim
scan_sim_run = rm -rf $(SCAN_SIM_WORK)/$(1) && $(PYTHON) scripts/scan_sim.py --chains $(2) \
    --spare-prefix $(SPARE_PREFIX) --unchained-flops $(SCAN_UNCHAINED_FLOPS) \
    --config $(SIGNOFF_CONFIG) --cache $(SCAN_SIM_WORK) --work $(SCAN_SIM_WORK)/$(1) \
    --simulator "$(call scan_simulator,$(SCAN_SIM_WORK)/$(1)/cache)"

scan-sim: $(PNR_PLACED_NETLIST) $(PNR_CHAINS)
	$(call scan_sim_run,placed,$(PNR_CHAINS)) --netlist $(PNR_PLACED_NETLIST)

# The final netlist shifts along the hand-off chain file itself, so that a wrong file fails here
scan-sim-final: $(PNR_LAYOUT)/eremurus_txc.def $(HANDOFF)/scan_chains.txt
	$(call scan_sim_run,final,$(HANDOFF)/scan_chains.txt) --netlist $(PNR_LAYOUT)/eremurus_txc.v

# Tie one scan input low in a copy of the placed netlist, which must break chain 5 there
scan-sim-bad: $(PNR_PLACED_NETLIST) $(PNR_CHAINS)
	$(call scan_sim_run,cut,$(PNR_CHAINS)) --netlist $(PNR_PLACED_NETLIST) --cut 5:100 \
	    --expect-failure "chain 5 (group 1): FAIL"

# Swap two neighbouring flops of chain 9 in a copy of the hand-off chain file, which must fail that chain
scan-sim-handoff-bad: $(PNR_LAYOUT)/eremurus_txc.def $(HANDOFF)/scan_chains.txt
	@mkdir -p $(SCAN_SIM_WORK)
	awk '/^chain 9 / {start = NR} {line[NR] = $$0} \
	    END {swap = line[start + 601]; line[start + 601] = line[start + 602]; line[start + 602] = swap; \
	         for (number = 1; number <= NR; number++) print line[number]}' \
	    $(HANDOFF)/scan_chains.txt > $(SCAN_SIM_WORK)/swapped_chains.txt
	! cmp -s $(HANDOFF)/scan_chains.txt $(SCAN_SIM_WORK)/swapped_chains.txt
	$(call scan_sim_run,swapped,$(SCAN_SIM_WORK)/swapped_chains.txt) --netlist $(PNR_LAYOUT)/eremurus_txc.v \
	    --expect-failure "chain 9 (group 2): FAIL"

# Put a spare flop of a copy of the placed netlist to use, its output on its cluster's tie net and in no chain,
# which must fail the count of flops outside the chains
SPARE_IN_USE := $(SPARE_PREFIX)00_sdfh_0
scan-sim-spare-bad: $(PNR_PLACED_NETLIST) $(PNR_CHAINS)
	@mkdir -p $(SCAN_SIM_WORK)
	sed 's/^\( *SDFH[^ ]* $(SPARE_IN_USE) (\)/\1.QN($(SPARE_PREFIX)00_tie_low), /' $(PNR_PLACED_NETLIST) \
	    > $(SCAN_SIM_WORK)/spare_in_use.v
	! cmp -s $(PNR_PLACED_NETLIST) $(SCAN_SIM_WORK)/spare_in_use.v
	if $(call scan_sim_run,spare_in_use,$(PNR_CHAINS)) --netlist $(SCAN_SIM_WORK)/spare_in_use.v \
	    > $(SCAN_SIM_WORK)/spare_in_use.log 2>&1; then \
	  cat $(SCAN_SIM_WORK)/spare_in_use.log; \
	  echo "scan-sim: FAIL: a spare flop in use outside the chains passed"; exit 1; \
	fi
	grep 'FAIL' $(SCAN_SIM_WORK)/spare_in_use.log
	@echo "scan-sim: the spare flop in use outside the chains failed, as expected"

# Requirement targets that sign-off does not measure, on the placed layout and on the final one
.PHONY: targets-check targets-check-final targets-check-bad

targets_check_run = $(PYTHON) scripts/check_targets.py --spare-prefix $(SPARE_PREFIX) \
    --unchained-flops $(SCAN_UNCHAINED_FLOPS) --aspect $(CORE_ASPECT)

targets-check: $(PNR_PLACED_DEF) $(PNR_CHAINS)
	$(targets_check_run) --def $(PNR_PLACED_DEF) --chains $(PNR_CHAINS)

targets-check-final: $(PNR_LAYOUT)/eremurus_txc.def $(PNR_CHAINS)
	$(targets_check_run) --def $(PNR_LAYOUT)/eremurus_txc.def --chains $(PNR_CHAINS)

# Swap every RVT and LVT cell of a copy of the placed layout for its SLVT twin, which must miss the SLVT share,
# put a spare flop of another copy to use outside the chains, which must miss the count outside them, and hold the
# layout to the other design's outline ratio (the product's 1.5:1 and the derivative's 2:1), which it must miss
TARGETS_OTHER_ASPECT := $(if $(filter compact,$(GRADE)),1.5,2.0)
targets-check-bad: $(PNR_PLACED_DEF) $(PNR_CHAINS)
	@mkdir -p $(BUILD)/targets
	sed -E 's/(_ASAP7_75t_)(R|L) /\1SL /' $(PNR_PLACED_DEF) > $(BUILD)/targets/all_slvt.def
	$(targets_check_run) --def $(BUILD)/targets/all_slvt.def --chains $(PNR_CHAINS) --expect-miss "SLVT share"
	sed 's/( $(SPARE_PREFIX)00_tielo_0 L )/& ( $(SPARE_IN_USE) QN )/' $(PNR_PLACED_DEF) \
	    > $(BUILD)/targets/spare_in_use.def
	! cmp -s $(PNR_PLACED_DEF) $(BUILD)/targets/spare_in_use.def
	$(targets_check_run) --def $(BUILD)/targets/spare_in_use.def --chains $(PNR_CHAINS) \
	    --expect-miss "flops outside the chains"
	$(PYTHON) scripts/check_targets.py --spare-prefix $(SPARE_PREFIX) --unchained-flops $(SCAN_UNCHAINED_FLOPS) \
	    --aspect $(TARGETS_OTHER_ASPECT) --def $(PNR_PLACED_DEF) --chains $(PNR_CHAINS) --expect-miss outline

# Static IR drop of each stagger group's shift window, on the final layout, and as an estimate on the placed one
.PHONY: shift-ir shift-ir-placed shift-ir-bad

SHIFT_IR_WORK := $(BUILD)/shift_ir
shift_ir_run = rm -rf $(3) && mkdir -p $(3) && \
    SHIFT_IR_DB=$(1) SHIFT_IR_SPEF=$(2) SHIFT_IR_CHAINS=$(PNR_CHAINS) SHIFT_IR_WORK=$(3) $(4) \
    $(call pnr_script,scripts/shift_ir.tcl,$(3)/shift_ir.log) | grep --line-buffered '^shift-ir:'

shift-ir: $(PNR_LAYOUT)/eremurus_txc.def $(PNR_CHAINS)
	$(call shift_ir_run,$(PNR_LAYOUT)/eremurus_txc.odb,$(PNR_LAYOUT)/eremurus_txc.spef,$(SHIFT_IR_WORK)/final)
	$(PYTHON) scripts/shift_ir_report.py --work $(SHIFT_IR_WORK)/final

shift-ir-placed: $(PNR_RESULTS)/4_place.odb $(PNR_CHAINS)
	$(call shift_ir_run,$(PNR_RESULTS)/4_place.odb,,$(SHIFT_IR_WORK)/placed)
	$(PYTHON) scripts/shift_ir_report.py --work $(SHIFT_IR_WORK)/placed

# Feed each rail from one bump in place of the 50 um lattice, which must miss the limit
shift-ir-bad: $(PNR_RESULTS)/4_place.odb $(PNR_CHAINS)
	$(call shift_ir_run,$(PNR_RESULTS)/4_place.odb,,$(SHIFT_IR_WORK)/one_bump,SHIFT_IR_BUMP_PITCH=400)
	$(PYTHON) scripts/shift_ir_report.py --work $(SHIFT_IR_WORK)/one_bump --expect-miss

# Every own check on the final layout, and every bad input
.PHONY: own-checks own-checks-bad
own-checks: xcheck scan-sim-final targets-check-final shift-ir
own-checks-bad: xcheck-bad scan-sim-bad scan-sim-handoff-bad scan-sim-spare-bad targets-check-bad shift-ir-bad \
    hold-cost-bad check-floorplan-bad check-spares-bad

# Cost of the hold repair on the final layout: hold buffers, their area and their share of the workload power,
# from the sign-off power run's table of instances
.PHONY: hold-cost hold-cost-bad
HOLD_COST_POWER ?= build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
HOLD_COST_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
hold_cost_run = $(PYTHON) scripts/hold_cost.py --def $(PNR_LAYOUT)/eremurus_txc.def --lef $(HOLD_COST_LEF) \
    --spare-prefix $(SPARE_PREFIX)

hold-cost: $(PNR_LAYOUT)/eremurus_txc.def
	$(hold_cost_run) --power $(HOLD_COST_POWER) --label "the $(GRADE) grade's layout run $(HANDOFF_RUN)" \
	    --out $(HANDOFF)/hold_cost.csv

# A power table without its power column, which must stop the report
hold-cost-bad: $(PNR_LAYOUT)/eremurus_txc.def
	@mkdir -p $(BUILD)/hold_cost
	cut -f 1,2,3 $(HOLD_COST_POWER) > $(BUILD)/hold_cost/no_total.tsv
	if $(hold_cost_run) --power $(BUILD)/hold_cost/no_total.tsv --label bad --out $(BUILD)/hold_cost/bad.csv; then \
	  echo "hold-cost: FAIL: a power table without total_w passed"; exit 1; \
	else \
	  echo "hold-cost: the power table without total_w failed, as expected"; \
	fi
include scripts/clock_power.mk
include scripts/clock_probes.mk
