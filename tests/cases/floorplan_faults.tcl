# Floorplan faults

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Move clk_core to the west edge
place_pin -pin_name clk_core -layer met3 -location {0 100} -pin_size {1.0 0.3} -force_to_die_boundary

# Move nbr_hi_out away from the x of nbr_lo_in
place_pin -pin_name nbr_hi_out -layer met2 -location [list 600 $die_height] -pin_size {0.28 1.0} -force_to_die_boundary

# End a chain on a synchronizer first stage by moving scan_out[0] onto its output
set first_stage ""
foreach inst [$block getInsts] {
    if {$first_stage eq "" && [regexp {/stage1\$} [$inst getName]]} {
        set first_stage $inst
    }
}
set scan_out [$block findBTerm {scan_out[0]}]
$scan_out disconnect
$scan_out connect [[$first_stage findITerm Q] getNet]
puts "Moved scan_out\[0\] onto [$first_stage getName]"

write_db $::env(FAULTY_DB)
