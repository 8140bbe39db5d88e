# Eremurus-TXC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := eremurus_txc
PYTHON ?= python3

# Speed grades, from the same RTL: GRADE=850 (850 MHz, release 1.0, the default) or GRADE=1g (1 GHz), and the
# compact derivative GRADE=compact (the 850 MHz grade laid out in the next chip's 216 x 108 um slot, release 1.5)
# Each grade has its own design file, sign-off configuration and build folder. The core clock period of the
# grade's design file reaches the constraints, the flow and the power scripts as CLK_PERIOD_PS.
GRADE ?= 850
ifeq ($(GRADE),850)
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/eremurus_txc.toml
BUILD := build
GRADE_FLOW := flow/grade_850.mk
else ifeq ($(GRADE),1g)
DESIGN_JSON := design_1g.json
SIGNOFF_CONFIG := signoff/eremurus_txc_1g.toml
BUILD := build/1g
GRADE_FLOW := flow/grade_1g.mk
else ifeq ($(GRADE),compact)
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/eremurus_txc_compact.toml
BUILD := build/compact
GRADE_FLOW := flow/grade_compact.mk
else
$(error GRADE=$(GRADE) is not a speed grade: use 850, 1g or compact)
endif
GRADE_DESIGN_JSON := $(DESIGN_JSON)
GRADE_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_LIMITS := signoff/$(GRADE_NAME).limits.toml
SIGNOFF_SOURCES := signoff/$(GRADE_NAME).sources.toml
CLK_PERIOD_PS := $(shell $(PYTHON) -c 'import json; print(round(1000 * json.load(open("$(GRADE_DESIGN_JSON)"))["clocks"][0]["period_ns"]))')
ifeq ($(CLK_PERIOD_PS),)
$(error $(GRADE_DESIGN_JSON) gives no core clock period)
endif
export CLK_PERIOD_PS GRADE
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# ECOs on the grade's base layout: ECO=force_raw, or none for the base
# An ECO's RTL change is a set of patches in eco/NAME/ that make applies to a copy of the sources, so that the base
# still builds from its own. The ECO has its own design file, build folder and sign-off configuration, and its
# layout is a metal-only change of the grade's base layout.
ECO ?=
ECOS := $(patsubst eco/%/,%,$(wildcard eco/*/))
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO=$(ECO) is not an ECO: use one of $(ECOS))
endif
BASE_BUILD := $(BUILD)
BUILD := $(BASE_BUILD)/eco/$(ECO)
DESIGN_JSON := $(BUILD)/design.json
SIGNOFF_CONFIG := signoff/$(GRADE_NAME)_$(ECO).toml
ifeq ($(wildcard $(SIGNOFF_CONFIG)),)
$(error ECO=$(ECO) has no sign-off configuration $(SIGNOFF_CONFIG))
endif
ECO_SOURCES := $(BUILD)/src
ECO_SOURCE_FOLDERS := rtl model
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_BASE_LAYOUT := $(BASE_BUILD)/layout
ECO_BASE_NETLIST := $(BASE_BUILD)/synth/$(TOP).v
ECO_BASE_CHAINS := $(BASE_BUILD)/pnr/chains.txt
ECO_BASE_SPARES := $(BASE_BUILD)/pnr/spares.txt
ECO_NETLIST := $(BUILD)/synth/$(TOP).v
ECO_LAYOUT := $(BUILD)/layout
ECO_CHAINS := $(ECO_LAYOUT)/chains.txt
export ECO ECO_BASE_LAYOUT ECO_BASE_NETLIST ECO_BASE_CHAINS ECO_NETLIST ECO_LAYOUT ECO_CHAINS
endif
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))

# Sources as the grade's design lists them, in the patched copy for an ECO
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
eco_copied = $(filter $(addsuffix /%,$(ECO_SOURCE_FOLDERS)),$(1))
eco_path = $(foreach path,$(1),$(if $(call eco_copied,$(path)),$(ECO_SOURCES)/$(path),$(path)))
RTL_FILES := $(call eco_path,$(call design_list,files))
RTL_INC := $(call eco_path,$(call design_list,inc))
RTL_DEFINES := $(call design_list,defines)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

# The grade's own synthesis and layout settings come ahead of the flow's defaults
ifdef GRADE_FLOW
include $(GRADE_FLOW)
endif

# An ECO never runs the layout flow on its patched RTL, whose netlist would make a new layout. The flow's stages
# of the ECO's folder stop at a netlist that nothing makes, and the flow's own final layout lies apart from the
# ECO's, which the ECO's stage makes from the base layout. Checks and hand-off read the ECO's layout and chains.
ifneq ($(ECO),)
PNR_RESULTS := $(BUILD)/pnr
PNR_NETLIST := $(PNR_RESULTS)/no_layout_flow_for_eco
PNR_LAYOUT := $(PNR_RESULTS)/layout
FINAL_DEF := $(ECO_LAYOUT)/$(TOP).def
FINAL_GDS := $(ECO_LAYOUT)/$(TOP).gds
HANDOFF_CHAINS := $(ECO_CHAINS)
PNR_SPARES := $(ECO_BASE_SPARES)
endif
-include flow/flow.mk
ifneq ($(ECO),)
PNR_LAYOUT := $(ECO_LAYOUT)
PNR_CHAINS := $(ECO_CHAINS)
EQUIV_NETLIST := $(ECO_LAYOUT)/$(TOP).v
EARLY_INPUT := $(SYNTH_NETLIST)
BUMP_DEF := $(BASE_BUILD)/pnr/3_pdn.def
override HANDOFF_RUN := $(HANDOFF_RUN) with the metal-only ECO $(ECO)
endif

# Layouts of the flow, as the sign-off configuration names them
FINAL_DEF ?= $(BUILD)/layout/$(TOP).def
FINAL_GDS ?= $(BUILD)/layout/$(TOP).gds
EQUIV_NETLIST ?= $(or $(PNR_PLACED_NETLIST),$(SYNTH_NETLIST))

include tools/tools.mk
include scripts/checks.mk

.PHONY: all synth lint model-test signoff-early signoff-ci signoff signoff-base signoff-eco power-sources ci

all: synth

synth: $(SYNTH_NETLIST)

# Lint the RTL with the kit's models of the cells that it instantiates
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
                asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
lint:
	@test -n "$(RTL_FILES)" || { echo "lint: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p build/lint
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(KIT_VERILOG) > build/lint/kit.vlt
	verilator --lint-only -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(TOP) build/lint/kit.vlt \
	    $(addprefix -v ,$(KIT_MODELS)) $(addprefix -I,$(RTL_INC)) $(addprefix -D,$(RTL_DEFINES)) $(RTL_FILES) sram/*.sv

# Reference model tests
model-test:
	$(PYTHON) -m pytest -q model
	$(PYTHON) -m pytest -q $(wildcard eco/*/test_*.py)

# Sign-off
# The early run takes the placed layout where the flow gives one, else the synthesized netlist.
EARLY_INPUT ?= $(or $(PNR_PLACED_DEF),$(SYNTH_NETLIST))

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# The mutants, the coverage and the planted faults are the same RTL and benches in both grades, so the 1 GHz grade's
# run leaves them out
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage,faults
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j 8 --out $(BUILD)/signoff/ci

# A make of another grade or ECO
# The flow's settings are exported with ?=, so a nested make would keep this make's values and folders. The
# nested make starts without every variable that these make files set, and keeps those of the caller and the
# command line's, which MAKEFLAGS carries.
MAKEFILE_SETTINGS = $(foreach name,$(.VARIABLES),$(if $(filter file,$(origin $(name))),$(name)))
fresh_make = env $(addprefix -u ,$(filter-out MAKEFILE_SETTINGS fresh_make MAKEFLAGS,$(MAKEFILE_SETTINGS))) $(MAKE)

# The own checks, the hand-off views and the power reports follow the sign-off command, whatever its verdict. The
# base also gets the floorplan and scan check of its placed layout, which an ECO leaves as it is.
SIGNOFF_ARGS ?=
ifeq ($(ECO),)
# Sign off the base, then each ECO on it
signoff:
	$(MAKE) signoff-base || status=$$?; $(MAKE) signoff-eco || status=$$?; exit $${status:-0}

signoff-base: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) power-sources
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	    $(MAKE) -k own-checks check-floorplan handoff hold-cost clock-power && exit $${status:-0}

