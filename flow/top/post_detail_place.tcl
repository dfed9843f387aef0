# After detail placement

# Connect the supplies of the port and repair buffers
global_connect

source [file join [file dirname [info script]] .. common design_checks.tcl]
design_checks $::env(REPORTS_DIR)/3_5_place_checks.rpt
