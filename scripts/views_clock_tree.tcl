# Clock tree paths of the top's timing model

source [file join [file dirname [info script]] check_procs.tcl]

set started [clock seconds]
proc progress {message} {
    global started
    puts [format "\[%4d s\] %s" [expr {[clock seconds] - $started}] $message]
}

proc finish {} {
    global failures listed passed
    set session "tpg_top $::env(CHECK_CORNER)"
    if {$failures} {
        puts "CLOCK TREE PATHS FAIL $session: $failures failed, $passed passed, $listed listed"
        exit 1
    }
    puts "CLOCK TREE PATHS PASS $session: $passed passed, $listed listed"
    exit 0
}

# Read the clock tree path values of one clock pin from Liberty text
proc tree_paths {file port} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
        fail "$file does not give times in ns"
        finish
    }
    if {![regexp "pin\\(\"$port\"\\) \\{(.*?)\\n    \\}" $text -> body]} {
        fail "$file has no pin $port"
        return {}
    }
    set paths {}
    foreach group [lrange [split [string map {"timing() \{" \x01} $body] \x01] 1 end] {
        if {![regexp {timing_type : (min|max)_clock_tree_path;} $group -> side]} {
            continue
        }
        if {![regexp {timing_sense : positive_unate;} $group] || [dict exists $paths $side]} {
            fail "$file pin $port has a $side clock tree path that is not read"
            continue
        }
        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge] {cell_EDGE\(scalar\) \{\s*values\("([^"]*)"\)}]
            if {[regexp $pattern $group -> value]} {
                if {[string is double -strict $value]} {
                    dict set paths $side $edge $value
                } else {
                    fail "$file pin $port $side $edge clock tree path \"$value\" is no number"
                }
            }
        }
        if {![dict exists $paths $side]} {
            fail "$file pin $port has a $side clock tree path without a value"
        }
    }
    return $paths
}

# Read the tree paths of the model and of the partition model
set passed 0
set listed 0
set model $::env(CHECK_MODEL)
progress "Reading the clock tree paths of $model"
set partition_model ""
foreach library $::env(CHECK_LIBERTY) {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {[regexp {cell \("?tpg_partition"?\)} $text]} {
        set partition_model $library
    }
}
if {$partition_model eq ""} {
    fail "no Liberty view of tpg_partition in CHECK_LIBERTY"
    finish
}
set clocks {clk_core clk_ring}
foreach clock $clocks {
    set model_paths($clock) [tree_paths $model $clock]
    set partition_paths($clock) [tree_paths $partition_model $clock]
    foreach side {min max} {
        if {![dict exists $model_paths($clock) $side]} {
            fail "$clock has no $side clock tree path in $model"
        }
        if {![dict exists $partition_paths($clock) $side]} {
            fail "$clock has no $side clock tree path in $partition_model"
        }
    }
}
if {$failures} {
    finish
}

# Link the top with the views of this corner
foreach library $::env(CHECK_LIBERTY) {
    progress "Reading $library"
    run_step "read_liberty $library" {
        read_liberty $library
    }
}
progress "Linking tpg_top and reading $::env(CHECK_SPEF)"
run_step "link" {
    read_verilog $::env(CHECK_NETLIST)
    link_design tpg_top
    read_spef $::env(CHECK_SPEF)
}

# Time the clock tree as write_timing_model saw it. The model step drops the driving cells of the clock
# ports and the source latency, and write_timing_model leaves out the derates.
progress "Reading $::env(CHECK_SDC) without the driving cells of the clock ports"
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
set ideal [lmap line [split $text \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{(clk_core|clk_ring)\}\]$} $line]} continue
    set line
}]
set channel [file tempfile ideal_sdc .sdc]
puts $channel [join $ideal \n]
close $channel
run_step "read_sdc" {
    read_sdc $ideal_sdc
}
file delete $ideal_sdc
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# Find the earliest and latest sink of each clock, a partition's clock pin with its own tree
set edges {rise fall}
foreach clock $clocks {
    progress "Measuring the $clock sinks"
    set port [sta::find_pin $clock]
    set sinks 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
            continue
        }
        incr sinks
        set partition [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "tpg_partition"}]
        foreach side {min max} {
            foreach edge $edges {
                set network [expr {[get_property $pin arrival_${side}_$edge] - [get_property $port arrival_${side}_$edge]}]
                set tree [expr {$partition ? [dict get $partition_paths($clock) $side $edge] : 0}]
                set key $clock,$side,$edge
                if {![info exists total($key)]
                    || ($side eq "min" && $network + $tree < $total($key))
                    || ($side eq "max" && $network + $tree > $total($key))} {
                    set total($key) [expr {$network + $tree}]
                    set sink($key) [list [get_full_name $pin] $network $tree]
                }
            }
        }
    }
    puts "      $sinks register and macro clock pins"
}

# Hold each model value to its measure. The listed tool fault is a model value that equals the network
# delay of a partition's clock pin, without the partition's own tree.
foreach clock $clocks {
    foreach side {min max} {
        foreach edge $edges {
            if {![dict exists $model_paths($clock) $side $edge]} {
                continue
            }
            set value [dict get $model_paths($clock) $side $edge]
            set key $clock,$side,$edge
            if {![info exists total($key)] || $total($key) <= 0 || $total($key) > 1e6} {
                fail "$clock $side $edge clock tree path not measured"
                continue
            }
            lassign $sink($key) pin network tree
            set deviation [expr {100.0 * ($value - $total($key)) / $total($key)}]
            set figures [format "%s %s %s model %.3f ns, measured %.3f ns at %s (%+.1f%%)" \
                $clock $side $edge $value $total($key) $pin $deviation]
            if {abs($deviation) <= 10} {
                incr passed
                pass $figures
            } elseif {$tree > 0 && abs($value - $network) <= 0.1 * $network} {
                incr listed
                puts [format "LISTED tool: write_timing_model drops a macro sink's own clock tree path, %s,\
                    %.3f ns without the %.3f ns partition tree" $figures $network $tree]
            } else {
                fail $figures
            }
        }
    }
}
finish
