# Own checks on the clock trees and scan chains of the routed levels, included by the Makefile.
# None of them makes a stage, and a missing database or report fails.

.PHONY: insertion-check insertion-check-bad clock-slew clock-slew-bad clock-trace-top-bad scan-hops scan-hops-bad \
  scan-trace

CLOCK_CHECKS := build/clock_checks

# Partition insertion delay that the top's tree and ECO stages balanced to, against the routed
# partition's final views, at SS and FF
INSERTION_VIEWS ?= $(PART)/views/rdm_part_insertion.txt
INSERTION_RECORDS ?= $(TOP)/reports/part_insertion_cts.txt $(TOP)/reports/part_insertion_eco.txt

insertion-check:
	scripts/insertion_check.py $(INSERTION_VIEWS) $(INSERTION_RECORDS)

# A record 2 ps off at SS, and a missing record, must each fail.
insertion-check-bad:
	mkdir -p $(CLOCK_CHECKS)
	! scripts/insertion_check.py tests/cases/insertion_check/views.txt tests/cases/insertion_check/stale_2ps.txt \
	  > $(CLOCK_CHECKS)/insertion_stale.txt 2>&1
	grep 'FAIL insertion: .* SS: tree took 151.1 ps, routed partition gives 149.1 ps, +2.0 ps' $(CLOCK_CHECKS)/insertion_stale.txt
	! scripts/insertion_check.py tests/cases/insertion_check/views.txt tests/cases/insertion_check/no_record.txt \
	  > $(CLOCK_CHECKS)/insertion_missing.txt 2>&1
	grep 'FAIL insertion: missing tests/cases/insertion_check/no_record.txt' $(CLOCK_CHECKS)/insertion_missing.txt
	@echo "insertion-check-bad: the stale and the missing record both failed"

# Slew at every pin of both levels' clock trees on the final layouts, at SS and FF in both modes,
# each corner and mode in a session of its own, against the clock slew limit
CLOCK_SLEW := $(CLOCK_CHECKS)/slew
CLOCK_SLEW_LIMIT ?= 60
CLOCK_SLEW_PART_DB ?= $(PART)/4_route.odb
CLOCK_SLEW_TOP_DB ?= $(TOP)/5_eco.odb

# clock_slew LEVEL DATABASE CORNER MODE OUT [LIMIT]: one session, its verdict line, and its status in
# OUT.status
define clock_slew
SLEW_LEVEL=$(1) SLEW_DB=$(2) SLEW_CORNER=$(3) SLEW_MODE=$(4) SLEW_LIMIT=$(or $(6),$(CLOCK_SLEW_LIMIT)) SLEW_REPORT=$(5).txt \
  PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views $(PNR_RUN) flow/clock_slew.tcl > $(5).log 2>&1; \
  echo $$? > $(5).status; \
  grep -h '^\(FAIL \)\?clock slew:\|ERROR' $(5).log || echo "FAIL clock slew: $(1) $(3) $(4) gave no verdict"
endef

clock-slew:
	rm -rf $(CLOCK_SLEW) && mkdir -p $(CLOCK_SLEW)
	for corner in SS FF; do for mode in func shift; do \
	  $(call clock_slew,part,$(CLOCK_SLEW_PART_DB),$$corner,$$mode,$(CLOCK_SLEW)/part_$${corner}_$$mode); \
	  $(call clock_slew,top,$(CLOCK_SLEW_TOP_DB),$$corner,$$mode,$(CLOCK_SLEW)/top_$${corner}_$$mode); \
	done; done
	test "$$(cat $(CLOCK_SLEW)/*.status | grep -c '^0$$')" -eq 8

