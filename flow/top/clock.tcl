# Clock plan of the top

set ::clock_tree_built 1
source $::env(TPG_SDC_FILE)
source [file join [file dirname [info script]] clock_balance.tcl]
estimate_parasitics -placement
set block [ord::get_db_block]
partition_latency
lassign [clock_tree_nets] leaves mixed
puts "Clock: [llength $leaves] leaf nets and [llength $mixed] mixed nets in the clk_core register tree"

# Move the registers of mixed nets onto the nearest leaf
# A buffer of their own would have to reach registers several hundred um apart (run T8: 850 um of met1 and met2).
set moved 0
foreach net $mixed {
    foreach term [$net getITerms] {
        if {![is_register_clock $term]} {
            continue
        }
        lassign [[$term getInst] getLocation] x y
        set leaf [nearest_leaf $leaves $x $y]
        $term disconnect
        $term connect [lindex $leaf 0]
        incr moved
    }
}
puts "Clock: $moved registers moved from mixed nets onto their nearest leaf"

# Give each SRAM's read port and its read capture registers a leaf of their own
# The capture registers sit beside the dout1 pins, away from the leaves the tree builder made (run T8: 493 ps of
# clock slew at tt). The new leaf buffer goes between them and hangs on the net ahead of the nearest leaf.
set register_leaves $leaves
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set registers {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set net [[$inst findITerm "dout1\[$bit\]"] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach cell [read_capture_cells $net 0] {
            if {[[$cell getMaster] isSequential]} {
                lappend registers $cell
            }
        }
    }
    if {![llength $registers]} {
        utl::error FLW 955 "No read capture registers found at [$inst getName]"
    }
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign [$register getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    set name "clock_read_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # The net takes a name of its own: a net and a cell of one name broke the netlist's and the SPEF's reading (run T12)
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach register $registers {
        set term [$register findITerm CLK]
        $term disconnect
        $term connect $net
    }
    set read_clock [$inst findITerm clk1]
    $read_clock connect $net
    set ::sram_clock_pins [lsearch -all -inline -not -exact $::sram_clock_pins $read_clock]
    [$buffer findITerm A] connect [net_ahead_of [lindex [nearest_leaf $register_leaves $x $y] 0]]
    lappend leaves [list $net $x $y]
    puts [format "Clock: %s/clk1 and %d read capture registers on %s" [$inst getName] [llength $registers] $name]
}
global_connect

# Hang each remaining SRAM clock pin on the nearest leaf that has no SRAM yet
set free_leaves $register_leaves
foreach pin $::sram_clock_pins {
    lassign [$pin getAvgXY] found x y
    set leaf [nearest_leaf $free_leaves $x $y]
    if {$leaf eq ""} {
        utl::error FLW 953 "No register leaf left for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    $pin connect [lindex $leaf 0]
    set free_leaves [lsearch -all -inline -not -exact $free_leaves $leaf]
    puts [format "Clock: %s/%s on %s" [[$pin getInst] getName] [[$pin getMTerm] getName] [[lindex $leaf 0] getName]]
}

# Hang each spare flop on the nearest leaf
foreach pin $::spare_clock_pins {
    lassign [[$pin getInst] getLocation] x y
    $pin connect [lindex [nearest_leaf $register_leaves $x $y] 0]
}
puts "Clock: [llength $::spare_clock_pins] spare flops on their nearest leaf"

# Move a cell to the middle of some points, x and y in database units, where it stands more than limit um from it
# Returns the distance moved in um, or 0 where the cell stays.
proc move_to_middle {inst points limit} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$distance <= $limit} {
        return 0
    }
    $inst setLocation $x $y
    return $distance
}

# Place each clock gate among its registers
# The placer left the ring node's shadow gate in the logic channel, 1.7 mm west of its eleven registers in the east
# strip, and hung there, the gated clock ran that far to the gate's clock buffer among the registers, which came out
# 0.76 ns after the latest other top flop at ss (run T47a's tree, 6.03 against 5.28 ns). A gate more than 100 um from
# the middle of its registers moves there before it is hung; its enable comes from a register of the gate's own clock
# and has the whole cycle for the way. The legalization below takes it from there.
foreach pin $::gate_clock_pins {
    set gate [$pin getInst]
    set points {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[is_register_clock $term]} {
            lappend points [[$term getInst] getLocation]
        }
    }
    if {![llength $points]} {
        utl::error FLW 987 "clock gate [$gate getName] drives no register"
    }
    set distance [move_to_middle $gate $points 100]
    if {$distance > 0} {
        puts [format "Clock: %s moved %.0f um to the middle of its %d registers" [$gate getName] $distance [llength $points]]
    }
}

# Hang each clock gate on the net ahead of the nearest leaf buffer
# The gate then stands in for a leaf buffer, and its registers are padded like a leaf below.
foreach pin $::gate_clock_pins {
    lassign [$pin getAvgXY] found x y
    set leaf [nearest_leaf $register_leaves $x $y]
    set upper [net_ahead_of [lindex $leaf 0]]
    $pin connect $upper
    puts [format "Clock: %s on %s, ahead of the leaf %s" [[$pin getInst] getName] [$upper getName] [[lindex $leaf 0] getName]]
}

# Drive the gated registers with the strongest gate
# The gate stands in for a leaf buffer, and sdlclkp_2 gave its eleven registers 216 ps of clock slew at tt (run T7).
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    }
}

