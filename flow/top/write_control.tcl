# Hit word registers

# Place each register that takes a partition's hit word beside the partition pin, with any buffer ahead of it
# The room check stays in the east strip with the pointers that the scanners read, so the word crosses the SRAM block in
# the cycle after these registers. Taken straight from the pin, the crossing and the check used 9.9 ns of the cycle,
# even with the word registers moved to the check (run T18c), and holding the write control beside the partition
# moved the crossing to the pointer paths into the scanners and overflowed the write channel (runs T18 and T18b).
proc place_hit_registers {block} {
    set dbu [$block getDbUnitsPerMicron]
    foreach fifo {0 1 2 3} {
        set partition [$block findInst u_part$fifo]
        set moved 0
        foreach iterm [$partition getITerms] {
            if {![string match hit_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set x [expr {[[$partition getBBox] xMax] + 10 * $dbu}]
            set cells [read_capture_cells [$iterm getNet] 0]
            # Take the reset gate ahead of hit_valid_pin too
            foreach load [[$iterm getNet] getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} {
                    continue
                }
                foreach output [$gate getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set registers [read_capture_cells [$output getNet] 0]
                        if {[llength $registers]} {
                            lappend cells $gate {*}$registers
                        }
                    }
                }
            }
            foreach cell [lsort -unique $cells] {
                $cell setLocation $x $y
                incr moved
            }
        }
        # Expect a register for every bit the write control reads: hit_data[0] is constant in the partition, and bits
        # 30:29 are not read, because the write control writes the partition number into hit words and the high bits
        # of the crossing count into markers
        if {$moved < 29} {
            utl::error FLW 973 "hit registers: $moved registers and buffers found behind the hit pins of u_part$fifo"
        }
        puts "Hit registers: $moved registers and buffers moved beside the hit pins of u_part$fifo"
    }
}
