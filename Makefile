# Gyrefalcon-RDM implementation flow. The tools and their calls are in tools/tools.mk.

include tools/tools.mk

# The speed grade sets the core period in every SDC (specification, "Speed grades"). The layout is
# closed at the fast grade and signed off at both.
export RDM_GRADE ?= fast
GRADE_SDC := constraints/speed_grade.tcl

-include flow/top.mk
-include flow/checks.mk
-include flow/capture.mk
-include flow/signoff.mk
-include flow/levels.mk
-include flow/flat.mk
-include flow/hold.mk
-include flow/spares.mk
-include flow/eco.mk
-include flow/paths.mk
-include flow/clocks.mk
-include flow/equiv.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
.DELETE_ON_ERROR:
.PHONY: FORCE bench synth-part floorplan-part place-part check-part check-part-bad early-part equiv-part \
        ci-flow picture-part clean-part tools-check

PART := build/part
PART_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
PART_SDC := $(GRADE_SDC) constraints/rdm_part_func.sdc constraints/rdm_part_shift.sdc
SYNTH_PARAMETERS ?=
export SYNTH_PARAMETERS

# Run a stage's command into its log, and show the log's end when it fails.
define logged
mkdir -p $(PART)/logs
$(2) > $(PART)/logs/$(1).log 2>&1 || { tail -n 40 $(PART)/logs/$(1).log; exit 1; }
endef

# Stages rerun when the content of their inputs changes: each has a hash file that is rewritten
# only then.

# synthesis
$(PART)/synth.hash: FORCE
	@scripts/stamp $@ --text "$(SYNTH_PARAMETERS) grade=$(RDM_GRADE)" tools/synth.tcl $(PART_RTL) $(PART_SDC)

$(PART)/synth/synth.v: $(PART)/synth.hash
	rm -rf $(PART)/synth
	$(call logged,synth,$(SYNTH_RUN) rdm_part $(abspath $(PART)/synth) constraints/rdm_part_func.sdc $(PART_RTL))
	scripts/cell_counts.py $(PART)/synth/synth.v | tee $(PART)/synth/counts.txt

synth-part: $(PART)/synth/synth.v

# floorplan, power grid and scan flops
FLOORPLAN_INPUTS := flow/common.tcl flow/part/settings.tcl flow/part/floorplan.tcl flow/part/power.tcl \
                    flow/part/scan_swap.tcl constraints/rdm_part_func.sdc

$(PART)/floorplan.hash: $(PART)/synth.hash FORCE
	@scripts/stamp $@ $(PART)/synth.hash $(FLOORPLAN_INPUTS)

$(PART)/1_floorplan.odb: $(PART)/floorplan.hash $(PART)/synth/synth.v
	$(call logged,floorplan,PART_NETLIST=$(PART)/synth/synth.v PART_OUT=$(PART) $(PNR_RUN) flow/part/floorplan.tcl)
	grep -E '^(outline|banks|pins|bands|scan):' $(PART)/logs/floorplan.log

floorplan-part: $(PART)/1_floorplan.odb

# global placement, scan chains, repair and detailed placement
PLACE_INPUTS := flow/common.tcl flow/spares.tcl flow/part/settings.tcl flow/part/place.tcl flow/scan_chains.tcl flow/part/scan_stitch.tcl \
                constraints/rdm_part_func.sdc

$(PART)/place.hash: $(PART)/floorplan.hash FORCE
	@scripts/stamp $@ $(PART)/floorplan.hash $(PLACE_INPUTS)

$(PART)/2_2_detail_place.odb: $(PART)/place.hash $(PART)/1_floorplan.odb
	$(call logged,place,PART_OUT=$(PART) $(PNR_RUN) flow/part/place.tcl)
	grep -E '^scan:' $(PART)/logs/place.log
	cat $(PART)/reports/place_summary.txt

place-part: $(PART)/2_2_detail_place.odb

