# Top floorplan check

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
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} {
        puts "FAIL  $name is not set in $::env(FLOW_CONFIG)"
        exit 1
    }
}
puts "Checking $::env(FLOORPLAN_DB) against $::env(FLOW_CONFIG)"

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [box_um $die]
set core_box [box_um $core]
lassign $core_box core_x0 core_y0 core_x1 core_y1
proc same_box {first second} {
    foreach a $first b $second {
        if {$a eq "" || $b eq "" || abs($a - $b) > 0.001} {
            return 0
        }
    }
    return 1
}
check {[same_box $die_box [dict get $settings DIE_AREA]]} "die $die_box is DIE_AREA"
check {[same_box $core_box [dict get $settings CORE_AREA]]} "core $core_box is CORE_AREA"
if {[$die dy] == 0 || [$core dy] == 0} {
    puts "FAIL  $::env(FLOORPLAN_DB) has no floorplan"
    exit 1
}
set aspect [expr {double([$die dx]) / [$die dy]}]
check {$aspect >= 1.55 && $aspect <= 1.65} "die aspect ratio [format %.3f $aspect] within 1.55 to 1.65, long side east-west"

# Find the partitions and SRAMs by master
set partitions {}
set srams {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    if {$master eq "tpg_partition" && [regexp {^u_part(\d+)$} [$inst getName] -> index]} {
        dict set partitions $index $inst
    } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {^u_fifo(\d+)_bank(\d+)\M} [$inst getName] -> fifo bank]} {
        dict set srams $fifo $bank $inst
    }
}
set partition_names [lsort [dict keys $partitions]]
set sram_count 0
dict for {fifo banks} $srams {
    incr sram_count [dict size $banks]
}
check {$partition_names eq {0 1 2 3}} "partitions u_part{k} found for k = $partition_names"
check {$sram_count == 8 && [lsort [dict keys $srams]] eq {0 1 2 3}} "$sram_count SRAMs u_fifo{k}_bank{b} found"
check {[llength $macros] == 12} "[llength $macros] macros in the top"
if {$partition_names ne {0 1 2 3} || $sram_count != 8} {
    puts "Top floorplan check: macros missing, placement checks left out"
    exit 1
}
proc place_of {inst} {
    return [concat [box_um [$inst getBBox]] [$inst getOrient]]
}

# Partition column: R0, stacked south to north, on the top rows
set row_height 2.72
set site_width 0.46
proc on_pitch {value origin pitch} {
    set steps [expr {($value - $origin) / $pitch}]
    return [expr {abs($steps - round($steps)) < 1e-4}]
}
lassign [place_of [dict get $partitions 0]] column_x
set west_band [expr {$column_x - $core_x0}]
check {$west_band >= 19.0 && $west_band <= 30.0} "band of [format %.2f $west_band] um west of the partitions, within 19 to 30 um"
set partition_east 0
for {set index 0} {$index < 4} {incr index} {
    lassign [place_of [dict get $partitions $index]] x0 y0 x1 y1 orientation
    set partition_east [expr {max($partition_east, $x1)}]
    check {$x0 == $column_x && $orientation eq "R0"} "u_part$index at ($x0, $y0) in $orientation, in the partition column"
    check {[on_pitch $x0 $core_x0 $site_width] && [on_pitch $y0 $core_y0 $row_height]} "u_part$index starts on a top site and row"
    if {$index > 0} {
        set partition_channel [expr {$y0 - $previous_y1}]
        check {$partition_channel > 0.0 && $partition_channel <= 30.0} "channel of [format %.2f $partition_channel] um south of u_part$index, at most 30 um"
    }
    set previous_y1 $y1
}

