# Split each SRAM's read leaf in two on the routed database, ahead of the final report
#
# Sourced by flow/top/final_eco.tcl inside an incremental global route; adds the cells that it moves to the list
# moved, which that stage legalizes with the cells that it creates before routing again the nets whose pins changed.
#
# The clock tree step hangs each SRAM's read capture registers and its read pin on one clkbuf_16 in the middle of the
# SRAM's dout1 edge. In run R4 each such leaf carried 0.17 pF (0.11 pF of wire along a 500 um line, 0.06 pF of pins),
# and the capture pins saw up to 190.7 ps of clock slew at tt (limit 150 ps); the buffer's own output slew at that
# load was 0.16 to 0.19 ns. Splitting the leaves at the clock tree step (runs T14, T15) moved the whole tree and the
# routes around the SRAMs. This stage splits them on the routed database instead: a second clkbuf_16 on the same
# upper net takes the half of the registers away from the read pin's branch, each buffer stands at its half's
# centroid, and only the nets whose pins changed are routed again. Every other wire and cell stays where the routed
# flow put it.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

set split 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        continue
    }
    set tag [regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
    set buffer [$block findInst "clock_read_$tag"]
    if {$buffer eq "NULL"} {
        utl::error FLW 970 "No read leaf buffer clock_read_$tag"
    }
    set leaf [[$buffer findITerm X] getNet]
    set upper [[$buffer findITerm A] getNet]
    set registers {}
    set others {}
    foreach term [$leaf getITerms] {
        set inst [$term getInst]
        if {$inst eq $buffer} {
            continue
        }
        if {[[$inst getMaster] isSequential] && [[$term getMTerm] getName] eq "CLK"} {
            lappend registers $inst
        } else {
            lappend others $term
        }
    }
    if {[llength $registers] < 2} {
        utl::error FLW 971 "Read leaf [$leaf getName] has [llength $registers] registers"
    }

    # Halves along the registers' longer spread
    set xs {}
    set ys {}
    foreach register $registers {
        lassign [$register getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set index 0
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set index 1
    }
    set keyed {}
    foreach register $registers {
        lappend keyed [list [lindex [$register getLocation] $index] $register]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set size [expr {([llength $keyed] + 1) / 2}]
    set halves [list [lrange $keyed 0 [expr {$size - 1}]] [lrange $keyed $size end]]
    set centres {}
    foreach half $halves {
        set sum_x 0
        set sum_y 0
        foreach entry $half {
            lassign [[lindex $entry 1] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lappend centres [list [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]]
    }

    # The old buffer keeps the half nearer to the other loads (the read pin's own buffer), the new one takes the rest
    set keep 0
    if {[llength $others]} {
        set sum 0
        foreach term $others {
            lassign [$term getAvgXY] found x y
            set sum [expr {$sum + [lindex [list $x $y] $index]}]
        }
        set other [expr {$sum / [llength $others]}]
        if {abs([lindex $centres 1 $index] - $other) < abs([lindex $centres 0 $index] - $other)} {
            set keep 1
        }
    }
    set give [expr {1 - $keep}]

    # The delay cells that padded the leaf, each driving only the next, are copied for the new buffer, so that each
    # half sees the same chain. In the first try of this stage both buffers shared the chain's last cell, which then
    # drove them over 180 um: 1.25 ns of slew at ss (limit 1 ns) and the halves up to 1 ns late; twice its drive still
    # left the read pins 0.3 ns late.
    set chain {}
    set feed $upper
    while {1} {
        set driver ""
        foreach term [$feed getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]] || [llength [$feed getITerms]] != 2} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set feed [[$driver findITerm A] getNet]
    }

    # The old buffer and its chain move to the kept half's centroid together: moved alone, 90 um from the chain's last
    # clkbuf_1, it saw 0.61 ns of slew at its input and came 0.42 ns late at ss (second try of this stage)
    foreach cell $chain {
        $cell setLocation {*}[lindex $centres $keep]
        lappend moved $cell
    }
    $buffer setLocation {*}[lindex $centres $keep]
    $buffer setPlacementStatus PLACED
    set name "clock_read_${tag}_split"
    set new [odb::dbInst_create $block $buffer_master $name]
    $new setLocation {*}[lindex $centres $give]
    $new setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$new findITerm X] connect $net
    set count 0
    foreach cell $chain {
        set copy [odb::dbInst_create $block [$cell getMaster] "${name}_pad_$count"]
        $copy setLocation {*}[lindex $centres $give]
        $copy setPlacementStatus PLACED
        set out [odb::dbNet_create $block "${name}_pad_${count}_clock"]
        $out setSigType CLOCK
        [$copy findITerm A] connect $feed
        [$copy findITerm X] connect $out
        lappend moved $copy
        set feed $out
        incr count
    }
    [$new findITerm A] connect $feed
    foreach entry [lindex $halves $give] {
        set term [[lindex $entry 1] findITerm CLK]
        $term disconnect
        $term connect $net
    }
    lappend moved $buffer $new

    incr split
    puts [format "Read leaf ECO: %s keeps %d registers at (%.1f, %.1f) um, %s takes %d at (%.1f, %.1f) um behind %d copied delay cells" \
        [$buffer getName] [llength [lindex $halves $keep]] {*}[lmap v [lindex $centres $keep] {expr {$v / 1000.0}}] \
        $name [llength [lindex $halves $give]] {*}[lmap v [lindex $centres $give] {expr {$v / 1000.0}}] [llength $chain]]
}
if {$split != 8} {
    utl::error FLW 972 "Split $split read leaves, expected 8"
}
