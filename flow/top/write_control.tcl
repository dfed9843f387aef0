# Hit word registers

# Place each register that takes a partition's hit word beside the partition pin, with any buffer ahead of it
# The room check stays in the east strip with the pointers that the scanners read, so the word crosses the SRAM block in
# the cycle after these registers. Taken straight from the pin, the crossing and the check used 9.9 ns of the cycle,
# even with the word registers moved to the check (run T18c), and holding the write control beside the partition
# moved the crossing to the pointer paths into the scanners and overflowed the write channel (runs T18 and T18b).
proc place_hit_registers {block} {
    set dbu [$block getDbUnitsPerMicron]
    foreach fifo {0 1 2 3} {
        set partition [$block findInst u_part$fifo]
        set moved 0
        foreach iterm [$partition getITerms] {
            if {![string match hit_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set x [expr {[[$partition getBBox] xMax] + 10 * $dbu}]
            set cells [read_capture_cells [$iterm getNet] 0]
            # Take the reset gate ahead of hit_valid_pin too
            foreach load [[$iterm getNet] getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} {
                    continue
                }
                foreach output [$gate getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set registers [read_capture_cells [$output getNet] 0]
                        if {[llength $registers]} {
                            lappend cells $gate {*}$registers
                        }
                    }
                }
            }
            foreach cell [lsort -unique $cells] {
                $cell setLocation $x $y
                incr moved
            }
        }
        # Expect a register for every bit the write control reads: hit_data[0] is constant in the partition, and bits
        # 30:29 are not read, because the write control writes the partition number into hit words and the high bits
        # of the crossing count into markers
        if {$moved < 29} {
            utl::error FLW 973 "hit registers: $moved registers and buffers found behind the hit pins of u_part$fifo"
        }
        puts "Hit registers: $moved registers and buffers moved beside the hit pins of u_part$fifo"
    }
}

# The gates of the input cones of the registers' D pins
# The walk goes back through gates and stops at registers, macros, port buffers and broadcast nets of more than 40 pins.
proc input_cone_gates {registers} {
    set seen [dict create]
    set gates {}
    set open {}
    foreach inst $registers {
        lappend open [[$inst findITerm D] getNet]
    }
    while {[llength $open]} {
        set net [lindex $open 0]
        set open [lrange $open 1 end]
        if {$net eq "NULL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set gate [$term getInst]
            set master [$gate getMaster]
            if {[dict exists $seen [$gate getName]] || [$master isBlock] || [$master isSequential]} {
                continue
            }
            dict set seen [$gate getName] 1
            # A port's buffer stays at its port, and the walk ends there
            set at_port 0
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
                    set at_port 1
                }
            }
            if {$at_port} {
                continue
            }
            lappend gates $gate
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend open [$input getNet]
                }
            }
        }
    }
    return $gates
}

# Place each write control's decision beside its room check
# The room check, the pointers and the write address sit in the east strip beside the scanners. The placer left
# FIFO 2's in_loss, accepting and one write_bank register in the logic channel beside the hit registers, with the
# gates that combine them, so that the hit word went east to the check, west to those gates, east to the pointer
# bits and west again to write_bank: four crossings of the SRAM block and -1.64 ns at global route (run T40), against
# one crossing in FIFO 0 and 1. Moving only what lay west of the block left a gate of FIFO 1 in the write channel
# between the SRAM rows, 1,000 um from its check (trial T42). So every state register of a write control, and every
# gate of their input cones, that lies outside the east strip moves to the middle of the room registers; the hit
# word then crosses the block once.
proc place_write_decisions {block} {
    set east ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_fifo* [$inst getName]]} {
            set x [[$inst getBBox] xMax]
            if {$east eq "" || $x > $east} {
                set east $x
            }
        }
    }
    if {$east eq ""} {
        utl::error FLW 977 "write decisions: no SRAM found"
    }
    foreach fifo {0 1 2 3} {
        set prefix u_fifo${fifo}_write
        set room {}
        set states {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match $prefix.* $name] || ![[$inst getMaster] isSequential]} {
                continue
            }
            if {[string match $prefix.room* $name]} {
                lappend room $inst
            }
            foreach state {room write_pointer write_bank in_loss accepting} {
                if {[string match $prefix.$state* $name]} {
                    lappend states $inst
                }
            }
        }
        if {[llength $room] != 11} {
            utl::error FLW 978 "write decisions: [llength $room] room registers found in $prefix, expected 11"
        }
        set sum_x 0
        set sum_y 0
        foreach inst $room {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / 11}]
        set y [expr {$sum_y / 11}]
        set moved_registers 0
        set moved_gates 0
        foreach inst $states {
            lassign [$inst getLocation] ix iy
            if {$ix < $east} {
                $inst setLocation $x $y
                incr moved_registers
            }
        }
        set gates [input_cone_gates $states]
        foreach gate $gates {
            lassign [$gate getLocation] gx gy
            if {$gx < $east} {
                $gate setLocation $x $y
                incr moved_gates
            }
        }
        puts "Write decisions: $moved_registers registers and $moved_gates of [llength $gates] gates of $prefix moved\
            beside its room check"
    }
}

