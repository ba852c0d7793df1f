# Hold-repair cells by class of path, and the gap between each stage's hold estimate and the
# sign-off's extraction, on the layouts and sign-off runs in build/. Included by the Makefile.
# Neither target makes a stage; a missing database, netlist or sign-off run fails.

.PHONY: hold-trace hold-trace-bad hold-gap

HOLD := build/hold
HOLD_PART ?= build/part
HOLD_TOP ?= build/top
HOLD_SIGNOFF ?= build/signoff
HOLD_TOP_ENV = PART_LEF=$(HOLD_TOP)/views/rdm_part.lef PART_VIEWS=$(HOLD_TOP)/views

# $(call hold_names,NETLIST,FILE): the hold cells of a netlist
define hold_names
test -f $(1) || { echo "FAIL hold: missing $(1)"; exit 1; }
grep -oE '^\s*\S+ hold[0-9]+ ' $(1) | awk '{print $$2}' | sort > $(2)
endef

# $(call hold_stage,LEVEL,STAGE,DATABASE,KEEP,PARASITICS): one stage's table
define hold_stage
test -f $(3) || { echo "FAIL hold: missing $(3)"; exit 1; }
$(if $(filter top,$(1)),$(HOLD_TOP_ENV)) TRACE_LEVEL=$(1) TRACE_DB=$(3) TRACE_KEEP=$(4) TRACE_PARASITICS=$(5) \
  TRACE_OUT=$(HOLD)/$(1)_$(2).tsv $(PNR_RUN) flow/hold_trace.tcl > $(HOLD)/$(1)_$(2).log 2>&1 \
  || { tail -n 20 $(HOLD)/$(1)_$(2).log; exit 1; }
endef

hold-trace:
	rm -rf $(HOLD) && mkdir -p $(HOLD)
	$(call hold_names,$(HOLD_PART)/3_cts.v,$(HOLD)/part_cts.names)
	$(call hold_names,$(HOLD_PART)/4_2_detail_route.v,$(HOLD)/part_route.names)
	$(call hold_names,$(HOLD_PART)/4_route.v,$(HOLD)/part_eco.names)
	$(call hold_names,$(HOLD_TOP)/3_cts.v,$(HOLD)/top_cts.names)
	$(call hold_names,$(HOLD_TOP)/4_route.v,$(HOLD)/top_route.names)
	$(call hold_stage,part,cts,$(HOLD_PART)/3_cts.odb,,placement)
	$(call hold_stage,part,route,$(HOLD_PART)/4_1_global_route.odb,$(HOLD)/part_cts.names,global_route)
	$(call hold_stage,part,eco,$(HOLD_PART)/4_route.odb,$(HOLD)/part_route.names,$(HOLD_PART)/4_2_detail_route.spef)
	$(call hold_stage,top,cts,$(HOLD_TOP)/3_cts.odb,,placement)
	$(call hold_stage,top,route,$(HOLD_TOP)/4_1_global_route.odb,$(HOLD)/top_cts.names,global_route)
	$(call hold_stage,top,eco,$(HOLD_TOP)/5_eco.odb,$(HOLD)/top_route.names,$(HOLD_TOP)/4_route.spef)
	{ echo "commit: $$(git rev-parse --short HEAD)"; \
	  wc -l < $(HOLD)/part_eco.names | sed 's/^/rdm_part hold cells: /'; \
	  grep -cE '^\s*\S+ hold[0-9]+ ' $(HOLD_TOP)/5_eco.v | sed 's/^/rdm_top hold cells: /'; \
	  scripts/hold_trace.py --level part --margin 6 --stage cts=$(HOLD)/part_cts.tsv; \
	  scripts/hold_trace.py --level part --margin 8 --stage route=$(HOLD)/part_route.tsv; \
	  scripts/hold_trace.py --level part --margin 7 --stage eco=$(HOLD)/part_eco.tsv; \
	  scripts/hold_trace.py --level top --margin 6 --stage cts=$(HOLD)/top_cts.tsv; \
	  scripts/hold_trace.py --level top --margin 8 --stage route=$(HOLD)/top_route.tsv; \
	  scripts/hold_trace.py --level top --margin 7 --stage eco=$(HOLD)/top_eco.tsv; } | tee $(HOLD)/trace.txt

