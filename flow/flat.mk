# Flat timing and hop skew of rdm_top across both levels, from the sign-off runs' routed netlists
# and parasitics, included by the Makefile. Each corner and mode runs in a session of its own.

.PHONY: flat-timing hop-skew flat-timing-bad

FLAT := build/flat
FLAT_TOP_RUN ?= build/signoff/rdm_top
FLAT_PART_RUN ?= build/signoff/rdm_part
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_INPUTS = TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v TOP_SPEF_DIR=$(FLAT_TOP_RUN)/parasitics \
              PART_NETLIST=$(FLAT_PART_RUN)/layout/final.v PART_SPEF_DIR=$(FLAT_PART_RUN)/parasitics

flat-timing hop-skew flat-timing-bad: THREADS = 4

# $(call flat_sessions,SCRIPT,NAME,RESULT_PATTERN,PASS_PATTERN,PASS_COUNT): every session runs, its
# result lines are kept in $(FLAT)/NAME.txt, and the target fails when a session fails or prints
# other than PASS_COUNT lines that match PASS_PATTERN.
define flat_sessions
mkdir -p $(FLAT)/logs
{ failed=""; \
  for mode in $(FLAT_MODES); do \
    for corner in $(FLAT_CORNERS); do \
      log=$(FLAT)/logs/$(2)_$${mode}_$${corner}.log; \
      MODE=$$mode CORNER=$$corner OUT=$(FLAT) $(FLAT_INPUTS) $(PNR_RUN) $(1) > $$log 2>&1 \
        || failed="$$failed $$mode/$$corner"; \
      grep -E "^ERROR|^$(3)" $$log | sed "s/^ERROR/ERROR $$mode $$corner/"; \
      test "$$(grep -cE "^$(4)" $$log)" -eq $(5) || failed="$$failed $$mode/$$corner(result)"; \
    done; \
  done; \
  if [ -n "$$failed" ]; then echo "$(2): failed in$$failed"; exit 1; fi; } | tee $(FLAT)/$(2).txt
endef

flat-timing:
	$(call flat_sessions,flow/flat/flat_timing.tcl,flat_timing,flat: ,flat: [a-z]+ [A-Z]+ PASS$$,1)

hop-skew:
	$(call flat_sessions,flow/flat/hop_skew.tcl,hop_skew,(hop:|clock slew:),hop: ,8)

# Each bad input must make the script fail with its own message. The folders and netlists of the
# bad cases are made here from the runs' files, so that no SPEF or netlist of a run is copied into
# the tree. Every case but the first needs the top's run.
FLAT_BAD := $(FLAT)/bad

# $(call flat_bad,CASE,SCRIPT,EXPECTED,SETTINGS)
define flat_bad
$(4) OUT=$(FLAT_BAD) $(PNR_RUN) $(2) > $(FLAT_BAD)/$(1).log 2>&1 \
  && { echo "flat-timing-bad: $(1) passed"; exit 1; } || true
grep -q "^ERROR: $(3)" $(FLAT_BAD)/$(1).log \
  || { tail -n 5 $(FLAT_BAD)/$(1).log; echo "flat-timing-bad: $(1) failed for another reason"; exit 1; }
echo "$(1): $$(grep -m1 '^ERROR' $(FLAT_BAD)/$(1).log)"
endef

flat-timing-bad:
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/ss_only $(FLAT_BAD)/one_net $(FLAT_BAD)/constraints
	test -f $(FLAT_PART_RUN)/parasitics/SS.spef || { echo "flat-timing-bad: missing $(FLAT_PART_RUN)/parasitics/SS.spef"; exit 1; }
	ln -s $(abspath $(FLAT_PART_RUN))/parasitics/SS.spef $(FLAT_BAD)/ss_only/SS.spef
	ln -s $(abspath tests/cases/flat_part_one_net.spef) $(FLAT_BAD)/one_net/SS.spef
	sed 's/^module rdm_part /module rdm_part_stale /' $(FLAT_PART_RUN)/layout/final.v > $(FLAT_BAD)/renamed_module.v
	sed '0,/^ BUFx2_ASAP7_75t_R /s// NOSUCHCELL_ASAP7_75t_R /' $(FLAT_PART_RUN)/layout/final.v > $(FLAT_BAD)/unknown_cell.v
	grep -q '^module rdm_part_stale ' $(FLAT_BAD)/renamed_module.v
	grep -q '^ NOSUCHCELL_ASAP7_75t_R ' $(FLAT_BAD)/unknown_cell.v
	cp constraints/speed_grade.tcl constraints/rdm_top_func.sdc constraints/rdm_part_func.sdc $(FLAT_BAD)/constraints/
	cat tests/cases/flat_clock_slew_limit.sdc >> $(FLAT_BAD)/constraints/rdm_top_func.sdc
	$(call flat_bad,no_top_spef,flow/flat/flat_timing.tcl,missing top SPEF,\
	  CORNER=SS $(FLAT_INPUTS) TOP_SPEF_DIR=$(FLAT_BAD))
	$(call flat_bad,part_no_ff,flow/flat/flat_timing.tcl,missing partition SPEF,\
	  CORNER=FF $(FLAT_INPUTS) PART_SPEF_DIR=$(FLAT_BAD)/ss_only)
	$(call flat_bad,part_one_net,flow/flat/flat_timing.tcl,parasitics are missing on drivers with loads in .*u_part_nw,\
	  CORNER=SS $(FLAT_INPUTS) PART_SPEF_DIR=$(FLAT_BAD)/one_net)
	$(call flat_bad,part_spef_of_top,flow/flat/flat_timing.tcl,.* describes design 'rdm_top',\
	  CORNER=SS $(FLAT_INPUTS) PART_SPEF_DIR=$(FLAT_TOP_RUN)/parasitics)
	$(call flat_bad,part_not_linked,flow/flat/flat_timing.tcl,u_part_nw is not a linked copy of rdm_part,\
	  CORNER=SS $(FLAT_INPUTS) PART_NETLIST=$(FLAT_BAD)/renamed_module.v)
	$(call flat_bad,cell_not_linked,flow/flat/flat_timing.tcl,4 instances are not linked,\
	  CORNER=SS $(FLAT_INPUTS) PART_NETLIST=$(FLAT_BAD)/unknown_cell.v)
	$(call flat_bad,clock_slew_limit,flow/flat/hop_skew.tcl,clock slew limit found,\
	  CORNER=SS $(FLAT_INPUTS) CONSTRAINTS_DIR=$(FLAT_BAD)/constraints)
	@echo "flat-timing-bad: each bad input failed for its own reason"
