# rdm_top flow, included by the Makefile. Stages rerun when the content of their inputs changes.

.PHONY: synth-top views-top floorplan-top place-top early-top early-top-placed check-top check-top-bad \
        groute-top cts-top route-top eco-top gds-top views-top equiv-top equiv-top-bad picture-top picture-top-routed clean-top

TOP := build/top
PART ?= build/part
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/part/rdm_part.sv
TOP_SDC := $(GRADE_SDC) constraints/rdm_top_func.sdc constraints/rdm_top_shift.sdc
PART_CORNERS := SS TT FF

define logged_top
mkdir -p $(TOP)/logs
$(2) > $(TOP)/logs/$(1).log 2>&1 || { tail -n 40 $(TOP)/logs/$(1).log; exit 1; }
endef

# synthesis, with rdm_part as a black box
$(TOP)/synth.hash: FORCE
	@scripts/stamp $@ --text "grade=$(RDM_GRADE)" tools/synth.tcl $(TOP_RTL) $(TOP_SDC)

$(TOP)/synth/synth.v: $(TOP)/synth.hash
	rm -rf $(TOP)/synth
	$(call logged_top,synth,$(SYNTH_RUN) rdm_top $(abspath $(TOP)/synth) constraints/rdm_top_func.sdc $(TOP_RTL))
	grep -E 'FLOW-040' $(TOP)/logs/synth.log
	scripts/cell_counts.py $(TOP)/synth/synth.v | tee $(TOP)/synth/counts.txt

synth-top: $(TOP)/synth/synth.v

# Cells and registers of each spine unit, from a synthesis with every module kept beside the flat
# one. The bad run gives it a netlist cut short, which it must refuse.
.PHONY: unit-counts-top unit-counts-top-bad

$(TOP)/units/synth.v: $(TOP)/synth.hash
	rm -rf $(TOP)/units
	$(call logged_top,synth_units,SYNTH_HIERARCHY=1 $(SYNTH_RUN) rdm_top $(abspath $(TOP)/units) constraints/rdm_top_func.sdc $(TOP_RTL))

unit-counts-top: $(TOP)/units/synth.v $(TOP)/synth/synth.v
	scripts/unit_counts.py $(TOP)/units/synth.v $(TOP)/synth/synth.v | tee $(TOP)/units/counts.txt

unit-counts-top-bad: $(TOP)/units/synth.v $(TOP)/synth/synth.v
	head -c 200000 $(TOP)/units/synth.v > $(TOP)/units/cut.v
	! scripts/unit_counts.py $(TOP)/units/cut.v $(TOP)/synth/synth.v

# Partition views from the placed partition: the abstract, and a timing view for each corner,
# each written in a session of its own from the partition's SDC without its driving cell. They
# follow the content of the placed partition that is there; make place-part brings it up to date.
# Once make views-part has written the routed partition's own views, PART_VIEW_SOURCE points at
# them and they are copied instead.
PART_VIEW_SOURCE ?= $(if $(wildcard $(PART)/views/rdm_part.lef),$(PART)/views,placed)
ifeq ($(PART_VIEW_SOURCE),placed)
VIEW_INPUTS := flow/common.tcl flow/top/settings.tcl flow/top/part_lef.tcl flow/top/part_lib.tcl \
               $(GRADE_SDC) constraints/rdm_part_func.sdc $(PART)/2_2_detail_place.odb $(PART)/2_2_detail_place.def
else
VIEW_INPUTS := $(PART_VIEW_SOURCE)/rdm_part.lef $(foreach corner,$(PART_CORNERS),$(PART_VIEW_SOURCE)/rdm_part_$(corner).lib) \
               $(PART_VIEW_SOURCE)/rdm_part_insertion.txt
endif

$(TOP)/views.hash: FORCE
	@scripts/stamp $@ $(VIEW_INPUTS)

$(TOP)/views/rdm_part.lef: $(TOP)/views.hash
	rm -rf $(TOP)/views && mkdir -p $(TOP)/views
ifneq ($(PART_VIEW_SOURCE),placed)
	cp $(VIEW_INPUTS) $(TOP)/views/
