# Place and route flow

PNR_RESULTS ?= $(BUILD)/pnr
PNR_LOGS ?= $(PNR_RESULTS)/logs
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= constraints/flow.sdc
PNR_THREADS ?= 8
PNR_CORNERS ?= slow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PNR_RESULTS PNR_NETLIST PNR_SDC PNR_THREADS PNR_CORNERS PLATFORM_DIR

# Floorplan
export PLACE_SITE ?= asap7sc7p5t
export CORE_UTILIZATION ?= 53
export CORE_ASPECT ?= 1.5
export CORE_MARGIN ?= 1.08
export DIE_WIDTH ?= 197.154
export DIE_HEIGHT ?= 131.49
export FRONTEND_HEIGHT ?= 24
export CORRIDOR_HEIGHT ?= 30
export INPUT_PIN_GAP ?= 24
export MACRO_HALO ?= 1.08
export MACRO_PIN_CHANNEL ?= 4
export CAPTURE_COLUMN_WIDTH ?= 12
# Each lane's two macros stand in a column (column) or side by side at the south edge (row), in slices of
# LANE_SLICE_WIDTH um (a quarter of the core when empty, else with the rest in the middle of the south edge)
export LANE_MACROS ?= column
export LANE_SLICE_WIDTH ?=
# South pins in three parts of the middle half of the edge (thirds), or where no macro stands there (free)
export SOUTH_PINS ?= thirds
# Bound on the placed density of each band in the floorplan check, in percent, or empty to report it alone
export BAND_DENSITY_MAX ?=
export CAPTURE_STAGE1_CELLS ?= g_capture*.u_stage1.*
export CAPTURE_STAGE2_CELLS ?= g_capture*.u_stage2.*
export TAP_DISTANCE ?= 25

# Routing layers
export CLOCK_WIRE_LAYER ?= M5
export MIN_SIGNAL_LAYER ?= M2
export MAX_SIGNAL_LAYER ?= M7
export MIN_CLOCK_LAYER ?= M4

# Power grid
export PDN_M5_WIDTH ?= 0.12
export PDN_M5_SPACING ?= 0.072
export PDN_M5_PITCH ?= 5.4
export PDN_M5_OFFSET ?= 0.3
export PDN_M6_WIDTH ?= 0.288
export PDN_M6_SPACING ?= 0.096
export PDN_M6_PITCH ?= 5.4
export PDN_M6_OFFSET ?= 0.513
export PDN_M6_CORRIDOR_EVERY ?= 3
# The M6 straps over the through-bus corridor run to 2 um from the core's west and east edges, so that the stage
# columns there draw their current through M6 and not only through M5. The pins keep their access on M6 within
# those 2 um and the 1.08 um core margin. At the 1 GHz workload power the worst drop fell from 2.32% with 16 um to
# 1.60% (runs/pnr-15-one-gigahertz.rst). Both grades take it, since both are laid out again for spare cells.
export PDN_M6_CORRIDOR_SETBACK ?= 2
export PDN_M7_WIDTH ?= 0.544
export PDN_M7_PITCH ?= 10.8
export PDN_M7_OFFSET ?= 2.7
export PDN_MESH_WIDTH ?= 1.6
export PDN_MESH_OFFSET ?= 1.25
export PDN_M8_PITCH ?= 6
export PDN_M9_PITCH ?= 6
export PDN_V6_CUT_PITCH ?= 0.078
export PDN_MACRO_M5_WIDTH ?= 0.312
export PDN_MACRO_M5_SPACING ?= 0.288
export PDN_MACRO_M5_PITCH ?= 2.0
export PDN_MACRO_M5_OFFSET ?= 0.9
export PDN_MACRO_M7_SPACING ?= 1.456
export PDN_MACRO_M7_PITCH ?= 4.0
export PDN_MACRO_M7_OFFSET ?= 1.2
export PDN_V8_CUT_PITCH ?= 0.114

