# Hand-off views

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_CORNERS ?= slow fast
HANDOFF_MODES ?= func shift capture bist
HANDOFF_SDC ?= constraints/func.sdc
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_NAME)/report.json
HANDOFF_IR ?= build/signoff/$(SIGNOFF_NAME)/ir
HANDOFF_SHIFT_IR ?= $(BUILD)/shift_ir/final

# Chain file of the final layout, which an ECO that rewires a chain writes anew
HANDOFF_CHAINS ?= $(PNR_CHAINS)

# Runs whose figures the IR maps carry, such as HANDOFF_RUN=pnr-12 HANDOFF_SIGNOFF_RUN=signoff-03
# Without names, the maps name the commit that the layout was built from.
BUILD_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git diff --quiet HEAD 2>/dev/null || echo -modified)
HANDOFF_RUN ?= of commit $(BUILD_COMMIT)
HANDOFF_SIGNOFF_RUN ?= of commit $(BUILD_COMMIT)

HANDOFF_COPIES := $(addprefix $(HANDOFF)/eremurus_txc,.v _power.v .spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/eremurus_txc_$(mode).sdc)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/eremurus_txc_$(corner).lib)
HANDOFF_PINS := $(foreach edge,west east north south,$(HANDOFF)/pins_$(edge).txt)
HANDOFF_VIEWS := $(HANDOFF)/eremurus_txc.gds $(HANDOFF)/eremurus_txc.lef $(HANDOFF_COPIES) $(HANDOFF_SDCS) \
    $(HANDOFF_LIBS) $(HANDOFF)/scan_chains.txt $(HANDOFF)/spare_cells.txt $(HANDOFF_PINS)

.PHONY: handoff handoff-liberty handoff-ir handoff-power handoff-bad handoff-spares-bad
handoff: $(HANDOFF_VIEWS) handoff-liberty handoff-ir handoff-power

# Copy the GDS that sign-off judged, which the digest in its report must confirm
$(HANDOFF)/eremurus_txc.gds: $(FINAL_GDS) $(wildcard $(HANDOFF_SIGNOFF_REPORT)) scripts/handoff_views.py
	@mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $@
	$(PYTHON) scripts/handoff_views.py gds --gds $@ --report $(HANDOFF_SIGNOFF_REPORT)

# Write the abstract from the final DEF, with a supply pin under every bump of the sign-off lattice
$(HANDOFF)/eremurus_txc.lef: $(FINAL_DEF) signoff/power_sources.py scripts/handoff_views.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_views.py lef --layout $(FINAL_DEF) --abstract $(PNR_LAYOUT)/eremurus_txc.lef \
	    --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $@

# Copy the final netlists and parasitics
$(HANDOFF_COPIES): $(HANDOFF)/%: $(FINAL_DEF)
	@mkdir -p $(HANDOFF)
	cp $(PNR_LAYOUT)/$* $@