else
	cp $(GRADE_SDC) $(TOP)/views/
	grep -v '^set_driving_cell' constraints/rdm_part_func.sdc > $(TOP)/views/rdm_part_views.sdc
	$(call logged_top,part_lef,PART_DEF=$(PART)/2_2_detail_place.def PART_LEF=$@ $(PNR_RUN) flow/top/part_lef.tcl)
	for corner in $(PART_CORNERS); do \
	  PART_DB=$(PART)/2_2_detail_place.odb PART_SDC=$(TOP)/views/rdm_part_views.sdc PART_CORNER=$$corner \
	    PART_LIB=$(TOP)/views/rdm_part_$$corner.lib $(PNR_RUN) flow/top/part_lib.tcl \
	    > $(TOP)/logs/part_lib_$$corner.log 2>&1 || { tail -n 40 $(TOP)/logs/part_lib_$$corner.log; exit 1; }; \
	done
	grep -h '^abstract:' $(TOP)/logs/part_lef.log
endif

views-top: $(TOP)/views/rdm_part.lef

# floorplan, power grid, unit regions and scan flops
TOP_FLOORPLAN_INPUTS := flow/common.tcl flow/top/settings.tcl flow/top/floorplan.tcl flow/top/guides.tcl \
                        flow/top/power.tcl flow/top/scan_swap.tcl flow/top/bus_routes.tcl flow/top/bands.tcl \
                        $(GRADE_SDC) constraints/rdm_top_func.sdc

$(TOP)/floorplan.hash: $(TOP)/synth.hash $(TOP)/views.hash FORCE
	@scripts/stamp $@ $(TOP)/synth.hash $(TOP)/views.hash $(TOP_FLOORPLAN_INPUTS)

$(TOP)/1_floorplan.odb: $(TOP)/floorplan.hash $(TOP)/synth/synth.v $(TOP)/views/rdm_part.lef
	$(call logged_top,floorplan,TOP_NETLIST=$(TOP)/synth/synth.v PART_LEF=$(TOP)/views/rdm_part.lef \
	  PART_LIB=$(TOP)/views/rdm_part_SS.lib TOP_OUT=$(TOP) $(PNR_RUN) flow/top/floorplan.tcl)
	grep -E '^(spine|die|rows|pins|region|power|scan):' $(TOP)/logs/floorplan.log

floorplan-top: $(TOP)/1_floorplan.odb

# global placement, scan chains, repair and detailed placement of the spine
TOP_PLACE_INPUTS := flow/common.tcl flow/spares.tcl flow/top/settings.tcl tools/pnr_settings.tcl flow/top/place.tcl flow/scan_chains.tcl flow/top/scan_stitch.tcl \
                    constraints/rdm_top_func.sdc

$(TOP)/place.hash: $(TOP)/floorplan.hash FORCE
	@scripts/stamp $@ $(TOP)/floorplan.hash $(TOP_PLACE_INPUTS)

$(TOP)/2_2_detail_place.odb: $(TOP)/place.hash $(TOP)/1_floorplan.odb
	$(call logged_top,place,TOP_OUT=$(TOP) PART_LEF=$(TOP)/views/rdm_part.lef \
	  PART_LIB=$(TOP)/views/rdm_part_SS.lib $(PNR_RUN) flow/top/place.tcl)
	grep -E '^scan:' $(TOP)/logs/place.log
	cat $(TOP)/reports/place_summary.txt

place-top: $(TOP)/2_2_detail_place.odb

# global route of the placed spine, for its congestion and timing on routed wires
groute-top: $(TOP)/2_2_detail_place.odb
	$(call logged_top,groute,TOP_OUT=$(TOP) PART_LEF=$(TOP)/views/rdm_part.lef \
	  PART_LIB=$(TOP)/views/rdm_part_SS.lib $(PNR_RUN) flow/top/global_route.tcl)
	grep -h '^route:' $(TOP)/logs/groute.log
	cat $(TOP)/reports/route_summary.txt

# equivalence of the synthesized top with the RTL, the partition a black box
$(TOP)/equiv.hash: $(TOP)/synth.hash FORCE
	@scripts/stamp $@ $(TOP)/synth.hash tools/equiv_top.sh

$(TOP)/equiv.pass: $(TOP)/equiv.hash $(TOP)/synth/synth.v
	$(call logged_top,equiv,$(EQUIV_TOP_RUN) $(TOP)/equiv $(TOP)/synth/synth.v $(TOP)/synth/stages $(TOP_RTL))
	cp $(TOP)/equiv/verdict.txt $@

