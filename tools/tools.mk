# The implementation tools and how the Makefile calls them (see tools/README.rst)

SYNTH    := gatesyn
PNR      := laypnr
SIM      := poppy
EQUIV    := eqcheck
OPENROAD := openroad
KLAYOUT  := klayout
THREADS  ?= 8

# synthesis: $(SYNTH_RUN) TOP OUT_DIR SDC RTL_FILE...
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# layout: $(PNR_RUN) SCRIPT, with the environment the script names; the top's scripts also read
# the tool's own settings
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
export PNR_SETTINGS := $(abspath tools/pnr_settings.tcl)

# laypnr pads hold ends that already meet the margin unless told not to; the flow's repair_hold
# passes these options to every hold repair
export PNR_HOLD_OPTIONS := -hold_missed_only

# pictures from a DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit

# equivalence of a placed partition netlist with the RTL:
# $(EQUIV_PART_RUN) WORK_DIR NETLIST STAGES_DIR RTL_FILE...
EQUIV_PART_RUN = EQUIV_THREADS=$(THREADS) tools/equiv_part.sh

# equivalence of a synthesized rdm_top netlist with the RTL, rdm_part a black box:
# $(EQUIV_TOP_RUN) WORK_DIR NETLIST STAGES_DIR RTL_FILE...
EQUIV_TOP_RUN = EQUIV_THREADS=$(THREADS) tools/equiv_top.sh

# equivalence of a routed rdm_top netlist with the RTL in functional mode, rdm_part a black box:
# $(EQUIV_TOP_ROUTED_RUN) WORK_DIR NETLIST STAGES_DIR RTL_FILE...
EQUIV_TOP_ROUTED_RUN = EQUIV_THREADS=$(THREADS) tools/equiv_top_routed.sh

# lines of a refuted proof in the equivalence run's log: the verdict, and the first output at
# which the netlists differ ($(call EQUIV_DIFFERS_AT,PORT))
EQUIV_REFUTED := Verdict: NOT-EQUIVALENT (exit 1)
EQUIV_DIFFERS_AT = Found difference for PO: $(1)

# every tool the flow calls, with its version
TOOLS_CHECK = for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
                command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
                echo "$$tool: $$($$tool --version 2>&1 | head -n 1)"; done; \
              for tool in $(OPENROAD) $(KLAYOUT) verilator signoff; do \
                command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done

# points where a base netlist differs from changed RTL, by a refuted equivalence:
# $(ECO_POINTS_RUN) WORK_DIR BASE_NETLIST STAGES_DIR RTL_FILE...
ECO_POINTS_RUN = tools/eco_points.sh
