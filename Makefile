# Eremurus-TXC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := eremurus_txc
PYTHON ?= python3

# Speed grades, from the same RTL: GRADE=850 (850 MHz, release 1.0, the default) or GRADE=1g (1 GHz)
# Each grade has its own design file, sign-off configuration and build folder. The core clock period of the
# grade's design file reaches the constraints, the flow and the power scripts as CLK_PERIOD_PS.
GRADE ?= 850
ifeq ($(GRADE),850)
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/eremurus_txc.toml
BUILD := build
else ifeq ($(GRADE),1g)
DESIGN_JSON := design_1g.json
SIGNOFF_CONFIG := signoff/eremurus_txc_1g.toml
BUILD := build/1g
GRADE_FLOW := flow/grade_1g.mk
else
$(error GRADE=$(GRADE) is not a speed grade: use 850 or 1g)
endif
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_LIMITS := signoff/$(SIGNOFF_NAME).limits.toml
CLK_PERIOD_PS := $(shell $(PYTHON) -c 'import json; print(round(1000 * json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"]))')
ifeq ($(CLK_PERIOD_PS),)
$(error $(DESIGN_JSON) gives no core clock period)
endif
export CLK_PERIOD_PS GRADE
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Sources as the design lists them
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES := $(call design_list,files)
RTL_INC := $(call design_list,inc)
RTL_DEFINES := $(call design_list,defines)

SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v

# The grade's own layout settings come ahead of the flow's defaults
ifdef GRADE_FLOW
include $(GRADE_FLOW)
endif
-include flow/flow.mk

# Layouts of the flow, as the sign-off configuration names them
FINAL_DEF ?= $(BUILD)/layout/$(TOP).def
FINAL_GDS ?= $(BUILD)/layout/$(TOP).gds
EQUIV_NETLIST ?= $(or $(PNR_PLACED_NETLIST),$(SYNTH_NETLIST))

include tools/tools.mk
include scripts/checks.mk

.PHONY: all synth lint model-test signoff-early signoff-ci signoff power-sources ci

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

# Sign-off
# The early run takes the placed layout where the flow gives one, else the synthesized netlist.
EARLY_INPUT ?= $(or $(PNR_PLACED_DEF),$(SYNTH_NETLIST))

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# The mutants and the coverage are the same RTL and bench in both grades, so the 1 GHz grade's run leaves them out
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j 8 --out $(BUILD)/signoff/ci

# The own checks and the hand-off views follow the sign-off command, whatever its verdict
SIGNOFF_ARGS ?=
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) power-sources
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; $(MAKE) -k own-checks handoff hold-cost && exit $${status:-0}

# Bump feed points of the power grid, from the die and the M9 straps in the grid's layout
BUMP_DEF ?= $(PNR_RESULTS)/3_pdn.def
power-sources: $(BUMP_DEF:.def=.odb)
	$(PYTHON) signoff/power_sources.py $(BUMP_DEF) signoff/$(SIGNOFF_NAME).sources.toml

# Continuous integration
# Each grade's design file, bench and placed layout; the 1 GHz grade in a make of its own
# The flow's settings are exported with ?=, so a nested make would keep this grade's values and folders. The
# nested make starts without every variable that these make files set, and keeps those of the caller.
MAKEFILE_SETTINGS = $(foreach name,$(.VARIABLES),$(if $(filter file,$(origin $(name))),$(name)))
ci: lint model-test ci-grade
	env $(addprefix -u ,$(filter-out MAKEFILE_SETTINGS,$(MAKEFILE_SETTINGS))) \
	  $(MAKE) GRADE=1g SIGNOFF_CI_CHECKS=lock,design,bench ci-grade

.PHONY: ci-grade ci-grade-folders
ci-grade: ci-grade-folders signoff-ci check-floorplan equivalence signoff-early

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