equiv-top: $(TOP)/equiv.pass

# A copy of the netlist with one AND gate made an OR must fail the proof.
equiv-top-bad: $(TOP)/synth/synth.v
	mkdir -p $(TOP)/equiv_bad_in
	perl -pe 'if (!$$done && s/^(\s*)AND2x2_ASAP7_75t_R /$$1OR2x2_ASAP7_75t_R /) { $$done = 1 }' $(TOP)/synth/synth.v \
	  > $(TOP)/equiv_bad_in/synth.v
	! cmp -s $(TOP)/synth/synth.v $(TOP)/equiv_bad_in/synth.v
	$(EQUIV_TOP_RUN) $(TOP)/equiv_bad $(TOP)/equiv_bad_in/synth.v $(TOP)/synth/stages $(TOP_RTL) \
	  > $(TOP)/logs/equiv_bad.log 2>&1 && { echo "equiv-top-bad: the changed netlist was proved"; exit 1; } || true
	grep -h 'Verdict' $(TOP)/equiv_bad/run.log
	@echo "equiv-top-bad: the proof failed on the changed netlist"

# Clock trees: the spine's trees and the partition branch at the slow corner, then repair at both
# corners in both modes. The branch needs the routed partition's insertion delay.
TOP_CTS_INPUTS := flow/common.tcl flow/top/settings.tcl flow/top/scenes.tcl flow/top/cts.tcl flow/top/clock_branch.tcl \
                  flow/top/bus_routes.tcl flow/top/cts_repair.tcl flow/scan_chains.tcl flow/top/scan_stitch.tcl $(TOP_SDC)

$(TOP)/cts.hash: $(TOP)/place.hash FORCE
	@scripts/stamp $@ $(TOP)/place.hash $(TOP_CTS_INPUTS)

$(TOP)/3_cts.odb: $(TOP)/cts.hash $(TOP)/2_2_detail_place.odb
	@test -f $(TOP)/views/rdm_part_insertion.txt || { echo "cts-top: the partition views have no insertion delay; run make views-part"; exit 1; }
	$(call logged_top,cts,TOP_OUT=$(TOP) PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	  $(PNR_RUN) flow/top/cts.tcl)
	grep -E '^cts:' $(TOP)/logs/cts.log
	$(call logged_top,cts_repair,TOP_OUT=$(TOP) PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	  $(PNR_RUN) flow/top/cts_repair.tcl)
	grep -E '^scan: chain .* um' $(TOP)/logs/cts_repair.log
	cat $(TOP)/reports/cts_scenes.txt

cts-top: $(TOP)/3_cts.odb

# global route, repair on its wires, detailed route to M7 and fill
TOP_ROUTE_INPUTS := flow/common.tcl flow/top/settings.tcl flow/top/scenes.tcl flow/top/bands.tcl flow/top/route.tcl flow/top/hop_hold_off.sdc flow/top/hop_hold_on.sdc \
                    flow/extract.tcl $(TOP_SDC)

$(TOP)/route.hash: $(TOP)/cts.hash FORCE
	@scripts/stamp $@ $(TOP)/cts.hash $(TOP_ROUTE_INPUTS)

$(TOP)/4_route.odb: $(TOP)/route.hash $(TOP)/3_cts.odb
	$(call logged_top,route,TOP_OUT=$(TOP) PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	  $(PNR_RUN) flow/top/route.tcl)
	grep -E '^route:' $(TOP)/logs/route.log
	cat $(TOP)/reports/route_scenes.txt

route-top: $(TOP)/4_route.odb

# Timing ECO on the routed database: setup and hold on extracted wires, with only new and resized
# cells moving and only their nets routed again
$(TOP)/eco.hash: $(TOP)/route.hash FORCE
	@scripts/stamp $@ $(TOP)/route.hash flow/top/eco.tcl flow/top/bands.tcl flow/top/clock_branch.tcl flow/extract.tcl

$(TOP)/5_eco.odb: $(TOP)/eco.hash $(TOP)/4_route.odb
	$(call logged_top,eco,TOP_OUT=$(TOP) PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	  $(PNR_RUN) flow/top/eco.tcl)
	grep -E '^eco:' $(TOP)/logs/eco.log
	cat $(TOP)/reports/eco_before.txt $(TOP)/reports/eco_scenes.txt

