# Clock balance procedures of the top

# Read the partition's internal clk_core latency from its slow view
# The earliest and latest flops of a partition lie this far behind its clk_core pin.
proc partition_latency {} {
    set view ""
    foreach file $::env(SLOW_LIB_FILES) {
        if {[string match *tpg_partition* [file tail $file]]} {
            set view $file
        }
    }
    if {$view eq ""} {
        utl::error FLW 954 "No partition view in SLOW_LIB_FILES"
    }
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
    lassign $latency ::partition_early ::partition_late
    puts [format "Clock: partition flops %.3f to %.3f ns behind the partition's clk_core pin (%s)" \
        $::partition_early $::partition_late [file tail $view]]
}

proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc on_clk_core {pin} {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk_core"} {
            return 1
        }
    }
    return 0
}

proc is_register_clock {term} {
    set master [[$term getInst] getMaster]
    return [expr {![$term isOutputSignal] && [$master isSequential] && ![string match *dlclkp* [$master getName]] \
        && [[$term getMTerm] getName] eq "CLK"}]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# Registers that capture an SRAM read net, with the buffers ahead of them
proc read_capture_cells {net depth} {
    set cells {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            if {[[$term getMTerm] getName] eq "D"} {
                lappend cells $inst
            }
        } elseif {$depth < 4 && [regexp {__(buf|clkbuf)_} [$master getName]]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                lappend cells $inst {*}[read_capture_cells [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $cells
}

# Find the nets of the clk_core register tree
# A leaf is a net from a clock buffer to registers only. A net that drives clock buffers as well as registers is
# mixed, since padding it would delay its branches too.
proc clock_tree_nets {} {
    set leaves {}
    set mixed {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set flops 0
        set buffers 0
        foreach term [$net getITerms] {
            if {[is_register_clock $term]} {
                incr flops
            } elseif {![$term isOutputSignal] && [string match *clk*buf* [[[$term getInst] getMaster] getName]]} {
                incr buffers
            }
        }
        if {$flops == 0 || ![on_clk_core [get_pins "[[$driver getInst] getName]/X"]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        if {$buffers > 0} {
            lappend mixed $net
        } else {
            lappend leaves [list $net $x $y]
        }
    }
    return [list $leaves $mixed]
}

proc nearest_leaf {leaves x y} {
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# Net ahead of a leaf buffer, skipping the delay cells already padded in front of it
proc net_ahead_of {leaf_net} {
    set driver [driver_of $leaf_net]
    set upper [[[$driver getInst] findITerm A] getNet]
    while {[string match clock_pad_* [[[driver_of $upper] getInst] getName]]} {
        set upper [[[[driver_of $upper] getInst] findITerm A] getNet]
    }
    return $upper
}

# Mean arrival of the registers on a net at the slow corner
proc register_arrival {net} {
    set total 0
    set count 0
    foreach term [$net getITerms] {
        if {![is_register_clock $term]} {
            continue
        }
        set total [expr {$total + [get_property [get_pins "[[$term getInst] getName]/CLK"] arrival_max_rise]}]
        incr count
    }
    return [expr {$count ? $total / $count : 0}]
}

# Insert delay cells ahead of a pin by their slow-corner delay into a clock buffer's input
proc pad_pin {pin name amount} {
    set steps {
        sky130_fd_sc_hd__clkdlybuf4s50_1 0.91
        sky130_fd_sc_hd__clkdlybuf4s25_1 0.58
        sky130_fd_sc_hd__clkdlybuf4s15_1 0.45
        sky130_fd_sc_hd__clkbuf_1 0.27
    }
    set count 0
    dict for {cell delay} $steps {
        while {$amount > $delay - 0.14} {
            insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
                -buffer_name "clock_pad_${name}_$count"
            set amount [expr {$amount - $delay}]
            incr count
        }
    }
    return $count
}

# Registers behind each clk_core clock gate and its buffer, by the gate's clock pin
proc gate_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [get_pins "[$inst getName]/CLK"]
        if {![on_clk_core $clock]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        set buffer [[ord::get_db_block] findInst "clock_gated_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
        if {$buffer ne "NULL"} {
            set net [[$buffer findITerm X] getNet]
        }
        dict set groups [$inst getName] [list $clock $net]
    }
    return $groups
}

# Pad every leaf and every gate's registers up to a target arrival
proc pad_leaves_and_gates {leaves target tolerance} {
    set padded 0
    set cells 0
    foreach leaf $leaves {
        set net [lindex $leaf 0]
        set arrival [register_arrival $net]
        if {$arrival == 0 || $target - $arrival < $tolerance} {
            continue
        }
        set input [get_pins "[[[driver_of $net] getInst] getName]/A"]
        set count [pad_pin $input [$net getName] [expr {$target - $arrival}]]
        if {$count} {
            incr padded
            incr cells $count
        }
    }
    dict for {gate entry} [gate_groups] {
        lassign $entry clock net
        set arrival [register_arrival $net]
        if {$arrival == 0 || $target - $arrival < $tolerance} {
            continue
        }
        set count [pad_pin $clock [regsub -all {[^A-Za-z0-9]+} $gate _] [expr {$target - $arrival}]]
        puts [format "Clock: gate %s registers at %.3f ns, padded with %d delay cells" $gate $arrival $count]
        incr cells $count
    }
    puts [format "Clock: %d of %d leaves padded up to %.3f ns, %d delay cells in all" $padded [llength $leaves] $target $cells]
}

# Sink groups at the slow corner: earliest and latest arrival of each
proc clock_groups {} {
    set groups {}
    foreach part {u_part0 u_part1 u_part2 u_part3} {
        set pin [get_pins $part/clk_core]
        set arrival [get_property $pin arrival_max_rise]
        dict set groups $part [list [expr {$arrival + $::partition_early}] [expr {$arrival + $::partition_late}] $pin]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            continue
        }
        foreach name {clk0 clk1} {
            set pin [get_pins "[$inst getName]/$name"]
            set arrival [get_property $pin arrival_max_rise]
            dict set groups [get_full_name $pin] [list $arrival $arrival $pin]
        }
    }
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match *dlclkp* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/CLK"]
        if {[on_clk_core $pin]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    dict set groups top_flops [list [lindex $arrivals 0] [lindex $arrivals end] ""]
    return $groups
}

proc print_groups {title groups} {
    puts "Clock: $title, clk_core arrival at ss_100C_1v60 (ns)"
    puts [format "Clock:   %-40s %7s %7s %7s" group early late middle]
    set early_all ""
    set late_all ""
    dict for {name entry} $groups {
        lassign $entry early late
        puts [format "Clock:   %-40s %7.3f %7.3f %7.3f" $name $early $late [expr {($early + $late) / 2}]]
        if {$early_all eq "" || $early < $early_all} {
            set early_all $early
        }
        if {$late_all eq "" || $late > $late_all} {
            set late_all $late
        }
    }
    puts [format "Clock:   %-40s %7.3f %7.3f spread %.3f" "all sinks" $early_all $late_all [expr {$late_all - $early_all}]]
}

# Target: the middle of the later of the partitions and the top flops
proc clock_target {groups} {
    set target 0
    dict for {name entry} $groups {
        lassign $entry early late
        if {[string match u_part* $name] || $name eq "top_flops"} {
            set target [expr {max($target, ($early + $late) / 2)}]
        }
    }
    return $target
}

# Input of the clock buffer of a partition or SRAM pin group, inserted where the pin has none of its own
# insert_buffer appends a number to the name it is given.
proc group_input {name pin} {
    set own [regsub -all {[^A-Za-z0-9]+} $name _]
    set driver [[driver_of [[sta::sta_to_db_pin $pin] getNet]] getInst]
    if {[string match "clock_pad_${own}_driver*" [$driver getName]]} {
        return [get_pins "[$driver getName]/A"]
    }
    set driver [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pin -location [pin_location $pin] \
        -buffer_name "clock_pad_${own}_driver"]
    return [get_pins "[get_full_name $driver]/A"]
}

# Mark every net driven by a clock cell as a clock net, so that the router keeps it on the clock layers
proc mark_clock_nets {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {__(clkbuf|clkdlybuf4s|clkinv|sdlclkp|dlclkp)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] ne "CLOCK"} {
                [$term getNet] setSigType CLOCK
                incr count
            }
        }
    }
    puts "Clock: $count more nets marked as clock nets"
}

# Leaf arrivals at the slow corner: a histogram by 0.1 ns and the earliest and latest leaves
proc print_leaves {title leaves} {
    set arrivals {}
    foreach leaf $leaves {
        set arrival [register_arrival [lindex $leaf 0]]
        if {$arrival > 0} {
            lappend arrivals [list $arrival [[lindex $leaf 0] getName] [lindex $leaf 1] [lindex $leaf 2]]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set bins {}
    foreach entry $arrivals {
        dict incr bins [format "%.1f" [expr {floor([lindex $entry 0] * 10) / 10.0}]]
    }
    puts "Clock: $title, [llength $arrivals] leaves by mean register arrival at ss_100C_1v60 (ns)"
    dict for {bin count} $bins {
        puts [format "Clock:   from %s ns %5d" $bin $count]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-4 end]] {
        lassign $entry arrival name x y
        puts [format "Clock:   %-44s %.3f at (%.0f, %.0f)" $name $arrival [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Give every clk_ring register more than limit um (Manhattan) from its leaf buffer a clock buffer of its own, on the
# ring tree and on the ring node's gated shift clock
# The ring tree is small, and in run T21 one of its leaf buffers beside the ring reset synchronizer at the west edge
# also drove u_core_reset_ring.stage1 in the logic channel, 740 um away: 260.79 ps of clock slew at tt.
proc buffer_far_ring_registers {limit {buffer_prefix clock_ring_far_buffer} {net_prefix clock_ring_far}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match *clk_ring_top* [$net getName]] && ![string match *u_ring_node.shift_clk* [$net getName]]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach term [$net getITerms] {
            if {![is_register_clock $term]} {
                continue
            }
            lassign [[$term getInst] getLocation] x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
            if {$distance <= $limit} {
                continue
            }
            set pin [get_pins "[[$term getInst] getName]/CLK"]
            incr count
            # insert_buffer appends a number to the names that it is given
            set cell [get_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pin \
                -location [pin_location $pin] -buffer_name "${buffer_prefix}_$count" -net_name "${net_prefix}_$count"]]
            puts [format "Clock: %s %.0f um from its ring leaf buffer on %s, given %s" \
                [[$term getInst] getName] $distance [$net getName] $cell]
        }
    }
    puts "Clock: $count clk_ring registers given a clock buffer of their own"
}

# Give every clk_core register far from its leaf buffer a clock buffer of its own, beside the register
proc buffer_far_registers {limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    lassign [clock_tree_nets] leaves mixed
    foreach leaf $leaves {
        set net [lindex $leaf 0]
        lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
        foreach term [$net getITerms] {
            if {![is_register_clock $term]} {
                continue
            }
            lassign [[$term getInst] getLocation] x y
            set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
            if {$distance <= $limit} {
                continue
            }
            set pin [get_pins "[[$term getInst] getName]/CLK"]
            incr count
            set buffer [get_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pin \
                -location [pin_location $pin] -buffer_name "clock_far_buffer_$count" -net_name "clock_far_$count"]]
            # Hang the new buffer beside the leaf's buffer, on the net ahead of the leaf's delay cells, so that its
            # own net is padded up to the target like any other leaf. Behind the leaf buffer, a spare flop came out
            # 0.6 ns after the other leaves, since the leaf was padded already (run T40: 6.051 ns at ss, the
            # latest clock pin of clk_core).
            set input [[[ord::get_db_block] findInst $buffer] findITerm A]
            $input disconnect
            $input connect [net_ahead_of $net]
            puts [format "Clock: %s %.0f um from its leaf buffer on %s, given clock_far_buffer_%d" \
                [[$term getInst] getName] $distance [$net getName] $count]
        }
    }
    puts "Clock: $count registers given a clock buffer of their own"
}
