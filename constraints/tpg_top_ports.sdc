# Top port budgets

# Count each budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Strip samples, west edge: the digitizers are a block away
set samples [get_ports {sample_data[*] sample_bcr}]
set_input_delay {*}$core_clock -max 5.0 $samples
set_input_delay {*}$core_clock -min 0.0 $samples

# Trigger-primitive word, east edge: the serializer sits alongside
set primitives [get_ports {tp_word[*] tp_valid}]
set_output_delay {*}$core_clock -max 5.6 $primitives
set_output_delay {*}$core_clock -min 0.0 $primitives

# Readout port and L0 requests, east edge: the readout controller is across the die
set readout_in [get_ports {rd_ready l0_bcid[*] l0_valid}]
set readout_out [get_ports {rd_data[*] rd_valid l0_ready}]
set_input_delay {*}$core_clock -max 6.2 $readout_in
set_input_delay {*}$core_clock -min 0.0 $readout_in
set_output_delay {*}$core_clock -max 6.2 $readout_out
set_output_delay {*}$core_clock -min 0.0 $readout_out

# Scan ports: chain 4 of the top and of each partition shifts on clk_ring,
# the others on clk_core
set ring_chains {4 9 14 19 24}
set core_scan_in [get_ports scan_en]
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
        lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.6 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ring_clock -max 5.0 $ring_scan_in
set_input_delay {*}$ring_clock -min 0.0 $ring_scan_in
set_output_delay {*}$ring_clock -max 5.6 $ring_scan_out
set_output_delay {*}$ring_clock -min 0.0 $ring_scan_out

# In the flow's own mode scan_en is free, so that shift paths get hold
# repair, and it reaches scan flops and clock gates of both clocks. Time it
# against clk_ring too, and drop the launch on one clock into the other
# clock's endpoints, since the tester holds scan_en still around both.
if {$tpg_mode eq "flow"} {
    set_input_delay {*}$ring_clock -max -add_delay 5.0 [get_ports scan_en]
    set_input_delay {*}$ring_clock -min -add_delay 0.0 [get_ports scan_en]
    set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ring]
    set_false_path -from [get_clocks clk_ring] -through [get_ports scan_en] -to [get_clocks clk_core]
    # Bound scan_en to half the 50 ns shift period, as the partition's flow mode does, since it switches only
    # while the tester holds the clocks still.
    set_max_delay 25.0 -from [get_ports scan_en]
}

# Register ring: half the ring period
set ring_in [get_ports {ring_in ring_shift ring_update}]
set ring_out [get_ports {ring_out ring_busy}]
set_input_delay {*}$ring_clock -max 25.0 $ring_in
set_input_delay {*}$ring_clock -min 0.0 $ring_in
set_output_delay {*}$ring_clock -max 25.0 $ring_out
set_output_delay {*}$ring_clock -min 0.0 $ring_out

# Resets: asynchronous, so no budget. A zero delay on each one's own clock
# keeps every input constrained; the set_max_delay exceptions bound them. The
# delay counts from the clock edge at the port and not from the registers:
# the bound to the synchronizers ignores clock latency, so the tree's 5 ns
# would count against the wire, and the bound through them adds each
# register's own latency, since E0 and R0 are edges at the clock port.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
