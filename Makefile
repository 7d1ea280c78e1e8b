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

.PHONY: synth floorplan place cts detail-route route final gds views ci-flow ci \
	timing-place timing-cts timing-route timing-final check-floorplan clock-latency antenna-margin \
	pictures power-sources signoff-early signoff signoff-base signoff-eco clean-flow eco-rtl

# FLOW STAGES
# A stage is redone when the content of its inputs changes, not their dates
# (scripts/stage_stamps.sh). The stages before the target's own run one at a
# time and each is recorded as it ends, so that a run stopped part-way keeps
# its finished stages for the next one.
STAGE_TARGETS = synth floorplan place cts $(RESULTS)/5_2_route.odb route finish

define stage
	scripts/stage_stamps.sh check $(BUILD) $(VARIANT) $(2)
	for target in $(wordlist 1,$(shell expr $(2) - 1),$(STAGE_TARGETS)) $(1); do \
		$(ORFS) $$target || { scripts/stage_stamps.sh record $(BUILD) $(VARIANT); exit 1; }; \
		scripts/stage_stamps.sh record $(BUILD) $(VARIANT) || exit 1; \
	done
endef

synth:
	$(call stage,synth,1)

floorplan:
	$(call stage,floorplan,2)

place:
	$(call stage,place,3)

cts:
	$(call stage,cts,4)

# Global and detailed route, without the timing ECO and fill
detail-route:
	$(call stage,$(RESULTS)/5_2_route.odb,5)

route:
	$(call stage,route,6)

final:
	$(call stage,finish,7)

gds:
	$(call stage,gds,7)

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, and Liberty and SPEF per corner, one session a
# corner, then the SDC of each mode with its port budgets' reference pins
# resolved (flow/handoff_sdc.tcl), into build/flow/views/base or
# build/flow/views/eco.
views: $(RESULTS)/6_final.gds
	for corner in slow typ fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEWS_DIR=$(BUILD)/views/$(VARIANT) || exit 1; \
	done
	for mode in func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			HANDOFF_MODE=$$mode VIEWS_DIR=$(BUILD)/views/$(VARIANT) || exit 1; \
	done

