# Setup endpoints at SS by class on both routed levels, at the grade that make runs with
# (specification, "Speed grades"). The flow's extraction stands in for the sign-off's.

.PHONY: path-classes path-classes-bad

PATHS ?= build/paths/$(RDM_GRADE)
PATH_SLACK_MAX ?= 60
PATH_BAD := build/paths/bad

path-classes path-classes-bad: THREADS = 4

path-classes:
	rm -rf $(PATHS) && mkdir -p $(PATHS)
	PATH_LEVEL=part PATH_DB=$(PART)/4_route.odb PATH_SPEF=$(PART)/views/rdm_part_SS.spef \
	  PATH_REPORT=$(PATHS)/part.tsv PATH_SLACK_MAX=$(PATH_SLACK_MAX) $(PNR_RUN) flow/path_classes.tcl \
	  > $(PATHS)/part.log 2>&1 || { tail -n 20 $(PATHS)/part.log; exit 1; }
	PATH_LEVEL=top PATH_DB=$(TOP)/5_eco.odb PATH_SPEF=$(TOP)/handoff/rdm_top_SS.spef \
	  PART_LEF=$(TOP)/views/rdm_part.lef PART_VIEWS=$(TOP)/views \
	  PATH_REPORT=$(PATHS)/top.tsv PATH_SLACK_MAX=$(PATH_SLACK_MAX) $(PNR_RUN) flow/path_classes.tcl \
	  > $(PATHS)/top.log 2>&1 || { tail -n 20 $(PATHS)/top.log; exit 1; }
	scripts/path_classes.py part $(PATHS)/part.tsv | tee $(PATHS)/part.txt
	scripts/path_classes.py top $(PATHS)/top.tsv | tee $(PATHS)/top.txt

# An unparsed line and a missing database must each stop the report.
path-classes-bad:
	rm -rf $(PATH_BAD) && mkdir -p $(PATH_BAD)
	! scripts/path_classes.py part tests/cases/path_classes/unparsed.tsv > $(PATH_BAD)/unparsed.txt
	grep -q '^FAIL .*unparsed.tsv:3: unparsed line' $(PATH_BAD)/unparsed.txt
	! PATH_LEVEL=part PATH_DB=$(PATH_BAD)/missing.odb PATH_SPEF=$(PATH_BAD)/missing.spef \
	  PATH_REPORT=$(PATH_BAD)/missing.tsv PATH_SLACK_MAX=0 $(PNR_RUN) flow/path_classes.tcl > $(PATH_BAD)/missing.log 2>&1
	grep -q 'paths: no file .*missing.odb' $(PATH_BAD)/missing.log
	grep -h 'FAIL\|ERROR' $(PATH_BAD)/unparsed.txt $(PATH_BAD)/missing.log
	@echo "path-classes-bad: both bad inputs stopped the report"
