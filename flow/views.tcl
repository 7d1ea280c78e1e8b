# One corner a session, so that each view gets its own corner's delays.
# read_liberty.tcl unsets a variable named corner, hence view_corner.
set view_corner $::env(VIEW_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set views $::env(VIEWS_DIR)
file mkdir $views

# PARASITICS
# OpenRCX on the routed wires, with the capacitance scaled per corner as
# sign-off scales the nominal rules. The cut layers get the technology LEF's
# via resistances back from the estimate's tenth, although on run 11 the
# typical SPEF came out the same without it (OpenRCX takes the resistance of
# the via definitions).
set lef [odb::dbDatabase_create]
odb::read_lef $lef $::env(TECH_LEF)
foreach layer [[$lef getTech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views/sgm_engine_nominal.spef
write_spef $nominal
set scale [dict get {slow 1.12 typ 1 fast 0.88} $view_corner]
exec sed "0,/^\\*C_UNIT/s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $views/sgm_engine_$view_corner.spef
file delete $nominal
read_spef $views/sgm_engine_$view_corner.spef

# CONSTRAINTS
# The chip's own drivers time the block's ports, so the views leave them out.
set ::clock_tree_built 1
set ::abstract_view 1
source $::env(CONSTRAINTS_DIR)/sgm_engine_func.sdc

# VIEWS
write_timing_model -scene $view_corner -library_name sgm_engine_$view_corner $views/sgm_engine_$view_corner.lib
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sgm_engine.lef
    write_verilog $views/sgm_engine.v
    file copy -force $::env(RESULTS_DIR)/6_final.gds $views/sgm_engine.gds
}
