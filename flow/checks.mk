# The project's own checks beside the sign-off, included by the Makefile. Each reads the flow's
# outputs without making them, so that a check never starts a stage of the flow: the netlists are
# copied into build/checks first, and a missing one fails.

.PHONY: scan-shift-part scan-shift-top scan-shift-bad xcheck xcheck-bad vt-share vt-share-bad check-memory-pads check-memory-pads-bad \
        exceptions-top exceptions-top-bad

CHECKS := build/checks

# scan shift through every chain, at the shift clock, in Verilator with cells from the Liberty
SCAN_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv tests/models/ICGx1_ASAP7_75t_SL.sv tb/macros/fakeram_32x46.sv tb/macros/fakeregfile_128x64.sv
SCAN_NETLIST ?= build/part/2_2_detail_place.v
SCAN_CHAINS ?= 4
SCAN_TOP_NETLIST ?= build/top/2_2_detail_place.v
SCAN_TOP_CHAINS ?= 8

# $(call scan_shift,RUN,MODULE,CHAINS,NETLIST...): the first netlist holds MODULE, the others
# the blocks that it instantiates.
define scan_shift
rm -rf $(CHECKS)/scan/$(1) && mkdir -p $(CHECKS)/scan/$(1)
{ index=0; netlists=""; \
  for netlist in $(4); do \
    test -f $$netlist || { echo "FAIL scan-shift: missing $$netlist"; exit 1; }; \
    echo "input: $$netlist, $$(stat -c %y $$netlist | cut -c1-19), md5 $$(md5sum < $$netlist | cut -c1-12)"; \
    cp $$netlist $(CHECKS)/scan/$(1)/netlist_$$index.v; \
    netlists="$$netlists --netlist $(CHECKS)/scan/$(1)/netlist_$$index.v"; \
    index=$$((index + 1)); \
  done; \
  echo "commit: $$(git rev-parse --short HEAD)"; \
  scripts/scan_shift.py --top $(2) --chains $(3) --work $(CHECKS)/scan/$(1) $(addprefix --model ,$(SCAN_MODELS)) \
    $$netlists; } | tee $(CHECKS)/scan/$(1).txt
endef

scan-shift-part:
	$(call scan_shift,part,rdm_part,$(SCAN_CHAINS),$(SCAN_NETLIST))

scan-shift-top:
	$(call scan_shift,top,rdm_top,$(SCAN_TOP_CHAINS),$(SCAN_TOP_NETLIST) $(SCAN_NETLIST))

# Two netlists with one SI moved, one to a net that logic drives and one past a flop, must fail the
# check, and so must a missing netlist.
scan-shift-bad:
	rm -rf $(CHECKS)/scan/bad && mkdir -p $(CHECKS)/scan/bad
	test -f $(SCAN_NETLIST) || { echo "FAIL scan-shift-bad: missing $(SCAN_NETLIST)"; exit 1; }
	cp $(SCAN_NETLIST) $(CHECKS)/scan/bad/netlist.v
	for mode in logic skip; do \
	  tests/cases/scan_broken_chain.py $$mode $(CHECKS)/scan/bad/netlist.v $(CHECKS)/scan/bad/$$mode.v || exit 1; \
	  scripts/scan_shift.py --top rdm_part --chains $(SCAN_CHAINS) --work $(CHECKS)/scan/bad/$$mode \
	    $(addprefix --model ,$(SCAN_MODELS)) --netlist $(CHECKS)/scan/bad/$$mode.v > $(CHECKS)/scan/bad/$$mode.txt \
	    && { echo "scan-shift-bad: the $$mode case passed"; exit 1; }; \
	done; true
	scripts/scan_shift.py --top rdm_part --chains $(SCAN_CHAINS) --work $(CHECKS)/scan/bad/missing \
	  $(addprefix --model ,$(SCAN_MODELS)) --netlist $(CHECKS)/scan/bad/none.v > $(CHECKS)/scan/bad/missing.txt \
	  && { echo "scan-shift-bad: a missing netlist passed"; exit 1; } || true
	grep -q '^FAIL trace: chain .* is driven by NAND2' $(CHECKS)/scan/bad/logic.txt
	grep -qE '^FAIL shift: chain .* (no length and polarity fit|has no traced length)' $(CHECKS)/scan/bad/logic.txt
	grep -q '^FAIL trace: 1 scan flops are on no chain' $(CHECKS)/scan/bad/skip.txt
	grep -q '^FAIL scan_shift: missing' $(CHECKS)/scan/bad/missing.txt
	grep -h '^FAIL' $(CHECKS)/scan/bad/logic.txt $(CHECKS)/scan/bad/skip.txt $(CHECKS)/scan/bad/missing.txt
	@echo "scan-shift-bad: the check failed on both broken chains and on the missing netlist"

