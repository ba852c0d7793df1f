# Revision 02: a metal-only functional change of the spine on release 1.2's base layers. The RTL,
# bench and model of revision 02 are patches in eco/, applied to a copy under build/eco/src.

.PHONY: eco-src

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO)/src.hash: FORCE
	@mkdir -p $(ECO)
	@scripts/stamp $@ $(ECO_PATCHES) $(wildcard rtl/*/*.sv) tb/rdm_tb.sv tb/run_bench.sh $(wildcard tb/*/*.sv) \
	  model/rdm_model_pkg.sv $(wildcard tests/model/*.sv) $(wildcard tools/*)

$(ECO_SRC)/.done: $(ECO)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model tools $(ECO_SRC)/
	cp -r tests/model $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/.done

# revision 02 synthesized, the partition a black box as for the base, and proved against its RTL
.PHONY: eco-synth eco-equiv eco-points
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO)/synth.hash: $(ECO)/src.hash FORCE
	@scripts/stamp $@ $(ECO)/src.hash tools/synth.tcl $(TOP_SDC)

$(ECO)/synth/synth.v: $(ECO)/synth.hash $(ECO_SRC)/.done
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/logs
	$(SYNTH_RUN) rdm_top $(abspath $(ECO)/synth) constraints/rdm_top_func.sdc $(ECO_TOP_RTL) \
	  > $(ECO)/logs/synth.log 2>&1 || { tail -n 40 $(ECO)/logs/synth.log; exit 1; }
	scripts/cell_counts.py $@ | tee $(ECO)/synth/counts.txt

eco-synth: $(ECO)/synth/synth.v

$(ECO)/equiv.pass: $(ECO)/synth/synth.v
	rm -f $@
	$(EQUIV_TOP_RUN) $(ECO)/equiv $(ECO)/synth/synth.v $(ECO)/synth/stages $(ECO_TOP_RTL) \
	  > $(ECO)/logs/equiv.log 2>&1 || { tail -n 40 $(ECO)/logs/equiv.log; exit 1; }
	cp $(ECO)/equiv/verdict.txt $@

eco-equiv: $(ECO)/equiv.pass

# The change on the routed base: spares joined, their nets routed, extracted and timed
.PHONY: rev02-top
$(ECO)/rev02.hash: $(TOP)/eco.hash FORCE
	@scripts/stamp $@ $(TOP)/eco.hash flow/top/rev02.tcl flow/top/rev01_paths.tcl flow/top/bands.tcl flow/extract.tcl

$(ECO)/6_rev02.odb: $(ECO)/rev02.hash $(TOP)/5_eco.odb
	mkdir -p $(ECO)/logs
	TOP_OUT=$(TOP) ECO_OUT=$(ECO) PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	  $(PNR_RUN) flow/top/rev02.tcl > $(ECO)/logs/rev02.log 2>&1 || { tail -n 40 $(ECO)/logs/rev02.log; exit 1; }
	grep -E '^rev02:' $(ECO)/logs/rev02.log
	cat $(ECO)/reports/rev02_scenes.txt
	TOP_OUT=$(TOP) ECO_OUT=$(ECO) PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	  $(PNR_RUN) flow/top/rev01_paths.tcl > $(ECO)/logs/rev01_paths.log 2>&1 \
	  || { tail -n 20 $(ECO)/logs/rev01_paths.log; exit 1; }
	grep -E '^rev01 paths:' $(ECO)/logs/rev01_paths.log

rev02-top: $(ECO)/6_rev02.odb

# Revision 02's assembled GDS, with release 1.2's partition GDS in its four places
.PHONY: rev02-gds rev02-views eco-layers eco-layers-bad

$(ECO)/rdm_top.gds: $(ECO)/6_rev02.odb $(PART)/rdm_part.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ECO)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(ECO)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rdm_top -rd in_def=$(ECO)/6_rev02.def \
	  -rd in_files="$(CELL_GDS) $(abspath $(PART)/rdm_part.gds)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO)/logs/gds.log 2>&1 || { tail -n 40 $(ECO)/logs/gds.log; rm -f $@; exit 1; }
	{ grep -E 'ERROR|WARNING' $(ECO)/logs/gds.log || true; } | sort | uniq -c

rev02-gds: $(ECO)/rdm_top.gds

# hand-off views of revision 02, as the base's: abstract, timing view and SPEF for each corner in
# a session of its own, netlist, SDC of both modes and GDS
ECO_VIEWS := $(ECO)/handoff

$(ECO_VIEWS)/rdm_top.lef: $(ECO)/6_rev02.odb $(ECO)/rdm_top.gds flow/common.tcl flow/extract.tcl flow/top/views.tcl $(TOP_SDC)
	rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)
	grep -v '^set_driving_cell' constraints/rdm_top_func.sdc > $(ECO_VIEWS)/rdm_top_views.sdc
	for corner in SS TT FF; do \
	  lef=$$([ $$corner = SS ] && echo TOP_LEF=$(ECO_VIEWS)/rdm_top.lef.tmp); \
	  env $$lef TOP_DB=$(ECO)/6_rev02.odb PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	    TOP_SDC=$(ECO_VIEWS)/rdm_top_views.sdc TOP_CORNER=$$corner TOP_LIB=$(ECO_VIEWS)/rdm_top_$$corner.lib \
	    $(PNR_RUN) flow/top/views.tcl > $(ECO)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 40 $(ECO)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO)/6_rev02.v $(ECO_VIEWS)/rdm_top.v
	cp $(TOP_SDC) $(ECO)/rdm_top.gds $(ECO_VIEWS)/
	grep -h '^\(view\|abstract\):' $(ECO)/logs/views_SS.log $(ECO)/logs/views_TT.log $(ECO)/logs/views_FF.log
	mv $(ECO_VIEWS)/rdm_top.lef.tmp $@

rev02-views: $(ECO_VIEWS)/rdm_top.lef

# GDS layers whose shapes differ between revision 01 and revision 02; a layer below M1 fails
eco-layers: $(TOP)/rdm_top.gds $(ECO)/rdm_top.gds
	scripts/gds_layers.py --lyp $(KIT)/KLayout/asap7.lyp $(TOP)/rdm_top.gds $(ECO)/rdm_top.gds \
	  | tee $(ECO)/layers.txt

# A cell moved, a gate shape added, and a via and wire moved: the first two must fail, the last pass
eco-layers-bad:
	rm -rf $(ECO)/layers_bad && mkdir -p $(ECO)/layers_bad
	tests/cases/gds_layers/make_gds.py $(ECO)/layers_bad
	for case in moved gate; do \
	  scripts/gds_layers.py --lyp $(KIT)/KLayout/asap7.lyp $(ECO)/layers_bad/base.gds $(ECO)/layers_bad/$$case.gds \
	    > $(ECO)/layers_bad/$$case.txt && { echo "eco-layers-bad: $$case passed"; exit 1; } || true; done
	grep -q '^FAIL eco-layers: layer 1/0 well is below the first metal' $(ECO)/layers_bad/moved.txt
	grep -q '^FAIL eco-layers: 2 references to cell INVx1_ASAP7_75t_R added, removed or moved' $(ECO)/layers_bad/moved.txt
	grep -q '^FAIL eco-layers: layer 7/0 Gate is below the first metal' $(ECO)/layers_bad/gate.txt
	scripts/gds_layers.py --lyp $(KIT)/KLayout/asap7.lyp $(ECO)/layers_bad/base.gds $(ECO)/layers_bad/rerouted.gds \
	  > $(ECO)/layers_bad/rerouted.txt || { cat $(ECO)/layers_bad/rerouted.txt; echo "eco-layers-bad: the M2 change failed"; exit 1; }
	grep -q '^changed metal and via layers: M1 V1 M2$$' $(ECO)/layers_bad/rerouted.txt
	grep -h '^FAIL' $(ECO)/layers_bad/moved.txt $(ECO)/layers_bad/gate.txt
	@echo "eco-layers-bad: the moved cell and the gate shape failed, the moved via and wire passed"

# The project's own checks of the top, run on revision 02 into folders of its own: flat timing and
# hop skew with the partitions, port edges, bus stages, scan shift through every chain, IR drop of
# both levels added, the memory-pad check for the DRC row, the SLVT share, the exceptions and the
# routed floorplan. They read revision 02's sign-off run, which make signoff makes first.
.PHONY: eco-checks
ECO_SIGNOFF ?= build/signoff/rdm_top_eco
ECO_CHECKS := flat-timing hop-skew port-edges bus-latency scan-shift-top ir-levels check-memory-pads vt-share \
              exceptions-top check-top-routed
ECO_CHECK_VARS := FLAT=$(ECO)/flat FLAT_TOP_RUN=$(ECO_SIGNOFF) \
                  EDGES=$(ECO)/edges EDGES_DB=$(ECO)/6_rev02.odb EDGES_VIEWS=$(ECO_VIEWS) \
                  LEVELS=$(ECO)/levels BUS_NETLIST=$(ECO)/6_rev02.v BUS_DEF=$(ECO)/6_rev02.def TOP_SIGNOFF=$(ECO_SIGNOFF) \
                  CHECKS=$(ECO)/checks SCAN_NETLIST=build/part/4_route.v SCAN_TOP_NETLIST=$(ECO)/6_rev02.v \
                  TOP_SIGNOFF_RUN=$(ECO_SIGNOFF) MEMORY_PAD_TOP_DEF=$(ECO)/6_rev02.def \
                  VT_NETLISTS="$(ECO)/synth/synth.v $(ECO)/6_rev02.v" \
                  EXCEPTIONS_DB=$(ECO)/6_rev02.odb EXCEPTIONS_DIR=$(ECO)/reports

check-top-routed:
	scripts/check_top_floorplan.py $(if $(ROUTED_DEF),$(ROUTED_DEF),build/top/5_eco.def)

eco-checks:
	mkdir -p $(ECO)/logs
	failed=""; \
	for step in $(ECO_CHECKS); do \
	  $(MAKE) $$step $(ECO_CHECK_VARS) ROUTED_DEF=$(ECO)/6_rev02.def > $(ECO)/logs/check_$$step.log 2>&1 \
	    || failed="$$failed $$step"; \
	  echo "$$step: $$(grep -v "^make" $(ECO)/logs/check_$$step.log | tail -n 1 | cut -c1-150)"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi

# Points where the base's synthesized netlist differs from revision 02's RTL, by a refuted
# equivalence, and the registers and outputs that the new nets of the routed change reach
.PHONY: eco-points

eco-points: $(ECO)/6_rev02.odb $(ECO_SRC)/.done
	mkdir -p $(ECO)/points
	$(ECO_POINTS_RUN) $(ECO)/points/equiv $(TOP)/synth/synth.v $(TOP)/synth/stages $(ECO_TOP_RTL) \
	  | tee $(ECO)/points/differ.txt
	scripts/eco_cone.py --nets 'rev02_hold,rev02_read_bit0,rev02_read_bit1' $(ECO)/6_rev02.v | tee $(ECO)/points/cone.txt

# Revision 02's GDS keeps the base's placement checksum: every cell reference of the base, and
# no other, in the same place and orientation
.PHONY: eco-placement eco-handoff

eco-placement: $(ECO)/rdm_top.gds
	grep '^rdm_top placement ' $(BASE_SUMS) > $(ECO)/placement_expect.txt
	scripts/gds_checksum.py --expect $(ECO)/placement_expect.txt rdm_top=$(ECO)/rdm_top.gds | tee $(ECO)/placement.txt

# revision 02's hand-off beside revision 01's, with the checksums of both
eco-handoff: $(ECO_VIEWS)/rdm_top.lef
	test -f $(HANDOFF)/SHA256SUMS || { echo "FAIL eco-handoff: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF)/rdm_top_rev02 && mkdir -p $(HANDOFF)/rdm_top_rev02
	cp $(ECO_VIEWS)/rdm_top.lef $(ECO_VIEWS)/rdm_top.v $(ECO_VIEWS)/rdm_top.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(ECO_VIEWS)/rdm_top_$(corner).lib $(ECO_VIEWS)/rdm_top_$(corner).spef) \
	  $(ECO_VIEWS)/rdm_top_func.sdc $(ECO_VIEWS)/rdm_top_shift.sdc $(HANDOFF)/rdm_top_rev02/
	cd $(HANDOFF) && sha256sum rdm_part/* rdm_top/* rdm_top_rev02/* > SHA256SUMS
	wc -l < $(HANDOFF)/SHA256SUMS

# revision 02's bench on its RTL, in Verilator and the four-state simulator, with the model's
# self-test
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/.done
	BENCH_OUT=$(abspath $(ECO)/bench) bash $(ECO_SRC)/tb/run_bench.sh

# Mutants of revision 02's new logic against the patched bench runs that must catch each; the bad
# list holds a mutant that changes nothing, one that its run can't see and one that does not build.
.PHONY: eco-mutants eco-mutants-bad
eco-mutants: $(ECO_SRC)/.done
	tests/eco/mutants.py --src $(ECO_SRC) --list tests/eco/mutants.toml --out $(ECO)/mutants | tee $(ECO)/mutants.txt

eco-mutants-bad: $(ECO_SRC)/.done
	tests/eco/mutants.py --src $(ECO_SRC) --list tests/cases/eco_mutants_bad.toml --out $(ECO)/mutants_bad \
	  > $(ECO)/mutants_bad.txt && { cat $(ECO)/mutants_bad.txt; echo "eco-mutants-bad: the bad list passed"; exit 1; } || true
	grep -q '^unchanged  *NOT APPLIED: the mutated rtl/top/rdm_dispatch.sv equals the original' $(ECO)/mutants_bad.txt
	grep -q '^id_bit_0_drain_run_only  *SURVIVED' $(ECO)/mutants_bad.txt
	grep -q '^does_not_build  *BUILD FAILED' $(ECO)/mutants_bad.txt
	grep -q '^MUTANTS FAIL' $(ECO)/mutants_bad.txt
	@echo "eco-mutants-bad: the check failed on each bad mutant"

# The nets whose wiring differs from the base's, with their layers, and a picture of them over the
# dispatcher and register file for the run records
.PHONY: eco-nets picture-rev02

eco-nets: $(ECO)/6_rev02.odb
	scripts/eco_def.py $(TOP)/5_eco.def $(ECO)/6_rev02.def --def-out $(ECO)/6_rev02_changed.def \
	  | tee $(ECO)/nets.txt

picture-rev02: eco-nets
	PICTURE_DEF=$(ECO)/6_rev02_changed.def PICTURE_PNG=$(abspath runs/rdm_top_rev02.png) \
	  PART_LEF=$(TOP)/views/rdm_part.lef $(PICTURE_RUN) flow/top/picture_rev02.tcl > $(ECO)/logs/picture.log 2>&1
	convert runs/rdm_top_rev02.png -resize 900x -colors 64 PNG8:runs/rdm_top_rev02.png
