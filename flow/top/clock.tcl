# Clock plan of the top

set ::clock_tree_built 1
source $::env(TPG_SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

# Read the partition's internal clk_core latency from its slow view
# The earliest and latest flops of a partition lie this far behind its clk_core pin.
proc partition_latency {view} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?clk_core"?\s*\)} $text found]} {
        utl::error FLW 951 "No clk_core pin in $view"
    }
    set start [lindex $found 0]
    set latency {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value]} {
            utl::error FLW 952 "No ${kind}_clock_tree_path of clk_core in $view"
        }
        lappend latency $value
    }
    return $latency
}
set partition_view ""
foreach view $::env(SLOW_LIB_FILES) {
    if {[string match *tpg_partition* [file tail $view]]} {
        set partition_view $view
    }
}
lassign [partition_latency $partition_view] ::partition_early ::partition_late
puts [format "Clock: partition flops %.3f to %.3f ns behind the partition's clk_core pin (%s)" \
    $::partition_early $::partition_late [file tail $partition_view]]

proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
# Leaf nets of the clk_core register tree, by the position of their buffer
# A net that drives clock buffers as well as registers is no leaf, since padding it would delay its branches too.
proc on_clk_core {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk_core"} {
            return 1
        }
    }
    return 0
}
set leaves {}
set mixed {}
foreach net [$block getNets] {
    set driver ""
    set flops 0
    set buffers 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[$master isSequential] && [[$term getMTerm] getName] eq "CLK"} {
            incr flops
        } elseif {[string match *clk*buf* [$master getName]]} {
            incr buffers
        }
    }
    if {$driver eq "" || $flops == 0 || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    if {![on_clk_core [get_pins "[[$driver getInst] getName]/X"]]} {
        continue
    }
    if {$buffers > 0} {
        lappend mixed $net
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
}
puts "Clock: [llength $leaves] leaf nets in the clk_core register tree"
set all_leaves $leaves

# Hang each SRAM clock pin on the nearest leaf that has no SRAM yet
foreach pin $::sram_clock_pins {
    lassign [$pin getAvgXY] found px py
    set best -1
    set best_distance 0
    set index 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 953 "No register leaf left for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    set net [lindex $leaves $best 0]
    $pin connect $net
    set leaves [lreplace $leaves $best $best]
    puts [format "Clock: %s/%s on %s, %.0f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Hang each clock gate on the net ahead of the nearest leaf buffer
# The gate then stands in for a leaf buffer, so its registers see about the leaf level.
foreach pin $::gate_clock_pins {
    lassign [$pin getAvgXY] found px py
    set best ""
    set best_distance 0
    foreach leaf $all_leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    foreach term [$best getITerms] {
        if {[$term isOutputSignal]} {
            set upper [[[$term getInst] findITerm A] getNet]
        }
    }
    $pin connect $upper
    puts [format "Clock: %s on %s, ahead of the leaf %s" [[$pin getInst] getName] [$upper getName] [$best getName]]
}

# Drive the gated registers with the strongest gate
# The gate stands in for a leaf buffer, and sdlclkp_2 gave its eleven registers 216 ps of clock slew at tt (run T7).
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    }
}
estimate_parasitics -placement

# Pad early leaves up to the latest leaf
# Delay cells go ahead of each leaf buffer, picked by their slow-corner delay into a clock buffer's input.
proc leaf_arrival {net} {
    set total 0
    set count 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || ![[[$term getInst] getMaster] isSequential] || [[$term getMTerm] getName] ne "CLK"} {
            continue
        }
        set total [expr {$total + [get_property [get_pins "[[$term getInst] getName]/CLK"] arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0}]
}
set leaf_target 0
set leaf_arrivals {}
foreach leaf $all_leaves {
    set net [lindex $leaf 0]
    set arrival [leaf_arrival $net]
    if {$arrival == 0} {
        continue
    }
    dict set leaf_arrivals [$net getName] $arrival
    set leaf_target [expr {max($leaf_target, $arrival)}]
}
set steps {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.91
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.45
    sky130_fd_sc_hd__clkbuf_1 0.27
}
set padded 0
set pad_cells 0
proc pad_pins {pins name amount} {
    upvar steps steps
    set count 0
    dict for {cell delay} $steps {
        while {$amount > $delay - 0.14} {
            insert_buffer -buffer_cell $cell -load_pins $pins -location [pin_location [lindex $pins 0]] \
                -buffer_name "clock_pad_${name}_$count"
            set amount [expr {$amount - $delay}]
            incr count
        }
    }
    return $count
}
foreach leaf $all_leaves {
    set net [lindex $leaf 0]
    if {![dict exists $leaf_arrivals [$net getName]]} {
        continue
    }
    set amount [expr {$leaf_target - [dict get $leaf_arrivals [$net getName]]}]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set leaf_input [get_pins "[[$term getInst] getName]/A"]
        }
    }
    set count [pad_pins $leaf_input [$net getName] $amount]
    if {$count} {
        incr padded
        incr pad_cells $count
    }
}