signoff-eco:
	for eco in $(ECOS); do $(fresh_make) GRADE=$(GRADE) ECO=$$eco signoff-eco || status=$$?; done; exit $${status:-0}
else
signoff: signoff-eco

signoff-base:
	@echo "signoff-base: FAIL: the base is signed off without ECO, and ECO=$(ECO) is set"; exit 1

signoff-eco: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(DESIGN_JSON)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; $(MAKE) -k own-checks handoff && exit $${status:-0}
endif

# Bump feed points of the power grid, from the die and the M9 straps in the grid's layout
BUMP_DEF ?= $(PNR_RESULTS)/3_pdn.def
power-sources: $(BUMP_DEF:.def=.odb)
	$(PYTHON) signoff/power_sources.py $(BUMP_DEF) $(SIGNOFF_SOURCES)

# Continuous integration
# Each grade's design file, bench and placed layout, and each ECO's design file and benches; the 1 GHz grade in a
# make of its own
ci: lint model-test ci-grade
	$(fresh_make) GRADE=1g SIGNOFF_CI_CHECKS=lock,design,bench ECO_CI_CHECKS=lock,design,bench ci-grade
	$(fresh_make) GRADE=compact SIGNOFF_CI_CHECKS=lock,design ECO_CI_CHECKS=lock,design ci-compact

