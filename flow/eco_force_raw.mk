# Metal-only ECO force_raw

# Folders: the grade's base layout, chains and netlist, the patched RTL's netlist, and the ECO's own folders
# A make with ECO=force_raw names them (ECO_BASE_LAYOUT and the rest); a make of the base takes the grade's folders.
FORCE_RAW_BUILD ?= $(if $(ECO),$(BUILD),$(BUILD)/eco/force_raw)
FORCE_RAW_SYNTH ?= $(or $(ECO_NETLIST),$(FORCE_RAW_BUILD)/synth/$(TOP).v)
FORCE_RAW_BASE ?= $(or $(ECO_BASE_LAYOUT),$(PNR_LAYOUT))
FORCE_RAW_BASE_CHAINS ?= $(or $(ECO_BASE_CHAINS),$(PNR_CHAINS))
FORCE_RAW_BASE_SYNTH ?= $(or $(ECO_BASE_NETLIST),$(SYNTH_NETLIST))
FORCE_RAW_BASE_SPARES ?= $(dir $(FORCE_RAW_BASE_CHAINS))spares.txt
FORCE_RAW_LAYOUT ?= $(or $(ECO_LAYOUT),$(FORCE_RAW_BUILD)/layout)
FORCE_RAW_CHAINS ?= $(or $(ECO_CHAINS),$(FORCE_RAW_LAYOUT)/chains.txt)
FORCE_RAW_PNR ?= $(FORCE_RAW_BUILD)/pnr
FORCE_RAW_LOGS ?= $(FORCE_RAW_PNR)/logs
FORCE_RAW_DEF := $(FORCE_RAW_LAYOUT)/$(TOP).def
FORCE_RAW_GDS := $(FORCE_RAW_LAYOUT)/$(TOP).gds

# The new register as the patched netlist names it, and the flop whose clock leaf it takes
FORCE_RAW_REGISTER ?= u_regs.force_raw$$_DFFE_PP_
export ECO_CLOCK_FLOP ?= u_regs.hold_input$$_DFFE_PP_
export SPARE_PREFIX ?= spare_
export ECO_HOLD_GOAL ?= 6
export ECO_BUFFER_REACH ?= 40
export ECO_DELAY_SPARE ?= HB1

