# Full rebuild and sign-off of every level, outside CI. Each step runs even when an earlier one
# failed, and the target fails if any did, so its list of failures is the next work. The
# partition's sign-off runs beside the top's layout, which needs only the partition's views, and
# revision 02 is built on the routed top beside the top's sign-off run. The three sign-off runs
# write their figures to runs/signoff.csv (--record), which is committed after. They go to their
# default folders, build/signoff/rdm_part, build/signoff/rdm_top and build/signoff/rdm_top_eco,
# where the levels check, the flat timing and revision 02's own checks find them.

.PHONY: signoff

SIGNOFF_OUT := build/signoff_all

# Revision 02 on the base's routed top, built beside the top's sign-off run
ECO_STEPS := eco-src eco-synth eco-equiv rev02-top eco-nets rev02-gds rev02-views eco-handoff eco-layers eco-placement eco-points \
             eco-bench eco-mutants
SIGNOFF_THREADS ?= 6
FINAL_CHECKS := SCAN_NETLIST=build/part/4_route.v SCAN_TOP_NETLIST=build/top/5_eco.v \
                VT_NETLISTS="build/part/synth/synth.v build/part/4_route.v build/top/synth/synth.v build/top/5_eco.v"

signoff:
	rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	failed=""; \
	for step in bench route-part gds-part views-part scan-shift-part xcheck; do \
	  $(MAKE) $$step $(FINAL_CHECKS) > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	done; \
	signoff run signoff/rdm_part.toml -j $(SIGNOFF_THREADS) --record > $(SIGNOFF_OUT)/rdm_part.log 2>&1 & part_run=$$!; \
	for step in place-top check-top equiv-top route-top eco-top gds-top views-top handoff port-edges scan-shift-top vt-share bus-latency exceptions-top unit-counts-top; do \
	  $(MAKE) $$step $(FINAL_CHECKS) > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	done; \
	scripts/check_top_floorplan.py build/top/5_eco.def > $(SIGNOFF_OUT)/check-top-routed.log 2>&1 \
	  || failed="$$failed check-top-routed"; \
	wait $$part_run || failed="$$failed signoff-rdm_part"; \
	{ for step in $(ECO_STEPS); do \
	    $(MAKE) $$step THREADS=4 > $(SIGNOFF_OUT)/$$step.log 2>&1 || echo $$step >> $(SIGNOFF_OUT)/eco_failed.txt; \
	  done; } & eco_run=$$!; \
	signoff run signoff/rdm_top.toml -j $(THREADS) --record > $(SIGNOFF_OUT)/rdm_top.log 2>&1 || failed="$$failed signoff-rdm_top"; \
	for step in check-memory-pads flat-timing hop-skew ir-levels hold-trace hold-gap spare-map gds-checksum clock-trace-part; do \
	  $(MAKE) $$step GDS_EXPECT=$(BASE_SUMS) > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	done; \
	wait $$eco_run; \
	if [ -f $(SIGNOFF_OUT)/eco_failed.txt ]; then failed="$$failed $$(echo $$(cat $(SIGNOFF_OUT)/eco_failed.txt))"; fi; \
	signoff run signoff/rdm_top_eco.toml -j $(THREADS) --record > $(SIGNOFF_OUT)/rdm_top_eco.log 2>&1 || failed="$$failed signoff-rdm_top_eco"; \
	$(MAKE) eco-checks > $(SIGNOFF_OUT)/eco-checks.log 2>&1 || failed="$$failed eco-checks"; \
	tail -n 1 $(SIGNOFF_OUT)/rdm_part.log $(SIGNOFF_OUT)/rdm_top.log $(SIGNOFF_OUT)/rdm_top_eco.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
