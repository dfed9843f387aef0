# Clock report by sink group

# Load the flat design, or the partition alone, in func with its clocks propagated
set verdict "CLOCK REPORT"
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Remove the 5% derates of the constraints, so that every figure is a nominal delay at the corner
unset_timing_derate

set insertion_limit 6.0
set skew_limit 0.7
set figures_file $out/${level}_${corner}.csv
set figures [open $figures_file w]
puts $figures "level,corner,clock,group,sinks,min_ns,mean_ns,max_ns"

# Sort the clock pins of the edge-triggered registers and SRAMs into groups. Clock gates are
# latches and part of the tree, so they are no sinks.
proc sink_groups {clock} {
    global level
    set groups {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {$level eq "partition"} {
            set group "partition flops"
        } elseif {[regexp {^(u_part\d)/} $name -> instance]} {
            set group "$instance flops"
        } elseif {[regexp {^u_fifo\d_bank\d\.u_macro/clk[01]$} $name]} {
            set group "SRAM clock pins"
        } else {
            set group "top flops"
        }
        dict lappend groups $group $pin
    }
    return $groups
}

# Print one row of the table and keep it in the figures file
proc group_row {clock group arrivals} {
    global figures level corner
    set count [llength $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts [format "  %-10s %-18s %6d %8.3f %8.3f %8.3f %8.3f" $clock $group $count $low $mean $high [expr {$high - $low}]]
    puts $figures [format "%s,%s,%s,%s,%d,%.4f,%.4f,%.4f" $level $corner $clock $group $count $low $mean $high]
}

foreach clock {clk_core clk_ring} {
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} {
        fail "$clock is not defined"
        continue
    }
    if {![get_property $clock_object is_propagated]} {
        fail "$clock is not propagated"
        continue
    }

    # Read the rising-edge arrival from the clock port at every sink
    progress "Measuring $clock at $corner"
    set groups [sink_groups $clock]
    set all {}
    set table {}
    set extremes {}
    dict for {group pins} $groups {
        set arrivals {}
        set first ""
        set last ""
        foreach pin $pins {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq "" || abs($late) > 1e6} {
                fail "$clock reaches [get_full_name $pin] with no arrival"
                continue
            }
            if {$first eq "" || $late < [lindex $first 0]} {
                set first [list $late [get_full_name $pin]]
            }
            if {$last eq "" || $late > [lindex $last 0]} {
                set last [list $late [get_full_name $pin]]
            }
            lappend arrivals $late
            lappend all $early $late
        }
        if {[llength $arrivals]} {
            dict set table $group $arrivals
            dict set extremes $group "earliest [lindex $first 1], latest [lindex $last 1]"
        }
    }
    if {![llength $all]} {
        fail "$clock reaches no sink"
        continue
    }

    # Tabulate the groups, the partitions together as well as one by one
    puts [format "  %-10s %-18s %6s %8s %8s %8s %8s" clock group sinks min mean max spread]
    set partition_flops {}
    foreach group [lsort [dict keys $table]] {
        group_row $clock $group [dict get $table $group]
        puts "             [dict get $extremes $group]"
        if {[string match "u_part* flops" $group]} {
            lappend partition_flops {*}[dict get $table $group]
        }
    }
    if {[llength $partition_flops]} {
        group_row $clock "partition flops" $partition_flops
    }
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    puts [format "  %-10s %-18s %6d %8s %8s %8.3f %8.3f" $clock "all sinks" [expr {[llength $all] / 2}] "" "" $insertion $skew]
    puts $figures [format "%s,%s,%s,all sinks,%d,%.4f,,%.4f" $level $corner $clock [expr {[llength $all] / 2}] \
                       [expr {$insertion - $skew}] $insertion]

    # Show where the top's tree meets each partition, and the partition's own latency behind it
    foreach instance $partitions {
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$clock]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
                && [get_property [get_cells -of_objects $pin] ref_name] ne "sky130_fd_sc_hd__diode_2"} {
                lappend loads [get_property $pin arrival_max_rise]
            }
        }
        if {![llength $loads] || ![dict exists $table "$instance flops"]} {
            fail "$clock has no arrival at the clock pin of $instance"
            continue
        }
        set pin_arrival [tcl::mathfunc::min {*}$loads]
        set behind [lmap arrival [dict get $table "$instance flops"] {expr {$arrival - $pin_arrival}}]
        puts [format "  %-10s %-18s pin %.3f, latency behind the pin %.3f to %.3f" $clock $instance $pin_arrival \
                  [tcl::mathfunc::min {*}$behind] [tcl::mathfunc::max {*}$behind]]
    }

    # Judge clk_core against the targets and report clk_ring only
    if {$clock ne "clk_core"} {
        continue
    }
    if {$level eq "top"} {
        foreach group {"partition flops" "SRAM clock pins" "top flops"} {
            check {[dict exists $table $group] || $group eq "partition flops" && [llength $partition_flops]} \
                "$clock reaches $group"
        }
        set sram [expr {[dict exists $table "SRAM clock pins"] ? [llength [dict get $table "SRAM clock pins"]] : 0}]
        check {$sram == 16} "$clock reaches $sram of the 16 SRAM clock pins"
    }
    set label [expr {$level eq "top" ? "insertion delay" : "partition latency L_p"}]
    check {$insertion <= $insertion_limit} "$clock $label at $corner [format %.3f $insertion] ns (limit $insertion_limit)"
    check {$skew <= $skew_limit} "$clock skew at $corner [format %.3f $skew] ns (limit $skew_limit)"
    lappend summary [format "%s %s %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $clock $label $insertion \
                         $insertion_limit $skew $skew_limit]
}

close $figures
progress "Figures in $figures_file"
finish
