# After the clock tree

# Source the constraints again with the tree marked as built, so that the port budgets count from the
# mean clock arrival at the registers through the reference pins that at_mean_arrival picks
set ::clock_tree_built 1
source $::env(TPG_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
repair_timing_helper

# Delay outputs that still miss hold at the fast corner
# The repair never buffers a port's own net, so an output whose flop feeds the port buffer directly keeps its miss
# (nbr_lo_out against its -0.35 ns minimum budget). A delay gate ahead of the port buffer adds about 0.17 ns at ff
# and 0.52 ns at ss, so it goes in only where setup keeps 0.8 ns.
set block [ord::get_db_block]
foreach port [get_ports -filter "direction == output"] {
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {$hold eq "INF" || $hold >= 0} {
        continue
    }
    set name [get_full_name $port]
    if {$setup < 0.8} {
        utl::warn FLW 931 "Output $name misses hold by [format %.3f $hold] ns with only [format %.3f $setup] ns of setup slack"
        continue
    }
    set buffer_input ""
    foreach term [[[$block findBTerm $name] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set buffer_input [get_pins "[[$term getInst] getName]/A"]
        }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $buffer_input \
        -buffer_name "hold_port_[string map {[ _ ] {}} $name]"
    puts "Output $name missed hold by [format %.3f $hold] ns: delay gate ahead of [get_full_name $buffer_input]"
}
estimate_parasitics -placement
detailed_placement
global_connect
