# After the clock tree

# Source the constraints again with the tree marked as built, so that the port budgets count from the
# mean clock arrival at the registers through the reference pins that at_mean_arrival picks
set ::clock_tree_built 1
source $::env(TPG_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper

# Delay outputs that keep less than the hold margin at the fast corner
# The repair never buffers a port's own net, so an output whose flop feeds the port buffer directly keeps its miss
# (nbr_lo_out, and the hit words against their -0.35 ns minimum budget). Each delay gate ahead of the port buffer adds
# about 0.17 ns at ff and 0.52 ns at ss, so a port takes as many as reach the margin, at most three, and only while
# setup keeps 0.2 ns beyond them.
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)
foreach port [get_ports -filter "direction == output"] {
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {$hold eq "INF" || $hold >= $hold_margin} {
        continue
    }
    set name [get_full_name $port]
    set gates [expr {min(3, int(ceil(($hold_margin - $hold) / 0.17)))}]
    if {$setup < 0.55 * $gates + 0.2} {
        utl::warn FLW 931 "Output $name keeps [format %.3f $hold] ns of hold with only [format %.3f $setup] ns of setup slack"
        continue
    }
    set buffer_input ""
    foreach term [[[$block findBTerm $name] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set buffer_input [get_pins "[[$term getInst] getName]/A"]
        }
    }
    set stem "hold_port_[string map {[ _ ] {}} $name]"
    for {set gate 0} {$gate < $gates} {incr gate} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $buffer_input -buffer_name ${stem}_$gate
        set driver [get_pins -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
        set buffer_input [get_pins "[get_full_name [get_cells -of_objects $driver]]/A"]
    }
    puts "Output $name kept [format %.3f $hold] ns of hold: $gates delay gates ahead of its port buffer"
}
estimate_parasitics -placement
detailed_placement
global_connect
