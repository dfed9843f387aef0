# Strip partition constraints

# Flow mode when SIGNOFF_MODE is unset, func and shift for sign-off
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "tpg_partition.sdc: SIGNOFF_MODE is '$mode', expected flow, func or shift"
}

# Clocks
if {$mode in {flow func}} {
    set core_period 12.475
} else {
    set core_period 50.0
}
set ring_period 50.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en at 0 in func and at 1 in shift, so that each mode times only its own side of the
# scan muxes and clock-gate test enables. The flow leaves it free, so that repair buffers its net
# and the shift paths get hold repair.
if {$mode ne "flow"} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the partition registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# West edge: samples and core scan inputs from the top ports beside them
# The flow times the scan inputs at the core period with scan_en free, sign-off in shift only.
set west_inputs [get_ports {sample_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -max 7.5 $west_inputs
set_input_delay {*}$core -min -0.15 $west_inputs

# West edge: bunch crossing from the top's west port at the clock trunk
set_input_delay {*}$core -max 8.2 [get_ports sample_bcr]
set_input_delay {*}$core -min 0.0 [get_ports sample_bcr]

# West edge: ring chain scan input, half the ring period
set_input_delay {*}$ring -max 25.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[4]}]

# West edge: scan enable, half the 50 ns shift period
# Sign-off holds scan_en constant in both modes. The flow times it, and it switches only between shift and capture
# while the clocks stand still, so a bound of the whole shift period from the top's port replaces its clock relation.
set_input_delay {*}$core -max 25.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
if {$mode eq "flow"} {
    set_max_delay 50.0 -from [get_ports scan_en]
}

# Neighbor flags: register to register across the channel
set_input_delay {*}$core -max 3.1 [get_ports {nbr_lo_in nbr_hi_in}]
set_input_delay {*}$core -min -0.35 [get_ports {nbr_lo_in nbr_hi_in}]
set_output_delay {*}$core -max 10.0 [get_ports {nbr_lo_out nbr_hi_out}]
set_output_delay {*}$core -min 0.1 [get_ports {nbr_lo_out nbr_hi_out}]

# Core reset from the top synchronizer
set_input_delay {*}$core -max 3.7 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# East edge: candidates and hit words to top registers
set east_outputs [get_ports {cand_valid[*] cand_strip[*] hit_valid hit_data[*]}]
set_output_delay {*}$core -max 8.0 $east_outputs
set_output_delay {*}$core -min -0.35 $east_outputs

# Scan outputs across the die to the top's east ports
set_output_delay {*}$core -max 9.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$ring -max 25.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[4]}]

# Register ring
set_input_delay {*}$ring -max 25.0 [get_ports {ring_in rst_ring_n}]
set_input_delay {*}$ring -min -0.35 [get_ports {ring_in rst_ring_n}]
set_input_delay {*}$ring -max 29.0 [get_ports {ring_shift ring_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_shift ring_update}]
set_output_delay {*}$ring -max 29.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]
set_output_delay {*}$ring -max 38.4 [get_ports ring_busy]
set_output_delay {*}$ring -min -0.2 [get_ports ring_busy]

# Crossings between clk_ring and clk_core in the ring node
set crossing_bound 12.475
set ring_node u_ring_node

# The ring request enters a two-flop synchronizer on clk_core, so its first stage may sample it at any phase.
# Bound the wire to one core period and leave hold to the synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells $ring_node/request*] -to [get_cells $ring_node/u_request_sync/stage1*]
# The request path has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_cells $ring_node/request*] -to [get_cells $ring_node/u_request_sync/stage1*]

# The core acknowledge enters a two-flop synchronizer on clk_ring, so its first stage may sample it at any phase.
# Bound the wire to one core period and leave hold to the synchronizer.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells $ring_node/acknowledge*] -to [get_cells $ring_node/u_acknowledge_sync/stage1*]
# The acknowledge path has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_cells $ring_node/acknowledge*] -to [get_cells $ring_node/u_acknowledge_sync/stage1*]

# The shadow copy loads the ring shift register two core edges after the synchronized request at the earliest,
# and the shift register holds still from the request until the acknowledge returns.
# Bound the data to one core period, so that it has settled before the load.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells $ring_node/shift_register*] -to [get_cells $ring_node/settings*]
# The shadow copy samples the shift register only while it holds still, so the path has no hold relation.
set_false_path -hold -from [get_cells $ring_node/shift_register*] -to [get_cells $ring_node/settings*]
