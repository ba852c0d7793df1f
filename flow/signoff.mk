# Full rebuild and sign-off of every level, outside CI. Each step runs even when an earlier one
# failed, and the target fails if any did, so its list of failures is the next work. The
# partition's sign-off runs beside the top's layout, which needs only the partition's views. Both
# sign-off runs write their figures to runs/signoff.csv (--record), which is committed after. They
# go to their default folders, build/signoff/rdm_part and build/signoff/rdm_top, where the levels
# check and the flat timing find them. The GDS checksums are compared with the base's record.

.PHONY: signoff

SIGNOFF_OUT := build/signoff_all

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
	signoff run signoff/rdm_top.toml -j $(THREADS) --record > $(SIGNOFF_OUT)/rdm_top.log 2>&1 || failed="$$failed signoff-rdm_top"; \
	for step in check-memory-pads flat-timing hop-skew ir-levels hold-trace hold-gap spare-map gds-checksum clock-gates clock-trace-part clock-trace-top; do \
	  $(MAKE) $$step GDS_EXPECT=$(BASE_SUMS) > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	done; \
	tail -n 1 $(SIGNOFF_OUT)/rdm_part.log $(SIGNOFF_OUT)/rdm_top.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi
