# Reset and crossing exceptions

# Bound the asynchronous resets. rst_core_n and rst_ring_n have no clock and
# only feed the two-flop reset synchronizers, which resolve their release, so
# the wire to them needs a bound of half a core cycle and no hold check.
set resets [get_ports {rst_core_n rst_ring_n}]
set_max_delay 6.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Find the registers that capture data launched by a register on the other
# clock. In the RTL each such path ends at the first stage of a two-flop
# synchronizer. A path from or to a port of the other clock is left timed,
# and fails, since no synchronizer is meant to sit at a port.
proc tpg_crossing_ends {launch capture} {
    set sources {}
    foreach source [get_property [get_clocks $launch] sources] {
        lappend sources [get_full_name $source]
    }
    set ends {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                          -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [lindex [[$path_end path] pins] end]
        if {[get_full_name $start] in $sources && ![[$path_end pin] is_top_level_port]} {
            lappend ends [get_full_name [$path_end pin]]
        }
    }
    return [lsort -unique $ends]
}
set core_to_ring [tpg_crossing_ends clk_core clk_ring]
set ring_to_core [tpg_crossing_ends clk_ring clk_core]
puts "tpg_top.sdc: [llength $core_to_ring] crossings into clk_ring, [llength $ring_to_core] into clk_core"

# Bound the core-to-ring crossings to one core cycle, so that a settled
# value reaches the synchronizer within a ring cycle; hold is meaningless
# between asynchronous clocks.
if {[llength $core_to_ring]} {
    set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins $core_to_ring]
    set_false_path -hold -from [get_clocks clk_core] -to [get_pins $core_to_ring]
}

# Bound the ring-to-core crossings to one core cycle, so that the request and
# its held data settle before the core samples them; no hold check applies.
if {[llength $ring_to_core]} {
    set_max_delay 12.475 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_pins $ring_to_core]
    set_false_path -hold -from [get_clocks clk_ring] -to [get_pins $ring_to_core]
}
