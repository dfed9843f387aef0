# Hand-off views read in OpenSTA

source [file join [file dirname [info script]] check_procs.tcl]

set started [clock seconds]
proc progress {message} {
    global started
    puts [format "\[%4d s\] %s" [expr {[clock seconds] - $started}] $message]
}

proc finish {} {
    global failures session summary
    if {$failures} {
        puts "VIEWS CHECK FAIL $session: $failures failed items"
        exit 1
    }
    puts "VIEWS CHECK PASS $session: $summary"
    exit 0
}


# Fail on every warning or error that a step printed, except those named
proc clean {label lines {allowed {}}} {
    foreach line $lines {
        if {![regexp {^(Warning|Error)} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            fail "$label: $line"
        }
    }
}

# Read the settings
set session "settings"
set summary ""
foreach name {CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_LIBERTY CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {$failures} {
    finish
}
set design $::env(CHECK_LEVEL)
set session "$design $::env(CHECK_MODE) $::env(CHECK_CORNER)"
progress "Reading the $design views, mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER)"
set model ""
if {[info exists ::env(CHECK_MODEL)]} {
    set model $::env(CHECK_MODEL)
}

# Hold every view to an existing, non-empty file
foreach path [concat $::env(CHECK_LIBERTY) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) $model] {
    if {![file isfile $path]} {
        fail "$path is missing"
    } elseif {[file size $path] == 0} {
        fail "$path is empty"
    }
}
if {$failures} {
    finish
}

# Read the Liberty views of this corner
foreach library $::env(CHECK_LIBERTY) {
    progress "Reading $library"
    clean "$library" [run_step "read_liberty $library" {
        read_liberty $library
    }]
}

# Link the netlist with them
progress "Linking $design from $::env(CHECK_NETLIST)"
clean "link" [run_step "link" {
    read_verilog $::env(CHECK_NETLIST)
    link_design -no_black_boxes $design
}]
set unlinked 0
set leaves 0
set blocks {}
foreach cell [get_cells -hierarchical -quiet *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr leaves
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell eq ""} {
        incr unlinked
    } elseif {[get_property $cell ref_name] in {tpg_partition sky130_sram_2kbyte_1rw1r_32x512_8}} {
        dict incr blocks [get_property $cell ref_name]
    }
}
check {$leaves > 0 && $unlinked == 0} "$leaves leaf cells linked, $unlinked without a Liberty cell"
if {$design eq "tpg_top"} {
    foreach {block count} {tpg_partition 4 sky130_sram_2kbyte_1rw1r_32x512_8 8} {
        set found [expr {[dict exists $blocks $block] ? [dict get $blocks $block] : 0}]
        check {$found == $count} "$found instances of $block linked to their Liberty view (expected $count)"
    }
}
if {$failures} {
    finish
}

# Read the parasitics and count the nets they leave out. Drivers whose net reaches no load
# (unused outputs, tie cells) need none.
progress "Reading $::env(CHECK_SPEF)"
clean "$::env(CHECK_SPEF)" [run_step "read_spef" {
    read_spef $::env(CHECK_SPEF)
}]
set lines [run_step "annotation" {
    report_parasitic_annotation -report_unannotated
}]
set section ""
set unannotated {}
set partial {}
set dangling 0
foreach line $lines {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section full
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
        continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    if {$section eq "partial"} {
        lappend partial $name
        continue
    }
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL" && $pin ne ""} {
        set net [$pin net]
        if {$net ne "" && $net ne "NULL"} {
            foreach load [get_pins -quiet -of_objects $net] {
                if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
                    incr loads
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} {
                    incr loads
                }
            }
        }
    }
    if {$loads} {
        lappend unannotated $name
    } else {
        incr dangling
    }
}
puts "      $dangling drivers without a load"
check {![llength $unannotated]} "[llength $unannotated] driven nets without parasitics [lrange $unannotated 0 9]"
check {![llength $partial]} "[llength $partial] nets with part of their loads unannotated [lrange $partial 0 9]"

# Read the constraints of the mode
progress "Reading $::env(CHECK_SDC)"
clean "$::env(CHECK_SDC)" [run_step "read_sdc" {
    read_sdc $::env(CHECK_SDC)
}] {{^Warning 1010: No common period}}
suppress_msg 1010
check {[llength [all_clocks]] == 2} "[llength [all_clocks]] clocks defined (expected clk_core and clk_ring)"

# Report the worst setup and hold path
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no $side path"
        continue
    }
    set path_end [lindex $ends 0]
    foreach end $ends {
        if {[$end slack] < [$path_end slack]} {
            set path_end $end
        }
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    puts [format "      worst %s path %+.3f ns to %s" $side $slack [get_full_name [$path_end pin]]]
    pass "$side path reported"
    lappend summary [format "%s %+.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $slack]
}
report_checks -path_delay max -digits 3

# Read the level's own timing model and hold its pins to the netlist's ports
if {$model ne ""} {
    progress "Reading $model"
    clean "$model" [run_step "read_liberty $model" {
        read_liberty $model
    }]
    set library_cell [get_lib_cells -quiet */$design]
    if {[llength $library_cell] != 1} {
        fail "$model has no cell $design"
    } else {
        # write_timing_model lists the supplies as plain inputs without arcs
        set pins {}
        set supplies {}
        foreach pin [get_lib_pins [get_full_name $library_cell]/*] {
            if {[get_name $pin] in {VDD VSS}} {
                lappend supplies [get_name $pin]
            } else {
                lappend pins [get_name $pin]
            }
        }
        set ports [lmap port [get_ports *] {get_full_name $port}]
        set buses [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port {}}]]
        set missing [lmap port $ports {if {$port in $pins} continue; set port}]
        set extra [lmap pin $pins {if {$pin in $ports || $pin in $buses} continue; set pin}]
        check {![llength $missing] && ![llength $extra]} \
            "$design model has the [llength $ports] ports of the netlist and the supplies [lsort $supplies],\
             missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }

    # Measure the clock tree paths of the top's model in a session of its own, because the driving cells
    # of the clock ports that the model leaves out cannot be removed from this one
    if {$design eq "tpg_top"} {
        set script [file join [file dirname [info script]] views_clock_tree.tcl]
        progress "Running $script"
        set channel [open |[list [info nameofexecutable] -no_init -no_splash -threads 4 -exit $script 2>@1]]
        set verdict ""
        while {[gets $channel line] >= 0} {
            puts $line
            if {[regexp {^FAIL} $line]} {
                incr failures
            }
            regexp {^CLOCK TREE PATHS (?:PASS|FAIL) [^:]*: (.*)$} $line -> verdict
        }
        set code [catch {close $channel}]
        check {$verdict ne "" && !$code} "clock tree paths of the model, [expr {$verdict eq "" ? "no verdict" : $verdict}]"
        if {$verdict ne ""} {
            lappend summary "clock tree paths $verdict"
        }
    }
}

set summary [join $summary ", "]
finish