# Registers on nets that also drive clock buffers get a clock buffer and delay cells of their own
foreach net $mixed {
    set pins {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [[[$term getInst] getMaster] isSequential] && [[$term getMTerm] getName] eq "CLK"} {
            lappend pins [get_pins "[[$term getInst] getName]/CLK"]
        }
    }
    set amount [expr {$leaf_target - [leaf_arrival $net]}]
    if {$amount < 0.18} {
        continue
    }
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pins -location [pin_location [lindex $pins 0]] \
        -buffer_name "clock_pad_[$net getName]_registers"]
    set count [pad_pins [get_pins "[get_full_name $driver]/A"] "[$net getName]_registers" [expr {$amount - 0.32}]]
    puts [format "Clock: %d registers on the branch net %s padded by %.3f ns with a clkbuf_4 and %d delay cells" \
        [llength $pins] [$net getName] $amount $count]
}
puts [format "Clock: %d of %d leaves padded up to %.3f ns with %d delay cells" $padded [llength $all_leaves] $leaf_target $pad_cells]
estimate_parasitics -placement
set spread {}
foreach leaf $all_leaves {
    set net [lindex $leaf 0]
    if {[dict exists $leaf_arrivals [$net getName]]} {
        lappend spread [list [leaf_arrival $net] [$net getName] [format %.3f [dict get $leaf_arrivals [$net getName]]]]
    }
}
set spread [lsort -real -index 0 $spread]
foreach item [concat [lrange $spread 0 2] [lrange $spread end-4 end]] {
    puts [format "Clock:   leaf %s at %.3f ns, %s ns before padding" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
}
estimate_parasitics -placement

# Sink groups at the slow corner: earliest and latest arrival of each
proc clock_groups {} {
    set groups {}
    foreach part {u_part0 u_part1 u_part2 u_part3} {
        set pin [get_pins $part/clk_core]
        set arrival [get_property $pin arrival_max_rise]
        dict set groups $part [list [expr {$arrival + $::partition_early}] [expr {$arrival + $::partition_late}] $pin]
    }
    foreach term $::sram_clock_pins {
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        dict set groups [get_full_name $pin] [list $arrival $arrival $pin]
    }
    set early ""
    set late ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match *dlclkp* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/CLK"]
        if {![on_clk_core $pin]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$early eq "" || $arrival < $early} {
            set early $arrival
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
        }
    }
    dict set groups top_flops [list $early $late ""]
    return $groups
}
proc print_groups {title groups} {
    puts "Clock: $title, clk_core arrival at ss_100C_1v60 (ns)"
    puts [format "Clock:   %-40s %7s %7s %7s" group early late middle]
    dict for {name entry} $groups {
        lassign $entry early late
        puts [format "Clock:   %-40s %7.3f %7.3f %7.3f" $name $early $late [expr {($early + $late) / 2}]]
    }
}
set trunk_points {}
foreach pin {clock_trunk/A clock_hub/A clock_spine_low/A clock_spine_high/A clock_top_root/A u_part0/clk_core u_part3/clk_core} {
    lappend trunk_points [format "%s %.3f" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
puts "Clock: trunk arrivals at ss_100C_1v60 (ns): [join $trunk_points {, }]"
set groups [clock_groups]
print_groups "before padding" $groups

# Target: the middle of the later of the partitions and the top flops
set ::clock_target 0
dict for {name entry} $groups {
    lassign $entry early late
    if {[string match u_part* $name] || $name eq "top_flops"} {
        set ::clock_target [expr {max($::clock_target, ($early + $late) / 2)}]
    }
}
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
dict for {name entry} $groups {
    if {$name eq "top_flops"} {
        continue
    }
    if {$::clock_target - [group_middle $name] <= 0.1} {
        continue
    }
    set pin [lindex $entry 2]
    set own [regsub -all {[^A-Za-z0-9]+} $name _]
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pin -location [pin_location $pin] \
        -buffer_name "clock_pad_${own}_driver"]
    estimate_parasitics -placement
    pad_group $name [get_pins "[get_full_name $driver]/A"]
}

estimate_parasitics -placement
print_groups "after padding" [clock_groups]

# Repair setup and hold against the padded tree
repair_timing_helper
detailed_placement
global_connect
