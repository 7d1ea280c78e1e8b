PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = sgm_engine
export DESIGN_NICKNAME = sgm_engine
export PLATFORM = ihp-sg13g2

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/sgm_engine_flow.sdc
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# LIBRARIES
# Every stage reads the PDK's standard-cell Liberty (revision 0.1.4), the
# one that sign-off and the project's scripts read, and not the platform's
# older copy. The SRAM views come from the PDK too, whose Liberty gives the
# read data's capacitance limit in the right unit.
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# SYNTHESIS
# ABC's area script maps for delay here and met the clock where the speed
# script missed it. The buffers that ABC leaves are removed at the floorplan.
# ABC maps against the slow corner, which binds. At the typical corner with
# the whole 7.5 ns it left 26-level ripple carries in the aggregators, which
# missed by 0.23 ns at slow on Liberty 0.1.4. Its target is the period less
# about 1.5 ns that it cannot see at slow: clock-to-output (0.56 ns), setup
# (0.34 ns), the uncertainty (0.225 ns) and the skew and wires of the worst
# paths.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6000
export REMOVE_ABC_BUFFERS = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl

# FLOORPLAN
# The core height is the macro column's, and the width gives 53% utilization
# for the synthesized cells with scan flops and the macros (the derivation is
# in the specification's floorplan section).
export DIE_AREA = 0 0 2286.72 1999.62
export CORE_AREA = 10.08 11.34 2276.64 1988.28
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# The logic region west of the column starts about 41% full. A target of 60%
# lets the placer cluster by connection and still leaves room for repair,
# the clock tree and the ECO cells beside the scheduler.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
# Placement stays timing-driven, because the chains are stitched only after
# it and so cannot upset it.
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/channels_fixed.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/fences.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well, so leaf clusters hold
# at most 8 sinks. With a buffer every 250 um and the clock on Metal4 and
# Metal5 the latest sink sat at 2.5 ns at the slow corner, where a buffer
# every 100 um and the platform's clock wire estimate gave 3.5 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
# The clock gates are cloned ahead of the tree, at most 8 registers each, so
# that each copy is clocked about when its registers are.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
# Timing is repaired after the tree in POST_CTS_TCL, once the port budgets
# have been read again against the built tree. SDC_FILE is no longer set at
# that stage, so the flow constraints are named here.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export REPAIR_SDC_FILE = $(SDC_FILE)

# GLOBAL ROUTE
# The layer adjustments and the clock layers are read again before the
# global route, since the placed database may have been made without them.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# The last few overflows at the busiest mouth took more than the stock 30
# rounds of rip-up and reroute (26 left after 30).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
# Repair and antenna diodes are done in POST_GLOBAL_ROUTE_TCL, where new
# cells can join their channel fences before legalization.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# DETAILED ROUTE
# The router's own antenna repair cannot legalize a diode inside a fence, so
# the fences are lifted around it.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fences_lift.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_fences.tcl
# Antennas are repaired after the route with a ratio margin, in the hook.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# TIMING ECO
# Hold, slew and capacitance are repaired once more on the extracted wires
# of the routed database, ahead of the filler cells.
export PRE_FILLCELL_TCL = $(FLOW_SCRIPTS)/route_eco.tcl

# FILL
# Plain fill only, because the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# REPAIR
# Hold is repaired with 0.1 ns in hand, since a margin of a few tens of ps
# left nothing at sign-off on this kit.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# RUN
# The stock metrics report stalls on the free scan_en and test_mode pins.
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
export OR_SEED = 17
