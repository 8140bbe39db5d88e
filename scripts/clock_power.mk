# Clock and register power by part, from the sign-off power run

.PHONY: clock-power clock-power-bad

CLOCK_POWER_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
CLOCK_POWER_WORK := $(BUILD)/clock_power
clock_power_run = $(PYTHON) scripts/clock_power.py --signoff $(CLOCK_POWER_SIGNOFF) \
    --netlist $(PNR_LAYOUT)/eremurus_txc.v --def $(PNR_LAYOUT)/eremurus_txc.def \
    --stagger-gates '$(STAGGER_GATE_CELLS)' --ring-mux '$(RING_CLOCK_MUX_CELL)' --spare-prefix $(SPARE_PREFIX)

clock-power: $(PNR_LAYOUT)/eremurus_txc.def
	$(clock_power_run) --label "the $(GRADE) grade's layout run $(HANDOFF_RUN)" --work $(CLOCK_POWER_WORK)

# A power table with one row's total damaged, and one without its total column, which must each stop the report
clock-power-bad: $(PNR_LAYOUT)/eremurus_txc.def
	@mkdir -p $(CLOCK_POWER_WORK)/bad
	sed '1000s/\t[^\t]*$$/\tnot-a-number/' $(CLOCK_POWER_SIGNOFF)/power/instances.tsv \
	    > $(CLOCK_POWER_WORK)/bad/damaged_row.tsv
	! cmp -s $(CLOCK_POWER_SIGNOFF)/power/instances.tsv $(CLOCK_POWER_WORK)/bad/damaged_row.tsv
	cut -f 1-5 $(CLOCK_POWER_SIGNOFF)/power/instances.tsv > $(CLOCK_POWER_WORK)/bad/no_total.tsv
	for table in damaged_row no_total; do \
	  if $(clock_power_run) --power $(CLOCK_POWER_WORK)/bad/$$table.tsv --label bad \
	      --work $(CLOCK_POWER_WORK)/bad/$$table > $(CLOCK_POWER_WORK)/bad/$$table.log 2>&1; then \
	    cat $(CLOCK_POWER_WORK)/bad/$$table.log; \
	    echo "clock-power: FAIL: the power table $$table passed"; exit 1; \
	  fi; \
	  grep '^clock-power: FAIL:' $(CLOCK_POWER_WORK)/bad/$$table.log || exit 1; \
	done
	@echo "clock-power: the damaged power tables failed, as expected"
