# Every supply pin, the SRAMs' and the placed cells' included, must reach the
# TopMetal1 pins. check_power_grid stops the flow on an unconnected supply.
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/grid_VSS.rpt
