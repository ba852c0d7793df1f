# Spare cells and the base layout for metal-only changes. Included by the Makefile; no target here
# makes a stage but base-layout, which builds a committed base in a folder of its own.

.PHONY: spare-map spare-map-bad gds-checksum gds-checksum-bad base-layout

SPARES := build/spares
SPARE_PART_DB ?= build/part/4_route.odb
SPARE_TOP_DB ?= build/top/5_eco.odb
SPARE_TOP_LEF ?= build/top/views/rdm_part.lef

spare-map: THREADS = 4
spare-map:
	rm -rf $(SPARES) && mkdir -p $(SPARES)
	for database in $(SPARE_PART_DB) $(SPARE_TOP_DB) $(SPARE_TOP_LEF); do \
	  test -f $$database || { echo "FAIL spare-map: missing $$database"; exit 1; }; done
	MAP_DB=$(SPARE_PART_DB) MAP_OUT=$(SPARES)/part.tsv $(PNR_RUN) flow/spare_map.tcl > $(SPARES)/part.log 2>&1 \
	  || { tail -n 20 $(SPARES)/part.log; exit 1; }
	PART_LEF=$(SPARE_TOP_LEF) MAP_DB=$(SPARE_TOP_DB) MAP_OUT=$(SPARES)/top.tsv $(PNR_RUN) flow/spare_map.tcl \
	  > $(SPARES)/top.log 2>&1 || { tail -n 20 $(SPARES)/top.log; exit 1; }
	{ echo "commit: $$(git rev-parse --short HEAD)"; \
	  scripts/spare_map.py --kinds flow/spares.tcl rdm_part=$(SPARES)/part.tsv rdm_top=$(SPARES)/top.tsv; } \
	  | tee $(SPARES)/map.txt

# A level with a kind missing, one with a cell too far from its cluster, and a spare input on a
# logic net; the same level without the fault passes. tests/cases/spare_map/make_cases.py writes them.
spare-map-bad:
	rm -rf $(SPARES)/bad && mkdir -p $(SPARES)/bad
	for case in missing_kind far_cell logic_input; do \
	  scripts/spare_map.py --kinds flow/spares.tcl $$case=tests/cases/spare_map/$$case.tsv > $(SPARES)/bad/$$case.txt \
	    && { echo "spare-map-bad: $$case passed"; exit 1; } || true; done
	grep -q '^FAIL spare-map: missing_kind: no free spare of kind xnor2' $(SPARES)/bad/missing_kind.txt
	grep -q '^FAIL spare-map: far_cell: a cell at (90.0, 90.0) is .* from the nearest .*, over 25 um' $(SPARES)/bad/far_cell.txt
	grep -q '^FAIL spare-map: logic_input: spare_c00_nand2_0/A is on n1, driven by INVx1_ASAP7_75t_R, not a tie cell' $(SPARES)/bad/logic_input.txt
	scripts/spare_map.py --kinds flow/spares.tcl good=tests/cases/spare_map/good.tsv > $(SPARES)/bad/good.txt \
	  || { cat $(SPARES)/bad/good.txt; echo "spare-map-bad: the good level failed"; exit 1; }
	grep -h '^FAIL' $(SPARES)/bad/*.txt | cut -c1-160
	@echo "spare-map-bad: each bad level failed"

# Checksums of both levels' GDS that two builds of the same layout share, the dates cleared; with
# GDS_EXPECT, a difference from the checksums in that file fails.
GDS_EXPECT ?=
GDS_LEVELS = rdm_part=build/part/rdm_part.gds rdm_top=build/top/rdm_top.gds

gds-checksum:
	mkdir -p $(SPARES)
	scripts/gds_checksum.py $(if $(GDS_EXPECT),--expect $(GDS_EXPECT)) $(GDS_LEVELS) | tee $(SPARES)/gds_checksums.txt

# Another date must not change the checksums, a moved cell must change both and a moved wire only
# the stream's
gds-checksum-bad:
	rm -rf $(SPARES)/gds_bad && mkdir -p $(SPARES)/gds_bad
	tests/cases/gds_checksum/make_gds.py $(SPARES)/gds_bad
	scripts/gds_checksum.py case=$(SPARES)/gds_bad/base.gds > $(SPARES)/gds_bad/expect.txt
	scripts/gds_checksum.py --expect $(SPARES)/gds_bad/expect.txt case=$(SPARES)/gds_bad/redated.gds > $(SPARES)/gds_bad/redated.txt \
	  || { cat $(SPARES)/gds_bad/redated.txt; echo "gds-checksum-bad: new dates changed the checksums"; exit 1; }
	for case in moved rerouted; do \
	  scripts/gds_checksum.py --expect $(SPARES)/gds_bad/expect.txt case=$(SPARES)/gds_bad/$$case.gds > $(SPARES)/gds_bad/$$case.txt \
	    && { echo "gds-checksum-bad: $$case passed"; exit 1; } || true; done
	grep -q '^FAIL gds-checksum: case placement is ' $(SPARES)/gds_bad/moved.txt
	grep -q '^FAIL gds-checksum: case gds is ' $(SPARES)/gds_bad/rerouted.txt
	! grep -q '^FAIL gds-checksum: case placement' $(SPARES)/gds_bad/rerouted.txt
	grep -h '^FAIL' $(SPARES)/gds_bad/moved.txt $(SPARES)/gds_bad/rerouted.txt
	@echo "gds-checksum-bad: the moved cell and the moved wire failed, the new dates passed"

# The base layout of a committed release, built from that commit alone in build/base with the
# thread count pinned, and its GDS checksums compared with the release record's. A later release
# that changes only metal starts from this layout. The top is made in a second call, as in make
# signoff, so that it reads the routed partition's views.
BASE_COMMIT ?=
BASE_SUMS ?= runs/base_checksums.txt

base-layout:
	test -n "$(BASE_COMMIT)" || { echo "FAIL base-layout: BASE_COMMIT is not set"; exit 1; }
	rm -rf build/base && mkdir -p build/base/tree build/base/build
	git archive $(BASE_COMMIT) | tar -x -C build/base/tree
	ln -s ../build build/base/tree/build
	$(MAKE) -C build/base/tree gds-part views-part THREADS=$(THREADS) > build/base/build.log 2>&1 \
	  || { tail -n 30 build/base/build.log; exit 1; }
	$(MAKE) -C build/base/tree gds-top THREADS=$(THREADS) >> build/base/build.log 2>&1 \
	  || { tail -n 30 build/base/build.log; exit 1; }
	scripts/gds_checksum.py --expect $(BASE_SUMS) rdm_part=build/base/build/part/rdm_part.gds \
	  rdm_top=build/base/build/top/rdm_top.gds | tee build/base/checksums.txt