# CI checks of the placed partition: constraints in both modes, legal macros, supplies, and the
# floorplan and scan targets
check-part: $(PART)/2_2_detail_place.odb
	mkdir -p $(PART)/checks
	$(call logged,check_func,CHECK_DB=$(PART)/2_2_detail_place.odb CHECK_MODE=func \
	  CHECK_REPORT=$(PART)/checks/func.txt $(PNR_RUN) flow/part/check.tcl)
	$(call logged,check_shift,CHECK_DB=$(PART)/2_2_detail_place.odb CHECK_MODE=shift \
	  CHECK_REPORT=$(PART)/checks/shift.txt $(PNR_RUN) flow/part/check.tcl)
	cat $(PART)/checks/func.txt $(PART)/checks/shift.txt
	scripts/check_floorplan.py $(PART)/2_2_detail_place.def | tee $(PART)/checks/floorplan.txt

# Each check above is shown to fail on an input of tests/cases that breaks one rule.
BAD := $(PART)/bad
check-part-bad: $(PART)/2_2_detail_place.odb
	rm -rf $(BAD) && mkdir -p $(BAD)
	CHECK_DB=$(PART)/2_2_detail_place.odb CHECK_MODE=func CHECK_SDC=tests/cases/rdm_part_dead_name.sdc \
	  CHECK_REPORT=$(BAD)/sdc.txt $(PNR_RUN) flow/part/check.tcl > $(BAD)/sdc.log 2>&1 \
	  && { echo "check-part-bad: the dead-name SDC passed"; exit 1; } || true
	grep -q 'FAIL sdc func: .*matches nothing' $(BAD)/sdc.txt
	grep -q 'FAIL check_setup func' $(BAD)/sdc.txt
	for case in macro_overlap supply_open pin_east; do \
	  BAD_DB=$(PART)/2_2_detail_place.odb BAD_OUT=$(BAD)/$$case $(PNR_RUN) tests/cases/$$case.tcl \
	    > $(BAD)/$$case.make.log 2>&1 || { tail -n 20 $(BAD)/$$case.make.log; exit 1; }; \
	done
	for case in macro_overlap supply_open; do \
	  CHECK_DB=$(BAD)/$$case.odb CHECK_MODE=func CHECK_REPORT=$(BAD)/$$case.txt \
	    $(PNR_RUN) flow/part/check.tcl > $(BAD)/$$case.log 2>&1 \
	    && { echo "check-part-bad: $$case passed"; exit 1; } || true; \
	done
	grep -q 'FAIL macro .* overlaps' $(BAD)/macro_overlap.txt
	grep -q 'FAIL supply' $(BAD)/supply_open.txt
	scripts/check_floorplan.py $(BAD)/pin_east.def > $(BAD)/pin_east.txt \
	  && { echo "check-part-bad: the east pin passed"; exit 1; } || true
	grep -q 'FAIL pins: .* off the west edge' $(BAD)/pin_east.txt
	grep -h '^FAIL' $(BAD)/sdc.txt $(BAD)/macro_overlap.txt $(BAD)/supply_open.txt $(BAD)/pin_east.txt | cut -c1-160
	@echo "check-part-bad: every check failed on its bad input"

# equivalence of the placed netlist with the RTL
$(PART)/equiv.hash: $(PART)/place.hash FORCE
	@scripts/stamp $@ $(PART)/place.hash tools/equiv_part.sh $(PART_RTL)

$(PART)/equiv.pass: $(PART)/equiv.hash $(PART)/2_2_detail_place.odb
	rm -f $@
	$(call logged,equiv,$(EQUIV_PART_RUN) $(PART)/equiv $(PART)/2_2_detail_place.v $(PART)/synth/stages $(PART_RTL))
	cp $(PART)/equiv/verdict.txt $@

equiv-part: $(PART)/equiv.pass

# early sign-off on the placed DEF
early-part: $(PART)/2_2_detail_place.odb
	signoff run signoff/rdm_part.toml --early $(PART)/2_2_detail_place.def --out $(PART)/early

# the CI part of the flow: synthesis, floorplan, placement, checks and equivalence
ci-flow: place-part check-part equiv-part

# layout picture for the run records
picture-part: $(PART)/2_2_detail_place.odb
	PICTURE_DEF=$(PART)/2_2_detail_place.def PICTURE_PNG=$(abspath runs/rdm_part_placed.png) \
	  $(PICTURE_RUN) flow/part/picture.tcl > $(PART)/logs/picture.log 2>&1

tools-check:
	$(TOOLS_CHECK)

clean-part:
	rm -rf $(PART)

# Stages after detailed placement: clock tree, routing, GDS and the partition's hand-off views.
# None of them is part of ci-flow.
.PHONY: cts-part route-part gds-part views-part picture-part-routed