# Scan
export SCAN_CLOCK_PORT ?= clk
export SCAN_RING_CLOCK_PORT ?= ring_clk
export SCAN_ENABLE_PORT ?= scan_en
# The phase counter's two flops stay out of the chains, besides the unused spare flops, which are told by
# their prefix
export SCAN_UNCHAINED_FLOPS ?= 2
export STAGGER_GATE_CELLS ?= u_clock_reset.g_group*
export RING_CLOCK_MUX_CELL ?= u_clock_reset.u_ring_mux.u_mux
export SYNC_FIRST_STAGE_CELLS ?= *sync.meta*
export ASYNC_INPUTS ?= rst_n ring_rst_n
export SCAN_CHAINS_PER_GROUP ?= 4
export SCAN_ORDER_BAND ?= 4.32
export SCAN_OUT_BUFFER ?= BUFx4_ASAP7_75t_R
export SCAN_ENABLE_BUFFER ?= BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT ?= 24
export SCAN_ENABLE_KEEP_TREE ?=

# Placement
export PLACE_DENSITY ?= 0.65
export PORT_BUFFER ?= BUFx2_ASAP7_75t_R

# Spare cells
# Each cluster holds the kinds that a small change needs, in drives that synthesis may use (HB1xp67 excepted,
# as hold repair uses it) and in the threshold that the flow uses for each kind, with one tie of each value.
export SPARE_PREFIX ?= spare_
export SPARE_PITCH ?= 20
export SPARE_DENSE_CELLS ?= u_regs.* u_packer.* g_lane*.u_lane.u_out_writer.*
export SPARE_CELLS ?= SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R ICGx1_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R
export SPARE_TIE_LOW ?= TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH ?= TIEHIx1_ASAP7_75t_L
export SPARE_TIED_HIGH ?= NOR2*
export SPARE_CLUSTER_ROWS ?= 4

PNR_SETUP = flow/setup.tcl flow/flow.mk $(GRADE_FLOW)
PNR_PLACED_DEF = $(PNR_RESULTS)/4_place.def
PNR_PLACED_NETLIST = $(PNR_RESULTS)/4_place.v
PNR_CHAINS = $(PNR_RESULTS)/chains.txt
PNR_SPARES ?= $(PNR_RESULTS)/spares.txt

# Each stage writes its DEF, the spare stage its list, and placement its netlist and chains, beside the database
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb ;
$(PNR_RESULTS)/spares.txt: $(PNR_RESULTS)/4_2_spares.odb ;
$(PNR_PLACED_NETLIST) $(PNR_CHAINS): $(PNR_RESULTS)/4_place.odb ;

.PHONY: pnr-floorplan pnr-scan-swap pnr-pdn pnr-global-place pnr-spares pnr-place check-floorplan check-floorplan-bad

# Every stage reads both corners, whichever goal make was given. A stage takes the variables of the target that
# needs it, so placement made for the floorplan check alone had read the slow corner only, and its timing-driven
# placement differed from the one that the final layout was built on.
PNR_PLACE_STAGES := $(addprefix $(PNR_RESULTS)/,1_floorplan.odb 2_scan_swap.odb 3_pdn.odb 4_1_global_place.odb \
    4_2_spares.odb 4_place.odb)
$(PNR_PLACE_STAGES): PNR_CORNERS = slow fast

pnr-floorplan: $(PNR_RESULTS)/1_floorplan.odb
pnr-scan-swap: $(PNR_RESULTS)/2_scan_swap.odb
pnr-pdn: $(PNR_RESULTS)/3_pdn.odb
pnr-global-place: $(PNR_RESULTS)/4_1_global_place.odb
pnr-spares: $(PNR_RESULTS)/4_2_spares.odb
pnr-place: $(PNR_RESULTS)/4_place.odb

$(PNR_RESULTS)/1_floorplan.odb: $(PNR_NETLIST) flow/floorplan.tcl $(PNR_SETUP)
	@mkdir -p $(PNR_LOGS)
	$(call pnr_script,flow/floorplan.tcl,$(PNR_LOGS)/1_floorplan.log)

