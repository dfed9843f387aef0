# Floorplan checks

source [file join [file dirname [info script]] .. common design_checks.tcl]
design_checks $::env(REPORTS_DIR)/2_floorplan_checks.rpt

# Check that every strap, rail, tap and macro supply pin reaches the top's pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