eco-top: $(TOP)/5_eco.odb

# Clock trees of the routed top at the slow, fast and typical corners, each in a session of its
# own: the branches and the one that sets the insertion delay, the partition branch and its hops,
# OCV, and at the typical corner the clock power and the supply drop at the tree's cells. The drop
# takes the sign-off's instance power where a sign-off run has left it. The target makes no stage;
# a missing database fails.
.PHONY: clock-trace-top

TOP_CLOCK_TRACE := $(TOP)/clock_trace
TOP_CLOCK_TRACE_DB ?= $(TOP)/5_eco.odb
TOP_CLOCK_TRACE_POWER ?= $(wildcard build/signoff/rdm_top/power/instances.tsv)

clock-trace-top:
	test -f $(TOP_CLOCK_TRACE_DB) || { echo "FAIL clock-trace-top: missing $(TOP_CLOCK_TRACE_DB)"; exit 1; }
	rm -rf $(TOP_CLOCK_TRACE) && mkdir -p $(TOP_CLOCK_TRACE)
	for corner in SS FF TT; do \
	  TRACE_DB=$(TOP_CLOCK_TRACE_DB) TRACE_CORNER=$$corner TRACE_REPORT=$(TOP_CLOCK_TRACE)/$$corner.txt \
	    TRACE_POWER=$(TOP_CLOCK_TRACE_POWER) PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	    $(PNR_RUN) flow/top/clock_trace.tcl > $(TOP_CLOCK_TRACE)/$$corner.log 2>&1 \
	    || { tail -n 40 $(TOP_CLOCK_TRACE)/$$corner.log; exit 1; }; \
	done
	grep -h '^clock trace:' $(TOP_CLOCK_TRACE)/SS.log $(TOP_CLOCK_TRACE)/FF.log $(TOP_CLOCK_TRACE)/TT.log

# The assembled GDS: the routed top with the partition's own GDS in each of its four places. The
# memories inside the partition have no layout, so their cells stay empty.
TOP_GDS_LEFS = $(GDS_LEFS) $(TOP)/views/rdm_part.lef

$(TOP)/rdm_top.gds: $(TOP)/5_eco.odb $(PART)/rdm_part.gds
	mkdir -p $(TOP)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=rdm_top -rd in_def=$(TOP)/5_eco.def \
	  -rd in_files="$(CELL_GDS) $(abspath $(PART)/rdm_part.gds)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -n 40 $(TOP)/logs/gds.log; rm -f $@; exit 1; }
	{ grep -E 'ERROR|WARNING' $(TOP)/logs/gds.log || true; } | sort | uniq -c

gds-top: $(TOP)/rdm_top.gds

# Hand-off views of the routed top: the abstract, a timing view and the SPEF for each corner, each
# corner in a session of its own from the SDC without its driving cell, the netlist and the SDC of
# both modes, and the assembled GDS
TOP_VIEWS := $(TOP)/handoff

$(TOP_VIEWS)/rdm_top.lef: $(TOP)/5_eco.odb $(TOP)/rdm_top.gds flow/common.tcl flow/extract.tcl flow/top/views.tcl $(TOP_SDC)
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	cp $(GRADE_SDC) $(TOP_VIEWS)/
	grep -v '^set_driving_cell' constraints/rdm_top_func.sdc > $(TOP_VIEWS)/rdm_top_views.sdc
	for corner in SS TT FF; do \
	  lef=$$([ $$corner = SS ] && echo TOP_LEF=$(TOP_VIEWS)/rdm_top.lef.tmp); \
	  env $$lef TOP_DB=$(TOP)/5_eco.odb PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	    TOP_SDC=$(TOP_VIEWS)/rdm_top_views.sdc TOP_CORNER=$$corner TOP_LIB=$(TOP_VIEWS)/rdm_top_$$corner.lib \
	    $(PNR_RUN) flow/top/views.tcl > $(TOP)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 40 $(TOP)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(TOP)/5_eco.v $(TOP_VIEWS)/rdm_top.v
	cp $(TOP_SDC) $(TOP)/rdm_top.gds $(TOP_VIEWS)/
	grep -h '^\(view\|abstract\):' $(TOP)/logs/views_SS.log $(TOP)/logs/views_TT.log $(TOP)/logs/views_FF.log
	mv $(TOP_VIEWS)/rdm_top.lef.tmp $@