$(PNR_RESULTS)/2_scan_swap.odb: $(PNR_RESULTS)/1_floorplan.odb flow/scan_swap.tcl $(PNR_SETUP)
	$(call pnr_script,flow/scan_swap.tcl,$(PNR_LOGS)/2_scan_swap.log)

$(PNR_RESULTS)/3_pdn.odb: $(PNR_RESULTS)/2_scan_swap.odb flow/pdn.tcl $(PNR_SETUP)
	$(call pnr_script,flow/pdn.tcl,$(PNR_LOGS)/3_pdn.log)

$(PNR_RESULTS)/4_1_global_place.odb: $(PNR_RESULTS)/3_pdn.odb flow/global_place.tcl $(PNR_SETUP)
	$(call pnr_script,flow/global_place.tcl,$(PNR_LOGS)/4_1_global_place.log)

$(PNR_RESULTS)/4_2_spares.odb: $(PNR_RESULTS)/4_1_global_place.odb flow/spares.tcl $(PNR_SETUP)
	$(call pnr_script,flow/spares.tcl,$(PNR_LOGS)/4_2_spares.log)

$(PNR_RESULTS)/4_place.odb: $(PNR_RESULTS)/4_2_spares.odb flow/place.tcl flow/scan_stitch.tcl $(PNR_SETUP)
	$(call pnr_script,flow/place.tcl,$(PNR_LOGS)/4_place.log)

# Hold the placed design to the floorplan and scan targets
check_floorplan_run = CHECK_FLOORPLAN_DEF=$(PNR_RESULTS)/1_floorplan.def CHECK_PLACED_DEF=$(1) \
    CHECK_CHAINS=$(PNR_CHAINS) $(call pnr_script,scripts/check_floorplan.tcl,$(2))

check-floorplan: $(PNR_RESULTS)/4_place.odb
	$(call check_floorplan_run,$(PNR_PLACED_DEF),$(PNR_LOGS)/check_floorplan.log)

# Run every M6 strap of a copy of the placed layout to the die's west and east edges, over the through-bus pins,
# which must fail the corridor rule and the pins' access. Check the placed layout against the other design's outline
# and starting utilization, which must fail both rules, and where a band bound is set, move every cell placed in the
# corridor band of a copy into the lane band, which must fail the bound.
CHECK_OTHER_OUTLINE ?= $(if $(filter compact,$(GRADE)),DIE_WIDTH=197.154 DIE_HEIGHT=131.49 CORE_ASPECT=1.5 \
    CORE_UTILIZATION=53,DIE_WIDTH=216.0 DIE_HEIGHT=108.0 CORE_ASPECT=2.0 CORE_UTILIZATION=59)
CHECK_FLOORPLAN_BAD := $(BUILD)/check_floorplan
check-floorplan-bad: $(PNR_RESULTS)/4_place.odb
	@mkdir -p $(CHECK_FLOORPLAN_BAD)
	die_x1=$$(awk '/^DIEAREA/ {print $$7; exit}' $(PNR_PLACED_DEF)); \
	sed -E "s/( M6 [0-9]+ \+ SHAPE STRIPE \( )[0-9]+ ([0-9]+ \) \( )[0-9]+ /\10 \2$$die_x1 /" $(PNR_PLACED_DEF) \
	  > $(CHECK_FLOORPLAN_BAD)/straps_to_edges.def
	! cmp -s $(PNR_PLACED_DEF) $(CHECK_FLOORPLAN_BAD)/straps_to_edges.def
	if $(call check_floorplan_run,$(CHECK_FLOORPLAN_BAD)/straps_to_edges.def,$(CHECK_FLOORPLAN_BAD)/straps_to_edges.log) \
	    > /dev/null; then echo "check-floorplan: FAIL: the straps run over the pins passed"; exit 1; fi
	grep '^FAIL corridor straps' $(CHECK_FLOORPLAN_BAD)/straps_to_edges.log
	grep '^FAIL pin access' $(CHECK_FLOORPLAN_BAD)/straps_to_edges.log
	@echo "check-floorplan: the straps run over the pins failed, as expected"
	if $(CHECK_OTHER_OUTLINE) $(call check_floorplan_run,$(PNR_PLACED_DEF),$(CHECK_FLOORPLAN_BAD)/other_outline.log) \
	    > /dev/null; then echo "check-floorplan: FAIL: the layout passed the other design's outline"; exit 1; fi
	grep '^FAIL outline' $(CHECK_FLOORPLAN_BAD)/other_outline.log
	grep '^FAIL starting utilization' $(CHECK_FLOORPLAN_BAD)/other_outline.log
	@echo "check-floorplan: the other design's outline and starting utilization failed, as expected"
