# After global placement

# Stitch the top's own chains: 0 to 3 on clk_core, 4 on clk_ring
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Buffer the top's own scan ports, which the stitch joined after port buffering
source [file join [file dirname [info script]] .. common port_buffers.tcl]
buffer_scan_ports {0 1 2 3 4}

# Connect the supplies of the port and repair buffers
global_connect

source [file join [file dirname [info script]] .. common design_checks.tcl]
design_checks $::env(REPORTS_DIR)/3_3_place_checks.rpt
