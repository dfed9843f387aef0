# Top floorplan faults

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flip u_fifo2_bank1 to MX in place, out of step with its row
# The flip turns the macro about its origin, so put its corner back.
set sram [$block findInst u_fifo2_bank1.u_macro]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation $x $y
$sram setPlacementStatus LOCKED
puts "Flipped [$sram getName] to [$sram getOrient]"

# Move tp_valid to the west edge, on a met3 track
place_pin -pin_name tp_valid -layer met3 -location {0 400.18} -pin_size {1.2 0.3} -force_to_die_boundary

# Raise u_part3 by two rows, so the channel below it is 35.36 um
set partition [$block findInst u_part3]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y + round(5.44 * $dbu)}]
$partition setPlacementStatus LOCKED
puts "Raised [$partition getName] to y = [expr {[lindex [$partition getLocation] 1] / double($dbu)}]"

# Move one logic cell into the halo east of u_fifo0_bank0
set sram_box [[$block findInst u_fifo0_bank0.u_macro] getBBox]
set cell ""
foreach inst [$block getInsts] {
    if {$cell eq "" && [[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        set cell $inst
    }
}
$cell setLocation [expr {[$sram_box xMax] + round(1.84 * $dbu)}] [expr {[$sram_box yMin] + round(100.64 * $dbu)}]
puts "Moved [$cell getName] to [$cell getLocation]"

# Remove the soft blockage over the write channel
set row_one [[$block findInst u_fifo1_bank0.u_macro] getBBox]
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMin] == [$row_one yMax]} {
        puts "Removed blockage at y = [expr {[[$blockage getBBox] yMin] / double($dbu)}]"
        odb::dbBlockage_destroy $blockage
    }
}

write_db $::env(FAULTY_DB)