# SRAM block: bank b in column b, row k beside partition k
set column_x {}
set sram_rows {}
for {set fifo 0} {$fifo < 4} {incr fifo} {
    set wanted [expr {$fifo % 2 ? "MX" : "R0"}]
    lassign [place_of [dict get $partitions $fifo]] - part_y0 - part_y1
    foreach bank {0 1} {
        set inst [dict get $srams $fifo $bank]
        lassign [place_of $inst] x0 y0 x1 y1 orientation
        dict lappend column_x $bank $x0
        dict lappend sram_rows $fifo [list $y0 $y1]
        set middle [expr {($y0 + $y1) / 2.0}]
        check {$orientation eq $wanted} "u_fifo${fifo}_bank$bank in $orientation, row $fifo wants $wanted"
        check {$middle > $part_y0 && $middle < $part_y1} "u_fifo${fifo}_bank$bank at y = $y0 beside u_part$fifo"
        check {[on_pitch [expr {$y1 - 0.8}] 0.0 6.9]} "u_fifo${fifo}_bank$bank top edge at $y1, 0.8 um above the 6.9 um grid"
    }
    check {[lindex [dict get $sram_rows $fifo] 0] eq [lindex [dict get $sram_rows $fifo] 1]} "row $fifo banks level"
}
foreach bank {0 1} {
    check {[llength [lsort -unique [dict get $column_x $bank]]] == 1} "bank $bank in one column at x = [lsort -unique [dict get $column_x $bank]]"
}
set sram_width [um [[[dict get $srams 0 0] getMaster] getWidth]]
set west_column [lindex [dict get $column_x 0] 0]
set east_column [lindex [dict get $column_x 1] 0]
set block_x0 $west_column
set block_x1 [expr {$east_column + $sram_width}]
set logic_channel [expr {$west_column - $partition_east}]
set column_channel [expr {$east_column - $west_column - $sram_width}]
check {$logic_channel >= 249.54 && $logic_channel <= 250.0} "logic channel [format %.2f $logic_channel] um, 250 um to a site"

# SRAM channels: 60 um between rows and columns, 40 um outside
set block_y0 [lindex [dict get $sram_rows 0] 0 0]
set block_y1 [lindex [dict get $sram_rows 3] 0 1]
check {$column_channel >= 59.54} "column channel [format %.2f $column_channel] um, at least 60 um to a site"
set row_channels {}
for {set fifo 1} {$fifo < 4} {incr fifo} {
    set below [lindex [dict get $sram_rows [expr {$fifo - 1}]] 0 1]
    set above [lindex [dict get $sram_rows $fifo] 0 0]
    lappend row_channels [list $below $above]
    check {$above - $below >= 60.0} "channel of [format %.2f [expr {$above - $below}]] um between rows [expr {$fifo - 1}] and $fifo, at least 60 um"
}
check {$block_y0 - $core_y0 >= 40.0} "south outer channel [format %.2f [expr {$block_y0 - $core_y0}]] um, at least 40 um"
check {$core_y1 - $block_y1 >= 40.0} "north outer channel [format %.2f [expr {$core_y1 - $block_y1}]] um, at least 40 um"

# Soft blockages over the write, outer and column channels, and a partial one over the read channels
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [list [$blockage isSoft] {*}[box_um [$blockage getBBox]] [$blockage getMaxDensity]]
}
proc covered {x0 y0 x1 y1} {
    global blockages
    foreach blockage $blockages {
        lassign $blockage soft bx0 by0 bx1 by1 density
        if {$soft && $density == 0 && $bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} {
            return 1
        }
    }
    return 0
}
proc densities {x0 y0 x1 y1} {
    global blockages
    set found {}
    foreach blockage $blockages {
        lassign $blockage soft bx0 by0 bx1 by1 density
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            lappend found [expr {$soft ? $density : 0}]
        }
    }
    return $found
}
lassign [lindex $row_channels 1] write_y0 write_y1
check {[covered $block_x0 $write_y0 $block_x1 $write_y1]} "soft blockage over the write channel y = $write_y0 to $write_y1"
check {[covered $block_x0 $core_y0 $block_x1 $block_y0]} "soft blockage over the south outer channel"
check {[covered $block_x0 $block_y1 $block_x1 $core_y1]} "soft blockage over the north outer channel"
check {[covered [expr {$west_column + $sram_width}] $block_y0 $east_column $block_y1]} "soft blockage over the column channel"
# Cap the read channels' density but never close them, since the capture registers of dout1 belong there
if {![dict exists $settings READ_CHANNEL_DENSITY]} {
    fail "READ_CHANNEL_DENSITY is not set in $::env(FLOW_CONFIG)"
    set read_density 0
} else {
    set read_density [dict get $settings READ_CHANNEL_DENSITY]
}
foreach index {0 2} {
    lassign [lindex $row_channels $index] read_y0 read_y1
    set found {}
    foreach x0 [list $west_column $east_column] {
        lappend found {*}[densities $x0 $read_y0 [expr {$x0 + $sram_width}] $read_y1]
    }
    set partial [expr {[llength $found] > 0}]
    foreach density $found {
        if {$density <= 0 || $density > $read_density} {
            set partial 0
        }
    }
    check {$partial} "read channel y = $read_y0 to $read_y1 under partial blockages of densities {$found}, at most $read_density%"
}