views-top: $(TOP_VIEWS)/rdm_top.lef

# Edges, drivers and slack at the bus ports of the routed top, at SS and FF, each in a session of
# its own on that corner's extracted wires. Both corners are reported in full, and the target fails
# where an output's edge is over a tenth of the core period.
.PHONY: port-edges port-edges-bad
EDGES ?= $(TOP)/edges
EDGES_DB ?= $(TOP)/5_eco.odb
EDGES_VIEWS ?= $(TOP_VIEWS)
EDGES_INPUTS = TOP_DB=$(EDGES_DB) PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views

port-edges port-edges-bad: THREADS = 4

port-edges: $(EDGES_VIEWS)/rdm_top.lef flow/top/port_edges.tcl
	rm -rf $(EDGES) && mkdir -p $(EDGES)
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner TOP_SPEF=$(EDGES_VIEWS)/rdm_top_$$corner.spef PORT_REPORT=$(EDGES)/ports_$$corner.txt \
	    $(EDGES_INPUTS) $(PNR_RUN) flow/top/port_edges.tcl > $(EDGES)/edges_$$corner.log 2>&1 \
	    || { status=1; grep -q '^FAIL edges:' $(EDGES)/edges_$$corner.log || tail -n 20 $(EDGES)/edges_$$corner.log; }; \
	done; \
	grep -h '^edges:' $(EDGES)/edges_SS.log $(EDGES)/edges_FF.log | tee $(EDGES)/summary.txt; \
	grep -h '^FAIL edges:' $(EDGES)/edges_SS.log $(EDGES)/edges_FF.log | tee -a $(EDGES)/summary.txt; \
	test "$$(grep -c '^edges:' $(EDGES)/summary.txt)" -eq 6 && test $$status -eq 0

# A pattern that matches no output and a missing SPEF must each stop the report, and a core period
# cut to 500 ps (tests/cases) must fail every output against its lowered limit.
port-edges-bad: $(TOP_VIEWS)/rdm_top.lef flow/top/port_edges.tcl
	mkdir -p $(EDGES)
	! BUS_OUTPUTS='decoder*' CORNER=SS TOP_SPEF=$(TOP_VIEWS)/rdm_top_SS.spef PORT_REPORT=$(EDGES)/bad.txt \
	  $(EDGES_INPUTS) $(PNR_RUN) flow/top/port_edges.tcl > $(EDGES)/bad_pattern.log 2>&1
	grep -h 'edges: no OUTPUT port matches decoder' $(EDGES)/bad_pattern.log
	! CORNER=SS TOP_SPEF=$(EDGES)/missing.spef PORT_REPORT=$(EDGES)/bad.txt \
	  $(EDGES_INPUTS) $(PNR_RUN) flow/top/port_edges.tcl > $(EDGES)/bad_spef.log 2>&1
	grep -h 'edges: no parasitics in' $(EDGES)/bad_spef.log
	! EDGE_SDC=tests/cases/port_edges_short_period.sdc CORNER=SS TOP_SPEF=$(TOP_VIEWS)/rdm_top_SS.spef \
	  PORT_REPORT=$(EDGES)/bad.txt $(EDGES_INPUTS) $(PNR_RUN) flow/top/port_edges.tcl > $(EDGES)/bad_limit.log 2>&1
	grep -h '^edges: SS outputs .* limit 50.0 ps' $(EDGES)/bad_limit.log
	test "$$(grep -c '^FAIL edges: SS ' $(EDGES)/bad_limit.log)" -eq "$$(grep -c ' out ' $(EDGES)/bad.txt)"
	@echo "port-edges-bad: all three bad inputs stopped or failed the report"

# Every hand-off view of both levels in one folder, with the checksums of its files
.PHONY: handoff
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