# four-state reset check of rdm_top's RTL (tools/xcheck.sh runs the simulator)
XCHECK_BENCH := tests/xcheck/rdm_xcheck_tb.sv
XCHECK_SOURCES := rtl/lib rtl/part rtl/top tb/macros tb/cells

xcheck:
	mkdir -p $(CHECKS)/xcheck
	echo "commit: $$(git rev-parse --short HEAD)" | tee $(CHECKS)/xcheck/rtl.txt
	tools/xcheck.sh $(CHECKS)/xcheck/rtl $(XCHECK_BENCH) $(XCHECK_SOURCES) | tee -a $(CHECKS)/xcheck/rtl.txt

# The same check on a copy of the RTL whose ingest skid flag has lost its reset
xcheck-bad:
	rm -rf $(CHECKS)/xcheck/bad_rtl && mkdir -p $(CHECKS)/xcheck/bad_rtl
	cp -r rtl $(CHECKS)/xcheck/bad_rtl/
	patch -p1 -d $(CHECKS)/xcheck/bad_rtl < tests/cases/rdm_ingest_skid_no_reset.patch
	tools/xcheck.sh $(CHECKS)/xcheck/bad $(XCHECK_BENCH) $(addprefix $(CHECKS)/xcheck/bad_rtl/,rtl/lib rtl/part rtl/top) \
	  tb/macros tb/cells > $(CHECKS)/xcheck/bad.txt && { echo "xcheck-bad: the RTL without the reset passed"; exit 1; } || true
	grep -q 'ing_ready is x' $(CHECKS)/xcheck/bad.txt
	grep -q '^XCHECK FAIL$$' $(CHECKS)/xcheck/bad.txt
	grep -h -m 4 '^FAIL' $(CHECKS)/xcheck/bad.txt
	@echo "xcheck-bad: the check failed on the RTL without the reset"

# SLVT share of each level's netlists, against the specification's limit of 32% of cells
SLVT_LIMIT := 32
VT_NETLISTS ?= build/part/synth/synth.v build/part/2_2_detail_place.v build/top/synth/synth.v \
               build/top/2_2_detail_place.v

vt-share:
	rm -rf $(CHECKS)/vt && mkdir -p $(CHECKS)/vt
	status=0; \
	for netlist in $(VT_NETLISTS); do \
	  copy=$(CHECKS)/vt/$$(echo $$netlist | tr / _); \
	  cp $$netlist $$copy || { echo "FAIL vt-share: missing $$netlist"; status=1; continue; }; \
	  echo "input: $$netlist, $$(stat -c %y $$netlist | cut -c1-19)"; \
	  scripts/cell_counts.py --slvt-limit $(SLVT_LIMIT) $$copy | grep -E '^(cells|SLVT|FAIL|PASS)' || status=1; \
	done; \
	exit $$status

vt-share-bad:
	mkdir -p $(CHECKS)
	scripts/cell_counts.py --slvt-limit $(SLVT_LIMIT) tests/cases/vt_share_slvt.v > $(CHECKS)/vt_bad.txt \
	  && { echo "vt-share-bad: the SLVT-heavy netlist passed"; exit 1; } || true
	scripts/cell_counts.py --slvt-limit $(SLVT_LIMIT) $(CHECKS)/none.v > $(CHECKS)/vt_missing.txt \
	  && { echo "vt-share-bad: a missing netlist passed"; exit 1; } || true
	grep -q '^FAIL slvt 40.0%' $(CHECKS)/vt_bad.txt
	grep -q 'FAIL' $(CHECKS)/vt_missing.txt
	grep -h 'FAIL' $(CHECKS)/vt_bad.txt $(CHECKS)/vt_missing.txt
	@echo "vt-share-bad: the check failed on the SLVT-heavy netlist and on the missing netlist"

# DRC markers of the top that lie on the supply rails of the memories inside the partitions: the
# top's DRC takes those memories as empty cells, so the M4 pads of the vias onto their rails stand
# alone there (see tb/pending); every such marker must lie on a rail
MEMORY_PAD_TOP_DEF ?= build/top/5_eco.def
MEMORY_PAD_ARGS = --top-def $(MEMORY_PAD_TOP_DEF) --part-def build/part/4_route.def \
                  --part-lef build/top/views/rdm_part.lef \
                  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_32x46.lef
TOP_SIGNOFF_RUN ?= build/signoff/rdm_top

check-memory-pads:
	mkdir -p $(CHECKS)
	scripts/check_memory_pads.py --violations $(TOP_SIGNOFF_RUN)/drc/violations.txt $(MEMORY_PAD_ARGS) \
	  | tee $(CHECKS)/memory_pads.txt