# Cone comparison and rectification, on the slow Liberty that synthesis read, with the macros
FORCE_RAW_LIBERTY = $(SYNTH_REPORTS)/libraries.txt $(foreach macro,fakeram7_128x64 fakeregfile_128x64 \
    fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
eco_cones = $(PYTHON) scripts/eco_cones.py $(1) --liberty $(FORCE_RAW_LIBERTY) --hold scan_en=0 test_mode=0

.PHONY: eco-force-raw eco-force-raw-cones eco-force-raw-plan eco-force-raw-route eco-force-raw-timing \
    eco-force-raw-final eco-force-raw-verify eco-force-raw-masks eco-force-raw-bench eco-force-raw-bad \
    eco-force-raw-bench-bad

# Shift the changed layout's chains too, since the comparisons and the equivalence check hold scan_en low
eco-force-raw: eco-force-raw-cones eco-force-raw-final eco-force-raw-timing eco-force-raw-verify eco-force-raw-masks \
    $(if $(ECO),scan-sim-final)

# The ECO's sign-off runs these first
ECO_STAGE_CHECKS := eco-force-raw-cones eco-force-raw-timing eco-force-raw-verify eco-force-raw-masks scan-sim-final \
    eco-force-raw-bench
eco-force-raw-cones: $(FORCE_RAW_PNR)/cones.txt
eco-force-raw-plan: $(FORCE_RAW_PNR)/plan.tcl
eco-force-raw-route: $(FORCE_RAW_PNR)/9_force_raw.odb
eco-force-raw-timing: $(FORCE_RAW_PNR)/9_force_raw_timing.txt
eco-force-raw-final: $(FORCE_RAW_DEF)
eco-force-raw-masks: $(FORCE_RAW_LAYOUT)/mask_layers.txt

# List the registers that the patch adds or whose next state it changes
$(FORCE_RAW_PNR)/cones.txt: $(FORCE_RAW_SYNTH) $(FORCE_RAW_BASE_SYNTH) scripts/eco_cones.py
	@mkdir -p $(FORCE_RAW_PNR)
	$(call eco_cones,compare) --base $(FORCE_RAW_BASE_SYNTH) --patched $(FORCE_RAW_SYNTH) --out $@

# Find the nets of the base layout to rectify, and the spare gates that rebuild the change from them
$(FORCE_RAW_PNR)/plan.tcl: $(FORCE_RAW_SYNTH) $(FORCE_RAW_BASE)/$(TOP).def scripts/eco_cones.py
	@mkdir -p $(FORCE_RAW_PNR)
	$(call eco_cones,plan) --base $(FORCE_RAW_BASE)/$(TOP).v --patched $(FORCE_RAW_SYNTH) \
	    --new '$(FORCE_RAW_REGISTER)' --spare-prefix '$(SPARE_PREFIX)' \
	    --out $@ --report $(FORCE_RAW_PNR)/plan.txt

# Build the plan from spares on the base's final database, stitch the new flop and route the touched nets
# The ECO's folder links the base database, and the base's list of spares, which the final stage checks.
$(FORCE_RAW_PNR)/9_force_raw.odb: $(FORCE_RAW_PNR)/plan.tcl $(FORCE_RAW_BASE)/$(TOP).def $(FORCE_RAW_BASE_CHAINS) \
  flow/eco_force_raw.tcl flow/eco_paths.tcl $(PNR_SETUP)
	@mkdir -p $(FORCE_RAW_LOGS)
	ln -sfn $(abspath $(FORCE_RAW_BASE)/$(TOP).odb) $(FORCE_RAW_PNR)/0_base.odb
	if [ -f $(FORCE_RAW_BASE_SPARES) ]; then ln -sfn $(abspath $(FORCE_RAW_BASE_SPARES)) $(FORCE_RAW_PNR)/spares.txt; fi
	PNR_RESULTS=$(FORCE_RAW_PNR) PNR_CORNERS="slow fast" ECO_FROM=0_base ECO_TO=9_force_raw \
	ECO_PLAN=$(FORCE_RAW_PNR)/plan.tcl ECO_CHAINS_FROM=$(FORCE_RAW_BASE_CHAINS) ECO_CHAINS_TO=$(FORCE_RAW_CHAINS) \
	  $(call pnr_script,flow/eco_force_raw.tcl,$(FORCE_RAW_LOGS)/9_force_raw.log)
$(FORCE_RAW_CHAINS) $(FORCE_RAW_PNR)/eco_spares.txt: $(FORCE_RAW_PNR)/9_force_raw.odb ;

# Time every sign-off mode at each corner on the ECO's layout, one session each
$(FORCE_RAW_PNR)/9_force_raw_timing.txt: $(FORCE_RAW_PNR)/9_force_raw.odb flow/eco_force_raw_timing.tcl \
  flow/mode_timing.tcl flow/eco_paths.tcl $(PNR_SETUP) \
  $(ECO_MODE_SDC)
	rm -f $@.part
	for mode in $(ECO_MODES); do \
	  for corner in $(ECO_CORNERS); do \
	    PNR_RESULTS=$(FORCE_RAW_PNR) TIMING_STAGE=9_force_raw PNR_SDC=constraints/$${mode}.sdc PNR_CORNERS=$${corner} \
	      $(call pnr_script,flow/eco_force_raw_timing.tcl,$(FORCE_RAW_LOGS)/9_force_raw_timing_$${mode}_$${corner}.log) \
	      || exit 1; \
	    grep "^timing " $(FORCE_RAW_LOGS)/9_force_raw_timing_$${mode}_$${corner}.log >> $@.part || exit 1; \
	  done; \
	done
	mv $@.part $@
	cat $@

# Write the final views as the base's final stage does
$(FORCE_RAW_DEF): $(FORCE_RAW_PNR)/9_force_raw.odb flow/final.tcl $(PNR_SETUP)
	@mkdir -p $(FORCE_RAW_LAYOUT)
	PNR_RESULTS=$(FORCE_RAW_PNR) PNR_CORNERS="slow fast" PNR_FINAL_FROM=9_force_raw PNR_LAYOUT=$(FORCE_RAW_LAYOUT) \
	  $(call pnr_script,flow/final.tcl,$(FORCE_RAW_LOGS)/10_final.log)
$(addprefix $(FORCE_RAW_LAYOUT)/$(TOP),.gds .odb .v _power.v .spef .lef): $(FORCE_RAW_DEF) ;

# Compare the final netlist with the patched RTL's, with the spare flop under the new register's name, over
# two further random draws; the sign-off equivalence check is the proof
force_raw_rename = $$(awk '$$1 == "force_raw" {print $$3 "=$(FORCE_RAW_REGISTER)"}' $(FORCE_RAW_PNR)/eco_spares.txt)
eco-force-raw-verify: $(FORCE_RAW_DEF) $(FORCE_RAW_PNR)/eco_spares.txt
	for seed in 2 3; do \
	  $(call eco_cones,compare) --base $(FORCE_RAW_LAYOUT)/$(TOP).v --patched $(FORCE_RAW_SYNTH) --seed $$seed \
	      --rename "$(force_raw_rename)" --ignore '$(SPARE_PREFIX)*' --expect-same \
	      --out $(FORCE_RAW_PNR)/verify_$$seed.txt || exit 1; \
	done

# Tell which mask layers differ between the base GDS and the ECO's
$(FORCE_RAW_LAYOUT)/mask_layers.txt: $(FORCE_RAW_GDS) $(FORCE_RAW_BASE)/$(TOP).gds scripts/mask_compare.py
	$(PYTHON_EXE) scripts/mask_compare.py --base $(FORCE_RAW_BASE)/$(TOP).gds --changed $(FORCE_RAW_GDS) \
	    --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $@
	cat $@

# Run the FORCE_RAW bench on the patched RTL's netlist and on the ECO's final one
# Each run starts from an empty folder, because the simulator's images of the two netlists take about 400 MB.
FORCE_RAW_BENCH := $(FORCE_RAW_BUILD)/netlist_bench
force_raw_bench = rm -rf $(FORCE_RAW_BENCH)/$(1) && $(PYTHON) scripts/force_raw_bench.py --design $(DESIGN_JSON) \
    --config $(SIGNOFF_CONFIG) --cache $(FORCE_RAW_BENCH) --work $(FORCE_RAW_BENCH)/$(1) \
    --simulator "$(call force_raw_simulator,$(FORCE_RAW_BENCH)/$(1)/simulator)" $(force_raw_starts)

eco-force-raw-bench: $(FORCE_RAW_SYNTH) $(FORCE_RAW_DEF) $(DESIGN_JSON)
	$(call force_raw_bench,runs) --netlist synth=$(FORCE_RAW_SYNTH) --netlist final=$(FORCE_RAW_LAYOUT)/$(TOP).v \
	    --summary $(FORCE_RAW_BENCH)/summary.txt

# Tie the D pin of the spare flop that holds FORCE_RAW low in a copy of the final netlist, which must fail the
# bit's read-back
eco-force-raw-bench-bad: $(FORCE_RAW_DEF) $(FORCE_RAW_PNR)/eco_spares.txt $(DESIGN_JSON)
	$(call force_raw_bench,bad) --netlist final=$(FORCE_RAW_LAYOUT)/$(TOP).v --test force_raw \
	    --tie-low "$$(awk '$$1 == "force_raw" {print $$3}' $(FORCE_RAW_PNR)/eco_spares.txt):D" \
	    --expect-failure "CTRL with FORCE_RAW: register 10 reads 00000000"

# Bad inputs: the base's own netlist must fail the comparison with the patched one, and a GDS with a shape
# added on M3 must show M3 changed
eco-force-raw-bad: $(FORCE_RAW_DEF)
	@mkdir -p $(FORCE_RAW_PNR)/bad
	if $(call eco_cones,compare) --base $(FORCE_RAW_BASE)/$(TOP).v --patched $(FORCE_RAW_SYNTH) --expect-same \
	    --out $(FORCE_RAW_PNR)/bad/unpatched.txt; then \
	  echo "eco-force-raw: FAIL: the unpatched base passed the comparison"; exit 1; \
	else \
	  echo "eco-force-raw: the unpatched base failed the comparison, as expected"; \
	fi
	$(PYTHON_EXE) scripts/mask_compare.py --base $(FORCE_RAW_BASE)/$(TOP).gds --changed $(FORCE_RAW_BASE)/$(TOP).gds \
	    --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --add-shape M3 --expect M3 --out $(FORCE_RAW_PNR)/bad/masks.txt

# Name the worst setup path through the used spares, with its stages and the spares' distances, in func and bist
# at the slow corner on the ECO's own SPEF, one session each
FORCE_RAW_PATH_MODES ?= func bist
FORCE_RAW_PATH_REPORT := $(FORCE_RAW_LOGS)/eco_worst_path.txt
.PHONY: eco-worst-path
eco-worst-path: $(FORCE_RAW_PATH_REPORT)

$(FORCE_RAW_PATH_REPORT): $(FORCE_RAW_LAYOUT)/$(TOP).odb $(FORCE_RAW_LAYOUT)/$(TOP).spef $(FORCE_RAW_PNR)/eco_spares.txt \
  flow/eco_worst_path.tcl flow/eco_paths.tcl $(PNR_SETUP) $(foreach mode,$(FORCE_RAW_PATH_MODES),constraints/$(mode).sdc)
	@mkdir -p $(FORCE_RAW_LOGS)
	rm -f $@.part
	for mode in $(FORCE_RAW_PATH_MODES); do \
	  log=$(FORCE_RAW_LOGS)/eco_worst_path_$${mode}.log; \
	  PNR_RESULTS=$(FORCE_RAW_LAYOUT) TIMING_STAGE=$(TOP) ECO_SPARES=$(FORCE_RAW_PNR)/eco_spares.txt \
	  PNR_SDC=constraints/$${mode}.sdc PNR_CORNERS=slow \
	    $(call pnr_script,flow/eco_worst_path.tcl,$$log) > /dev/null \
	    || { grep "^worst-path .*FAIL" $$log || echo "eco-worst-path: FAIL: see $$log"; exit 1; }; \
	  grep "^worst-path " $$log >> $@.part || exit 1; \
	done
	mv $@.part $@
	cat $@

# Add a spare that the layout lacks to a copy of the spare list, which must stop the path report
.PHONY: eco-worst-path-bad
eco-worst-path-bad: $(FORCE_RAW_LAYOUT)/$(TOP).odb $(FORCE_RAW_LAYOUT)/$(TOP).spef $(FORCE_RAW_PNR)/eco_spares.txt \
  flow/eco_worst_path.tcl
	@mkdir -p $(FORCE_RAW_PNR)/bad
	{ cat $(FORCE_RAW_PNR)/eco_spares.txt; echo "missing NAND2 $(SPARE_PREFIX)missing"; } > $(FORCE_RAW_PNR)/bad/eco_spares.txt
	if PNR_RESULTS=$(FORCE_RAW_LAYOUT) TIMING_STAGE=$(TOP) ECO_SPARES=$(FORCE_RAW_PNR)/bad/eco_spares.txt \
	  PNR_SDC=constraints/func.sdc PNR_CORNERS=slow \
	    $(call pnr_script,flow/eco_worst_path.tcl,$(FORCE_RAW_PNR)/bad/eco_worst_path.log) > /dev/null; then \
	  echo "eco-worst-path: FAIL: a spare list with a missing spare passed"; exit 1; \
	fi
	grep "^worst-path .*FAIL: .*$(SPARE_PREFIX)missing" $(FORCE_RAW_PNR)/bad/eco_worst_path.log
	@echo "eco-worst-path: the missing spare stopped the report, as expected"
