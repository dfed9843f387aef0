# Partition outline and rows

# Read the outline that initialize_floorplan made from DIE_AREA and CORE_AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
puts "Partition die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um,\
    core [expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}] um,\
    [llength $rows] rows of [$site getName]"

# Stop unless every row starts on the site grid and the rows fill the core
# Rows off the grid would shift the partition's cells against the top's rows once it is placed.
set expected_rows [expr {[$core dy] / $site_height}]
if {[$core dy] % $site_height != 0 || [$core dx] % $site_width != 0} {
    utl::error FLW 901 "Core [$core dx] x [$core dy] dbu is not a whole number of sites and rows"
}
if {[$core xMin] % $site_width != 0 || [$core yMin] % $site_height != 0} {
    utl::error FLW 902 "Core origin ([$core xMin], [$core yMin]) dbu is off the site grid"
}
if {[llength $rows] != $expected_rows} {
    utl::error FLW 903 "Found [llength $rows] rows, expected $expected_rows"
}
foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    if {$row_x != [$core xMin] || ($row_y - [$core yMin]) % $site_height != 0} {
        utl::error FLW 904 "Row [$row getName] starts at ($row_x, $row_y) dbu, off the core grid"
    }
}

# Place the pins by interface and edge
source [file join [file dirname [info script]] pins.tcl]