# a marker in the spine, on no memory, must fail the check
check-memory-pads-bad:
	mkdir -p $(CHECKS)
	scripts/check_memory_pads.py --violations tests/cases/memory_pads_stray.txt $(MEMORY_PAD_ARGS) \
	  > $(CHECKS)/memory_pads_bad.txt && { cat $(CHECKS)/memory_pads_bad.txt; echo "check-memory-pads-bad: the stray marker passed"; exit 1; } || true
	grep -q '^FAIL marker M4.W.3 at (150.000, 100.000)' $(CHECKS)/memory_pads_bad.txt
	grep -h '^FAIL' $(CHECKS)/memory_pads_bad.txt
	@echo "check-memory-pads-bad: the check failed on the marker off the memories"

# Endpoints that each timing exception of the top covers in each mode, at SS on the routed top, and
# the registers of each [[retimed]] entry. An exception without a written reason, a line that can't
# be read as an exception and a missing input fail; one that covers nothing is noted, since the
# sign-off judges that.
EXCEPTIONS_DB ?= build/top/5_eco.odb
EXCEPTIONS_VIEWS ?= build/top/views
EXCEPTIONS_DIR ?= build/top/reports

exceptions-top exceptions-top-bad: THREADS = 4

# $(call exception_table,MODE,SDC,TOML,OUT_PREFIX,DB): one session; its log keeps the tool's messages
define exception_table
MODE=$(1) SDC=$(2) TOML=$(3) TOP_DB=$(5) PART_VIEWS=$(EXCEPTIONS_VIEWS) OUT=$(4)_$(1).txt \
  $(PNR_RUN) flow/top/exceptions.tcl > $(4)_$(1).log 2>&1
endef

exceptions-top:
	mkdir -p $(EXCEPTIONS_DIR)
	rm -f $(EXCEPTIONS_DIR)/exceptions.txt $(EXCEPTIONS_DIR)/exceptions_func.txt $(EXCEPTIONS_DIR)/exceptions_shift.txt
	status=0; \
	$(call exception_table,func,constraints/rdm_top_func.sdc,signoff/rdm_top_layout.toml,$(EXCEPTIONS_DIR)/exceptions,$(EXCEPTIONS_DB)) \
	  || status=1; \
	$(call exception_table,shift,constraints/rdm_top_shift.sdc,,$(EXCEPTIONS_DIR)/exceptions,$(EXCEPTIONS_DB)) \
	  || status=1; \
	{ echo "commit: $$(git rev-parse --short HEAD), input $(EXCEPTIONS_DB)"; echo; \
	  cat $(EXCEPTIONS_DIR)/exceptions_func.txt $(EXCEPTIONS_DIR)/exceptions_shift.txt || status=1; \
	  grep -h '^ERROR' $(EXCEPTIONS_DIR)/exceptions_func.log $(EXCEPTIONS_DIR)/exceptions_shift.log; \
	  echo; \
	  awk '/^mode [a-z]+: [0-9]+ exceptions, [0-9]+ excepted endpoints/ { count += $$3; covered += $$5; modes++ } \
	    END { if (modes != 2) { print "FAIL exceptions-top: a mode has no total"; exit 1 } \
	          print "both modes: " count " exceptions, " covered " excepted endpoints" }' \
	    $(EXCEPTIONS_DIR)/exceptions_func.txt $(EXCEPTIONS_DIR)/exceptions_shift.txt || status=1; \
	} > $(EXCEPTIONS_DIR)/exceptions.txt; \
	grep -E '^(FAIL|ERROR|mode [a-z]+:|both modes:)' $(EXCEPTIONS_DIR)/exceptions.txt; \
	if [ $$status -ne 0 ]; then echo "exceptions-top: FAIL"; exit 1; fi; \
	echo "exceptions-top: PASS, table in $(EXCEPTIONS_DIR)/exceptions.txt"

# Copies of the functional constraints with a bound that has no written reason and with a false
# path inside a loop, and a missing database, must each fail for their own reason.
EXCEPTIONS_BAD := $(CHECKS)/exceptions_bad

