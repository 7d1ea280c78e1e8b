# One corner a session, so that each view gets its own corner's delays.
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The chip's own drivers time the block's ports, so the views leave them out.
set ::clock_tree_built 1
set ::abstract_view 1
source $::env(CONSTRAINTS_DIR)/sgm_engine_func.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# VIEWS
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -corner $corner $views/sgm_engine_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sgm_engine.lef
    write_verilog $views/sgm_engine.v
    file copy -force $::env(RESULTS_DIR)/6_final.spef $views/sgm_engine.spef
    file copy -force $::env(CONSTRAINTS_DIR)/sgm_engine_func.sdc $views/sgm_engine_func.sdc
    file copy -force $::env(CONSTRAINTS_DIR)/sgm_engine_shift.sdc $views/sgm_engine_shift.sdc
    file copy -force $::env(RESULTS_DIR)/6_final.gds $views/sgm_engine.gds
}
