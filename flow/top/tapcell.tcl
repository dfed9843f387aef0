# Rows and tap cells

# Cut the rows under the partitions and SRAMs, with a halo that keeps cells
# off their pin edges. Rows narrower than the tap pitch are dropped, since
# they would get no tap.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14.0

# Drop the rows of the write channel across the SRAM block
# The write pins of FIFOs 1 and 2 face this channel, and their write data, the
# nets from the logic channel to the east strip and the repeaters of both ran
# along it. The rows' met1 rails and about 500 repeaters there took the
# horizontal tracks, and global routing overflowed where the channel meets the
# column channel. Without rows, the repeaters go to the column channel, the
# logic channel and the east strip.
set block [ord::get_db_block]
set lower [[$block findInst u_fifo1_bank0.u_macro] getBBox]
set upper [[$block findInst u_fifo2_bank1.u_macro] getBBox]
set channel_x0 [$lower xMin]
set channel_x1 [$upper xMax]
set channel_y0 [$lower yMax]
set channel_y1 [$upper yMin]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_y0 || [$box yMax] > $channel_y1 || [$box xMax] <= $channel_x0 || [$box xMin] >= $channel_x1} {
        continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west [expr {($channel_x0 - $x0) / $pitch}]
    if {$west * $pitch >= 14000} {
        odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west $pitch
    }
    set east_x0 [expr {$x0 + (($channel_x1 - $x0 + $pitch - 1) / $pitch) * $pitch}]
    set east [expr {($x1 - $east_x0) / $pitch}]
    if {$east * $pitch >= 14000} {
        odb::dbRow_create $block ${name}_east $site $east_x0 $y $orient HORIZONTAL $east $pitch
    }
    incr dropped
}
puts "tapcell: $dropped write channel rows cut between x [expr {$channel_x0 / 1000.0}] and [expr {$channel_x1 / 1000.0}] um"

# Place taps, each cell within 15 um of one along both wells
place_tapcells -master $::env(TAP_CELL_NAME) -distance 14