# The compact derivative has the 850 MHz grade's netlist and bench, so its CI compares the netlist, checks its lock
# and design files and those of its ECO, and places it for the floorplan check
.PHONY: ci-compact
ci-compact: ci-grade-folders netlist-identity signoff-ci check-floorplan signoff-eco-ci

.PHONY: ci-grade ci-grade-folders signoff-eco-ci
ci-grade: ci-grade-folders signoff-ci check-floorplan equivalence signoff-early signoff-eco-ci

# The bench check runs the design file's bench alone. An ECO's extra bench runs in the coverage check, which the
# 850 MHz grade's CI adds for it.
ECO_CI_CHECKS ?= lock,design,bench,coverage
signoff-eco-ci:
	for eco in $(ECOS); do \
	  $(fresh_make) GRADE=$(GRADE) ECO=$$eco SIGNOFF_CI_CHECKS=$(ECO_CI_CHECKS) signoff-ci || exit 1; \
	done

# Stop when the grade's layout settings or folders come from another grade
ci-grade-folders:
	@echo "ci-grade: GRADE=$(GRADE) CLK_PERIOD_PS=$(CLK_PERIOD_PS) PNR_RESULTS=$(PNR_RESULTS) SETUP_MARGIN=$(SETUP_MARGIN)"
	@test "$(PNR_RESULTS)" = "$(BUILD)/pnr" || { echo "ci-grade: FAIL: $(PNR_RESULTS) is not $(BUILD)/pnr"; exit 1; }

# Start the 1 GHz grade's make as the old CI did, keeping this make's settings, which the folder check must stop
.PHONY: ci-grade-bad
ci-grade-bad:
	@if $(MAKE) --no-print-directory GRADE=1g ci-grade-folders; then \
	  echo "ci-grade: FAIL: a 1 GHz make with the $(GRADE) grade's settings passed"; exit 1; \
	else \
	  echo "ci-grade: the 1 GHz make with the $(GRADE) grade's settings failed, as expected"; \
	fi

# The compact derivative synthesizes the 850 MHz grade's RTL with its settings, so its netlist must be that
# grade's netlist byte for byte, not only equivalent to it
.PHONY: netlist-identity netlist-identity-bad
IDENTITY_NETLIST := build/synth/$(TOP).v
netlist_compare = if cmp $(1) $(2); then echo "netlist-identity: $(1) is identical to $(2)"; \
    else echo "netlist-identity: FAIL: $(1) differs from $(2)"; exit 1; fi
ifeq ($(GRADE),compact)
$(IDENTITY_NETLIST):
	$(fresh_make) GRADE=850 ECO= synth

netlist-identity: $(SYNTH_NETLIST) $(IDENTITY_NETLIST)
	$(call netlist_compare,$(SYNTH_NETLIST),$(IDENTITY_NETLIST))
	sha256sum $(SYNTH_NETLIST) $(IDENTITY_NETLIST)

# Swap two cells' drive strengths in a copy, which the comparison must refuse
netlist-identity-bad: $(SYNTH_NETLIST) $(IDENTITY_NETLIST)
	@mkdir -p $(BUILD)/netlist_identity
	sed '0,/BUFx2_ASAP7_75t_R /s//BUFx3_ASAP7_75t_R /' $(SYNTH_NETLIST) > $(BUILD)/netlist_identity/$(TOP).v
	if ( $(call netlist_compare,$(BUILD)/netlist_identity/$(TOP).v,$(IDENTITY_NETLIST)) ); then \
	  echo "netlist-identity: FAIL: the changed netlist passed"; exit 1; \
	else \
	  echo "netlist-identity: the changed netlist was refused, as expected"; \
	fi
else
netlist-identity netlist-identity-bad:
	@echo "netlist-identity: FAIL: only the compact derivative (GRADE=compact) is compared with the 850 MHz grade"
	@exit 1
endif

