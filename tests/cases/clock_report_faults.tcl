# Clock tree fault

read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Slow the leaf buffer in front of the neighbor-OR register of strip 0
set sink [$block findInst {u_hit_start/armed\[0\]$_SDFF_PN0_}]
if {$sink eq "NULL"} {
    error "no register u_hit_start/armed\[0\] in $::env(GOOD_DB)"
}
set buffer [[[[$sink findITerm CLK] getNet] getFirstOutput] getInst]
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
puts "Replacing [[$buffer getMaster] getName] [$buffer getName] by [$delay_cell getName]"
$buffer swapMaster $delay_cell

# Write the netlist with the antenna diodes, which the SPEF routes through
set drop {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend drop [$master getName]
        }
    }
}
write_verilog -remove_cells $drop $::env(FAULTY_NETLIST)
