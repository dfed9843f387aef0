# Crossing faults

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name in $::env(GOOD_DB)"
    }
    return $inst
}

# Write the netlist without taps and fill, as the reports do
proc write_netlist {file} {
    set drop {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
                lappend drop [$master getName]
            }
        }
    }
    write_verilog -remove_cells $drop $file
}

# Add a register on each clock that samples the other clock's data without a synchronizer: a clk_core
# register on a ring shift register bit, and a clk_ring register on a core settings bit
set flop [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1]
foreach {name source clocked_like} {
    unlisted_ring_to_core {u_ring_node.shift_register\[0\]$_DFF_P_} {u_ring_node.u_request_sync.stage1$_SDFF_PN0_}
    unlisted_core_to_ring {u_ring_node.settings\[10\]$_SDFF_PN1_} {u_ring_node.request$_SDFF_PN0_}
} {
    set data [[[find_register $source] findITerm Q] getNet]
    set clock [[[find_register $clocked_like] findITerm CLK] getNet]
    set inst [odb::dbInst_create $block $flop $name]
    [$inst findITerm D] connect $data
    [$inst findITerm CLK] connect $clock
    puts "Added $name: D on [$data getName], CLK on [$clock getName]"
}
write_netlist $::env(UNLISTED_NETLIST)

# Rename the first stage of the acknowledge synchronizer, which the constraints name
set stage [find_register {u_ring_node.u_acknowledge_sync.stage1$_SDFF_PN0_}]
$stage rename u_ring_node.u_acknowledge_sync.sample
puts "Renamed the acknowledge synchronizer's first stage to [$stage getName]"
write_netlist $::env(RENAMED_NETLIST)

# Connect partition 0's ring reset straight to the ring reset synchronizer's output, past the register that every
# ring node must take it from, on the good netlist otherwise
$stage rename {u_ring_node.u_acknowledge_sync.stage1$_SDFF_PN0_}
foreach name {unlisted_ring_to_core unlisted_core_to_ring} {
    odb::dbInst_destroy [find_register $name]
}
set synchronized [[[find_register {u_ring_reset.rst_n$_DFF_PN0_}] findITerm Q] getNet]
set pin [[$block findInst u_part0] findITerm rst_ring_n]
$pin disconnect
$pin connect $synchronized
puts "Connected u_part0/rst_ring_n to [$synchronized getName]"
write_netlist $::env(RING_RESET_NETLIST)
