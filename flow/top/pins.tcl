# Top pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Place a pin on a met3 track at the die edge
proc edge_pin {name edge y} {
    set block [ord::get_db_block]
    set x [expr {$edge eq "west" ? 0.0 : [[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
    set y [expr {0.34 + round(($y - 0.34) / 0.68) * 0.68}]
    place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {1.2 0.3} -force_to_die_boundary
}

# Spread a group evenly over a span of the edge, first name at the bottom
proc edge_group {names edge y0 y1} {
    set count [llength $names]
    set step [expr {($y1 - $y0) / double($count)}]
    set index 0
    foreach name $names {
        edge_pin $name $edge [expr {$y0 + ($index + 0.5) * $step}]
        incr index
    }
    puts "pins: [llength $names] on the $edge edge from [format %.1f $y0] to [format %.1f $y1] um"
}

proc bus_bits {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc inst_box {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Find the partitions, south to north
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tpg_partition" && [regexp {u_part(\d+)} [$inst getName] -> index]} {
        dict set partitions $index $inst
    }
}

# Find the top port that drives a net, through at most three buffers
proc driving_port {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
            return [lindex $bterms 0]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Put each port that feeds one partition pin on the west edge level with
# that pin, so that the route across is straight: the strip samples and the
# partitions' scan inputs.
set faced 0
for {set index 0} {$index < 4} {incr index} {
    set inst [dict get $partitions $index]
    set inst_x [lindex [inst_box $inst] 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        if {[$box xMin] / double($dbu) > $inst_x + 2.0} continue
        set bterm [driving_port [$iterm getNet]]
        if {$bterm eq ""} continue
        set loads 0
        foreach other [[$bterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} continue
        edge_pin [$bterm getName] west [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr faced
    }
}
if {$faced < 640} {
    error "pins: only $faced ports face a partition pin, expected 640 strip samples at least"
}
puts "pins: $faced ports level with the partition pins they feed"

# Clocks, resets and the crossing strobe enter at the channel between
# u_part1 and u_part2, where the clock trunk starts.
lassign [inst_box [dict get $partitions 1]] - - - part1_top
lassign [inst_box [dict get $partitions 2]] - part2_bottom - -
set trunk_y [expr {($part1_top + $part2_bottom) / 2.0}]
edge_pin clk_core west $trunk_y
set offset 1
foreach name {sample_bcr rst_core_n scan_en clk_ring rst_ring_n} {
    set sign [expr {$offset % 2 ? 1 : -1}]
    edge_pin $name west [expr {$trunk_y + $sign * 2.72 * (($offset + 1) / 2)}]
    incr offset
}
puts "pins: clocks and resets at y [format %.1f $trunk_y] um"

# Ring inputs and the top's own scan inputs go south of u_part0, near the
# ring's top node, clear of the partition's 5 um halo
lassign [inst_box [dict get $partitions 0]] - part0_bottom - -
edge_group [concat ring_in ring_shift ring_update [bus_bits scan_in 4]] west 12.0 [expr {$part0_bottom - 5.0}]

# East edge: the trigger-primitive word at mid-height, the readout port to
# the south and the ring and scan outputs to the north
set middle [expr {$die_y1 / 2.0}]
edge_group [concat [bus_bits tp_word 39] tp_valid] east [expr {$middle - 150.0}] [expr {$middle + 150.0}]
edge_group [concat [bus_bits rd_data 31] rd_valid rd_ready [bus_bits l0_bcid 11] l0_valid l0_ready] east \
    [expr {$middle - 700.0}] [expr {$middle - 300.0}]
edge_group [concat ring_out ring_busy [bus_bits scan_out 24]] east [expr {$middle + 300.0}] [expr {$middle + 600.0}]

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}