ifneq ($(BAND_DENSITY_MAX),)
	lanes_y0=$$(awk 'BEGIN {printf "%.0f", ($(DIE_HEIGHT) - $(CORE_MARGIN) - $(FRONTEND_HEIGHT) - $(CORRIDOR_HEIGHT)) * 1000}'); \
	corridor=$$(awk 'BEGIN {printf "%.0f", $(CORRIDOR_HEIGHT) * 1000}'); \
	awk -v y0=$$lanes_y0 -v height=$$corridor '/^COMPONENTS/ {in_components = 1} /^END COMPONENTS/ {in_components = 0} \
	  in_components && match($$0, /\+ PLACED \( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART, RLENGTH), field, " "); \
	    if (field[5] >= y0 && field[5] < y0 + height) { \
	      $$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " field[4] " " field[5] - height " )" substr($$0, RSTART + RLENGTH) } } \
	  {print}' $(PNR_PLACED_DEF) > $(CHECK_FLOORPLAN_BAD)/corridor_in_lanes.def
	! cmp -s $(PNR_PLACED_DEF) $(CHECK_FLOORPLAN_BAD)/corridor_in_lanes.def
	if $(call check_floorplan_run,$(CHECK_FLOORPLAN_BAD)/corridor_in_lanes.def,$(CHECK_FLOORPLAN_BAD)/corridor_in_lanes.log) \
	    > /dev/null; then echo "check-floorplan: FAIL: the corridor's cells in the lane band passed"; exit 1; fi
	grep '^FAIL bands' $(CHECK_FLOORPLAN_BAD)/corridor_in_lanes.log
	@echo "check-floorplan: the corridor's cells moved into the lane band failed the band bound, as expected"
endif

# Clock tree
# The designed distribution (designed), or the tree builder's tree of releases 1.0 to 1.5 (builder)
export CLOCK_TREE ?= designed
export CLOCK_CLONE_MIN_REGISTERS ?= 200
export CLOCK_ROOT_BUFFER ?= BUFx24_ASAP7_75t_R
export CLOCK_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_R
export CLOCK_CLONE_GATE ?= ICGx4_ASAP7_75t_R
export CLOCK_SPINE_SETBACK ?= 2
export CLOCK_GATE_DIRECT_MAX ?= 8
export CLOCK_GATE_BUFFER ?= BUFx12f_ASAP7_75t_R
export CLOCK_LEAF_FANOUT ?= 16
export CLOCK_LEAF_BUFFER ?= BUFx4_ASAP7_75t_R
export CLOCK_WIDE_LEAF_BUFFER ?= BUFx8_ASAP7_75t_R
export CLOCK_CLUSTER_SPAN ?= 20
export CLOCK_GATE_DIRECT_SPAN ?= 12
export CLOCK_TRIM_BUFFERS ?= BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R \
    BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CLOCK_TRIM_TOLERANCE ?= 8