# A cell table that names an endpoint the endpoint table lacks, and an endpoint table cut short
hold-trace-bad:
	rm -rf $(HOLD)/bad && mkdir -p $(HOLD)/bad
	scripts/hold_trace.py --level part --margin 6 --stage cut=tests/cases/hold_trace/cut.tsv > $(HOLD)/bad/cut.txt \
	  && { echo "hold-trace-bad: the table cut short passed"; exit 1; } || true
	scripts/hold_trace.py --level part --margin 6 --stage lost=tests/cases/hold_trace/lost.tsv > $(HOLD)/bad/lost.txt \
	  && { echo "hold-trace-bad: the lost endpoint passed"; exit 1; } || true
	scripts/hold_gap.py cut=tests/cases/hold_trace/gap_cut.tsv > $(HOLD)/bad/gap_cut.txt \
	  && { echo "hold-trace-bad: the gap table cut short passed"; exit 1; } || true
	grep -q '^FAIL .*cut.tsv:3: 4 fields, 9 expected' $(HOLD)/bad/cut.txt
	grep -q '^FAIL lost: hold7 reaches u_b.q\[1\]\$$_DFF_P_/SI, which is not in the endpoint table' $(HOLD)/bad/lost.txt
	grep -q '^FAIL .*gap_cut.tsv:3: 2 fields, 4 expected' $(HOLD)/bad/gap_cut.txt
	grep -h '^FAIL' $(HOLD)/bad/cut.txt $(HOLD)/bad/lost.txt $(HOLD)/bad/gap_cut.txt
	@echo "hold-trace-bad: each table fault failed"

# $(call hold_gap_run,LEVEL,NAME,DATABASE,ESTIMATE)
define hold_gap_run
test -f $(3) || { echo "FAIL hold: missing $(3)"; exit 1; }
$(if $(filter top,$(1)),$(HOLD_TOP_ENV)) GAP_LEVEL=$(1) GAP_DB=$(3) GAP_ESTIMATE=$(4) \
  GAP_SPEF_SS=$(HOLD_SIGNOFF)/rdm_$(1)/parasitics/SS.spef GAP_SPEF_FF=$(HOLD_SIGNOFF)/rdm_$(1)/parasitics/FF.spef \
  GAP_OUT=$(HOLD)/gap/$(2).tsv $(PNR_RUN) flow/hold_gap.tcl > $(HOLD)/gap/$(2).log 2>&1 \
  || { tail -n 20 $(HOLD)/gap/$(2).log; exit 1; }
endef

hold-gap:
	rm -rf $(HOLD)/gap && mkdir -p $(HOLD)/gap
	for level in part top; do for corner in SS FF; do \
	  test -f $(HOLD_SIGNOFF)/rdm_$$level/parasitics/$$corner.spef \
	    || { echo "FAIL hold-gap: no sign-off parasitics of rdm_$$level at $$corner"; exit 1; }; \
	done; done
	$(call hold_gap_run,part,part_placement,$(HOLD_PART)/4_route.odb,placement)
	$(call hold_gap_run,part,part_global_route,$(HOLD_PART)/4_1_global_route.odb,global_route)
	$(call hold_gap_run,part,part_extraction,$(HOLD_PART)/4_route.odb,$(HOLD_PART)/4_route.spef)
	$(call hold_gap_run,top,top_placement,$(HOLD_TOP)/5_eco.odb,placement)
	$(call hold_gap_run,top,top_extraction,$(HOLD_TOP)/5_eco.odb,$(HOLD_TOP)/5_eco.spef)
	{ echo "commit: $$(git rev-parse --short HEAD)"; \
	  scripts/hold_gap.py $(foreach name,part_placement part_global_route part_extraction top_placement top_extraction,$(name)=$(HOLD)/gap/$(name).tsv); \
	} | tee $(HOLD)/gap/gap.txt