# Two bad inputs on the routed partition at FF, where it passes the limit: a limit of 20 ps, under
# its register clock pins, must fail on the limit, and a copy whose most loaded leaf buffer is
# swapped for a BUFx2, whose pins its routed wires then miss, must stop at extraction. They need
# the routed partition, so they run in make signoff and not in CI.
clock-slew-bad:
	rm -rf $(CLOCK_SLEW)_bad && mkdir -p $(CLOCK_SLEW)_bad
	$(call clock_slew,part,$(CLOCK_SLEW_PART_DB),FF,func,$(CLOCK_SLEW)_bad/limit_20,20)
	test "$$(cat $(CLOCK_SLEW)_bad/limit_20.status)" -ne 0
	grep -q '^FAIL clock slew: part FF func: .* pins over 20 ps' $(CLOCK_SLEW)_bad/limit_20.log
	BAD_DB=$(CLOCK_SLEW_PART_DB) BAD_OUT=$(CLOCK_SLEW)_bad/open_leaf $(PNR_RUN) tests/cases/clock_slew_open_leaf.tcl \
	  > $(CLOCK_SLEW)_bad/open_leaf.make.log 2>&1 || { tail -n 20 $(CLOCK_SLEW)_bad/open_leaf.make.log; exit 1; }
	grep -h '^open leaf:' $(CLOCK_SLEW)_bad/open_leaf.make.log
	$(call clock_slew,part,$(CLOCK_SLEW)_bad/open_leaf.odb,FF,func,$(CLOCK_SLEW)_bad/open_leaf)
	test "$$(cat $(CLOCK_SLEW)_bad/open_leaf.status)" -ne 0
	grep -h 'RCX-0577' $(CLOCK_SLEW)_bad/open_leaf.log
	@echo "clock-slew-bad: the low limit and the open leaf both failed the check"

# The top's clock trace at FF with a hop-gap bound tighter than the gap of the layout must fail.
clock-trace-top-bad:
	test -f $(TOP_CLOCK_TRACE_DB) || { echo "FAIL clock-trace-top-bad: missing $(TOP_CLOCK_TRACE_DB)"; exit 1; }
	mkdir -p $(CLOCK_CHECKS)
	! TRACE_DB=$(TOP_CLOCK_TRACE_DB) TRACE_CORNER=FF TRACE_REPORT=$(CLOCK_CHECKS)/trace_tight_FF.txt TRACE_HOP_GAP="-1 1" \
	  PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views $(PNR_RUN) flow/top/clock_trace.tcl \
	  > $(CLOCK_CHECKS)/trace_tight_FF.log 2>&1
	grep -h '^FAIL clock trace: FF hop gap .* is outside -1.0 to +1.0 ps' $(CLOCK_CHECKS)/trace_tight_FF.log
	@echo "clock-trace-top-bad: the tight bound failed the trace"

# Hop lengths of every scan chain on the final databases: chains 0 to 3 of the partition and 4 to 7
# of the spine, each level's chains together against its total length
SCAN_HOPS := $(CLOCK_CHECKS)/scan_hops
SCAN_HOPS_PART_DB ?= $(PART)/4_route.odb
SCAN_HOPS_TOP_DB ?= $(TOP)/5_eco.odb
SCAN_HOPS_PART_CHAINS ?= 0 1 2 3
SCAN_HOPS_TOP_CHAINS ?= 4 5 6 7

# Release 1.5 targets for each level's chains together: 4.2 um a hop in the partition, 2.7 um at the spine
SCAN_HOPS_PART_MM ?= 25
SCAN_HOPS_TOP_MM ?= 40

scan-hops:
	rm -rf $(SCAN_HOPS) && mkdir -p $(SCAN_HOPS)
	HOPS_LEVEL=part HOPS_DB=$(SCAN_HOPS_PART_DB) HOPS_CHAINS="$(SCAN_HOPS_PART_CHAINS)" HOPS_TARGET_MM=$(SCAN_HOPS_PART_MM) \
	  HOPS_REPORT=$(SCAN_HOPS)/part.txt $(PNR_RUN) flow/scan_hops.tcl > $(SCAN_HOPS)/part.log 2>&1; \
	  echo $$? > $(SCAN_HOPS)/part.status
	HOPS_LEVEL=top HOPS_DB=$(SCAN_HOPS_TOP_DB) HOPS_CHAINS="$(SCAN_HOPS_TOP_CHAINS)" HOPS_TARGET_MM=$(SCAN_HOPS_TOP_MM) \
	  HOPS_REPORT=$(SCAN_HOPS)/top.txt PART_LEF=$(TOP)/views/rdm_part.lef $(PNR_RUN) flow/scan_hops.tcl \
	  > $(SCAN_HOPS)/top.log 2>&1; echo $$? > $(SCAN_HOPS)/top.status
	grep -h 'scan hops:\|rror' $(SCAN_HOPS)/part.log $(SCAN_HOPS)/top.log
	test "$$(cat $(SCAN_HOPS)/part.log $(SCAN_HOPS)/top.log | grep -c '^scan hops: \(part\|top\) chain')" -eq 8
	test "$$(cat $(SCAN_HOPS)/part.log $(SCAN_HOPS)/top.log | grep -c '^scan hops: \(part\|top\) total .* PASS$$')" -eq 2
	test "$$(cat $(SCAN_HOPS)/part.status $(SCAN_HOPS)/top.status | grep -c '^0$$')" -eq 2