# Smallest size that a trimmed buffer may take, by the registers that it drives: a BUFx4 from 1, BUFx8 above 16 and
# BUFx12f above 32
export CLOCK_TRIM_FLOORS ?= 0 BUFx4_ASAP7_75t_R 16 BUFx8_ASAP7_75t_R 32 BUFx12f_ASAP7_75t_R
export CLOCK_BRANCH_FANOUT ?= 12
export CLOCK_TOP_FANOUT ?= 12
export CLOCK_BRANCH_BUFFER ?= BUFx12f_ASAP7_75t_R
export CLOCK_CLONE_BUFFER ?= BUFx16f_ASAP7_75t_R
export CLOCK_RING_PIN_BUFFER ?= BUFx8_ASAP7_75t_R
export CLOCK_RING_TOP_FANOUT ?= 24
export CLOCK_PAD_BUFFER ?= BUFx2_ASAP7_75t_R
export CLOCK_PAD_STEP ?= 15
export CLOCK_PAD_ROUNDS ?= 12
export CLOCK_LEAF_PAD_ROUNDS ?= 4
export CLOCK_TARGET_LATENCY ?=
export CLOCK_LATENCY_HEADROOM ?= 15
export CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_R
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CTS_MAX_SKEW ?= 40
export CTS_MAX_SLEW ?=
export MACRO_CLOCK_ADVANCE ?= 60
export MACRO_CLOCK_BUFFER ?= BUFx8_ASAP7_75t_R
export MACRO_CLOCK_WIRE_COST ?= 1
export SETUP_MARGIN ?= 0
export HOLD_MARGIN ?= 10
export ECO_SLEW_MARGIN ?= 10

.PHONY: pnr-cts
pnr-cts: $(PNR_RESULTS)/5_cts.odb

$(PNR_RESULTS)/5_cts.odb: PNR_CORNERS = slow fast
$(PNR_RESULTS)/5_cts.odb: $(PNR_RESULTS)/4_place.odb flow/cts.tcl flow/clock_distribution.tcl flow/clock_pads.tcl \
  $(PNR_SETUP)
	$(call pnr_script,flow/cts.tcl,$(PNR_LOGS)/5_cts.log)

# Routing, ECO and final views
PNR_LAYOUT ?= $(BUILD)/layout
PNR_FINAL_FROM ?= 7_eco
export PNR_LAYOUT PNR_FINAL_FROM
FINAL_DEF ?= $(PNR_LAYOUT)/eremurus_txc.def
FINAL_GDS ?= $(PNR_LAYOUT)/eremurus_txc.gds
export ROUTE_LAYER_ADJUSTMENT ?= 0.25
export FILL_CELLS ?= DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*

.PHONY: pnr-global-route pnr-route pnr-eco pnr-final
pnr-global-route: $(PNR_RESULTS)/6_1_global_route.odb
pnr-route: $(PNR_RESULTS)/6_route.odb
pnr-eco: $(PNR_RESULTS)/7_eco.odb $(PNR_RESULTS)/7_eco_timing.txt
pnr-final: $(PNR_LAYOUT)/eremurus_txc.def

$(PNR_RESULTS)/6_1_global_route.odb $(PNR_RESULTS)/6_route.odb $(PNR_RESULTS)/7_eco.odb $(PNR_LAYOUT)/eremurus_txc.def: \
  PNR_CORNERS = slow fast

$(PNR_RESULTS)/6_1_global_route.odb: $(PNR_RESULTS)/5_cts.odb flow/global_route.tcl $(PNR_SETUP)
	$(call pnr_script,flow/global_route.tcl,$(PNR_LOGS)/6_1_global_route.log)

$(PNR_RESULTS)/6_route.odb: $(PNR_RESULTS)/6_1_global_route.odb flow/route.tcl $(PNR_SETUP)
	$(call pnr_script,flow/route.tcl,$(PNR_LOGS)/6_route.log)

