# After global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Connect the supplies of the port buffers and of every other new cell
global_connect

source [file join [file dirname [info script]] .. common design_checks.tcl]
design_checks $::env(REPORTS_DIR)/3_3_place_checks.rpt
