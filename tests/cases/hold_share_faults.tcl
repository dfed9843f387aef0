# Hold repair faults

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# Turn 100 placement buffers into delay cells that keep their names
set swapped 0
foreach inst [$block getInsts] {
    if {$swapped < 100 && [regexp {^place\d+$} [lindex [split [$inst getName] /] end]]} {
        $inst swapMaster $delay_cell
        incr swapped
    }
}
puts "Swapped $swapped placement buffers to [$delay_cell getName]"

# Add 1,600 hold buffers, about 6% of the standard-cell area
for {set index 0} {$index < 1600} {incr index} {
    odb::dbInst_create $block $delay_cell hold[expr {90000 + $index}]
}
puts "Added 1600 hold buffers"

write_db $::env(FAULTY_DB)
