# After global placement

# Add spare clusters for metal fixes, about 2% of the 19,600 placed cells, ahead of the scan stitch
source [file join [file dirname [info script]] .. common spares.tcl]
insert_spares 40 clk_core

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Buffer the scan ports, which the stitch joined after port buffering
source [file join [file dirname [info script]] .. common port_buffers.tcl]
buffer_scan_ports {0 1 2 3 4}

# Connect the supplies of the port buffers and of every other new cell
global_connect

source [file join [file dirname [info script]] .. common design_checks.tcl]
design_checks $::env(REPORTS_DIR)/3_3_place_checks.rpt
