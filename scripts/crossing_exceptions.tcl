# Crossing exceptions of the top

source [file join [file dirname [info script]] check_procs.tcl]

set started [clock seconds]
set session "settings"

proc progress {message} {
    global started
    puts [format "\[%4d s\] %s" [expr {[clock seconds] - $started}] $message]
}

proc finish {} {
    global failures session
    if {$failures} {
        puts "CROSSING EXCEPTIONS FAIL $session: $failures failed items"
        exit 1
    }
    puts "CROSSING EXCEPTIONS PASS $session"
    exit 0
}


# Listed crossings: launch clock, capture clock, launching registers or port, capturing registers.
# Every path between the two clocks must be one of these, under a max delay and without a hold check.
set listed {
    clk_ring clk_core u_ring_node.request*        u_ring_node.u_request_sync.stage1*
    clk_ring clk_core u_ring_node.shift_register* u_ring_node.settings*
    clk_core clk_ring u_ring_node.acknowledge*    u_ring_node.u_acknowledge_sync.stage1*
    clk_core clk_ring rst_core_n                  u_core_reset_ring.stage1*
}

# Read the settings
foreach name {REPORT_MODE REPORT_LIBERTY REPORT_SRAM_LIBERTY REPORT_PARTITION_LIBERTY REPORT_TOP_NETLIST REPORT_TOP_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    } elseif {$name ne "REPORT_MODE" && ![file isfile $::env($name)]} {
        fail "$name names no file: $::env($name)"
    }
}
if {$failures} {
    finish
}
set mode $::env(REPORT_MODE)
set session $mode
if {$mode ni {flow func shift}} {
    fail "mode $mode unknown (flow, func or shift)"
    finish
}
progress "Crossing exceptions, mode $mode, partitions by their Liberty view"

# Read the slow libraries, the partition as a black box as in the flow and in sign-off
foreach name {REPORT_LIBERTY REPORT_SRAM_LIBERTY REPORT_PARTITION_LIBERTY} {
    progress "Reading $::env($name)"
    run_step "read_liberty" {
        read_liberty $::env($name)
    }
}

# Link the top
progress "Linking tpg_top from $::env(REPORT_TOP_NETLIST)"
set lines [run_step "link" {
    read_verilog $::env(REPORT_TOP_NETLIST)
    link_design -no_black_boxes tpg_top
}]
foreach line $lines {
    if {[regexp {^(Warning|Error)} $line]} {
        fail "link: $line"
    }
}
foreach instance {u_part0 u_part1 u_part2 u_part3} {
    set cell [get_cells -quiet $instance]
    check {[llength $cell] == 1 && [get_property $cell liberty_cell] ne ""} "$instance is linked to the partition's Liberty view"
}
if {$failures} {
    finish
}

# Read the constraints with the tree marked as built. The flow's own mode runs with SIGNOFF_MODE unset.
progress "Reading $::env(REPORT_TOP_SDC) in mode $mode"
if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
} else {
    set ::env(SIGNOFF_MODE) $mode
}
set ::clock_tree_built 1
set lines [run_step "SDC" {
    read_sdc $::env(REPORT_TOP_SDC)
}]
foreach line $lines {
    if {[regexp {^Warning 1010: No common period was found between clocks clk_core and clk_ring} $line]} {
        continue
    }
    if {[regexp {^(Warning|Error)} $line]} {
        fail "$::env(REPORT_TOP_SDC): $line"
    } else {
        puts "      $line"
    }
}
suppress_msg 1010

# Name the register of a pin, or the port
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

# Find the listed crossing that a path belongs to, or -1
proc listed_crossing {launch capture start end} {
    global listed
    set index 0
    foreach {from_clock to_clock from to} $listed {
        if {$from_clock eq $launch && $to_clock eq $capture && [string match $from $start] && [string match $to $end]} {
            return $index
        }
        incr index
    }
    return -1
}

# Sort every setup path between the clocks. An unlisted one fails whether or not the timer excepts it.
# Slacks are without parasitics, since the check judges which paths are excepted and not their delays.
set bounded {}
foreach {launch capture} {clk_ring clk_core clk_core clk_ring} {
    progress "Searching setup paths from $launch to $capture"
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path_end $ends {
        set start [owner [get_property $path_end startpoint]]
        set end [owner [$path_end pin]]
        set pin [get_full_name [$path_end pin]]
        set slack [format %+.3f [sta::time_sta_ui [$path_end slack]]]
        set index [listed_crossing $launch $capture $start $end]
        if {![$path_end is_path_delay]} {
            fail "unlisted crossing $launch->$capture setup at $pin from $start timed as a synchronous path, slack $slack ns"
        } elseif {$index < 0} {
            fail "unlisted crossing $launch->$capture setup at $pin from $start excepted by a max delay, slack $slack ns"
        } else {
            dict lappend bounded $index $slack
        }
    }
}