# clock tree, then setup and hold repair at the slow and fast corners in both modes
CTS_INPUTS := flow/common.tcl flow/part/settings.tcl flow/part/scenes.tcl flow/part/cts.tcl flow/scan_chains.tcl flow/part/scan_stitch.tcl $(PART_SDC)

$(PART)/cts.hash: $(PART)/place.hash FORCE
	@scripts/stamp $@ $(PART)/place.hash $(CTS_INPUTS)

$(PART)/3_cts.odb: $(PART)/cts.hash $(PART)/2_2_detail_place.odb
	$(call logged,cts,PART_OUT=$(PART) $(PNR_RUN) flow/part/cts.tcl)
	grep -E '^cts:' $(PART)/logs/cts.log
	cat $(PART)/reports/cts_scenes.txt

cts-part: $(PART)/3_cts.odb

# global route, repair on its wires, detailed route, fill and extraction
ROUTE_INPUTS := flow/common.tcl flow/part/settings.tcl flow/part/scenes.tcl flow/part/route.tcl $(PART_SDC)

$(PART)/route.hash: $(PART)/cts.hash FORCE
	@scripts/stamp $@ $(PART)/cts.hash $(ROUTE_INPUTS)

$(PART)/4_2_detail_route.odb: $(PART)/route.hash $(PART)/3_cts.odb
	$(call logged,route,PART_OUT=$(PART) $(PNR_RUN) flow/part/route.tcl)
	grep -E '^route:' $(PART)/logs/route.log
	cat $(PART)/reports/droute_scenes.txt

# the last hold repair on extracted wires, then the routes of what it changed
ECO_INPUTS := flow/common.tcl flow/part/settings.tcl flow/part/scenes.tcl flow/part/eco.tcl $(PART_SDC)

$(PART)/eco.hash: $(PART)/route.hash FORCE
	@scripts/stamp $@ $(PART)/route.hash $(ECO_INPUTS)

$(PART)/4_route.odb: $(PART)/eco.hash $(PART)/4_2_detail_route.odb
	$(call logged,eco,PART_OUT=$(PART) $(PNR_RUN) flow/part/eco.tcl)
	grep -E '^(eco|route):' $(PART)/logs/eco.log
	cat $(PART)/reports/route_scenes.txt

route-part: $(PART)/4_route.odb

# GDS by KLayout from the routed DEF, with the kit's layer map and cell GDS. The memories have no
# layout, so their cells stay empty and are black boxes in the sign-off's decks.
KIT := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach tag,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
            $(KIT)/lef/fakeregfile_128x64.lef $(KIT)/lef/fakeram_32x46.lef

$(PART)/rdm_part.gds: $(PART)/4_route.odb
	mkdir -p $(PART)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(PART)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(PART)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rdm_part -rd in_def=$(PART)/4_route.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PART)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(PART)/logs/gds.log 2>&1 \
	  || { tail -n 40 $(PART)/logs/gds.log; rm -f $@; exit 1; }
	{ grep -E 'ERROR|WARNING' $(PART)/logs/gds.log || true; } | sort | uniq -c

gds-part: $(PART)/rdm_part.gds

# Hand-off views of the routed partition: the abstract, a timing view for each corner on extracted
# wires, each written in a session of its own from the SDC without its driving cell, the netlist
# and the constraints of both modes
PART_VIEWS := $(PART)/views
VIEW_CORNERS := SS TT FF

