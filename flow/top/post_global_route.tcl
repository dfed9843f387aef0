# After global routing

source [file join [file dirname [info script]] clock_balance.tcl]
partition_latency
set_dont_use $::env(DONT_USE_CELLS)

# Take any non-default rule off the clock nets
# The tree is built without rules (CTS_ARGS), so this finds none unless a rule comes from elsewhere; the incremental
# routes below then route every clock net with the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Clock: non-default rules taken off $ndr_nets nets after the first global route"

# Route the cells that an edit added or moved
proc reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
}

# Split long wires ahead of the antenna repair
# A single gate at the end of a long wire broke the antenna rule, and the repair hung up to 91 diodes on such a
# net (run T8). A repeater every 800 um keeps each wire short.
estimate_parasitics -global_routing
repair_design -max_wire_length 800 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
reroute

# Bring the partitions and SRAM pins to the register tree on global-route parasitics
# Placement parasitics missed the routed arrivals by 0.12 ns (one sigma), global-route ones by 0.07 ns with a
# common offset (run T8). Each round gives every group still early either a clock buffer of its own or one
# delay cell ahead of it, and routes it, since a cell's delay depends on its routed load.
print_groups "at global route" [clock_groups]

# Give every register far from its leaf buffer a clock buffer of its own beside it
# In run T12 three FIFO write-data registers sat 282 to 498 um from their leaf buffers, beside the SRAM data pins,
# and the farthest saw 192.5 ps of clock slew at tt (limit 150 ps). The new buffer drives the register's pin over a
# short wire. Its net is a leaf of its own, left out of the leaf target below: as the target it raised every other
# leaf by 0.25 ns (run T13). A buffer halfway was legalized back beside the leaf buffer, since the halfway point lay
# in an SRAM, and came out 0.6 ns late.
global_route -start_incremental
buffer_far_registers 250
buffer_far_ring_registers 250
mark_clock_nets
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# Pad the register tree's early leaves on global-route parasitics
# In run R1 the top's own flops lay between 4.222 and 4.650 ns on placement parasitics after the padding of the
# clock tree step, and between 4.505 and 5.262 ns at global route: the leaves' own routed wires moved them apart,
# more than the 0.7 ns skew limit allows. Each round pads every leaf and gate more than 0.15 ns before the latest
# leaf, and routes the delay cells, since their delay depends on their routed load.
for {set round 1} {$round <= 2} {incr round} {
    lassign [clock_tree_nets] leaves mixed
    print_leaves "leaves before round $round" $leaves
    set leaf_target 0
    foreach leaf $leaves {
        if {![string match clock_far_* [[lindex $leaf 0] getName]]} {
            set leaf_target [expr {max($leaf_target, [register_arrival [lindex $leaf 0]])}]
        }
    }
    global_route -start_incremental
    pad_leaves_and_gates $leaves $leaf_target 0.15
    mark_clock_nets
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
}
print_leaves "leaves after padding" [lindex [clock_tree_nets] 0]
print_groups "after leaf padding at global route" [clock_groups]
set target [clock_target [clock_groups]]
puts [format "Clock: target arrival %.3f ns at ss_100C_1v60 on global-route parasitics" $target]

# Aim the partitions below the target by the routed offset
# In run T12 the routed arrivals came out 0.50 ns below the global-route estimate at the top's flops and 0.54 ns at
# the SRAM pins, but only 0.20 ns at the partitions' clock pins: a partition's branch is a few long wires on met3 to
# met5 with one load, where the flops' leaves are many-pin nets on met1 and met2, which global route overestimates.
# Balanced to one target at global route, the partitions came out 0.26 ns late, and clk_core spread 0.746 ns.
set partition_offset 0.30
puts [format "Clock: partitions aimed %.2f ns before the target" $partition_offset]
for {set round 1} {$round <= 4} {incr round} {
    set padded 0
    global_route -start_incremental
    dict for {name entry} [clock_groups] {
        lassign $entry early late pin
        set amount [expr {$target - ($early + $late) / 2}]
        if {[string match u_part* $name]} {
            set amount [expr {$amount - $partition_offset}]
        }
        if {$name eq "top_flops" || $amount < 0.12} {
            continue
        }
        incr padded
        set own "clock_pad_[regsub -all {[^A-Za-z0-9]+} $name _]_driver*"
        if {![string match $own [[[driver_of [[sta::sta_to_db_pin $pin] getNet]] getInst] getName]]} {
            group_input $name $pin
            puts [format "Clock: round %d, %s %.3f ns before the target, a clock buffer of its own" $round $name $amount]
            continue
        }
        if {$amount > 0.9} {
            set cell sky130_fd_sc_hd__clkdlybuf4s50_2
        } elseif {$amount > 0.45} {
            set cell sky130_fd_sc_hd__clkdlybuf4s25_2
        } else {
            set cell sky130_fd_sc_hd__clkbuf_2
        }
        set input [group_input $name $pin]
        insert_buffer -buffer_cell $cell -load_pins $input -location [pin_location $input] \
            -buffer_name "clock_pad_[regsub -all {[^A-Za-z0-9]+} $name _]_route$round"
        puts [format "Clock: round %d, %s %.3f ns before the target, one %s" $round $name $amount $cell]
    }
    mark_clock_nets
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
    if {!$padded} {
        break
    }
}
print_groups "after padding at global route" [clock_groups]

# Repair slew and timing on the balanced tree
repair_design -max_wire_length 800 -slew_margin 50 -cap_margin $::env(CAP_MARGIN)
reroute
repair_timing_helper
reroute

# Repair antennas with diodes while the routes are still global
# No repair can follow in this session: after the antenna repair the resizer stops with EST-0104. The long-wire
# split above keeps the diodes off nets long enough to break the slew limit, as the 1.7 mm nets of run T8 did.
# The repair routes again after each round of diodes. Without the overflow allowance of the flow's own routes it
# stopped on GRT-0232 (congestion too high) in runs T44b, T44c and T47a (after 47 minutes in T47a, whose first route
# had left 18 gcells one track over) or ended without global routes (EST-0005 at the next estimate), so it now takes
# the allowance too. Should it still stop, the stage routes the whole design again with the allowance, so that the
# guides of the detailed route exist.
if {[catch {repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion -diode_only} message]} {
    utl::warn FLW 982 "Antenna repair at global route stopped: $message"
}
if {![grt::have_routes]} {
    utl::warn FLW 983 "No global routes after the antenna repair; routing the design again"
    global_route -congestion_iterations 30 -allow_congestion -verbose
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
print_groups "at the end of global route" [clock_groups]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