# Move every register of a top clock gate that lies more than limit um from the middle of the gate's registers to
# that middle (the median in x and in y, so that one far register does not move the middle)
proc place_gated_banks {block limit} {
    set dbu [$block getDbUnitsPerMicron]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set registers {}
        foreach term [$net getITerms] {
            set register [$term getInst]
            if {![$term isOutputSignal] && [[$register getMaster] isSequential] \
                    && ![string match *dlclkp* [[$register getMaster] getName]]} {
                lappend registers $register
            }
        }
        if {[llength $registers] < 3} {
            continue
        }
        incr gates
        set xs {}
        set ys {}
        foreach register $registers {
            lassign [$register getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set middle [expr {[llength $registers] / 2}]
        set x [lindex [lsort -integer $xs] $middle]
        set y [lindex [lsort -integer $ys] $middle]
        set moved 0
        foreach register $registers {
            lassign [$register getLocation] rx ry
            set distance [expr {(abs($rx - $x) + abs($ry - $y)) / double($dbu)}]
            if {$distance > $limit} {
                puts [format "Gated banks: %s %.0f um from the middle of the registers of %s, moved there" \
                    [$register getName] $distance [$inst getName]]
                $register setLocation $x $y
                incr moved
            }
        }
        puts [format "Gated banks: %s, %d registers, %d moved" [$inst getName] [llength $registers] $moved]
    }
    if {!$gates} {
        utl::error FLW 979 "gated banks: no clock gate with registers found"
    }
}

# Place the trigger-primitive output registers at their pins, and the second merge level beside the first
# The first merge level's registers sit in the logic channel beside the partitions, and the tp_word pins on the east
# edge at mid-height. The placer left some tp_word registers in the logic channel and others at the east edge, and
# split the merge gates that they share between both, so that the path from the first level crossed the SRAM block
# three times in one cycle (-0.64 ns at global route in run T44d, placement parasitics). So each output register
# moves beside its pin, which leaves it 6.9 ns of the cycle after the output budget for the pin, and every gate of the
# registers' input cones moves to the middle of the first level's registers: the merged word then crosses the block
# once, with the whole cycle for it.
proc place_tree_output {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set outputs {}
    set level1 {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        if {[string match u_tree.tp_word* $name] || [string match u_tree.tp_valid* $name]} {
            lappend outputs $inst
        } elseif {[string match u_tree.level1_* $name]} {
            lappend level1 $inst
        }
    }
    if {[llength $outputs] != 41 || [llength $level1] != 48} {
        utl::error FLW 985 "tree output: [llength $outputs] output and [llength $level1] first-level registers found,\
            expected 41 and 48"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $level1 {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle_x [expr {$sum_x / [llength $level1]}]
    set middle_y [expr {$sum_y / [llength $level1]}]
    # Each output register drives its port directly or through buffers: the port's own and the placer's repair
    set placed 0
    foreach inst $outputs {
        set pin_y ""
        set nets [list [[$inst findITerm Q] getNet]]
        for {set depth 0} {$depth < 8 && $pin_y eq "" && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} {
                    continue
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] found px pin_y
                }
                foreach term [$net getITerms] {
                    if {[$term isInputSignal] && [regexp {__(clk)?buf_} [[[$term getInst] getMaster] getName]]} {
                        foreach output [[$term getInst] getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
        if {$pin_y eq ""} {
            utl::error FLW 986 "tree output: no port found behind [$inst getName]"
        }
        set x [expr {[$core xMax] - 30 * $dbu}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        incr placed
    }
    set gates [input_cone_gates $outputs]
    foreach gate $gates {
        $gate setLocation $middle_x $middle_y
    }
    puts [format "Tree output: %d output registers moved beside their pins, %d gates to the first level's middle\
        (%.0f, %.0f)" $placed [llength $gates] [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
}