# ECO
# Each patch is tried before it is applied, and only a patch whose every hunk fits exactly is applied. A reject or
# a hunk that needs fuzz stops the copy, because the patch would then change code that it was not written against.
eco_apply = for patch in $(1); do \
      echo "eco: trying $$patch on $(2)"; \
      patch -p1 --dry-run --force --fuzz=0 --directory $(2) --input $$(realpath $$patch) || \
        { echo "eco: FAIL: $$patch does not apply exactly"; exit 1; }; \
      patch -p1 --force --fuzz=0 --no-backup-if-mismatch --directory $(2) --input $$(realpath $$patch) || exit 1; \
    done

ifneq ($(ECO),)
.PHONY: eco-sources eco-patch-bad

# Copy the sources and apply the ECO's patches
ECO_SOURCE_FILES := $(filter-out %/__pycache__,$(wildcard $(addsuffix /*,$(ECO_SOURCE_FOLDERS))))
ECO_COPY := $(addprefix $(ECO_SOURCES)/,$(ECO_SOURCE_FILES))
eco-sources: $(ECO_COPY)

$(ECO_COPY) &: $(ECO_SOURCE_FILES) $(ECO_PATCHES)
	@test -n "$(ECO_PATCHES)" || { echo "eco: FAIL: eco/$(ECO) holds no patch"; exit 1; }
	rm -rf $(ECO_SOURCES) $(ECO_SOURCES).part
	mkdir -p $(ECO_SOURCES).part
	cp -r $(ECO_SOURCE_FOLDERS) $(ECO_SOURCES).part/
	$(call eco_apply,$(ECO_PATCHES),$(ECO_SOURCES).part)
	mv $(ECO_SOURCES).part $(ECO_SOURCES)

# Write the ECO's design file, the grade's with the patched sources
$(DESIGN_JSON): $(GRADE_DESIGN_JSON) scripts/eco_design.py $(ECO_COPY)
	$(PYTHON) scripts/eco_design.py --design $(GRADE_DESIGN_JSON) --sources $(ECO_SOURCES) \
	    --folders $(ECO_SOURCE_FOLDERS) --out $@

# Targets that read the design file or the RTL
lint sim xcheck signoff-early signoff-ci $(MODE_POWER_VCD): $(DESIGN_JSON)

# Build the base, where it is missing, in a make of the base's own
ECO_BASE_FILES := $(ECO_BASE_NETLIST) $(ECO_BASE_CHAINS) $(ECO_BASE_SPARES) \
    $(addprefix $(ECO_BASE_LAYOUT)/$(TOP),.def .gds .odb .v .spef)
$(ECO_BASE_FILES) &:
	$(fresh_make) GRADE=$(GRADE) ECO= pnr-final

# Stop the layout flow in the ECO's folder
$(PNR_NETLIST):
	@echo "eco: FAIL: the layout flow builds the base only; ECO=$(ECO) changes the base layout in its metal layers"
	@exit 1

# The ECO's own stage makes its layout and chain file from the base layout and the patched netlist
ECO_STAGE := flow/eco_$(ECO).mk
ECO_LAYOUT_FILES := $(addprefix $(ECO_LAYOUT)/$(TOP),.def .gds .odb .v _power.v .spef .lef) $(ECO_CHAINS)
ifneq ($(wildcard $(ECO_STAGE)),)
include $(ECO_STAGE)
else
$(ECO_LAYOUT_FILES) &:
	@echo "eco: FAIL: there is no $(ECO_STAGE) to make the layout of ECO $(ECO)"
	@exit 1
endif

# Run the checks that the ECO's stage names in ECO_STAGE_CHECKS ahead of the ECO's sign-off
signoff-eco: $(ECO_STAGE_CHECKS)

# Move the first context line of the first patch's first hunk, which a patch with fuzz takes and the copy must refuse
ECO_BAD := $(BUILD)/patch_bad
eco-patch-bad: $(ECO_PATCHES)
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	cp -r $(ECO_SOURCE_FOLDERS) $(ECO_BAD)/
	awk '/^@@/ && !hunk {hunk = 1; print; next} hunk == 1 && /^ / {print " // moved line"; hunk = 2; next} {print}' \
	    $(firstword $(ECO_PATCHES)) > $(ECO_BAD)/fuzz.patch
	patch -p1 --dry-run --directory $(ECO_BAD) --input $(abspath $(ECO_BAD))/fuzz.patch | grep 'with fuzz 1'
	if ( $(call eco_apply,$(ECO_BAD)/fuzz.patch,$(ECO_BAD)) ); then \
	  echo "eco: FAIL: the patch that needs fuzz was applied"; exit 1; \
	else \
	  echo "eco: the patch that needs fuzz was refused, as expected"; \
	fi
endif