# Drive each gate's registers through a clock buffer placed among them
# Even sdlclkp_4 left the ring node's eleven shadow registers at 141.6 ps of clock slew at tt (run R5), within 6% of
# the 150 ps limit. The buffer takes their load and wire, and the gate then drives one short net.
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set registers {}
    foreach term [$gated getITerms] {
        if {[is_register_clock $term]} {
            lappend registers $term
        }
    }
    if {[llength $registers] < 2} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach term $registers {
        lassign [[$term getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    # Use clkbuf_16 above 16 registers: clkbuf_8 left the scanner entries' 27 registers at 211 ps of clock slew at tt
    # (trial T27).
    set name "clock_gated_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set master [expr {[llength $registers] > 16 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach term $registers {
        $term disconnect
        $term connect $net
    }
    [$buffer findITerm A] connect $gated
    puts [format "Clock: %d registers of %s behind %s" [llength $registers] [$inst getName] $name]
}

# Place each tree buffer ahead of the leaves among its loads
# The tree builder places its buffers on the points of its H-tree, which the SRAM block and the legalization push
# away from the leaves they drive, up to the crossing of the SRAM block's channels 800 um from leaves in the east
# strip. Such a net's many pins then sit at the far end of a long wire, with more than 1 ns of slew at ss, and its
# leaves come out the tree's latest, so that every other leaf is padded up to them. A buffer of the tree more than
# 200 um from the middle of its loads moves there, so that its many-pin net stays short and the long way lies on the
# net ahead of it, which has only the tree's few buffers as loads. The legalization below takes it from there.
set upper_nets {}
foreach leaf $register_leaves {
    set upper [net_ahead_of [lindex $leaf 0]]
    if {$upper ni $upper_nets} {
        lappend upper_nets $upper
    }
}
set moved_buffers 0
if {!$::env(TPG_TREE_BUFFER_MOVE)} {
    set upper_nets {}
}
foreach net $upper_nets {
    set buffer [[driver_of $net] getInst]
    if {![string match clkbuf_* [$buffer getName]]} {
        continue
    }
    set points {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lassign [$term getAvgXY] found x y
            lappend points [list $x $y]
        }
    }
    if {![llength $points]} {
        utl::error FLW 988 "clock buffer [$buffer getName] drives no load"
    }
    set distance [move_to_middle $buffer $points 200]
    if {$distance > 0} {
        incr moved_buffers
        puts [format "Clock: %s moved %.0f um to the middle of its %d loads" [$buffer getName] $distance [llength $points]]
    }
}
puts "Clock: $moved_buffers tree buffers ahead of the leaves moved among their loads"
global_connect
estimate_parasitics -placement

# Pad early leaves and gates up to the latest leaf
set leaf_target 0
foreach leaf $leaves {
    set leaf_target [expr {max($leaf_target, [register_arrival [lindex $leaf 0]])}]
}
pad_leaves_and_gates $leaves $leaf_target 0.0
estimate_parasitics -placement

set trunk_points {}
foreach pin {clock_trunk/A clock_hub/A clock_spine_low/A clock_spine_high/A clock_top_root/A u_part0/clk_core u_part3/clk_core} {
    lappend trunk_points [format "%s %.3f" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
puts "Clock: trunk arrivals at ss_100C_1v60 (ns): [join $trunk_points {, }]"
set groups [clock_groups]
print_groups "before group padding" $groups
set ::clock_target [clock_target $groups]
puts [format "Clock: target arrival %.3f ns at ss_100C_1v60" $::clock_target]

# Pad a group up to the target, one delay cell at a time ahead of its driver, measuring after each
# The delay cells' own delay depends on their load, so each step is measured and not taken from a table.
proc group_middle {name} {
    lassign [dict get [clock_groups] $name] early late
    return [expr {($early + $late) / 2}]
}
proc pad_group {name driver_pin} {
    set cells 0
    set start [group_middle $name]
    set middle $start
    while {$::clock_target - $middle > 0.1 && $cells < 8} {
        set amount [expr {$::clock_target - $middle}]
        if {$amount > 0.9} {
            set cell sky130_fd_sc_hd__clkdlybuf4s50_2
        } elseif {$amount > 0.45} {
            set cell sky130_fd_sc_hd__clkdlybuf4s25_2
        } else {
            set cell sky130_fd_sc_hd__clkbuf_2
        }
        insert_buffer -buffer_cell $cell -load_pins $driver_pin -location [pin_location $driver_pin] -buffer_name "clock_pad_[regsub -all {[^A-Za-z0-9]+} $name _]_$cells"
        incr cells
        estimate_parasitics -placement
        set middle [group_middle $name]
    }
    puts [format "Clock: %s from %.3f to %.3f ns with %d delay cells" $name $start $middle $cells]
}

# Register tree first, since the SRAM pins hang on its leaves
pad_group top_flops [get_pins clock_top_root/A]

# Each partition and SRAM pin behind a clock buffer of its own
# A group less than 0.2 ns early is left to the balance at global route, since the buffer alone adds about 0.25 ns.
dict for {name entry} $groups {
    if {$name eq "top_flops"} {
        continue
    }
    if {$::clock_target - [group_middle $name] <= 0.2} {
        continue
    }
    set input [group_input $name [lindex $entry 2]]
    estimate_parasitics -placement
    pad_group $name $input
}

estimate_parasitics -placement
print_groups "after padding" [clock_groups]
mark_clock_nets

# Repair setup and hold against the padded tree
repair_timing_helper
detailed_placement
global_connect
