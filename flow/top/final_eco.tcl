# Final ECO on the routed database, ahead of the final report
#
# Five rounds, each routing again only the nets whose pins it changed or moved; every other wire and cell stays
# where the routed flow put it.
#
# 1. Clock: each SRAM's read leaf is split in two (flow/top/read_leaf_eco.tcl), and every clk_ring register far
#    from its leaf buffer gets a clock buffer beside it. In run R6 the ring reset synchronizer's two registers sat
#    at the west end of a 739 um met1 leaf, 217 um from its clkbuf_16, and saw 144.4 ps of clock slew at tt: the
#    worst clock pin of the top, against 135 ps asked (10% under the 150 ps limit).
# 2. Slew and hold on extracted parasitics. In run R6 four write-channel nets of 680 to 750 um between their pins
#    came out of detailed routing 3.2 to 4.9 mm long on met1 and met2 (0.69 pF on the worst), and their far pins
#    saw up to 4.70 ns of slew at ss (limit 1 ns); global route had shown no slew miss. After round 1, eight
#    scan shift paths into u_fifo3_scanner missed hold by up to 0.036 ns at ff. Both are repaired here on the
#    parasitics of this routed database, with the flow's hold margin and a slew margin of its own.
# 3. Clock skew: early leaves of clk_core padded on extracted parasitics (below).
# 4. Setup by sizing, then hold again, on extracted parasitics (below).
# 5. Antennas: each detailed route can leave a net over its ratio (run R6: net9338 on met1, ratio 1293 against
#    400, left after one repair). Repair and route again until none is left, at most four times.

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] route_overflow.tcl]
# The final report's session does not load the flow's cells to avoid; without them the setup sizing of round 4 can
# take a probe_p_8 or probec_p_8 as a buffer, whose met5 pin the power grid does not reach (PSM-0069).
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signature of every signal net: its pins, their cells' masters and places
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        foreach term [$net getBTerms] {
            lappend pins [$term getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Masters of every cell, to find the cells that a repair added or resized
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalize the cells that the round added, resized or moved while every other cell is locked, then route again
# every net whose signature changed. Called inside global_route -start_incremental.
proc eco_route {label masters signatures extra_cells {extra_nets {}}} {
    set block [ord::get_db_block]
    set locked {}
    set free 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact $extra_cells $inst] >= 0 || ![dict exists $masters $name] \
                || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr free
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set changed 0
    foreach {name pins} [net_signatures] {
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins && [lsearch -exact $extra_nets $name] < 0} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "Final ECO, $label: $free cells legalized, $changed nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Parasitics of the routed database, with the kit's rules of each loaded corner
# extract_parasitics drops the router's patches from the wires that it reads (a trial of this stage wrote a database
# with 502 met3 minimum-area misses), so a copy of the database is extracted in a session of its own.
proc extract_corners {label} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    set copy $::env(RESULTS_DIR)/eco_extract.odb
    set script $::env(RESULTS_DIR)/eco_extract.tcl
    write_db $copy
    set channel [open $script w]
    puts $channel "read_db $copy"
    foreach {corner file} {slow rules.openrcx.sky130A.max.calibre fast rules.openrcx.sky130A.min.calibre} {
        puts $channel "define_process_corner -ext_model_index 0 X"
        puts $channel "extract_parasitics -ext_model_file $rules/$file"
        puts $channel "write_spef $::env(RESULTS_DIR)/eco_$corner.spef"
    }
    close $channel
    set log $::env(LOG_DIR)/6_eco_extract_$label.log
    if {[catch {exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script > $log 2>@1} message]} {
        utl::error FLW 976 "Final ECO: extraction failed ($message), see $log"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
    }
    file delete $copy
}

# Parasitics of the routed database with the flow's own extraction rules, which the final report writes and the own
# clock report reads, into every corner
proc extract_flow_rules {label} {
    set copy $::env(RESULTS_DIR)/eco_extract.odb
    set script $::env(RESULTS_DIR)/eco_extract.tcl
    write_db $copy
    set channel [open $script w]
    puts $channel "read_db $copy"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $channel "write_spef $::env(RESULTS_DIR)/eco_flow.spef"
    close $channel
    set log $::env(LOG_DIR)/6_eco_extract_$label.log
    if {[catch {exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script > $log 2>@1} message]} {
        utl::error FLW 980 "Final ECO: extraction failed ($message), see $log"
    }
    read_spef $::env(RESULTS_DIR)/eco_flow.spef
    file delete $copy
}

# Nets with a pin over its slew limit, from the timer's violator report
proc slew_violator_nets {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
            continue
        }
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        if {[$net getSigType] eq "CLOCK"} {
            puts "Final ECO: clock net [$net getName] over its slew limit at $name, left to the clock tree"
            continue
        }
        if {[lsearch -exact $nets [$net getName]] < 0} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# The point of a routed wire's graph nearest to x y
proc nearest {edges x y} {
    set best ""
    set best_distance 0
    foreach node [dict keys $edges] {
        lassign [split $node ,] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# Repeaters along the routed path of a net, one every step um of wire from its driver
# The graph joins the routed segments at their end points; each load stays on the last repeater before it.
proc repeat_along_route {name step {buffer sky130_fd_sc_hd__buf_4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        utl::error FLW 974 "Final ECO: $name has no routed wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set nodes [dict create]
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT \
                || $op == $odb::dbWireDecoder_VWIRE} {
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            dict set nodes [join $point ,] 1
            if {$last ne "" && $last ne $point} {
                lappend segments [list {*}$last {*}$point]
            }
            set last $point
        }
    }
    # Split every segment at the end points of others that meet it inside (a T junction)
    set edges [dict create]
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set inner {}
        foreach node [dict keys $nodes] {
            lassign [split $node ,] x y
            if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)) \
                    || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                lappend inner [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
            }
        }
        set chain [list "$x0,$y0"]
        foreach entry [lsort -integer -index 0 $inner] {
            lappend chain [lindex $entry 1]
        }
        lappend chain "$x1,$y1"
        for {set index 1} {$index < [llength $chain]} {incr index} {
            set a [lindex $chain [expr {$index - 1}]]
            set b [lindex $chain $index]
            lassign [split $a ,] ax ay
            lassign [split $b ,] bx by
            set length [expr {abs($bx - $ax) + abs($by - $ay)}]
            dict lappend edges $a [list $b $length]
            dict lappend edges $b [list $a $length]
        }
    }
    set driver [driver_of $net]
    lassign [$driver getAvgXY] found x y
    set source [nearest $edges $x $y]

    # Distances along the wire from the driver
    set distance [dict create $source 0]
    set previous [dict create]
    set open [list $source]
    while {[llength $open]} {
        set best_index 0
        for {set index 1} {$index < [llength $open]} {incr index} {
            if {[dict get $distance [lindex $open $index]] < [dict get $distance [lindex $open $best_index]]} {
                set best_index $index
            }
        }
        set node [lindex $open $best_index]
        set open [lreplace $open $best_index $best_index]
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set through [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                dict set previous $next $node
            }
        }
    }

    # Loads by their distance along the wire, the farthest one giving the path for the repeaters
    set loads {}
    foreach term [$net getITerms] {
        if {$term eq $driver} {
            continue
        }
        lassign [$term getAvgXY] found x y
        set node [nearest $edges $x $y]
        if {![dict exists $distance $node]} {
            # A pin whose piece of wire the graph does not join (a patch or an offset via) takes the nearest point
            # that it does join
            set node [nearest $distance $x $y]
            puts "Final ECO: [[$term getInst] getName] on $name taken at the joined point $node"
        }
        lappend loads [list [expr {[dict get $distance $node] / double($dbu)}] $term $node]
    }
    set loads [lsort -real -index 0 $loads]
    lassign [lindex $loads end] total far_term far_node
    set path [list $far_node]
    while {[dict exists $previous [lindex $path 0]]} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    set points {}
    set next_at $step
    for {set index 1} {$index < [llength $path]} {incr index} {
        set a [lindex $path [expr {$index - 1}]]
        set b [lindex $path $index]
        lassign [split $a ,] ax ay
        lassign [split $b ,] bx by
        set a_at [expr {[dict get $distance $a] / double($dbu)}]
        set b_at [expr {[dict get $distance $b] / double($dbu)}]
        while {$next_at <= $b_at && $next_at < $total - 100.0} {
            set share [expr {$b_at > $a_at ? ($next_at - $a_at) / ($b_at - $a_at) : 0.0}]
            lappend points [list $next_at [expr {($ax + ($bx - $ax) * $share) / double($dbu)}] \
                [expr {($ay + ($by - $ay) * $share) / double($dbu)}]]
            set next_at [expr {$next_at + $step}]
        }
    }
    if {![llength $points]} {
        puts [format "Final ECO: %s is %.0f um along its wire, no repeater" $name $total]
        return {}
    }

    # Insert from the far end, each repeater driving the loads beyond it and the next repeater
    set cells {}
    set downstream {}
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $points $index] at x y
        set pins $downstream
        set kept {}
        foreach load $loads {
            lassign $load load_at term
            if {$load_at > $at} {
                lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            } else {
                lappend kept $load
            }
        }
        set loads $kept
        # insert_buffer appends a number to the names that it is given
        set cell [get_name [insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
            -buffer_name "eco_repeater_${name}_$index" -net_name "eco_repeater_${name}_${index}_net"]]
        lappend cells [$block findInst $cell]
        set downstream [list [get_pins "$cell/A"]]
    }
    puts [format "Final ECO: %s is %.0f um along its wire to %s, %d repeaters at %s um" $name $total \
        [[$far_term getInst] getName] [llength $points] [join [lmap point $points {format %.0f [lindex $point 0]}] ", "]]
    return $cells
}