# Hold is never checked on a listed crossing, so any hold path between the clocks is unlisted
foreach {launch capture} {clk_ring clk_core clk_core clk_ring} {
    progress "Searching hold paths from $launch to $capture"
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
                  -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    foreach path_end $ends {
        set start [owner [get_property $path_end startpoint]]
        set slack [format %+.3f [sta::time_sta_ui [$path_end slack]]]
        fail "unlisted crossing $launch->$capture hold at [get_full_name [$path_end pin]] from $start, slack $slack ns"
    }
}

# Every listed crossing stays under its max delay
set index 0
foreach {launch capture from to} $listed {
    if {[dict exists $bounded $index]} {
        set slacks [dict get $bounded $index]
        pass "listed crossing $launch->$capture $from to $to under a max delay,\
              worst slack [format %+.3f [tcl::mathfunc::min {*}$slacks]] ns (paths: [llength $slacks])"
    } else {
        fail "listed crossing $launch->$capture $from to $to: no path under a max delay"
    }
    incr index
}

# Reset assertion: reset pin, its synchronizer's registers, the partition pin, and whether the synchronizer drives
# that pin. The ring nodes take the ring reset from a register behind the synchronizer instead.
set reset_domains {
    rst_core_n u_core_reset.* rst_core_n reached
    rst_ring_n u_ring_reset.* rst_ring_n unreached
}
check {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled} \
    "the constraints time the clear arcs of the reset synchronizers (sta_preset_clear_arcs_enabled)"

# Name the kind of a reset endpoint
proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [$pin instance]
    if {[get_property $cell ref_name] eq "tpg_partition"} {
        return "partition pin"
    }
    if {[get_property $cell is_clock_gate]} {
        return "clock-gate enable"
    }
    return register
}

# Every setup path from a reset pin through its synchronizer's outputs is under a max delay, none has a hold check,
# and the assertion reaches the reset pin of every partition through the partition's timing view
foreach {port synchronizer partition_pin partition_reach} $reset_domains {
    progress "Searching the assertion paths from $port through $synchronizer"
    set outputs [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_pins -quiet $synchronizer/CLK]] \
                     -filter "direction == output"]
    if {![llength $outputs]} {
        fail "reset $port: no outputs of $synchronizer found"
        continue
    }
    set ends [find_timing_paths -from [get_ports $port] -through $outputs -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set kinds [dict create]
    set slacks {}
    set reached {}
    foreach path_end $ends {
        set pin [$path_end pin]
        set slack [format %+.3f [sta::time_sta_ui [$path_end slack]]]
        if {![$path_end is_path_delay]} {
            fail "reset $port assertion at [get_full_name $pin] timed as a synchronous path, slack $slack ns"
            continue
        }
        dict incr kinds [endpoint_kind $pin]
        lappend slacks $slack
        lappend reached [get_full_name $pin]
    }
    if {![llength $slacks]} {
        fail "reset $port: no assertion path through $synchronizer under a max delay"
        continue
    }
    set counts {}
    dict for {kind count} $kinds {
        lappend counts "$kind $count"
    }
    pass "reset $port through $synchronizer under a max delay at [llength $slacks] endpoints ([join $counts {, }]),\
          worst slack [format %+.3f [tcl::mathfunc::min {*}$slacks]] ns"
    foreach instance {u_part0 u_part1 u_part2 u_part3} {
        if {$partition_reach eq "reached"} {
            check {"$instance/$partition_pin" in $reached} "reset $port reaches $instance/$partition_pin through its view"
        } else {
            check {"$instance/$partition_pin" ni $reached} \
                "reset $port reaches $instance/$partition_pin only through a register behind $synchronizer"
        }
    }

    set holds [find_timing_paths -from [get_ports $port] -through $outputs -path_delay min \
                   -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $holds {
        fail "reset $port assertion has a hold check at [get_full_name [$path_end pin]]"
    }
}
finish
