# Scan chain checks, sourced by the floorplan checks of both levels

# Scan: every flop a scan flop, five chains from scan_in to scan_out within their clocks
source [file join [file dirname [info script]] .. flow common clock_port.tcl]

# Scan loads of a net, looking through buffers and inverters that repair may have added
proc loads_through_buffers {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*_\d+$} $master] && [[$pin getMTerm] getName] eq "A"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[loads_through_buffers [$output getNet]]
                }
            }
        } elseif {[[$pin getMTerm] getName] eq "SCD"} {
            lappend loads [list flop $inst]
        }
    }
    return $loads
}

set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    # Leave the spare flops off the chains
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        lappend plain_flops [$inst getName]
    } else {
        dict set scan_flops [$inst getName] [clock_port [$inst findITerm CLK]]
    }
}
check {[llength $plain_flops] == 0} "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"
puts "      $spare_flops spare flops left off the chains"
check {[dict size $scan_flops] > 0} "[dict size $scan_flops] scan flops"

set stitched 0
foreach chain {0 1 2 3 4} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [llength [loads_through_buffers $net]]} {
        set stitched 1
    }
}
set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_ring}
set first_stage {[./]stage1\$}
if {!$stitched && [info exists ::env(SCAN_UNSTITCHED)] && $::env(SCAN_UNSTITCHED)} {
    puts "NOTE  scan chains are not stitched yet, chain checks left out"
} else {
    set on_chain {}
    set core_lengths {}
    dict for {chain clock} $chain_clocks {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set members {}
        set ending ""
        while {$net ne "NULL" && [llength $members] <= [dict size $scan_flops]} {
            set loads [loads_through_buffers $net]
            set port [lsearch -inline -index 0 $loads port]
            set flops [lsearch -all -inline -index 0 $loads flop]
            if {$port ne ""} {
                set ending [lindex $port 1]
                break
            }
            if {[llength $flops] != 1} {
                set ending "[llength $flops] scan data loads"
                break
            }
            set inst [lindex $flops 0 1]
            lappend members [$inst getName]
            set net [[$inst findITerm Q] getNet]
        }
        set wrong_clock {}
        foreach name $members {
            if {[dict get $scan_flops $name] ne $clock} {
                lappend wrong_clock $name
            }
            dict incr on_chain $name
        }
        check {$ending eq "scan_out\[$chain\]"} "chain $chain: [llength $members] flops from scan_in\[$chain\] to $ending"
        check {[llength $wrong_clock] == 0} "chain $chain holds only $clock flops [lrange $wrong_clock 0 4]"
        set last [lindex $members end]
        check {$last ne "" && ![regexp $first_stage $last]} "chain $chain ends on $last, no synchronizer first stage"
        if {$clock eq "clk_core"} {
            lappend core_lengths [llength $members]
        }
    }
    set missing {}
    dict for {name clock} $scan_flops {
        if {![dict exists $on_chain $name] || [dict get $on_chain $name] != 1} {
            lappend missing $name
        }
    }
    check {[llength $missing] == 0} "[llength $missing] scan flops on no chain or on several [lrange $missing 0 4]"
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    check {$spread <= 2} "clk_core chain lengths $core_lengths differ by at most 2"
}