# Every macro locked, on the grid, inside the core and apart
set grid [$tech getManufacturingGrid]
set macro_boxes {}
set loose {}
set off_grid {}
set outside_core {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    lassign [box_um $box] x0 y0 x1 y1
    dict set macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
        lappend off_grid $name
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend outside_core $name
    }
}
check {[llength $loose] == 0} "macros LOCKED or FIRM [join $loose {; }]"
check {[llength $off_grid] == 0} "macros on the [um $grid] um manufacturing grid $off_grid"
check {[llength $outside_core] == 0} "macros inside the core $outside_core"
set overlaps {}
set names [dict keys $macro_boxes]
for {set first 0} {$first < [llength $names]} {incr first} {
    lassign [dict get $macro_boxes [lindex $names $first]] ax0 ay0 ax1 ay1
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
        lassign [dict get $macro_boxes [lindex $names $second]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend overlaps "[lindex $names $first] and [lindex $names $second]"
        }
    }
}
check {[llength $overlaps] == 0} "[llength $overlaps] macro overlaps [join $overlaps {; }]"

# Keep-outs and utilization of the rows by the top's own cells
# The halo is the row cut of the tap cell hook, so a cell inside it sits off a row.
set halo [expr {round(5.0 * $dbu)}]
set halo_boxes {}
dict for {name box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    lappend halo_boxes [list $name [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set in_halo {}
set halo_cells 0
set outside 0
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        incr outside
    }
    foreach halo_box $halo_boxes {
        lassign $halo_box name hx0 hy0 hx1 hy1
        if {$x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
            if {![dict exists $in_halo $name]} {
                dict set in_halo $name [list 0 [$inst getName]]
            }
            dict set in_halo $name [list [expr {[lindex [dict get $in_halo $name] 0] + 1}] [lindex [dict get $in_halo $name] 1]]
            incr halo_cells
        }
    }
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set halo_report {}
dict for {name count} $in_halo {
    lappend halo_report "[lindex $count 0] of $name ([lindex $count 1])"
}
check {$halo_cells == 0} [join [list "$halo_cells cells inside a 5 um macro halo" {*}$halo_report] {, }]
check {$outside == 0} "$outside cells outside the core"
check {$unplaced == 0} "$unplaced cells unplaced"
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
check {$utilization >= 3.0 && $utilization <= 12.0} "utilization [format %.1f $utilization]% of [format %.2f [expr {$row_area / $dbu / $dbu / 1e6}]] mm2 of rows, within 3% to 12%"

# Pins: edge, layer and track
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
        fail "[$bterm getName] has [llength $bpins] pins"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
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
    dict set pins [$bterm getName] [list $edge $y [[$box getTechLayer] getName]]
}
set sides {
    west {clk_* rst_* sample_* ring_in ring_shift ring_update scan_en scan_in*}
    east {tp_* rd_* l0_* ring_out ring_busy scan_out*}
}
set misplaced {}
set off_track {}
dict for {name pin} $pins {
    lassign $pin edge y layer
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
    if {$layer ne "met3" || ![on_pitch $y 0.34 0.68]} {
        lappend off_track "$name on $layer at y = $y"
    }
}
check {[dict size $pins] > 0} "[dict size $pins] signal pins"
check {[llength $misplaced] == 0} "pin sides [join [lrange $misplaced 0 9] {; }]"
check {[llength $off_track] == 0} "pins on met3 tracks [join [lrange $off_track 0 9] {; }]"

# Routing layers
check {[dict get $settings MAX_ROUTING_LAYER] eq "met5"} "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"

# Scan: the top's own five chains
source [file join [file dirname [info script]] check_scan_chains.tcl]

if {$failures} {
    puts "Top floorplan check: $failures failed"
    exit 1
}
puts "Top floorplan check: all passed"
