# Stability probes of the designed clock distribution

.PHONY: clock-probes clock-probes-bad

# Move every 10th, 7th and 13th placed scan flop by one to three sites in a copy of the placed layout, build the
# clock stage again on each, and compare each report of the distribution with the layout's own
CLOCK_PROBES ?= 10 7 13
CLOCK_PROBE_WORK := $(BUILD)/clock_probes
clock_probe_compare = $(PYTHON) scripts/clock_probes.py --base $(1) \
    $(foreach every,$(CLOCK_PROBES),--probe every_$(every)=$(CLOCK_PROBE_WORK)/every_$(every)/logs/5_cts.log)

clock-probes: $(PNR_RESULTS)/5_cts.odb scripts/register_nudge.tcl scripts/clock_probes.py
	for every in $(CLOCK_PROBES); do \
	  work=$(CLOCK_PROBE_WORK)/every_$$every; \
	  rm -rf $$work && mkdir -p $$work/logs && cp $(PNR_RESULTS)/4_place.odb $(PNR_RESULTS)/spares.txt $$work/ || exit 1; \
	  echo "clock-probes: every $$every-th scan flop moved, clock stage built again in $$work"; \
	  NUDGE_EVERY=$$every PNR_RESULTS=$$work PNR_CORNERS="slow fast" \
	    $(call pnr_script,scripts/register_nudge.tcl,$$work/logs/nudge.log) > /dev/null || exit 1; \
	  grep '^nudge:' $$work/logs/nudge.log; \
	  PNR_RESULTS=$$work PNR_CORNERS="slow fast" $(call pnr_script,flow/cts.tcl,$$work/logs/5_cts.log) > /dev/null || exit 1; \
	done
	$(call clock_probe_compare,$(PNR_LOGS)/5_cts.log) | tee $(CLOCK_PROBE_WORK)/compare.txt

# Give one clone of the layout's report one level more, and drop the trunk line from another copy, which must
# each fail the comparison
clock-probes-bad:
	@mkdir -p $(CLOCK_PROBE_WORK)/bad
	awk '!done && /^clone of group [0-9] in [a-z_]+ +[0-9]+ registers, [0-9]+ levels,/ {sub(/[0-9]+ levels,/, "9 levels,"); done = 1} {print}' \
	    $(PNR_LOGS)/5_cts.log > $(CLOCK_PROBE_WORK)/bad/level.log
	grep -v '^trunk: ' $(PNR_LOGS)/5_cts.log > $(CLOCK_PROBE_WORK)/bad/no_trunk.log
	for bad in level no_trunk; do \
	  if $(PYTHON) scripts/clock_probes.py --base $(PNR_LOGS)/5_cts.log \
	      --probe $$bad=$(CLOCK_PROBE_WORK)/bad/$$bad.log > $(CLOCK_PROBE_WORK)/bad/$$bad.txt; then \
	    cat $(CLOCK_PROBE_WORK)/bad/$$bad.txt; echo "clock-probes: FAIL: the report $$bad passed"; exit 1; \
	  fi; \
	  grep '^clock-probes: FAIL' $(CLOCK_PROBE_WORK)/bad/$$bad.txt || exit 1; \
	done
	@echo "clock-probes: the report with a changed level and the one without a trunk failed, as expected"
