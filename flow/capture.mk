# Scan capture at each level: a random state shifted in, one capture clock, and the state shifted
# out and compared flop by flop with the RTL clocked once from the same state, in four states.

.PHONY: scan-capture scan-capture-part scan-capture-top scan-capture-bad

CAPTURE_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv tests/models/ICGx1_ASAP7_75t_SL.sv tb/macros/fakeram_32x46.sv \
                  tb/macros/fakeregfile_128x64.sv
CAPTURE_PART_RTL = $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))
CAPTURE_TOP_RTL = $(CAPTURE_PART_RTL) $(sort $(wildcard rtl/top/*.sv))
CAPTURE_NETLIST ?= build/part/4_route.v
CAPTURE_TOP_NETLIST ?= build/top/5_eco.v
CAPTURE_SEED ?= 1
CAPTURE_THREADS ?= 4

# $(call scan_capture,RUN,MODULE,CHAINS,RTL,NETLIST...): the first netlist holds MODULE, the others
# the blocks that it instantiates. The netlists are copied first, and a missing one fails.
define scan_capture
rm -rf build/checks/capture/$(1) && mkdir -p build/checks/capture/$(1)
{ index=0; netlists=""; \
  for netlist in $(5); do \
    test -f $$netlist || { echo "FAIL scan-capture: missing $$netlist"; exit 1; }; \
    echo "input: $$netlist, $$(stat -c %y $$netlist | cut -c1-19), md5 $$(md5sum < $$netlist | cut -c1-12)"; \
    cp $$netlist build/checks/capture/$(1)/netlist_$$index.v; \
    netlists="$$netlists --netlist build/checks/capture/$(1)/netlist_$$index.v"; \
    index=$$((index + 1)); \
  done; \
  echo "commit: $$(git rev-parse --short HEAD)"; \
  scripts/scan_capture.py --top $(2) --chains $(3) --work build/checks/capture/$(1) --seed $(CAPTURE_SEED) \
    --threads $(CAPTURE_THREADS) $(addprefix --rtl ,$(4)) $(addprefix --model ,$(CAPTURE_MODELS)) $$netlists; \
} | tee build/checks/capture/$(1).txt
endef

scan-capture-part:
	$(call scan_capture,part,rdm_part,4,$(CAPTURE_PART_RTL),$(CAPTURE_NETLIST))

scan-capture-top:
	$(call scan_capture,top,rdm_top,8,$(CAPTURE_TOP_RTL),$(CAPTURE_TOP_NETLIST) $(CAPTURE_NETLIST))

scan-capture: scan-capture-part scan-capture-top

# A placed partition netlist whose flops of two registers carry each other's names must fail with
# mismatches, one with a flop's D input left undriven must fail on an X capture, and a missing
# netlist must fail. Only the placed netlist exists in CI.
CAPTURE_BAD_NETLIST ?= build/part/2_2_detail_place.v
CAPTURE_BAD := build/checks/capture/bad

scan-capture-bad:
	rm -rf $(CAPTURE_BAD) && mkdir -p $(CAPTURE_BAD)
	test -f $(CAPTURE_BAD_NETLIST) || { echo "FAIL scan-capture-bad: missing $(CAPTURE_BAD_NETLIST)"; exit 1; }
	for mode in swap float; do \
	  tests/cases/scan_capture_bad.py $$mode $(CAPTURE_BAD_NETLIST) $(CAPTURE_BAD)/$$mode.v || exit 1; \
	  scripts/scan_capture.py --top rdm_part --chains 4 --work $(CAPTURE_BAD)/$$mode --seed $(CAPTURE_SEED) \
	    --threads $(CAPTURE_THREADS) $(addprefix --rtl ,$(CAPTURE_PART_RTL)) $(addprefix --model ,$(CAPTURE_MODELS)) \
	    --netlist $(CAPTURE_BAD)/$$mode.v > $(CAPTURE_BAD)/$$mode.txt \
	    && { echo "scan-capture-bad: the $$mode case passed"; exit 1; }; \
	done; true
	scripts/scan_capture.py --top rdm_part --chains 4 --work $(CAPTURE_BAD)/missing --seed $(CAPTURE_SEED) \
	  $(addprefix --rtl ,$(CAPTURE_PART_RTL)) $(addprefix --model ,$(CAPTURE_MODELS)) \
	  --netlist $(CAPTURE_BAD)/none.v > $(CAPTURE_BAD)/missing.txt \
	  && { echo "scan-capture-bad: a missing netlist passed"; exit 1; } || true
	grep -qE '^FAIL capture u_(drain.drain_data|agu.s2_llr)\[[0-9]+\]\$$_DFF_P_ holds [01], the RTL [01]$$' $(CAPTURE_BAD)/swap.txt
	grep -qE '^flops: [0-9]+ compared, [1-9][0-9]* mismatches, 0 X captures' $(CAPTURE_BAD)/swap.txt
	grep -qF 'FAIL capture u_drain.drain_data[0]$$_DFF_P_ captured X' $(CAPTURE_BAD)/float.txt
	grep -qE '^flops: [0-9]+ compared, 0 mismatches, 1 X captures' $(CAPTURE_BAD)/float.txt
	grep -q '^FAIL scan-capture: rdm_part' $(CAPTURE_BAD)/swap.txt
	grep -q '^FAIL scan-capture: rdm_part' $(CAPTURE_BAD)/float.txt
	grep -q '^FAIL scan-capture: missing .*none.v' $(CAPTURE_BAD)/missing.txt
	grep -h -m 2 '^FAIL' $(CAPTURE_BAD)/swap.txt $(CAPTURE_BAD)/float.txt $(CAPTURE_BAD)/missing.txt
	@echo "scan-capture-bad: the check failed on the swapped names, the undriven D input and the missing netlist"