# Size up the driver of every clock net whose slowest pin lies within a margin of the slew limit
# The final ECO's slew repair leaves clock nets to the tree, and in run R9 one net ahead of a leaf's delay cells, with
# an antenna diode of the global route's repair on it, saw 1.344 ns of slew at ss (limit 1 ns). A larger cell of the
# driver's own family keeps the tree's structure; the timer judges each step on this round's extracted parasitics.
proc size_up_clock_drivers {threshold} {
    set block [ord::get_db_block]
    set sized 0
    set largest {}
    puts [format "Final ECO: clock drivers sized up where a clock net's slew passes %.3f ns" $threshold]
    for {set step 1} {$step <= 3} {incr step} {
        set over {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set worst 0.0
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} {
                    continue
                }
                set slew [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
            if {$worst > $threshold} {
                lappend over $net $worst
            }
        }
        if {![llength $over]} {
            break
        }
        foreach {net worst} $over {
            set driver [driver_of $net]
            if {$driver eq ""} {
                puts [format "Final ECO: clock net %s at %.3f ns of slew has no cell driver" [$net getName] $worst]
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set larger ""
            if {[regexp {^(.*_)(\d+)$} $master -> family size]} {
                foreach candidate {2 4 6 8 12 16} {
                    if {$candidate > $size && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
                        set larger $family$candidate
                        break
                    }
                }
            }
            if {$larger eq ""} {
                puts [format "Final ECO: clock net %s at %.3f ns of slew, no larger cell than %s" [$net getName] $worst $master]
                if {[$net getName] ni $largest} {
                    lappend largest [$net getName]
                }
                continue
            }
            replace_cell [$inst getName] $larger
            incr sized
            puts [format "Final ECO: clock net %s at %.3f ns of slew, %s sized from %s to %s" [$net getName] $worst \
                [$inst getName] $master $larger]
        }
    }
    puts "Final ECO: $sized clock drivers sized up"
    return $largest
}

proc eco_report {label} {
    puts "Final ECO, $label:"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}

remove_fillers

# Round 1: clock leaves
set masters [cell_masters]
set signatures [net_signatures]
global_route -start_incremental
set moved {}
source [file join [file dirname [info script]] read_leaf_eco.tcl]

# A clock buffer beside every clk_ring register more than 150 um from its leaf buffer
buffer_far_ring_registers 150 clock_ring_eco clock_ring_eco
mark_clock_nets
global_connect
eco_route "round 1, clock leaves" $masters $signatures $moved

# Round 2: slew and hold on the extracted routed database
# This round's repairs build their trees from the global routes, and they did so only in the first round after the
# clock leaves: on T40's routed database, after two or three earlier rounds, both the setup repair and the slew repair
# stopped on RSZ-0074 (a net whose global route reached one of its two pins). So they come right after round 1.
extract_corners round2
eco_report "before round 2"
set masters [cell_masters]
set signatures [net_signatures]
global_route -start_incremental
repair_design -slew_margin $::env(TPG_ECO_SLEW_MARGIN) -cap_margin $::env(TPG_ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(TPG_HOLD_MARGIN)
# The limit at the worst pin, which is the constraints' design-wide max transition
set largest [size_up_clock_drivers [expr {(1.0 - $::env(TPG_ECO_SLEW_MARGIN) / 100.0) * [sta::max_slew_check_limit]}]]
# Give a clock net whose driver is already the largest clock buffer a clock buffer every 800 um along its route: the
# ring clock's root net runs about 3.6 mm across the die to tree buffers on both sides of the SRAM block.
set clock_repeaters {}
foreach name $largest {
    if {[[[ord::get_db_block] findNet $name] getWire] eq "NULL"} {
        puts "Final ECO: clock net $name has no routed wire, left as it is"
        continue
    }
    foreach inst [repeat_along_route $name 800.0 sky130_fd_sc_hd__clkbuf_16] {
        [[$inst findITerm X] getNet] setSigType CLOCK
        lappend clock_repeaters $inst
    }
}
global_connect
# The resizer judges a net by its Steiner estimate, which does not see a detour of the detailed route. In run R6
# each such net ran from the logic channel to a bank-1 SRAM along the write channel, whose tracks along the SRAM pin
# edges were full, so that the router took it round the whole north SRAM bank; routed again alone it took the same
# way (trial T22a). A net still over its limit here gets a repeater every 800 um along its routed path, so that each
# piece is routed between points of that path.
set detoured [slew_violator_nets]
puts "Final ECO: [llength $detoured] nets over their slew limit after repair: $detoured"
set repeaters {}
foreach name $detoured {
    # Leave a net that this round's repair made to the router: it has no routed path to follow yet (net9550 in R9)
    if {[[[ord::get_db_block] findNet $name] getWire] eq "NULL"} {
        puts "Final ECO: $name is new in this round and has no routed wire, left to the router"
        continue
    }
    lappend repeaters {*}[repeat_along_route $name 800.0]
}
global_connect
eco_route "round 2, slew and hold" $masters $signatures [concat $repeaters $clock_repeaters]

# Round 2b: slew on the routes of round 2
# A net that round 2's repair made had no route to follow there, so any such net still over its limit gets its
# repeaters now. A net that the repair cut behind a new buffer keeps the antenna diodes of the old net, which lie
# along the old route and load it. The diodes stay: the antenna repair names its new diodes from the first free
# ANTENNA_ name on and stops on the next one in use (RepairAntennas::setDiodeLoc), and the detailed router loses a
# diode renamed to close the gap (DRT-0297).
extract_corners round2_routed
set detoured [slew_violator_nets]
puts "Final ECO: [llength $detoured] nets over their slew limit after round 2: $detoured"
if {[llength $detoured]} {
    set masters [cell_masters]
    set signatures [net_signatures]
    global_route -start_incremental
    set repeaters {}
    foreach name $detoured {
        lappend repeaters {*}[repeat_along_route $name 800.0]
    }
    global_connect
    eco_route "round 2b, routed slew" $masters $signatures $repeaters
}

# Round 3: clk_core skew on the extracted routed database, with the flow's rules as the own clock report reads it
# The tree is balanced on global-route parasitics, which overestimate the top's many-pin leaves more than the
# partitions' few long branches. In run T40 the routed arrivals came out 0.35 ns below the global-route estimate at
# the partitions' flops and 0.5 to 1.0 ns below it at the top's flops, so that the earliest top flop lay 1.0 ns before
# the latest partition flop at ss (limit 0.7 ns). Every leaf and clock gate whose earliest register lies more than
# 0.4 ns before the latest partition flop gets delay cells ahead of its buffer, by the amount that brings that
# register to 0.4 ns before it. The delay cells come in steps of 0.27 ns and more, which leaves up to 0.13 ns short, and
# the partition flops are read through the partition's slow view, whose latency lay 0.11 ns below the flat one of the
# own clock report on T40's layout; the 0.4 ns leave room for both. The delay cells go in by insert_buffer, which needs no global route; hold is repaired again in round 4.
proc earliest_register {net} {
    set earliest ""
    foreach term [$net getITerms] {
        if {![is_register_clock $term]} {
            continue
        }
        set arrival [get_property [get_pins "[[$term getInst] getName]/CLK"] arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return $earliest
}
extract_flow_rules balance
partition_latency
set groups [clock_groups]
print_groups "routed, before the final balance" $groups
set masters [cell_masters]
set signatures [net_signatures]
global_route -start_incremental

# Delay each partition's clock where the top's latest sink lies too far behind the partition's earliest flop
# The routed top's sinks can come out later than the partitions' flops, which the leaf padding below cannot mend.
# Delay cells ahead of the partition's clk_core pin bring its earliest flop to 0.55 ns before the latest sink, short
# of the padding steps and the 0.11 ns between the view and the flat latency, and never put its latest flop behind
# that sink.
set sink_late 0
dict for {name entry} $groups {
    if {$name ni {u_part0 u_part1 u_part2 u_part3}} {
        set sink_late [expr {max($sink_late, [lindex $entry 1])}]
    }
}
set partition_late 0
foreach part {u_part0 u_part1 u_part2 u_part3} {
    lassign [dict get $groups $part] early late
    set amount [expr {min($sink_late - 0.55 * 1.05 - $early, $sink_late - $late)}]
    if {$amount >= 0.13} {
        # Drive the pin from a clkbuf_16 with the delay cells ahead of it: a small delay cell on the pin itself
        # drives the partition's clock trunk over a millimetre of wire and gives it more than 1 ns of slew at ss.
        # Take no delay cell that would overshoot (pad_pin allows 0.14 ns), since a partition put behind the top's
        # latest sink raises the latency.
        set pin [get_pins $part/clk_core]
        set before [get_property $pin arrival_max_rise]
        set driver [get_name [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin \
            -location [pin_location $pin] -buffer_name "clock_pad_final_${part}_drive" \
            -net_name "clock_pad_final_${part}_drive_net"]]
        set count [pad_pin [get_pins $driver/A] "final_${part}" [expr {$amount - 0.18 - 0.14}]]
        set added [expr {[get_property $pin arrival_max_rise] - $before}]
        puts [format "Final ECO: %s flops from %.3f ns, latest sink %.3f ns, a clkbuf_16 and %d delay cells ahead of its clock pin, %.3f ns later" \
                  $part $early $sink_late $count $added]
        set late [expr {$late + $added}]
    }
    set partition_late [expr {max($partition_late, $late)}]
}
# The arrivals carry the constraints' late derate of 5% on cells and nets, which the own clock report leaves out
set bound [expr {$partition_late - 0.4 * 1.05}]
puts [format "Final ECO: latest partition flop %.3f ns at ss, leaves padded up to %.3f ns" $partition_late $bound]
set padded 0
lassign [clock_tree_nets] leaves mixed
foreach leaf $leaves {
    set net [lindex $leaf 0]
    set earliest [earliest_register $net]
    if {$earliest eq "" || $bound - $earliest < 0.13} {
        continue
    }
    set count [pad_pin [get_pins "[[[driver_of $net] getInst] getName]/A"] "final_[$net getName]" [expr {$bound - $earliest}]]
    puts [format "Final ECO: leaf %s from %.3f ns, %d delay cells" [$net getName] $earliest $count]
    incr padded $count
}
dict for {gate entry} [gate_groups] {
    lassign $entry clock net
    set earliest [earliest_register $net]
    if {$earliest eq "" || $bound - $earliest < 0.13} {
        continue
    }
    set count [pad_pin $clock "final_[regsub -all {[^A-Za-z0-9]+} $gate _]" [expr {$bound - $earliest}]]
    puts [format "Final ECO: gate %s registers from %.3f ns, %d delay cells" $gate $earliest $count]
    incr padded $count
}
puts "Final ECO: $padded delay cells ahead of early leaves"
mark_clock_nets
global_connect
eco_route "round 3, clock skew" $masters $signatures {}

# Round 4: setup and hold on the extracted routed database
# The flow repairs setup last at global route, whose estimate of a wire detoured round the SRAM rows is not the
# routed one (run T40: -1.76 ns at global route, -2.68 ns routed). Here gates are only sized and their pins swapped:
# buffering builds its trees from the global routes, and on T40's routed database it stopped on RSZ-0074 (a net whose
# global route reached one of its two pins), beside the slew repair and in a round of its own alike. Sizing alone took
# T40 from -2.16 to -1.99 ns on the flow's extraction and its misses from 48 to 28 endpoints. Should the repair still
# stop, the stage goes on with what it changed, and the message stands in the log.
extract_corners setup
eco_report "before round 4"
set masters [cell_masters]
set signatures [net_signatures]
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin $::env(TPG_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal -verbose} message]} {
    utl::warn FLW 981 "Final ECO: the setup repair stopped: $message"
}
# Hold again after the skew round's delay cells, which delay the capture clock of the early leaves. The repair buffers,
# so it may meet RSZ-0074 as above; should it stop, the stage goes on, and the message stands in the log.
if {[catch {repair_timing -hold -hold_margin $::env(TPG_HOLD_MARGIN)} message]} {
    utl::warn FLW 984 "Final ECO: the hold repair after the skew round stopped: $message"
}
global_connect
eco_route "round 4, setup and hold" $masters $signatures {}

# Round 5: antennas
for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
    puts "Final ECO, antenna round $round: $violations nets over their ratio"
    if {!$violations} {
        break
    }
    if {$round > 4} {
        utl::warn FLW 973 "Final ECO: $violations nets still break an antenna rule after four repairs"
        break
    }
    repair_antennas -diode_only
    global_connect
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

extract_corners final
eco_report "after the final ECO"
filler_placement $::env(TPG_FILL_CELLS)
global_connect
check_placement -verbose
