# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains: scan_in[i] and scan_out[i] for chain i, each listed under its clock
set ::chains_by_clock {clk_core {0 1 2 3} clk_ring {4}}

# Synchronizer stages as the sync_2ff and reset_sync wrappers name them
set ::first_stage_pattern {^(.*[./])stage1\$}
set ::second_stage_names {q rst_n}

source [file join [file dirname [info script]] clock_port.tcl]

# Net on an output pin, made if the pin has none
proc output_net {inst pin_name} {
    set pin [$inst findITerm $pin_name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin_name"]
        $pin connect $net
    }
    return $net
}

# Remove a net that only tie cells drive, and the tie cells that drive nothing else
proc remove_tie_net {net} {
    set ties {}
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            return
        }
        lappend ties [$pin getInst]
    }
    odb::dbNet_destroy $net
    foreach tie $ties {
        set used 0
        foreach pin [$tie getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
}

# Sort scan flops by clock, keeping each synchronizer's two stages together
# A first stage is always followed by its own second stage, so no chain ends on a first stage.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $::chains_by_clock $clock]} {
        utl::error FLW 911 "Scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict set flops [$inst getName] [list $inst $clock]
}
set second_stages {}
set groups {}
dict for {name entry} $flops {
    lassign $entry inst clock
    if {![regexp $::first_stage_pattern $name -> prefix]} {
        continue
    }
    set partner ""
    dict for {other other_entry} $flops {
        foreach second $::second_stage_names {
            if {[string first "$prefix$second\$" $other] == 0} {
                set partner [lindex $other_entry 0]
            }
        }
    }
    if {$partner eq "" || [lindex [dict get $flops [$partner getName]] 1] ne $clock} {
        utl::error FLW 912 "Synchronizer stage $name has no second stage on $clock"
    }
    dict set groups $name [list $inst $partner]
    lappend second_stages [$partner getName]
}
dict for {name entry} $flops {
    if {![dict exists $groups $name] && $name ni $second_stages} {
        dict set groups $name [list [lindex $entry 0]]
    }
}

# Order each clock's groups along a snake of bands two rows high, alternately west to east and east to west
set band_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ordered {}
dict for {name members} $groups {
    set first [lindex $members 0]
    lassign [$first getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    dict lappend ordered [lindex [dict get $flops $name] 1] [list $band $along $name $members]
}

# Cut each clock's snake into its chains and connect them
set scan_report {}
dict for {clock chain_numbers} $::chains_by_clock {
    set sequence [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $ordered $clock]]]]
    set count [llength $chain_numbers]
    set total [llength $sequence]
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chain_numbers $index]
        set first_group [expr {$index * $total / $count}]
        set last_group [expr {($index + 1) * $total / $count - 1}]
        set members {}
        foreach item [lrange $sequence $first_group $last_group] {
            lappend members {*}[lindex $item 3]
        }

        # Feed the first flop from scan_in
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }

        # Chain each scan data pin to the output of the flop before it
        foreach inst $members {
            [$inst findITerm SCD] disconnect
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst Q]
        }

        # Move scan_out off its tie cell and onto the last flop
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            remove_tie_net $tied
        }
        lappend scan_report "chain $chain on $clock: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
}
foreach line $scan_report {
    puts "Scan $line"
}
