# Reset and crossing exceptions

# Find the registers of one crossing by name. Stop where a name matches more or fewer registers than the
# RTL holds, so that no context drops an exception or stretches it over a new register.
proc crossing_registers {pattern count} {
    set clock_pins [get_pins -quiet $pattern/CLK]
    if {[llength $clock_pins] != $count} {
        error "tpg_top_exceptions.sdc: $pattern names [llength $clock_pins] registers, expected $count"
    }
    return [get_cells -of_objects $clock_pins]
}

# Reset synchronizers
set resets [get_ports {rst_core_n rst_ring_n}]
set reset_synchronizers [concat \
    [crossing_registers u_core_reset.* 2] \
    [crossing_registers u_ring_reset.* 2] \
    [crossing_registers u_core_reset_ring.stage1* 1]]

# rst_core_n and rst_ring_n have no clock and only feed the two-flop reset synchronizers, which resolve
# their release, so the wire to them needs a bound of half a core cycle.
set_max_delay 6.0 -ignore_clock_latency -from $resets -to $reset_synchronizers
# The asynchronous resets need no hold check.
set_false_path -hold -from $resets -to $reset_synchronizers

# Reset assertion
# OpenSTA leaves the clear and preset arcs of flops out of its timing graph unless this is set, and past the
# synchronizers the assertion runs only through their clear.
set ::sta_preset_clear_arcs_enabled 1
set core_reset_outputs [get_pins -of_objects [crossing_registers u_core_reset.* 2] -filter "direction == output"]
set ring_reset_outputs [get_pins -of_objects [crossing_registers u_ring_reset.* 2] -filter "direction == output"]

# Name the endpoints of each reset's assertion: the inputs with a setup check in its clock domain, on registers,
# partitions and clock-gate enables. Without -to the bound would also end at every unloaded pin of the reset nets,
# the antenna diodes among them. The synchronizers' own clear pins stay out, since a -to pin that the path passes
# before its -through pins keeps OpenSTA from applying the bound at all.
proc reset_endpoints {clock} {
    set clears [dict create]
    foreach pin [all_registers -clock $clock -async_pins] {
        dict set clears [get_full_name $pin] 1
    }
    set endpoints {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {![dict exists $clears [get_full_name $pin]]} {
            lappend endpoints $pin
        }
    }
    set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
    return [concat $endpoints [get_pins -quiet -of_objects $gates -filter "direction == input && lib_pin_name != CLK"]]
}

# E0 is the first clk_core edge at the pin at least 6 ns after rst_core_n falls, and every clk_core register and
# clock-gate enable, the partitions' included, must see the fall before E0 reaches its clock pin. Bound the fall
# through the synchronizer's clear to 6.0 ns with the capture clock's latency counted, so that each endpoint gets
# 6.0 ns plus its own latency less its setup.
set_max_delay 6.0 -from [get_ports rst_core_n] -through $core_reset_outputs -to [reset_endpoints clk_core]
# A fall less than 6 ns before an edge may act there, so the assertion has no hold check.
set_false_path -hold -from [get_ports rst_core_n] -through $core_reset_outputs

# R0 is defined alike on clk_ring, so the ring reset gets the same bound into the ring reset register, which
# passes it to every node.
set_max_delay 6.0 -from [get_ports rst_ring_n] -through $ring_reset_outputs -to [reset_endpoints clk_ring]
# A fall less than 6 ns before an edge may act there, so the assertion has no hold check.
set_false_path -hold -from [get_ports rst_ring_n] -through $ring_reset_outputs

# ring_busy follows the ring reset through gates alone, and 6.0 ns less its 25 ns output delay would leave it
# nothing. Hold it to its port budget instead, one ring period less the output delay.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_ring_n] -through $ring_reset_outputs \
    -to [get_ports ring_busy]

# A scan chain stitched in the flow may end on a synchronizer's last register, whose output then drives its
# scan_out port directly (run T39: chain 4 ends on the ring reset synchronizer). No register or clock-gate enable
# lies behind the port, so hold it to its port budget like any other scan output, one cycle of its chain's clock
# less the output delay. Only ports that such a path reaches get the bound, since an exception must match a path:
# the synthesized netlist has no chains yet.
proc reset_scan_outputs {reset outputs ports} {
    set reached {}
    foreach port $ports {
        if {[llength [find_timing_paths -from [get_ports $reset] -through $outputs -to $port -path_delay max]]} {
            lappend reached $port
        }
    }
    return $reached
}
set core_reset_scan_out [reset_scan_outputs rst_core_n $core_reset_outputs $core_scan_out]
if {[llength $core_reset_scan_out]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n] -through $core_reset_outputs \
        -to $core_reset_scan_out
}
set ring_reset_scan_out [reset_scan_outputs rst_ring_n $ring_reset_outputs $ring_scan_out]
if {[llength $ring_reset_scan_out]} {
    set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_ring_n] -through $ring_reset_outputs \
        -to $ring_reset_scan_out
}

# Crossings in the top's ring node, which holds 11 settings bits
set crossing_bound 12.475
set ring_node u_ring_node
set request [crossing_registers $ring_node.request* 1]
set request_sync [crossing_registers $ring_node.u_request_sync.stage1* 1]
set acknowledge [crossing_registers $ring_node.acknowledge* 1]
set acknowledge_sync [crossing_registers $ring_node.u_acknowledge_sync.stage1* 1]
set shift_register [crossing_registers $ring_node.shift_register* 11]
set settings [crossing_registers $ring_node.settings* 11]

# The ring request enters a two-flop synchronizer on clk_core. Bound it to one core cycle, so that the
# request settles before the core samples it.
set_max_delay -ignore_clock_latency $crossing_bound -from $request -to $request_sync
# The request path has no hold check, since the clocks are asynchronous.
set_false_path -hold -from $request -to $request_sync

# The core acknowledge enters a two-flop synchronizer on clk_ring. Bound it to one core cycle, so that a
# settled value reaches the synchronizer within a ring cycle.
set_max_delay -ignore_clock_latency $crossing_bound -from $acknowledge -to $acknowledge_sync
# Hold is meaningless between the asynchronous clocks.
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# The shadow copy loads the shift register on the synchronized request, and the shift register holds
# still until the acknowledge returns. Bound the held data to one core cycle, so that it settles before
# the core samples it.
set_max_delay -ignore_clock_latency $crossing_bound -from $shift_register -to $settings
# The held data needs no hold check, since the shadow copy samples it only while it holds still.
set_false_path -hold -from $shift_register -to $settings

puts "tpg_top_exceptions.sdc: [llength $reset_synchronizers] reset synchronizer registers and\
    [expr {[llength $request_sync] + [llength $acknowledge_sync] + [llength $settings]}] ring node crossing ends named"
