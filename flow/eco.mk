# Tools for a metal-only change on a released base. Release 1.2.1 used them for revision 02, whose
# patches, stage and sign-off configuration stay in that release's commit. Each takes its inputs
# by variable.

ECO := build/eco

# Points where a base netlist differs from changed RTL, by a refuted equivalence, and the
# registers and outputs that a change's new nets reach
.PHONY: eco-points eco-points-bad eco-cone
ECO_BASE_NETLIST ?= build/top/synth/synth.v
ECO_BASE_STAGES ?= build/top/synth/stages
ECO_RTL ?= $(TOP_RTL)

eco-points:
	test -f $(ECO_BASE_NETLIST) || { echo "FAIL eco-points: missing $(ECO_BASE_NETLIST)"; exit 1; }
	rm -rf $(ECO)/points && mkdir -p $(ECO)/points
	$(ECO_POINTS_RUN) $(ECO)/points/equiv $(ECO_BASE_NETLIST) $(ECO_BASE_STAGES) $(ECO_RTL) \
	  | tee $(ECO)/points/differ.txt

ECO_NETLIST ?=
ECO_NETS ?=
eco-cone:
	test -f "$(ECO_NETLIST)" || { echo "FAIL eco-cone: missing netlist '$(ECO_NETLIST)'"; exit 1; }
	scripts/eco_cone.py --nets '$(ECO_NETS)' $(ECO_NETLIST) | tee $(ECO)/cone.txt

# The base netlist against the RTL that made it must fail, since nothing differs, and so must a
# netlist that is missing.
eco-points-bad: $(TOP)/synth/synth.v
	rm -rf $(ECO)/points_bad && mkdir -p $(ECO)/points_bad
	$(ECO_POINTS_RUN) $(ECO)/points_bad/same $(TOP)/synth/synth.v $(TOP)/synth/stages $(TOP_RTL) \
	  > $(ECO)/points_bad/same.txt && { echo "eco-points-bad: the unchanged RTL passed"; exit 1; } || true
	$(ECO_POINTS_RUN) $(ECO)/points_bad/missing $(ECO)/points_bad/none.v $(TOP)/synth/stages $(TOP_RTL) \
	  > $(ECO)/points_bad/missing.txt && { echo "eco-points-bad: the missing netlist passed"; exit 1; } || true
	grep -q '^FAIL eco-points: the base netlist was proved equal to the changed RTL' $(ECO)/points_bad/same.txt
	grep -q '^FAIL eco-points: ' $(ECO)/points_bad/missing.txt
	grep -h '^FAIL' $(ECO)/points_bad/same.txt $(ECO)/points_bad/missing.txt
	@echo "eco-points-bad: the unchanged RTL and the missing netlist failed"

# GDS layers whose shapes differ between a base and a changed layout; a layer below M1 fails
.PHONY: eco-layers eco-layers-bad
ECO_BASE_GDS ?= build/top/rdm_top.gds
ECO_GDS ?=

eco-layers:
	test -f $(ECO_BASE_GDS) && test -f "$(ECO_GDS)" || { echo "FAIL eco-layers: missing '$(ECO_BASE_GDS)' or '$(ECO_GDS)'"; exit 1; }
	mkdir -p $(ECO)
	scripts/gds_layers.py --lyp $(KIT)/KLayout/asap7.lyp $(ECO_BASE_GDS) $(ECO_GDS) | tee $(ECO)/layers.txt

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

# A changed layout keeps the base's placement checksum: every cell reference of the base, and no
# other, in the same place and orientation
.PHONY: eco-placement eco-nets
eco-placement:
	test -f "$(ECO_GDS)" || { echo "FAIL eco-placement: missing '$(ECO_GDS)'"; exit 1; }
	mkdir -p $(ECO)
	grep '^rdm_top placement ' $(BASE_SUMS) > $(ECO)/placement_expect.txt
	scripts/gds_checksum.py --expect $(ECO)/placement_expect.txt rdm_top=$(ECO_GDS) | tee $(ECO)/placement.txt

# The nets whose wiring differs between a base DEF and a changed one, with their layers
ECO_BASE_DEF ?= build/top/5_eco.def
ECO_DEF ?=
eco-nets:
	test -f $(ECO_BASE_DEF) && test -f "$(ECO_DEF)" || { echo "FAIL eco-nets: missing '$(ECO_BASE_DEF)' or '$(ECO_DEF)'"; exit 1; }
	mkdir -p $(ECO)
	scripts/eco_def.py $(ECO_BASE_DEF) $(ECO_DEF) --def-out $(ECO)/changed.def | tee $(ECO)/nets.txt

check-top-routed:
	scripts/check_top_floorplan.py $(if $(ROUTED_DEF),$(ROUTED_DEF),build/top/5_eco.def)
