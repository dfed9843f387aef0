# Partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::die_width [expr {[$die dx] / double($dbu)}]
set ::die_height [expr {[$die dy] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Port names matching a pattern, in bit order
proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Place ports one pitch apart along an edge, from a start coordinate in um
# West and east pins are on met3, south and north pins on met2. place_pin snaps each one to the nearest track.
proc place_along {names edge start pitch} {
    global die_width die_height
    set position $start
    foreach name $names {
        switch $edge {
            west {
                place_pin -pin_name $name -layer met3 -location [list 0 $position] -pin_size {1.0 0.3} -force_to_die_boundary
            }
            east {
                place_pin -pin_name $name -layer met3 -location [list $die_width $position] -pin_size {1.0 0.3} -force_to_die_boundary
            }
            south {
                place_pin -pin_name $name -layer met2 -location [list $position 0] -pin_size {0.28 1.0} -force_to_die_boundary
            }
            north {
                place_pin -pin_name $name -layer met2 -location [list $position $die_height] -pin_size {0.28 1.0} -force_to_die_boundary
            }
        }
        set position [expr {$position + $pitch}]
    }
}
# Strip samples: each strip's ten bits at the middle of its lane, strip 0 at the south
# Lanes are one sixteenth of the core high.
set lane_height [expr {$core_height / 16.0}]
set sample_pitch 1.36
set samples [port_names {sample_data[*]}]
for {set strip 0} {$strip < 16} {incr strip} {
    set lane_middle [expr {$core_bottom + ($strip + 0.5) * $lane_height}]
    set first [expr {$lane_middle - 4.5 * $sample_pitch}]
    place_along [lrange $samples [expr {10 * $strip}] [expr {10 * $strip + 9}]] west $first $sample_pitch
}

# Crossing reset and scan inputs in the gap between strips 7 and 8
set middle [expr {$core_bottom + 8 * $lane_height}]
set west_controls [concat sample_bcr scan_en [port_names {scan_in[*]}]]
place_along $west_controls west [expr {$middle - 3 * $sample_pitch}] $sample_pitch

# Core clock at the middle of the east edge, with 8 um free on either side
set east_middle [expr {$::die_height / 2.0}]
place_along clk_core east $east_middle 0

# Hit words below the clock, candidates above it
place_along [concat hit_valid [port_names {hit_data[*]}]] east [expr {$east_middle - 8.0}] -1.36
place_along [concat [port_names {cand_valid[*]}] [port_names {cand_strip[*]}]] east [expr {$east_middle + 8.0}] 1.36

# Ring clock, resets and ring controls above the candidates, two tracks apart
set east_controls {clk_ring rst_core_n rst_ring_n ring_shift ring_update ring_busy}
place_along $east_controls east [expr {$east_middle + 40.0}] 2.04

# Scan outputs
place_along [port_names {scan_out[*]}] east [expr {$east_middle + 56.0}] 1.36

# Neighbor flags and ring at matching x on the south and north edges
# Partition k's north pin faces partition k+1's south pin across the channel.
set neighbor_x [expr {0.40 * $::die_width}]
set ring_x [expr {0.50 * $::die_width}]
place_along {nbr_lo_in nbr_lo_out} south $neighbor_x 2.76
place_along {nbr_hi_out nbr_hi_in} north $neighbor_x 2.76
place_along ring_in south $ring_x 0
place_along ring_out north $ring_x 0

# Stop if any port is left without a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 905 "Ports without a pin position: $unplaced"
}
