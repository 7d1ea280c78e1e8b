FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build/flow
VARIANT ?= base
RESULTS = $(BUILD)/sgm_engine/$(VARIANT)
export TMPDIR ?= /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) FLOW_VARIANT=$(VARIANT) \
	RESULTS_DIR=$(RESULTS) \
	LOG_DIR=$(BUILD)/logs/$(VARIANT) \
	REPORTS_DIR=$(BUILD)/reports/$(VARIANT) \
	OBJECTS_DIR=$(BUILD)/objects/$(VARIANT)

.PHONY: synth floorplan place cts route final gds views ci-flow ci \
	timing-place check-floorplan signoff-early signoff clean-flow

# FLOW STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

gds:
	$(ORFS) gds

# HAND-OFF VIEWS
views: final
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEWS_DIR=$(BUILD)/views || exit 1; \
	done

# REPORTS AND CHECKS
timing-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_3_place \
		REPORT_STAGE=3_place

check-floorplan:
	openroad -no_splash -python -exit scripts/check_floorplan.py \
		$(RESULTS)/3_place.odb flow/config.mk

signoff-early:
	signoff run signoff/sgm_engine.toml --early $(RESULTS)/3_place.odb --out build/signoff/early

signoff:
	signoff run signoff/sgm_engine.toml

# CI runs the flow through global placement and on to a legal placement,
# so that the early sign-off and the floorplan check read a placed database.
ci-flow:
	$(ORFS) place

ci:
	python3 model/sgm_model.py --self-test
	python3 model/schedule.py
	signoff run signoff/sgm_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function
	scripts/xcheck.sh
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory signoff-early
	$(MAKE) --no-print-directory check-floorplan

clean-flow:
	rm -rf $(BUILD)
