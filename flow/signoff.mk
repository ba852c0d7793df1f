# Full rebuild and sign-off of every level at both speed grades, outside CI. Each step runs even
# when an earlier one failed, and the target fails if any did, so its list of failures is the next
# work. The layout is built once, at the fast grade, and each level is signed off on it by the
# configuration of each grade. The partition's two sign-off runs go beside the top's layout, which
# needs only the partition's views, and the top's two follow one after the other. Every run writes
# its figures to runs/signoff.csv (--record), which is committed after. They go to their default
# folders under build/signoff, where the levels check, the flat timing and the other checks find
# them. The GDS checksums are compared with the base's record.

.PHONY: signoff

SIGNOFF_OUT := build/signoff_all

SIGNOFF_THREADS ?= 4

# the fast grade's sign-off runs, for the checks that read a run
FAST_RUNS := RDM_GRADE=fast FLAT_TOP_RUN=build/signoff/rdm_top_fast FLAT_PART_RUN=build/signoff/rdm_part_fast \
             PART_SIGNOFF=build/signoff/rdm_part_fast TOP_SIGNOFF=build/signoff/rdm_top_fast \
             TOP_SIGNOFF_RUN=build/signoff/rdm_top_fast
FINAL_CHECKS := SCAN_NETLIST=build/part/4_route.v SCAN_TOP_NETLIST=build/top/5_eco.v \
                VT_NETLISTS="build/part/synth/synth.v build/part/4_route.v build/top/synth/synth.v build/top/5_eco.v"

signoff:
	rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	failed=""; \
	for step in bench route-part gds-part views-part scan-shift-part scan-capture-part equiv-part-routed xcheck; do \
	  $(MAKE) $$step $(FINAL_CHECKS) > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	done; \
	signoff run signoff/rdm_part.toml -j $(SIGNOFF_THREADS) --record > $(SIGNOFF_OUT)/rdm_part.log 2>&1 & part_run=$$!; \
	signoff run signoff/rdm_part_fast.toml -j $(SIGNOFF_THREADS) --record > $(SIGNOFF_OUT)/rdm_part_fast.log 2>&1 & part_fast_run=$$!; \
	for step in place-top check-top equiv-top route-top eco-top gds-top views-top handoff port-edges scan-shift-top scan-capture-top \
	            equiv-top-routed equiv-routed-bad vt-share bus-latency exceptions-top unit-counts-top; do \
	  $(MAKE) $$step $(FINAL_CHECKS) > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	done; \
	scripts/check_top_floorplan.py build/top/5_eco.def > $(SIGNOFF_OUT)/check-top-routed.log 2>&1 \
	  || failed="$$failed check-top-routed"; \
	wait $$part_run || failed="$$failed signoff-rdm_part"; \
	wait $$part_fast_run || failed="$$failed signoff-rdm_part_fast"; \
	signoff run signoff/rdm_top.toml -j $(THREADS) --record > $(SIGNOFF_OUT)/rdm_top.log 2>&1 || failed="$$failed signoff-rdm_top"; \
	signoff run signoff/rdm_top_fast.toml -j $(THREADS) --record > $(SIGNOFF_OUT)/rdm_top_fast.log 2>&1 || failed="$$failed signoff-rdm_top_fast"; \
	for step in check-memory-pads hop-skew hold-trace hold-gap spare-map gds-checksum clock-gates clock-trace-part clock-trace-top \
	            path-classes clock-trace-top-bad insertion-check clock-slew clock-slew-bad scan-hops; do \
	  $(MAKE) $$step GDS_EXPECT=$(BASE_SUMS) > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	done; \
	$(MAKE) flat-timing RDM_GRADE=standard > $(SIGNOFF_OUT)/flat-timing.log 2>&1 || failed="$$failed flat-timing"; \
	$(MAKE) ir-levels RDM_GRADE=standard > $(SIGNOFF_OUT)/ir-levels.log 2>&1 || failed="$$failed ir-levels"; \
	$(MAKE) flat-timing $(FAST_RUNS) FLAT=build/flat_fast > $(SIGNOFF_OUT)/flat-timing-fast.log 2>&1 \
	  || failed="$$failed flat-timing-fast"; \
	$(MAKE) ir-levels $(FAST_RUNS) LEVELS=build/levels_fast > $(SIGNOFF_OUT)/ir-levels-fast.log 2>&1 \
	  || failed="$$failed ir-levels-fast"; \
	$(MAKE) check-memory-pads $(FAST_RUNS) CHECKS=build/checks_fast > $(SIGNOFF_OUT)/check-memory-pads-fast.log 2>&1 \
	  || failed="$$failed check-memory-pads-fast"; \
	tail -n 1 $(SIGNOFF_OUT)/rdm_part.log $(SIGNOFF_OUT)/rdm_part_fast.log $(SIGNOFF_OUT)/rdm_top.log $(SIGNOFF_OUT)/rdm_top_fast.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