$(PART_VIEWS)/rdm_part.lef: $(PART)/4_route.odb flow/common.tcl flow/top/settings.tcl flow/top/part_lef.tcl \
                            flow/part/timing_view.tcl flow/extract.tcl $(PART_SDC)
	rm -rf $(PART_VIEWS) && mkdir -p $(PART_VIEWS)
	cp $(GRADE_SDC) $(PART_VIEWS)/
	grep -v '^set_driving_cell' constraints/rdm_part_func.sdc > $(PART_VIEWS)/rdm_part_views.sdc
	$(call logged,views_lef,PART_DEF=$(PART)/4_route.def PART_LEF=$(PART_VIEWS)/rdm_part.lef.tmp \
	  $(PNR_RUN) flow/top/part_lef.tcl)
	for corner in $(VIEW_CORNERS); do \
	  PART_DB=$(PART)/4_route.odb PART_SDC=$(PART_VIEWS)/rdm_part_views.sdc PART_CORNER=$$corner \
	    PART_LIB=$(PART_VIEWS)/rdm_part_$$corner.lib $(PNR_RUN) flow/part/timing_view.tcl \
	    > $(PART)/logs/views_$$corner.log 2>&1 || { tail -n 40 $(PART)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(PART)/4_route.v $(PART_VIEWS)/rdm_part.v
	cp $(PART_SDC) $(PART_VIEWS)/
	grep -h '^abstract:' $(PART)/logs/views_lef.log
	grep -h '^view:' $(foreach corner,$(VIEW_CORNERS),$(PART)/logs/views_$(corner).log)
	mv $(PART_VIEWS)/rdm_part.lef.tmp $@

# Clock arrival at the partition's port registers after its clock pin, at the slow and the fast
# corner, each in a session of its own. The top's tree makes the partition pins early by it.
$(PART_VIEWS)/rdm_part_insertion.txt: $(PART_VIEWS)/rdm_part.lef flow/part/insertion.tcl flow/extract.tcl
	rm -f $@.tmp
	for corner in SS FF; do \
	  PART_DB=$(PART)/4_route.odb PART_SDC=$(PART_VIEWS)/rdm_part_views.sdc PART_CORNER=$$corner \
	    PART_INSERTION=$@.tmp $(PNR_RUN) flow/part/insertion.tcl \
	    > $(PART)/logs/insertion_$$corner.log 2>&1 || { tail -n 40 $(PART)/logs/insertion_$$corner.log; exit 1; }; \
	done
	grep -h '^insertion:' $(PART)/logs/insertion_SS.log $(PART)/logs/insertion_FF.log
	mv $@.tmp $@

views-part: $(PART_VIEWS)/rdm_part.lef $(PART_VIEWS)/rdm_part_insertion.txt

# Clock tree of the routed partition at SS, FF and TT, each in a session of its own: its branches
# and the one that sets the insertion delay, OCV, and at TT the clock power and the drop at the
# tree's cells, from the sign-off's instance power where a sign-off run has left it. It makes no
# stage, and a missing database fails.
.PHONY: clock-trace-part

CLOCK_TRACE := $(PART)/clock_trace
CLOCK_TRACE_DB ?= $(PART)/4_route.odb
CLOCK_TRACE_POWER ?= $(wildcard build/signoff/rdm_part/power/instances.tsv)

clock-trace-part:
	test -f $(CLOCK_TRACE_DB) || { echo "FAIL clock-trace: missing $(CLOCK_TRACE_DB)"; exit 1; }
	rm -rf $(CLOCK_TRACE) && mkdir -p $(CLOCK_TRACE)
	for corner in SS FF TT; do \
	  TRACE_DB=$(CLOCK_TRACE_DB) TRACE_CORNER=$$corner TRACE_REPORT=$(CLOCK_TRACE)/$$corner.txt \
	    TRACE_POWER=$(CLOCK_TRACE_POWER) $(PNR_RUN) flow/part/clock_trace.tcl \
	    > $(CLOCK_TRACE)/$$corner.log 2>&1 || { tail -n 40 $(CLOCK_TRACE)/$$corner.log; exit 1; }; \
	done
	grep -h '^clock trace:' $(CLOCK_TRACE)/SS.log $(CLOCK_TRACE)/FF.log $(CLOCK_TRACE)/TT.log

# layout picture of the routed partition for the run records
picture-part-routed: $(PART)/4_route.odb
	PICTURE_DEF=$(PART)/4_route.def PICTURE_PNG=$(abspath runs/rdm_part_routed.png) \
	  $(PICTURE_RUN) flow/part/picture.tcl > $(PART)/logs/picture_routed.log 2>&1
	convert runs/rdm_part_routed.png -colors 32 PNG8:runs/rdm_part_routed.png

# the testbench's runs in Verilator and in the four-state simulator, and the model's self-test
# The Verilated model is compiled at -O2 instead of Verilator's -Os, which runs it about a third
# faster, since the Verilator runs must finish within 40 s of wall time together.
bench:
	CXXFLAGS=-O2 BENCH_OUT=build/tb/bench bash tb/run_bench.sh
