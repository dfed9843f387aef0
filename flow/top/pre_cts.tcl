# Before the clock tree

source [file join [file dirname [info script]] padding.tcl]

# Estimate clock wires with the routed resistance and capacitance per um
# The platform takes met3 for clock wires (0.157 ohm and 0.215 fF per um). The routed clock nets of run T8, mostly
# on met3 and met4 with their vias, read 0.22 to 0.48 ohm and 0.13 to 0.25 fF per um, about 0.30 and 0.17 as a
# median.
set_wire_rc -clock -resistance 3.0e-4 -capacitance 1.7e-4

# Take the SRAM clock pins off clk_core
# The tree builder would put them on one macro tree with the partitions, whose flops lie 2.5 ns behind their pins,
# and clock the SRAMs far ahead of the top's flops. They go on the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    foreach name {clk0 clk1} {
        set pin [$inst findITerm $name]
        if {[[$pin getNet] getName] ne "clk_core"} {
            utl::error FLW 941 "[$inst getName]/$name is on [[$pin getNet] getName], not clk_core"
        }
        $pin disconnect
        lappend ::sram_clock_pins $pin
    }
}

# Take the clk_core clock gates off too
# With the tree built only below the listed nets, a gate would hang on an upper level of the tree and clock its
# registers 2 ns early. Each goes on the net ahead of a leaf buffer after the tree is built.
set ::gate_clock_pins {}
foreach term [[$block findNet clk_core] getITerms] {
    if {[string match *dlclkp* [[[$term getInst] getMaster] getName]]} {
        $term disconnect
        lappend ::gate_clock_pins $term
    }
}
# Take the spare flops off too
# Spread over the free rows, the 34 spare flops made the tree builder add about 20 leaves of their own, and the tree
# came out up to 1.2 ns later at global route (runs T18c and T19). Each goes on its nearest leaf after the tree is built.
set ::spare_clock_pins {}
foreach term [[$block findNet clk_core] getITerms] {
    if {[string match spare_*_flop [[$term getInst] getName]]} {
        $term disconnect
        lappend ::spare_clock_pins $term
    }
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins, [llength $::gate_clock_pins] clock gates and\
    [llength $::spare_clock_pins] spare flops off clk_core until the register tree is built"

# Clock trunk and spine
# A buffer at the clk_core port drives the trunk east through the channel between u_part1 and u_part2 to a hub
# in the logic channel. The hub drives one spine buffer for the clock pins of u_part0 and u_part1, one for those of
# u_part2 and u_part3, and the root of the register tree, which the tree builder makes below it. The partition
# pins are reached first, because their flops lie about 2.5 ns behind them. The buffers are fixed on the site
# grid, so that neither legalization nor the tree builder moves them.
set dbu [$block getDbUnitsPerMicron]
proc clock_cell {name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set column [expr {round(($x * $dbu - [$core xMin]) / [$site getWidth])}]
    set row [expr {round(($y * $dbu - [$core yMin]) / [$site getHeight])}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {[$core xMin] + $column * [$site getWidth]}] [expr {[$core yMin] + $row * [$site getHeight]}]
    $inst setPlacementStatus FIRM
    return $inst
}
proc drive {inst net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

set port_net [$block findNet clk_core]
set loads [$port_net getITerms]
lassign [[$block findBTerm clk_core] getFirstPinLocation] found port_x port_y
set pin_y {}
set pin_x 0
foreach part {u_part0 u_part1 u_part2 u_part3} {
    lassign [[[$block findInst $part] findITerm clk_core] getAvgXY] found x y
    dict set pin_y $part [expr {$y / double($dbu)}]
    set pin_x [expr {max($pin_x, $x / double($dbu))}]
}
set spine_x [expr {$pin_x + 20.0}]
set trunk_y [expr {$port_y / double($dbu)}]
set low_y [expr {([dict get $pin_y u_part0] + [dict get $pin_y u_part1]) / 2}]
set high_y [expr {([dict get $pin_y u_part2] + [dict get $pin_y u_part3]) / 2}]

set trunk [clock_cell clock_trunk [expr {$port_x / double($dbu) + 15.0}] $trunk_y]
[$trunk findITerm A] connect $port_net
set trunk_net [drive $trunk clk_core_trunk]
set hub [clock_cell clock_hub $spine_x $trunk_y]
[$hub findITerm A] connect $trunk_net
set hub_net [drive $hub clk_core_hub]
set low [clock_cell clock_spine_low $spine_x $low_y]
set high [clock_cell clock_spine_high $spine_x $high_y]
set top_root [clock_cell clock_top_root [expr {$spine_x + 40.0}] $trunk_y]
foreach inst [list $low $high $top_root] {
    [$inst findITerm A] connect $hub_net
}
set low_net [drive $low clk_core_part_low]
set high_net [drive $high clk_core_part_high]
set top_net [drive $top_root clk_core_top]

# Move every clk_core load onto its branch
foreach term $loads {
    set name [[$term getInst] getName]
    $term disconnect
    switch $name {
        u_part0 - u_part1 {
            $term connect $low_net
        }
        u_part2 - u_part3 {
            $term connect $high_net
        }
        default {
            $term connect $top_net
        }
    }
}
puts [format "Clock: trunk from the port at y %.1f um to the hub at x %.1f um, partition branches at y %.1f and %.1f um" \
    $trunk_y $spine_x $low_y $high_y]
puts "Clock: [llength [$top_net getITerms]] loads on clk_core_top for the tree builder"

# Ring clock trunk and spine
# clk_ring follows clk_core from its port beside it, two rows lower. Left to the tree builder, its root wire ran
# 1 mm from the port and a branch 2.6 mm to the top's ring node, with up to 1.36 ns of slew at global route (run T9).
set ring_offset 5.44
set ring_port_net [$block findNet clk_ring]
set ring_loads [$ring_port_net getITerms]
lassign [[$block findBTerm clk_ring] getFirstPinLocation] found ring_port_x ring_port_y
set ring_trunk [clock_cell clock_ring_trunk [expr {$ring_port_x / double($dbu) + 15.0}] [expr {$trunk_y - $ring_offset}]]
[$ring_trunk findITerm A] connect $ring_port_net
set ring_trunk_net [drive $ring_trunk clk_ring_trunk]
set ring_hub [clock_cell clock_ring_hub $spine_x [expr {$trunk_y - $ring_offset}]]
[$ring_hub findITerm A] connect $ring_trunk_net
set ring_hub_net [drive $ring_hub clk_ring_hub]
set ring_low [clock_cell clock_ring_spine_low $spine_x [expr {$low_y - $ring_offset}]]
set ring_high [clock_cell clock_ring_spine_high $spine_x [expr {$high_y - $ring_offset}]]
set ring_root [clock_cell clock_ring_top_root [expr {$spine_x + 40.0}] [expr {$trunk_y - $ring_offset}]]
foreach inst [list $ring_low $ring_high $ring_root] {
    [$inst findITerm A] connect $ring_hub_net
}
set ring_low_net [drive $ring_low clk_ring_part_low]
set ring_high_net [drive $ring_high clk_ring_part_high]
set ring_top_net [drive $ring_root clk_ring_top]

# Move every clk_ring load onto its branch
foreach term $ring_loads {
    set name [[$term getInst] getName]
    if {$name eq "clock_ring_trunk"} {
        continue
    }
    $term disconnect
    switch $name {
        u_part0 - u_part1 {
            $term connect $ring_low_net
        }
        u_part2 - u_part3 {
            $term connect $ring_high_net
        }
        default {
            $term connect $ring_top_net
        }
    }
}
puts "Clock: [llength [$ring_top_net getITerms]] loads on clk_ring_top for the tree builder"