# A database that doesn't exist, a chain list that names a chain the placed partition lacks, and
# the placed partition against a total under its own length must each fail. The placed partition
# is enough, so this runs in CI after the partition flow.
scan-hops-bad: $(PART)/2_2_detail_place.odb
	mkdir -p $(SCAN_HOPS)_bad
	! HOPS_LEVEL=part HOPS_DB=$(SCAN_HOPS)_bad/missing.odb HOPS_CHAINS="0" HOPS_TARGET_MM=$(SCAN_HOPS_PART_MM) \
	  HOPS_REPORT=$(SCAN_HOPS)_bad/missing.txt $(PNR_RUN) flow/scan_hops.tcl > $(SCAN_HOPS)_bad/missing.log 2>&1
	grep -h 'scan hops: missing .*missing.odb' $(SCAN_HOPS)_bad/missing.log
	! HOPS_LEVEL=part HOPS_DB=$(PART)/2_2_detail_place.odb HOPS_CHAINS="0 1 2 3 9" HOPS_TARGET_MM=$(SCAN_HOPS_PART_MM) \
	  HOPS_REPORT=$(SCAN_HOPS)_bad/chain9.txt $(PNR_RUN) flow/scan_hops.tcl > $(SCAN_HOPS)_bad/chain9.log 2>&1
	grep -h '^FAIL scan hops: part chain 9 has no scan_in or scan_out port' $(SCAN_HOPS)_bad/chain9.log
	! HOPS_LEVEL=part HOPS_DB=$(PART)/2_2_detail_place.odb HOPS_CHAINS="$(SCAN_HOPS_PART_CHAINS)" HOPS_TARGET_MM=1 \
	  HOPS_REPORT=$(SCAN_HOPS)_bad/target_1mm.txt $(PNR_RUN) flow/scan_hops.tcl > $(SCAN_HOPS)_bad/target_1mm.log 2>&1
	grep -h '^scan hops: part total [0-9.]* mm over 4 of 4 chains against 1 mm, FAIL$$' $(SCAN_HOPS)_bad/target_1mm.log
	grep -h '^FAIL scan hops: part chains total [0-9.]* mm, over the 1 mm target$$' $(SCAN_HOPS)_bad/target_1mm.log
	@echo "scan-hops-bad: the missing database, the unknown chain and the 1 mm target all failed"

# Scan chains of each level at the stitch, after the tree and on the final database: hops by kind,
# spread and clock leaves. It changes nothing and judges nothing. The first database of a level is
# its stitch, which the later ones are compared with.
SCAN_TRACE := $(CLOCK_CHECKS)/scan_trace
SCAN_TRACE_PART_DBS ?= $(PART)/2_2_detail_place.odb $(PART)/3_cts.odb $(PART)/4_route.odb
SCAN_TRACE_TOP_DBS ?= $(TOP)/2_2_detail_place.odb $(TOP)/3_cts.odb $(TOP)/5_eco.odb

# scan_trace LEVEL CHAINS DATABASES: one session a database, stopping at the first that fails
define scan_trace
test -n "$(strip $(3))" || { echo "FAIL scan trace: no database for $(1)"; exit 1; }; \
stitch=""; for database in $(3); do \
  name=$(1)_$$(basename $$database .odb); \
  TRACE_LEVEL=$(1) TRACE_DB=$$database TRACE_CHAINS="$(2)" TRACE_STITCH=$$stitch \
    TRACE_REPORT=$(SCAN_TRACE)/$$name.txt TRACE_LISTING=$(SCAN_TRACE)/$$name.list \
    PART_LEF=$(TOP)/views/rdm_part.lef $(PNR_RUN) flow/scan_trace.tcl > $(SCAN_TRACE)/$$name.log 2>&1 \
    || { tail -n 20 $(SCAN_TRACE)/$$name.log; exit 1; }; \
  grep -h '^scan trace:' $(SCAN_TRACE)/$$name.log | sed "s|^|$$name: |"; \
  test -n "$$stitch" || stitch=$(SCAN_TRACE)/$$name.list; \
done
endef

scan-trace:
	rm -rf $(SCAN_TRACE) && mkdir -p $(SCAN_TRACE)
	$(call scan_trace,part,$(SCAN_HOPS_PART_CHAINS),$(SCAN_TRACE_PART_DBS))
	$(call scan_trace,top,$(SCAN_HOPS_TOP_CHAINS),$(SCAN_TRACE_TOP_DBS))
	@echo "scan-trace: reports in $(SCAN_TRACE)"
