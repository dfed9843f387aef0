# Partition floorplan and scan check

source [file join [file dirname [info script]] check_procs.tcl]

# Read the flow settings
foreach name {FLOORPLAN_DB FLOW_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL  $name is unset or names no file"
        exit 1
    }
}
set settings {}
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
puts "Checking $::env(FLOORPLAN_DB) against $::env(FLOW_CONFIG)"

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
proc same_box {first second} {
    foreach a $first b $second {
        if {$b eq "" || abs($a - $b) > 0.001} {
            return 0
        }
    }
    return 1
}
check {[same_box $die_box [dict get $settings DIE_AREA]]} "die $die_box is DIE_AREA"
check {[same_box $core_box [dict get $settings CORE_AREA]]} "core $core_box is CORE_AREA"
set aspect [expr {double([$die dx]) / [$die dy]}]
check {$aspect >= 2.1 && $aspect <= 2.3} "die aspect ratio [format %.3f $aspect] within 2.1 to 2.3, long side east-west"

# Rows on the site grid
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set off_grid 0
foreach row $rows {
    lassign [$row getOrigin] x y
    if {$x != [$core xMin] || ($y - [$core yMin]) % [$site getHeight]} {
        incr off_grid
    }
}
check {$off_grid == 0 && [$core dy] == [llength $rows] * [$site getHeight]} "[llength $rows] rows of [$site getName] fill the core on its grid"

# Utilization of the core by cells other than taps and fill
set cell_area 0
set outside 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
    }
    set box [$inst getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$inst isPlaced] && ($middle_x < [$core xMin] || $middle_y < [$core yMin] || $middle_x > [$core xMax] || $middle_y > [$core yMax])} {
        incr outside
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
check {$utilization >= 40.0 && $utilization <= 62.0} "utilization [format %.1f $utilization]% within 40% to 62%"

# Keep-outs: no cell stands in the margin between core and die, and the partition holds no macro
# Cell middles are counted, because global placement lets cells overhang the core by part of a site.
check {$outside == 0} "$outside cells in the core margin"
check {$macros == 0} "$macros macros in the partition"

# Pins: edge, layer and position
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        fail "[$bterm getName] has [llength $bpins] pins"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    dict set pins [$bterm getName] [list $edge $x $y [[$box getTechLayer] getName]]
}
set sides {
    west {sample_data* sample_bcr scan_en scan_in*}
    east {cand_* hit_* clk_core clk_ring rst_* ring_shift ring_update ring_busy scan_out*}
    south {nbr_lo_* ring_in}
    north {nbr_hi_* ring_out}
}
set misplaced {}
set wrong_layer {}
dict for {name pin} $pins {
    lassign $pin edge x y layer
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, wanted $wanted"
    }
    set wanted_layer [expr {$edge in {west east} ? "met3" : "met2"}]
    if {$layer ne $wanted_layer} {
        lappend wrong_layer "$name on $layer"
    }
}
check {[llength $misplaced] == 0} "pin sides [join [lrange $misplaced 0 9] {; }]"
check {[llength $wrong_layer] == 0} "pin layers met3 west and east, met2 south and north [join [lrange $wrong_layer 0 9] {; }]"
set clock_y [lindex [dict get $pins clk_core] 2]
check {abs($clock_y - $die_height / 2.0) <= 0.68} "clk_core at y = $clock_y, the middle of the east edge"

# Samples rise from strip 0 at the south, each strip within its lane
set lane_height [expr {[um [$core dy]] / 16.0}]
set out_of_lane {}
for {set bit 0} {$bit < 160} {incr bit} {
    set y [lindex [dict get $pins "sample_data\[$bit\]"] 2]
    set strip [expr {$bit / 10}]
    set bottom [expr {[um [$core yMin]] + $strip * $lane_height}]
    if {$y < $bottom || $y > $bottom + $lane_height} {
        lappend out_of_lane "sample_data\[$bit\] at $y"
    }
}
check {[llength $out_of_lane] == 0} "samples in their strip lanes [join [lrange $out_of_lane 0 4] {; }]"

# Hops across the channel: each north pin at the x of the south pin it faces
foreach {north south} {nbr_hi_out nbr_lo_in nbr_hi_in nbr_lo_out ring_out ring_in} {
    set north_x [lindex [dict get $pins $north] 1]
    set south_x [lindex [dict get $pins $south] 1]
    check {$north_x == $south_x} "$north at x = $north_x faces $south at x = $south_x"
}

# Routing layers: met1 to met4 in the settings and in the database, supply pins on met4
set top_layer [$tech findLayer met4]
check {[dict get $settings MAX_ROUTING_LAYER] eq "met4"} "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                incr high_shapes
            }
        }
    }
}
check {$high_shapes == 0} "$high_shapes supply shapes above met4"
foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    check {[llength $layers] > 0 && [lsort -unique $layers] eq "met4"} "$supply pins on [lsort -unique $layers]"
}

source [file join [file dirname [info script]] check_scan_chains.tcl]

if {$failures} {
    puts "Floorplan check: $failures failed"
    exit 1
}
puts "Floorplan check: all passed"