handoff: views-part gds-part views-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rdm_part $(HANDOFF)/rdm_top
	cp $(PART)/views/rdm_part.lef $(PART)/views/rdm_part.v $(PART)/rdm_part.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(PART)/views/rdm_part_$(corner).lib $(PART)/views/rdm_part_$(corner).spef) \
	  $(PART)/views/speed_grade.tcl $(PART)/views/rdm_part_func.sdc $(PART)/views/rdm_part_shift.sdc $(HANDOFF)/rdm_part/
	cp $(TOP_VIEWS)/rdm_top.lef $(TOP_VIEWS)/rdm_top.v $(TOP_VIEWS)/rdm_top.gds \
	  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/rdm_top_$(corner).lib $(TOP_VIEWS)/rdm_top_$(corner).spef) \
	  $(TOP_VIEWS)/speed_grade.tcl $(TOP_VIEWS)/rdm_top_func.sdc $(TOP_VIEWS)/rdm_top_shift.sdc $(HANDOFF)/rdm_top/
	cd $(HANDOFF) && sha256sum rdm_part/* rdm_top/* > SHA256SUMS
	wc -l < $(HANDOFF)/SHA256SUMS

# early sign-off: on the synthesized netlist in CI, on the placed DEF after placement. Both take
# the partition views that the sign-off configuration names.
early-top: $(TOP)/synth/synth.v $(TOP)/views/rdm_part.lef
	signoff run signoff/rdm_top.toml --early $(TOP)/synth/synth.v --out build/signoff_early_top

early-top-placed: $(TOP)/2_2_detail_place.odb $(TOP)/views/rdm_part.lef
	signoff run signoff/rdm_top.toml --early $(TOP)/2_2_detail_place.def --out build/signoff_early_top_placed

# the top's own floorplan checks, and their failure on a bad floorplan from tests/cases
check-top: $(TOP)/2_2_detail_place.odb
	mkdir -p $(TOP)/checks
	scripts/check_top_floorplan.py $(TOP)/2_2_detail_place.def | tee $(TOP)/checks/floorplan.txt
	cmp $(TOP)/power_sources.toml signoff/rdm_top_power.toml \
	  || { echo "check-top: signoff/rdm_top_power.toml differs from the floorplan's feed points"; exit 1; }

check-top-bad: $(TOP)/1_floorplan.odb
	mkdir -p $(TOP)/checks
	scripts/check_top_floorplan.py tests/cases/rdm_top_bad_floorplan.def --lef tests/cases/rdm_top_bad_part.lef > $(TOP)/checks/bad_floorplan.txt \
	  && { cat $(TOP)/checks/bad_floorplan.txt; echo "check-top-bad: the bad floorplan passed"; exit 1; } || true
	grep '^FAIL' $(TOP)/checks/bad_floorplan.txt
	grep -q 'FAIL channel' $(TOP)/checks/bad_floorplan.txt
	grep -q 'FAIL orientation' $(TOP)/checks/bad_floorplan.txt
	grep -q 'FAIL pins' $(TOP)/checks/bad_floorplan.txt
	@echo "check-top-bad: the check failed on each fault of the bad floorplan"
	BAD_DB=$(TOP)/1_floorplan.odb $(PNR_RUN) tests/cases/rdm_top_grid_cut.tcl > $(TOP)/checks/grid_cut.log 2>&1 \
	  && { echo "check-top-bad: the cut grid passed"; exit 1; } || true
	grep -h 'bad grid:\|PSM-0039\|PSM-0069' $(TOP)/checks/grid_cut.log
	@echo "check-top-bad: the supply check failed on the cut grid"

picture-top: $(TOP)/2_2_detail_place.odb
	PICTURE_DEF=$(TOP)/2_2_detail_place.def PICTURE_PNG=$(abspath runs/rdm_top_placed.png) \
	  PART_LEF=$(TOP)/views/rdm_part.lef $(PICTURE_RUN) flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
	convert runs/rdm_top_placed.png -colors 32 PNG8:runs/rdm_top_placed.png

picture-top-routed: $(TOP)/5_eco.odb
	PICTURE_DEF=$(TOP)/5_eco.def PICTURE_PNG=$(abspath runs/rdm_top_routed.png) \
	  PART_LEF=$(TOP)/views/rdm_part.lef $(PICTURE_RUN) flow/top/picture.tcl > $(TOP)/logs/picture_routed.log 2>&1
	convert runs/rdm_top_routed.png -colors 32 PNG8:runs/rdm_top_routed.png

clean-top:
	rm -rf $(TOP)
