# Equivalence of the routed netlists with the RTL, shift off, included by the Makefile.

.PHONY: equiv-part-routed equiv-top-routed equiv-routed-bad

EQUIV_OUT = build/equiv
PART_ROUTED = $(PART)/4_route.v
TOP_ROUTED = $(TOP)/5_eco.v

# These rules read the netlists and the synthesis hints as they stand and never make a flow
# stage, so a missing input fails here instead of starting a build.
define equiv_inputs
@for input in $(1); do test -e $$input || { echo "$@: missing $$input"; exit 1; }; done
mkdir -p $(EQUIV_OUT)
endef

# Routed partition
# The placed netlist's script serves unchanged. The routed netlist adds the clock tree, hold
# cells, spares and the second scan stitch, and holding scan_en at 0 keeps every SI pin out.
equiv-part-routed:
	$(call equiv_inputs,$(PART_ROUTED) $(PART)/synth/stages)
	rm -f $(EQUIV_OUT)/part_routed.pass
	$(EQUIV_PART_RUN) $(EQUIV_OUT)/part_routed $(PART_ROUTED) $(PART)/synth/stages $(PART_RTL) \
	  > $(EQUIV_OUT)/part_routed.log 2>&1 || { tail -n 20 $(EQUIV_OUT)/part_routed.log; exit 1; }
	cp $(EQUIV_OUT)/part_routed/verdict.txt $(EQUIV_OUT)/part_routed.pass
	@echo "equiv-part-routed: $(PART_ROUTED) is equivalent to the RTL with scan_en at 0"

# Final top
equiv-top-routed:
	$(call equiv_inputs,$(TOP_ROUTED) $(TOP)/synth/stages)
	rm -f $(EQUIV_OUT)/top_routed.pass
	$(EQUIV_TOP_ROUTED_RUN) $(EQUIV_OUT)/top_routed $(TOP_ROUTED) $(TOP)/synth/stages $(TOP_RTL) \
	  > $(EQUIV_OUT)/top_routed.log 2>&1 || { tail -n 20 $(EQUIV_OUT)/top_routed.log; exit 1; }
	cp $(EQUIV_OUT)/top_routed/verdict.txt $(EQUIV_OUT)/top_routed.pass
	@echo "equiv-top-routed: $(TOP_ROUTED) is equivalent to the RTL with scan_en at 0, rdm_part a black box"

# Bad cases
# In a copy of each routed netlist one output register takes its D input from the net of the next
# bit, and the proof must be refuted at that port. The change has to be functional, because a
# moved SI pin is invisible with shift off.
equiv-routed-bad:
	$(call equiv_inputs,$(PART_ROUTED) $(PART)/synth/stages $(TOP_ROUTED) $(TOP)/synth/stages)
	mkdir -p $(EQUIV_OUT)/routed_bad_in
	tests/cases/move_d_input.pl 'u_drain.drain_data[0]' 'u_drain.drain_data[1]' \
	  < $(PART_ROUTED) > $(EQUIV_OUT)/routed_bad_in/4_route.v
	tests/cases/move_d_input.pl 'u_drain.out_data[0][0]' 'u_drain.out_data[0][1]' \
	  < $(TOP_ROUTED) > $(EQUIV_OUT)/routed_bad_in/5_eco.v

	$(EQUIV_PART_RUN) $(EQUIV_OUT)/part_routed_bad $(EQUIV_OUT)/routed_bad_in/4_route.v $(PART)/synth/stages $(PART_RTL) \
	  > $(EQUIV_OUT)/part_routed_bad.log 2>&1 && { echo "equiv-routed-bad: the changed partition was proved"; exit 1; } || true
	grep -hF '$(EQUIV_REFUTED)' $(EQUIV_OUT)/part_routed_bad/run.log
	grep -hF '$(call EQUIV_DIFFERS_AT,drain_data[0])' $(EQUIV_OUT)/part_routed_bad/run.log

	$(EQUIV_TOP_ROUTED_RUN) $(EQUIV_OUT)/top_routed_bad $(EQUIV_OUT)/routed_bad_in/5_eco.v $(TOP)/synth/stages $(TOP_RTL) \
	  > $(EQUIV_OUT)/top_routed_bad.log 2>&1 && { echo "equiv-routed-bad: the changed top was proved"; exit 1; } || true
	grep -hF '$(EQUIV_REFUTED)' $(EQUIV_OUT)/top_routed_bad/run.log
	grep -hF '$(call EQUIV_DIFFERS_AT,dec0_data[0])' $(EQUIV_OUT)/top_routed_bad/run.log
	@echo "equiv-routed-bad: both proofs failed at the changed output register"