# The first round repairs setup and hold on the layout constraints at both corners. Each later round repairs
# hold in one sign-off mode at one corner, because the layout constraints hold test_mode low, and because a
# session with both corners misjudges hold at the ports, whose delays count from a register's clock pin.
ECO_MODES ?= shift capture func bist
ECO_CORNERS ?= fast slow
# The designed clock distribution pads the scan inputs as well: on its first 850 MHz ECO the end of scan_in[15] kept
# 5.1 ps of hold at FF in capture after the metal change, under the 6 ps goal.
export ECO_PORT_HOLD_PORTS ?= $(if $(filter designed,$(CLOCK_TREE)),ring_in_* scan_in*,ring_in_*)
export ECO_PORT_HOLD_MARGIN ?= 17
export ECO_PORT_HOLD_CELL ?= HB1xp67_ASAP7_75t_R
ECO_MODE_SDC = $(foreach mode,$(ECO_MODES),constraints/$(mode).sdc)

$(PNR_RESULTS)/7_eco.odb: $(PNR_RESULTS)/6_route.odb flow/eco.tcl $(PNR_SETUP) $(ECO_MODE_SDC)
	ECO_ROUND=flow ECO_FROM=6_route ECO_TO=7_eco ECO_REPAIR="setup hold" \
	  $(call pnr_script,flow/eco.tcl,$(PNR_LOGS)/7_eco.log)
	for mode in $(ECO_MODES); do \
	  for corner in $(ECO_CORNERS); do \
	    ECO_ROUND=$${mode}_$${corner} ECO_FROM=7_eco ECO_TO=7_eco ECO_REPAIR=hold \
	    PNR_SDC=constraints/$${mode}.sdc PNR_CORNERS=$${corner} \
	      $(call pnr_script,flow/eco.tcl,$(PNR_LOGS)/7_eco_$${mode}_$${corner}.log) || exit 1; \
	  done; \
	done

# Time every sign-off mode at each corner on the ECO's layout, one session each
$(PNR_RESULTS)/7_eco_timing.txt: $(PNR_RESULTS)/7_eco.odb flow/mode_timing.tcl $(PNR_SETUP) $(ECO_MODE_SDC)
	rm -f $@.part
	for mode in $(ECO_MODES); do \
	  for corner in $(ECO_CORNERS); do \
	    TIMING_STAGE=7_eco PNR_SDC=constraints/$${mode}.sdc PNR_CORNERS=$${corner} \
	      $(call pnr_script,flow/mode_timing.tcl,$(PNR_LOGS)/7_eco_timing_$${mode}_$${corner}.log) || exit 1; \
	    grep "^timing " $(PNR_LOGS)/7_eco_timing_$${mode}_$${corner}.log >> $@.part || exit 1; \
	  done; \
	done
	mv $@.part $@
	cat $@

$(PNR_LAYOUT)/eremurus_txc.def: $(PNR_RESULTS)/$(PNR_FINAL_FROM).odb flow/final.tcl $(PNR_SETUP)
	@mkdir -p $(PNR_LAYOUT)
	$(call pnr_script,flow/final.tcl,$(PNR_LOGS)/8_final.log)

$(PNR_LAYOUT)/eremurus_txc.gds: $(PNR_LAYOUT)/eremurus_txc.def ;

# Remove one spare and resize another in a session on the ECO's layout, which must stop the flow's spare check
.PHONY: check-spares-bad
check-spares-bad: $(PNR_RESULTS)/$(PNR_FINAL_FROM).odb scripts/check_spares_bad.tcl
	$(call pnr_script,scripts/check_spares_bad.tcl,$(PNR_LOGS)/check_spares_bad.log) \
	  | grep --line-buffered '^spares-check:'

# Layout picture, drawn by OpenROAD from the final DEF
.PHONY: pnr-picture
pnr-picture: $(PNR_RESULTS)/layout.png

$(PNR_RESULTS)/layout.png: $(FINAL_DEF) flow/picture.tcl
	rm -f $@
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(PNR_THREADS) -exit -log $(PNR_LOGS)/picture.log flow/picture.tcl

# Hand-off views
include flow/handoff.mk
