# After global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_balance.tcl]

# Register each hit word beside its partition pin
source [file join [file dirname [info script]] write_control.tcl]
place_hit_registers $block
place_write_decisions $block
place_tree_output $block

# Keep the registers of each clock gate together
# The ring node's first shift register takes ring_in from the south-west pin and feeds the next shift register in the
# east strip, and the placer left it 630 um from the other ten, in the read channel between the SRAM rows. Its clock
# leaf then ran about 800 um round the SRAMs, and its clock pin saw 1.91 ns of slew at ss (run T40; limit 1 ns, and
# 150 ps at tt). Every register of a clock gate more than 100 um from the middle of the gate's registers moves to that
# middle; its data input is a port or register path of the ring clock's whole period, which the repair buffers.
place_gated_banks $block 100

# Place each SRAM read-data capture register at its dout1 pin
# The read is a half cycle from the falling edge and must leave room for the 3 ns of the simulation model. The
# placer put the scanners' capture registers up to several hundred um from the pins (run T7: -0.87 ns with a 3 ns
# read), so each register and any buffer the placer's repair put ahead of it move 8 um into the read channel
# beside the pin, and legalization takes them from there.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set box [$inst getBBox]
    for {set bit 0} {$bit < 32} {incr bit} {
        set pin [$inst findITerm "dout1\[$bit\]"]
        if {[$pin getNet] eq "NULL"} {
            continue
        }
        lassign [$pin getAvgXY] found x y
        if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
            set y [expr {[$box yMax] + 8 * $dbu}]
        } else {
            set y [expr {[$box yMin] - 8 * $dbu - 2720}]
        }
        foreach cell [read_capture_cells [$pin getNet] 0] {
            $cell setLocation $x $y
            incr moved
        }
    }
}
puts "Read capture: $moved registers and buffers moved to the dout1 pins"

# Place each port buffer beside its pin
# The repair never buffers a port's own net, so a port buffer that the placer leaves near a partition drives the
# long wire to the east edge itself (run T7: scan_out[23] at 2.9 ns of slew). Beside its pin, the long wire is on
# its inner net, which the repair buffers.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {__buf_} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    incr port_buffers
}
puts "Port buffers: $port_buffers moved beside their pins"

# Add spare clusters for metal fixes, about 2% of the top's own 17,000 placed cells, ahead of the scan stitch
# The spare flops go on clk_core, and the clock hooks hang them on the register tree's leaves once it is built, so each
# cluster stands within about 100 to 200 um of a register. Clusters far from every register got clock wires of up to
# 709 um and arrived 0.6 ns after the other leaves (run T20).
source [file join [file dirname [info script]] .. common spares.tcl]
insert_spares 34 clk_core 100

# Stitch the top's own chains: 0 to 3 on clk_core, 4 on clk_ring
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Buffer the top's own scan ports, which the stitch joined after port buffering
source [file join [file dirname [info script]] .. common port_buffers.tcl]
buffer_scan_ports {0 1 2 3 4}

# Connect the supplies of the port and repair buffers
global_connect

source [file join [file dirname [info script]] .. common design_checks.tcl]
design_checks $::env(REPORTS_DIR)/3_3_place_checks.rpt