# The flow's gds target merges the GDS again on every call, with new dates
# in it, so the views take the one that was built and signed off, and make
# it only when it is missing.
$(RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory gds

# REPORTS AND CHECKS
timing-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_3_place \
		REPORT_STAGE=3_place

timing-cts:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_4_cts \
		REPORT_STAGE=4_cts REPORT_TREE_BUILT=1

timing-route:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_5_1_grt \
		REPORT_STAGE=5_1_grt REPORT_TREE_BUILT=1

# Extracted parasitics of the final stage, one corner
timing-final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_6_final \
		REPORT_STAGE=6_final REPORT_TREE_BUILT=1

CHECK_DB ?= $(RESULTS)/3_place.odb

check-floorplan:
	openroad -no_splash -python -exit scripts/check_floorplan.py \
		$(CHECK_DB) flow/config.mk

clock-latency:
	scripts/clock_latency.tcl $(RESULTS)/4_cts.odb

# PICTURES
PYTHON_EXE ?= python3
PICTURE = $(PYTHON_EXE) flow/picture.py
PICTURE_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

pictures: runs/placed.png runs/routed.png

runs/placed.png: $(RESULTS)/3_place.odb
	$(ORFS) 3_place.odb.def
	$(PICTURE) $(RESULTS)/3_place.odb.def $@ $(PICTURE_VIEWS)

runs/routed.png: $(RESULTS)/6_final.odb
	$(PICTURE) $(RESULTS)/6_final.def $@ $(PICTURE_VIEWS)

# The feed points of the drop analysis follow the grid of the floorplan.
power-sources:
	openroad -no_splash -python -exit scripts/power_sources.py \
		$(RESULTS)/2_floorplan.odb signoff/sgm_engine_power.toml

signoff-early:
	signoff run signoff/sgm_engine.toml --early $(CHECK_DB) --out build/signoff/early

# SIGN-OFF
# Both revisions: the base is built and signed off, and the ECO revision is
# made from the base's final database while the base's checks run, then
# signed off beside them. Every check runs even when an earlier one fails,
# and the target fails at the end if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_ARGS ?=

signoff: gds
	status=0; \
	$(MAKE) --no-print-directory signoff-base > $(BUILD)/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco || status=1; \
	if [ -f $(ECO_RESULTS)/6_final.odb ]; then \
		$(MAKE) --no-print-directory signoff-eco || status=1; \
	else \
		echo "signoff: the ECO revision was not built, so it is not signed off"; status=1; \
	fi; \
	wait $$base || status=1; \
	cat $(BUILD)/signoff_base.log; \
	exit $$status

# One revision: the sign-off command and the project's own checks on its
# final database.
signoff-base:
	status=0; \
	signoff run signoff/sgm_engine.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	openroad -no_splash -python -exit scripts/check_floorplan.py \
		$(RESULTS)/6_final.odb flow/config.mk || status=1; \
	scripts/clock_latency.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef || status=1; \
	XCHECK_BUILD=$(CURDIR)/build/xcheck_final scripts/xcheck.sh $(RESULTS)/6_final.v || status=1; \
	SCAN_BUILD=$(CURDIR)/build/scan_final scripts/scan_shift.sh $(RESULTS)/6_final.odb || status=1; \
	scripts/eco_margin.tcl build/signoff/sgm_engine || status=1; \
	POWER_BUILD=$(CURDIR)/build/shift_power scripts/shift_power.sh $(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory antenna-margin ANTENNA_DB=$(RESULTS)/6_final.odb \
		ANTENNA_OUT=$(CURDIR)/build/antenna_final || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	signoff run signoff/sgm_engine_eco.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	openroad -no_splash -python -exit scripts/check_floorplan.py \
		$(ECO_RESULTS)/6_final.odb flow/config.mk || status=1; \
	scripts/clock_latency.tcl $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef || status=1; \
	XCHECK_BUILD=$(CURDIR)/build/xcheck_eco scripts/xcheck.sh $(ECO_RESULTS)/6_final.v || status=1; \
	SCAN_BUILD=$(CURDIR)/build/scan_eco scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb || status=1; \
	POWER_BUILD=$(CURDIR)/build/shift_power_eco scripts/shift_power.sh $(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory antenna-margin ANTENNA_DB=$(ECO_RESULTS)/6_final.odb \
		ANTENNA_OUT=$(CURDIR)/build/antenna_eco || status=1; \
	exit $$status

# ANTENNA MARGIN
# Every gate's ratios on the routed database, with none allowed within 10%
# of the kit's rule.
ANTENNA_DB ?= $(RESULTS)/6_final.odb
ANTENNA_OUT ?= $(CURDIR)/build/antenna_final

antenna-margin:
	mkdir -p $(ANTENNA_OUT)
	printf 'read_db %s\ncheck_antennas -verbose -report_file %s\n' $(ANTENNA_DB) $(ANTENNA_OUT)/antennas.rpt \
		> $(ANTENNA_OUT)/antennas.tcl
	openroad -no_splash -threads 8 -exit $(ANTENNA_OUT)/antennas.tcl > $(ANTENNA_OUT)/antennas.log 2>&1
	python3 scripts/antenna_margin.py --margin 10 $(ANTENNA_OUT)/antennas.rpt

# CI runs the flow through placement, where the chains are stitched and the
# fence script has put the channel cells inside their fences, and judges
# that database. At global placement, before the fence script, cells still
# stand outside their fences and the mouths read up to 70%.
ci-flow:
	$(call stage,place,3)

ci:
	python3 model/sgm_model.py --self-test
	python3 model/schedule.py
	signoff run signoff/sgm_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function
	scripts/xcheck.sh
	scripts/crossing_registers.sh
	scripts/held_data.sh
	scripts/port_trace.sh --check
	scripts/case_bench.sh
	$(MAKE) --no-print-directory eco-rtl
	signoff run signoff/sgm_engine_eco.toml --only design,bench -j 8 --out build/signoff/function_eco
	CASE_BUILD=$(CURDIR)/build/case_bench_eco scripts/case_bench.sh $(ECO_BUILD)/rtl
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory signoff-early CHECK_DB=$(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(RESULTS)/3_place.odb

clean-flow:
	rm -rf $(BUILD)

# ECO REVISION
# The frozen rtl/ stays as it is. The ECO's RTL is a copy with eco/rtl.patch
# applied, and a hunk that does not apply exactly fails the target.
ECO_BUILD ?= $(CURDIR)/build/eco

eco-rtl:
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -d $(ECO_BUILD) --fuzz=0 --forward --batch --no-backup-if-mismatch < eco/rtl.patch

# ECO LAYOUT
# The patched RTL is synthesized with the base flow's settings, and the cones
# that changed are copied into the base's final database (flow/eco_layout.tcl).
# Both steps are redone when the content of their inputs changes.
ECO_RESULTS = $(BUILD)/sgm_engine/eco
ECO_STAMPS = $(BUILD)/stamps/eco
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) FLOW_VARIANT=eco \
	RESULTS_DIR=$(ECO_RESULTS) \
	LOG_DIR=$(BUILD)/logs/eco \
	REPORTS_DIR=$(BUILD)/reports/eco \
	OBJECTS_DIR=$(BUILD)/objects/eco
ECO_SYNTH_INPUTS = eco/rtl.patch rtl/*.sv flow/config.mk flow/synth_keep.tcl constraints/sgm_engine_flow.sdc
ECO_LAYOUT_INPUTS = $(ECO_RESULTS)/1_2_yosys.v flow/eco_layout.tcl flow/eco_cones.tcl flow/antenna_margin.tcl flow/fences_lift.tcl \
	flow/fences_restore.tcl flow/route_fences.tcl flow/fastroute.tcl flow/parasitics.tcl \
	$(RESULTS)/1_2_yosys.v $(RESULTS)/6_final.odb $(RESULTS)/6_1_fill.sdc

.PHONY: eco eco-synth eco-layout views-eco

eco: eco-synth
	$(MAKE) --no-print-directory eco-layout

eco-synth: eco-rtl
	mkdir -p $(ECO_STAMPS)
	digest=$$(cat $(ECO_SYNTH_INPUTS) | sha256sum); \
	if [ -f $(ECO_RESULTS)/1_2_yosys.v ] && [ "$$digest" = "$$(cat $(ECO_STAMPS)/synth 2>/dev/null)" ]; then \
		echo "eco-synth: the ECO netlist is up to date"; \
	else \
		rm -f $(ECO_STAMPS)/synth $(ECO_STAMPS)/layout $(ECO_RESULTS)/1_*; \
		$(ECO_ORFS) VERILOG_FILES="$$(ls $(ECO_BUILD)/rtl/*.sv | sort | tr '\n' ' ')" \
			do-yosys-canonicalize do-yosys && \
		echo "$$digest" > $(ECO_STAMPS)/synth; \
	fi

# The final report and the GDS are the ORFS steps on 6_1_fill.odb, which the
# ECO script writes in place of the fill step.
eco-layout:
	@test -f $(RESULTS)/6_final.odb || { echo "eco-layout: $(RESULTS)/6_final.odb is missing (make gds)"; exit 1; }
	mkdir -p $(ECO_STAMPS)
	digest=$$(cat $(ECO_LAYOUT_INPUTS) | sha256sum); \
	if [ -f $(ECO_RESULTS)/6_final.gds ] && [ "$$digest" = "$$(cat $(ECO_STAMPS)/layout 2>/dev/null)" ]; then \
		echo "eco-layout: the ECO layout is up to date"; \
	else \
		rm -f $(ECO_STAMPS)/layout $(ECO_RESULTS)/6_*; \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_layout.tcl RUN_LOG_NAME_STEM=6_eco ECO_BASE_DIR=$(RESULTS) && \
		$(ECO_ORFS) do-6_report do-gds && \
		cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc && \
		echo "$$digest" > $(ECO_STAMPS)/layout; \
	fi

views-eco: eco
	for corner in slow typ fast; do \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEWS_DIR=$(BUILD)/views/eco || exit 1; \
	done
	for mode in func shift; do \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			HANDOFF_MODE=$$mode VIEWS_DIR=$(BUILD)/views/eco || exit 1; \
	done
