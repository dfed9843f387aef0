# Partition and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site_width 0.46
set row_height 2.72

proc snap_down {value pitch {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc master_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Find the partitions and SRAMs by master
set partitions {}
set srams {}
set sram_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "tpg_partition"} {
        if {![regexp {u_part(\d+)} [$inst getName] -> index]} {
            error "macros: partition [$inst getName] has no index"
        }
        dict set partitions $index $inst
    } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        if {![regexp {u_fifo(\d+)_bank(\d+)} [$inst getName] -> fifo bank]} {
            error "macros: SRAM [$inst getName] has no FIFO and bank index"
        }
        dict set srams $fifo $bank $inst
        incr sram_count
    }
}
if {[dict size $partitions] != 4} {
    error "macros: found [dict size $partitions] partitions, expected 4"
}
if {$sram_count != 8} {
    error "macros: found $sram_count SRAMs, expected 8"
}

# Stack the partitions near the west core edge, centered in height. A band
# of rows west of them holds the input buffers of the strip sample pins, and
# each partition starts on a row, so the channels are at most 30 um wide.
set west_band 24.84
set partition_x [expr {$core_x0 + $west_band}]
set partition_master [[dict get $partitions 0] getMaster]
lassign [master_size $partition_master] partition_width partition_height
set partition_pitch [snap_down [expr {$partition_height + 30.0}] $row_height]
set partition_channel [expr {$partition_pitch - $partition_height}]
set stack_height [expr {3 * $partition_pitch + $partition_height}]
if {$stack_height > $core_y1 - $core_y0} {
    error "macros: the partition stack is [format %.2f $stack_height] um high, the core [format %.2f [expr {$core_y1 - $core_y0}]] um"
}
set stack_y0 [snap_down [expr {($core_y0 + $core_y1 - $stack_height) / 2.0}] $row_height $core_y0]
puts "macros: partition $partition_width x $partition_height um, channel [format %.2f $partition_channel] um"

for {set index 0} {$index < 4} {incr index} {
    set inst [dict get $partitions $index]
    set y [expr {$stack_y0 + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
    puts "macros: [$inst getName] at ([format %.2f $partition_x], [format %.2f $y]) R0"
}

# SRAM block: bank b in column b, FIFO k in row k, east of a 250 um logic channel
set logic_channel 250.0
set column_channel 60.0
set sram_master [[dict get $srams 0 0] getMaster]
lassign [master_size $sram_master] sram_width sram_height
set column_x0 [snap_down [expr {$partition_x + $partition_width + $logic_channel}] $site_width $core_x0]
set column_pitch [expr {$sram_width + [snap_down $column_channel $site_width]}]

# Rows go on the 6.9 um grid with the top edge 0.8 um above a grid line, the
# offset that routed clean. The row pitch is the smallest such step that leaves
# 60 um between rows, and the block is centered in the core height.
set sram_grid 6.9
set sram_offset 0.8
set row_steps [expr {int(ceil(($sram_height + 60.0) / $sram_grid))}]
set row_pitch [expr {$row_steps * $sram_grid}]
set block_height [expr {3 * $row_pitch + $sram_height}]
if {$block_height > $core_y1 - $core_y0} {
    error "macros: the SRAM block is [format %.2f $block_height] um high, the core [format %.2f [expr {$core_y1 - $core_y0}]] um"
}
set first_top [expr {($core_y0 + $core_y1 - $block_height) / 2.0 + $sram_height}]
set first_top [expr {round(($first_top - $sram_offset) / $sram_grid) * $sram_grid + $sram_offset}]
set east_strip [expr {$core_x1 - $column_x0 - $column_pitch - $sram_width}]
if {$east_strip < 250.0} {
    error "macros: the east strip is [format %.2f $east_strip] um wide, less than the logic channel"
}
puts "macros: logic channel [format %.2f [expr {$column_x0 - $partition_x - $partition_width}]] um, east strip [format %.2f $east_strip] um"
puts "macros: SRAM row pitch [format %.2f $row_pitch] um, channel [format %.2f [expr {$row_pitch - $sram_height}]] um"

# Alternate R0 and MX so that facing edges carry the same port: read
# channels between rows 0-1 and 2-3, write channel between rows 1-2.
for {set fifo 0} {$fifo < 4} {incr fifo} {
    set orientation [expr {$fifo % 2 ? "MX" : "R0"}]
    set y [expr {$first_top + $fifo * $row_pitch - $sram_height}]
    for {set bank 0} {$bank < 2} {incr bank} {
        set inst [dict get $srams $fifo $bank]
        set x [expr {$column_x0 + $bank * $column_pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        puts "macros: [$inst getName] at ([format %.2f $x], [format %.2f $y]) $orientation"
    }
}

# Keep the placer out of the write, outer and column channels, where global
# routing overflows at the channel mouths once logic fills them. The read
# channels only get a density cap below. The blockages are soft, so repair
# buffers can still go there.
set block_x0 $column_x0
set block_x1 [expr {$column_x0 + $column_pitch + $sram_width}]
set block_y0 [expr {$first_top - $sram_height}]
set block_y1 [expr {$first_top + 3 * $row_pitch}]
proc soft_blockage {x0 y0 x1 y1 {density 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    $blockage setMaxDensity $density
    puts "macros: soft blockage ([format %.2f $x0], [format %.2f $y0]) to ([format %.2f $x1], [format %.2f $y1]), density $density %"
}

# Block the write channel between rows 1 and 2
set write_y0 [expr {$first_top + $row_pitch}]
soft_blockage $block_x0 $write_y0 $block_x1 [expr {$write_y0 + $row_pitch - $sram_height}]

# Block the outer channels, between the end rows and the core edge
soft_blockage $block_x0 $core_y0 $block_x1 $block_y0
soft_blockage $block_x0 $block_y1 $block_x1 $core_y1

# Block the channel between the columns
soft_blockage [expr {$column_x0 + $sram_width}] $block_y0 [expr {$column_x0 + $column_pitch}] $block_y1

# Cap the cell density in the read channels. Open, they filled with the
# scanners of FIFOs 0 and 1, whose nets ran along the channel and overflowed
# its horizontal tracks.
set read_density $::env(READ_CHANNEL_DENSITY)
for {set fifo 0} {$fifo < 4} {incr fifo 2} {
    set read_y0 [expr {$first_top + $fifo * $row_pitch}]
    soft_blockage $block_x0 $read_y0 $block_x1 [expr {$read_y0 + $row_pitch - $sram_height}] $read_density
}