# Write each mode's constraints as one file, then read it back into the final netlist in a fresh session
$(HANDOFF)/eremurus_txc_%.sdc: $(FINAL_DEF) $(HANDOFF)/eremurus_txc.v flow/handoff.tcl $(PNR_SETUP) \
  $(wildcard constraints/*.sdc) scripts/handoff_views.py
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_JOB=sdc PNR_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DB=$(PNR_LAYOUT)/eremurus_txc.odb \
	HANDOFF_SPEF=$(PNR_LAYOUT)/eremurus_txc.spef HANDOFF_MODE=$* HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUT=$@ \
	  $(call pnr_script,flow/handoff.tcl,$(HANDOFF_LOGS)/sdc_$*.log) | grep --line-buffered '^handoff:'
	HANDOFF_JOB=read-sdc PNR_CORNERS=slow PNR_NETLIST=$(HANDOFF)/eremurus_txc.v PNR_SDC=$@ \
	  $(call pnr_script,flow/handoff.tcl,$(HANDOFF_LOGS)/sdc_$*_read.log) | grep --line-buffered '^handoff:'
	$(PYTHON) scripts/handoff_views.py sdc --sdc $@ --layout $(FINAL_DEF) --log $(HANDOFF_LOGS)/sdc_$*_read.log

# Write each corner's timing view in a session of its own
# With both corners loaded, the fast view would get the slow corner's clock-to-output.
$(HANDOFF)/eremurus_txc_%.lib: $(FINAL_DEF) flow/handoff.tcl $(PNR_SETUP) $(wildcard constraints/*.sdc)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_JOB=liberty PNR_CORNERS=$* HANDOFF_DB=$(PNR_LAYOUT)/eremurus_txc.odb \
	HANDOFF_SPEF=$(PNR_LAYOUT)/eremurus_txc.spef HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_LIB=$@ \
	HANDOFF_CHECK_SDC=$(HANDOFF_LOGS)/liberty_$*.sdc \
	  $(call pnr_script,flow/handoff.tcl,$(HANDOFF_LOGS)/liberty_$*.log) | grep --line-buffered '^handoff:'

# Read both views back, hold them to the ports and compare their corners
handoff-liberty: $(HANDOFF_LIBS)
	$(PYTHON) scripts/handoff_views.py liberty --slow $(HANDOFF)/eremurus_txc_slow.lib \
	    --fast $(HANDOFF)/eremurus_txc_fast.lib --layout $(FINAL_DEF) | tee $(HANDOFF)/liberty.txt

# Write the chains and stagger groups with each group's clock gate, and the pin order of each edge
$(HANDOFF)/scan_chains.txt: $(HANDOFF_CHAINS) $(FINAL_DEF) scripts/handoff_views.py
	@mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff_views.py chains --chains $(HANDOFF_CHAINS) --netlist $(PNR_LAYOUT)/eremurus_txc.v --out $@

# List the spare cells with their place, cluster, and the group and clock leaf that a flop there would join
handoff_spares = $(PYTHON) scripts/handoff_views.py spares --flow $(PNR_SPARES) --chains $(HANDOFF_CHAINS) \
    --prefix $(SPARE_PREFIX)

$(HANDOFF)/spare_cells.txt: $(FINAL_DEF) $(PNR_SPARES) $(HANDOFF_CHAINS) scripts/handoff_views.py scripts/spare_cells.py
	@mkdir -p $(HANDOFF)
	$(handoff_spares) --layout $(FINAL_DEF) --out $@

$(HANDOFF_PINS) &: $(FINAL_DEF) scripts/handoff_views.py
	$(PYTHON) scripts/handoff_views.py pins --layout $(FINAL_DEF) --out $(HANDOFF)

# Draw the functional IR maps of the sign-off run and the maps of each shift window
handoff-ir: $(FINAL_DEF)
	$(PYTHON) scripts/handoff_views.py ir --layout $(FINAL_DEF) --ir $(HANDOFF_IR) --shift $(HANDOFF_SHIFT_IR) \
	    --limits $(SIGNOFF_LIMITS) --signoff-run "$(HANDOFF_SIGNOFF_RUN)" --layout-run "$(HANDOFF_RUN)" \
	    --out $(HANDOFF)

# Measure the power of memory BIST from the final netlist's activity, and estimate that of scan capture
MODE_POWER_WORK := $(BUILD)/mode_power
mode_power_activity = rm -rf $(1) && $(PYTHON) scripts/mode_power.py --netlist $(PNR_LAYOUT)/eremurus_txc.v \
    --design $(DESIGN_JSON) --config $(SIGNOFF_CONFIG) --cache $(SCAN_SIM_WORK) --work $(1) \
    --simulator "$(call power_simulator,$(1)/cache)"
mode_power_case = mkdir -p $(2) && MODE_POWER_CASE=$(1) MODE_POWER_DB=$(PNR_LAYOUT)/eremurus_txc.odb \
    MODE_POWER_SPEF=$(PNR_LAYOUT)/eremurus_txc.spef MODE_POWER_VCD=$(4) MODE_POWER_SCOPE=$(3) \
    MODE_POWER_CHAINS=$(HANDOFF_CHAINS) MODE_POWER_WORK=$(2) \
    $(call pnr_script,scripts/mode_power.tcl,$(2)/$(1).log) | grep --line-buffered '^mode-power:'
MODE_POWER_VCD := $(MODE_POWER_WORK)/final/bist.vcd
# The block buffers' addition to their Liberty power, from the grade's limits
MODE_POWER_BLOCK_BUFFER_MW := $(shell $(PYTHON) -c 'import tomllib; \
    print(tomllib.load(open("$(SIGNOFF_LIMITS)", "rb"))["power"]["macro_mw"]["fakeram7_128x64"])')
export MODE_POWER_BLOCK_BUFFER_MW

$(MODE_POWER_VCD): $(FINAL_DEF) scripts/mode_power.py
	$(call mode_power_activity,$(MODE_POWER_WORK)/final)

handoff-power: $(MODE_POWER_VCD) $(HANDOFF_CHAINS)
	$(call mode_power_case,bist,$(MODE_POWER_WORK)/final,tb_eremurus_txc/dut,$(MODE_POWER_VCD))
	$(call mode_power_case,capture,$(MODE_POWER_WORK)/final,tb_eremurus_txc/dut,$(MODE_POWER_VCD))
	@mkdir -p $(HANDOFF)
	(echo "# Power of the test modes on layout run $(HANDOFF_RUN), typical corner; written by make handoff-power"; \
	  cat $(MODE_POWER_WORK)/final/bist.csv; tail -n +2 $(MODE_POWER_WORK)/final/capture.csv) > $(HANDOFF)/mode_power.csv

# Give each check of the views a bad input, which must fail it
HANDOFF_BAD := $(HANDOFF)/bad
handoff_expect_failure = if $(1) > $(HANDOFF_BAD)/$(2).log 2>&1; then \
    cat $(HANDOFF_BAD)/$(2).log; echo "handoff: FAIL: $(3) passed"; exit 1; \
  else \
    grep 'FAIL' $(HANDOFF_BAD)/$(2).log | tail -1; echo "handoff: $(3) failed, as expected"; \
  fi

# Rename one spare of a copy of the final layout out of the prefix, which must fail the count against the flow's
handoff-spares-bad: $(FINAL_DEF) $(PNR_SPARES) $(HANDOFF_CHAINS)
	@mkdir -p $(HANDOFF_BAD)
	sed 's/ $(SPARE_PREFIX)00_nand2_0 / renamed_00_nand2_0 /g' $(FINAL_DEF) > $(HANDOFF_BAD)/spare_renamed.def
	! cmp -s $(FINAL_DEF) $(HANDOFF_BAD)/spare_renamed.def
	@$(call handoff_expect_failure,$(handoff_spares) --layout $(HANDOFF_BAD)/spare_renamed.def \
	    --out $(HANDOFF_BAD)/spare_cells.txt,spare_renamed,the layout with one spare fewer than the flow made)

mode_power_bench_scope = $(call mode_power_case,bist,$(MODE_POWER_WORK)/bad_scope,tb_eremurus_txc,$(MODE_POWER_VCD))
handoff-bad: $(HANDOFF_LIBS) $(HANDOFF)/eremurus_txc.lef $(HANDOFF)/eremurus_txc_func.sdc $(MODE_POWER_VCD) \
    handoff-spares-bad
	@mkdir -p $(HANDOFF_BAD)
	@$(call handoff_expect_failure,$(call mode_power_activity,$(MODE_POWER_WORK)/bad_window) \
	    --length-cycles 2600,long_window,the BIST activity window that outlasts the March pass)
	@$(call handoff_expect_failure,$(mode_power_bench_scope),bench_scope,the BIST activity read at the bench's scope)
	@$(call handoff_expect_failure,$(PYTHON) scripts/handoff_views.py liberty --slow $(HANDOFF)/eremurus_txc_fast.lib \
	    --fast $(HANDOFF)/eremurus_txc_slow.lib --layout $(FINAL_DEF),swapped_views,the swapped timing views)
	sed '0,/LAYER M6 ;/s//LAYER M5 ;/' $(HANDOFF)/eremurus_txc.lef > $(HANDOFF_BAD)/pin_on_m5.lef
	@$(call handoff_expect_failure,$(PYTHON) scripts/handoff_views.py check-lef --layout $(FINAL_DEF) \
	    --lef $(HANDOFF_BAD)/pin_on_m5.lef,pin_on_m5,the abstract with an M6 pin moved to M5)
	awk '/# bump at/ && !done {skip = 1} skip && /^    END$$/ {skip = 0; done = 1; next} !skip' \
	    $(HANDOFF)/eremurus_txc.lef > $(HANDOFF_BAD)/bump_missing.lef
	@$(call handoff_expect_failure,$(PYTHON) scripts/handoff_views.py check-lef --layout $(FINAL_DEF) \
	    --lef $(HANDOFF_BAD)/bump_missing.lef,bump_missing,the abstract without the pin of one bump)
	@$(call handoff_expect_failure,$(PYTHON) scripts/handoff_views.py gds --gds $(HANDOFF)/eremurus_txc.lef \
	    --report $(HANDOFF_SIGNOFF_REPORT),other_gds,a file other than the GDS that sign-off judged)
	@$(call handoff_expect_failure,$(PYTHON) scripts/handoff_views.py sdc --sdc constraints/func.sdc \
	    --layout $(FINAL_DEF) --log $(HANDOFF_LOGS)/sdc_func_read.log,sourcing_sdc,the source SDC that sources others)
	sed '0,/\/CLK}\]/s//\/CLKX}]/' $(HANDOFF)/eremurus_txc_func.sdc > $(HANDOFF_BAD)/unknown_pin.sdc
	HANDOFF_JOB=read-sdc PNR_CORNERS=slow PNR_NETLIST=$(HANDOFF)/eremurus_txc.v PNR_SDC=$(HANDOFF_BAD)/unknown_pin.sdc \
	  $(call pnr_script,flow/handoff.tcl,$(HANDOFF_BAD)/unknown_pin_read.log) > /dev/null || true
	@$(call handoff_expect_failure,$(PYTHON) scripts/handoff_views.py sdc --sdc $(HANDOFF_BAD)/unknown_pin.sdc \
	    --layout $(FINAL_DEF) --log $(HANDOFF_BAD)/unknown_pin_read.log,unknown_pin,an SDC with a pin the netlist lacks)