exceptions-top-bad:
	rm -rf $(EXCEPTIONS_BAD) && mkdir -p $(EXCEPTIONS_BAD)
	cp constraints/speed_grade.tcl $(EXCEPTIONS_BAD)/
	cp constraints/rdm_top_func.sdc $(EXCEPTIONS_BAD)/unmatched.sdc
	printf '\n%s\n' 'set_max_delay $$crossing_bound -from [get_ports ahb_hsel] -to [get_ports dec0_valid]' >> $(EXCEPTIONS_BAD)/unmatched.sdc
	cp constraints/rdm_top_func.sdc $(EXCEPTIONS_BAD)/loop.sdc
	printf '%s\n' '# Hold is dropped on both resets in a loop.' \
	  'foreach port {rst_n hresetn} { set_false_path -hold -from [get_ports $$port] }' >> $(EXCEPTIONS_BAD)/loop.sdc
	$(call exception_table,func,$(EXCEPTIONS_BAD)/unmatched.sdc,,$(EXCEPTIONS_BAD)/unmatched,$(EXCEPTIONS_DB)) \
	  && { echo "exceptions-top-bad: the bound without a reason passed"; exit 1; } || true
	$(call exception_table,func,$(EXCEPTIONS_BAD)/loop.sdc,,$(EXCEPTIONS_BAD)/loop,$(EXCEPTIONS_DB)) \
	  && { echo "exceptions-top-bad: the false path in a loop passed"; exit 1; } || true
	$(call exception_table,func,constraints/rdm_top_func.sdc,,$(EXCEPTIONS_BAD)/missing,$(EXCEPTIONS_BAD)/none.odb) \
	  && { echo "exceptions-top-bad: a missing database passed"; exit 1; } || true
	grep -q '^FAIL set_max_delay at line [0-9]* has no written reason' $(EXCEPTIONS_BAD)/unmatched_func.txt
	grep -q '^ERROR: .*loop.sdc:[0-9]*: cannot parse set_false_path inside a loop' $(EXCEPTIONS_BAD)/loop_func.log
	grep -q '^ERROR: missing database .*none.odb' $(EXCEPTIONS_BAD)/missing_func.log
	grep -h '^FAIL' $(EXCEPTIONS_BAD)/unmatched_func.txt
	grep -h '^ERROR' $(EXCEPTIONS_BAD)/unmatched_func.log $(EXCEPTIONS_BAD)/loop_func.log $(EXCEPTIONS_BAD)/missing_func.log
	@echo "exceptions-top-bad: the table failed on the bound without a reason, the false path in a loop and the missing database"

# Proofs behind the mutants that can't change an output. Each script also runs a changed copy
# that must give a counterexample, and fails when a proof is undecided or times out.
.PHONY: formal
FORMAL_DIRS := $(sort $(dir $(wildcard tests/formal/*/run.sh)))

formal:
	@test -n "$(FORMAL_DIRS)" || { echo "formal: no proof scripts"; exit 1; }
	status=0; \
	for dir in $(FORMAL_DIRS); do \
	  name=$$(basename $$dir); \
	  echo "== $$name"; \
	  FORMAL_OUT=$(abspath build/formal/$$name) bash $$dir/run.sh || status=1; \
	done; \
	exit $$status

# Clock gates of the routed levels: the partition's tree stage makes every gate SLVT, and every gate
# keeps its test enable on scan_en, so that shift mode opens them all
.PHONY: clock-gates clock-gates-bad
CLOCK_GATES_PART ?= build/part/4_route.v
CLOCK_GATES_TOP ?= build/top/5_eco.v

clock-gates:
	scripts/clock_gates.py --cell ICGx1_ASAP7_75t_SL $(CLOCK_GATES_PART)
	scripts/clock_gates.py --cell ICGx1_ASAP7_75t_R $(CLOCK_GATES_TOP)

# An RVT gate and a gate whose test enable is a logic net must fail, and the good netlist pass
clock-gates-bad:
	rm -rf $(CHECKS)/clock_gates && mkdir -p $(CHECKS)/clock_gates
	for case in rvt_gate logic_enable missing; do \
	  scripts/clock_gates.py --cell ICGx1_ASAP7_75t_SL tests/cases/clock_gates/$$case.v > $(CHECKS)/clock_gates/$$case.txt \
	    && { echo "clock-gates-bad: $$case passed"; exit 1; } || true; done
	grep -q '^FAIL clock-gates: tests/cases/clock_gates/rvt_gate.v gate0 is ICGx1_ASAP7_75t_R, not ICGx1_ASAP7_75t_SL' $(CHECKS)/clock_gates/rvt_gate.txt
	grep -q '^FAIL clock-gates: tests/cases/clock_gates/logic_enable.v gate0 has SE on enable, not on scan_en' $(CHECKS)/clock_gates/logic_enable.txt
	grep -q '^FAIL clock-gates: .*missing.v' $(CHECKS)/clock_gates/missing.txt
	scripts/clock_gates.py --cell ICGx1_ASAP7_75t_SL tests/cases/clock_gates/good.v
	@echo "clock-gates-bad: the RVT gate, the logic test enable and the missing netlist failed"
