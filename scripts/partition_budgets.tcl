# Partition port budgets against the top

# Stop at once without the budgets, before the long load
if {![info exists ::env(REPORT_BUDGET_SDC)] || ![file isfile $::env(REPORT_BUDGET_SDC)]} {
    puts "FAIL  REPORT_BUDGET_SDC names no file: [expr {[info exists ::env(REPORT_BUDGET_SDC)] ? $::env(REPORT_BUDGET_SDC) : {}}]"
    puts "PARTITION BUDGETS FAIL settings: 1 failed items"
    exit 1
}

# Load the flat design with the top's constraints
set verdict "PARTITION BUDGETS"
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

if {$level ne "top"} {
    fail "budgets are measured at the top level only"
    finish
}

# Read the partition's budgets from its constraints as written by write_sdc
set budget_sdc $::env(REPORT_BUDGET_SDC)
progress "Reading the budgets in $budget_sdc"
set channel [open $budget_sdc]
set text [read $channel]
close $channel
set uncertainty {}
foreach {match side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\S+)$} $text] {
    dict set uncertainty $side $clock $value
}
set budgets {}
set unread 0
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} {
        continue
    }
    if {![regexp {^set_\w+ ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
              $line -> value clock limit reference port]} {
        fail "unparsed budget line: $line"
        incr unread
        continue
    }
    dict set budgets $port direction $direction
    dict set budgets $port clock $clock
    dict set budgets $port reference $reference
    dict set budgets $port $limit $value
}
if {$unread || ![dict size $budgets]} {
    fail "[dict size $budgets] ports with budgets read from $budget_sdc"
    finish
}

# Setup at the slow corner against the maximum budgets, hold at the fast corner against the minimum ones
set side [dict get {ss setup ff hold} $corner]
set limit [dict get {setup max hold min} $side]
foreach clock [lmap item [all_clocks] {get_name $item}] {
    if {![dict exists $uncertainty $side $clock]} {
        fail "$budget_sdc sets no $side uncertainty on $clock"
        finish
    }
}

# Group the ports that share a direction, a clock and both budgets
set groups {}
dict for {port budget} $budgets {
    if {![dict exists $budget max] || ![dict exists $budget min]} {
        fail "$port lacks a [expr {[dict exists $budget max] ? "minimum" : "maximum"}] budget"
        continue
    }
    set key [list [dict get $budget direction] [dict get $budget clock] [dict get $budget max] [dict get $budget min]]
    dict lappend groups $key $port
}

# Name a group by its buses, with bit ranges where they run without a gap
proc group_name {ports} {
    set bits {}
    foreach port $ports {
        if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
            dict lappend bits $bus $bit
        } else {
            dict set bits $port {}
        }
    }
    set names {}
    foreach bus [lsort [dict keys $bits]] {
        set list [lsort -integer -unique [dict get $bits $bus]]
        if {![llength $list]} {
            lappend names $bus
            continue
        }
        set ranges {}
        set first [lindex $list 0]
        set last $first
        foreach bit [lrange $list 1 end] {
            if {$bit != $last + 1} {
                lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
                set first $bit
            }
            set last $bit
        }
        lappend ranges [expr {$first == $last ? $first : "$last:$first"}]
        lappend names "$bus\[[join [lreverse $ranges] ,]\]"
    }
    return [join $names " "]
}

# Latest or earliest arrival at a pin over both edges
proc arrival {pin side} {
    set late [expr {$side eq "setup"}]
    set properties [expr {$late ? {arrival_max_rise arrival_max_fall} : {arrival_min_rise arrival_min_fall}}]
    set values {}
    foreach property $properties {
        set value [get_property $pin $property]
        if {$value ne "" && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {$late ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Latest (setup) or earliest (hold) arrival at the cells behind a partition input pin
proc input_arrival {pin_name side} {
    set net [get_nets -quiet $pin_name]
    if {$net eq ""} {
        return ""
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
            continue
        }
        set value [arrival $pin $side]
        if {$value eq ""} {
            continue
        }
        if {$worst eq "" || ($side eq "setup" ? $value > $worst : $value < $worst)} {
            set worst $value
        }
    }
    return $worst
}

# Required time at the last cell inside the partition on the worst path out of a pin: the latest for setup,
# the earliest that the top's hold check allows for hold
proc output_required {instance pin_name side} {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    sta::redirect_string_begin
    set code [catch {report_checks -through [get_pins $pin_name] -path_delay $delay -format json} message]
    set json [sta::redirect_string_end]
    if {$code} {
        fail "$pin_name: $message"
        return ""
    }
    if {![regexp {"source_path": \[(.*?)\n  \]} $json -> source] || ![regexp {"slack": ([-0-9.eE+]+)} $json -> slack]} {
        return ""
    }
    set arrival ""
    foreach {match name value} [regexp -all -inline {"pin": "([^"]+)",[^\}]*?"arrival": ([-0-9.eE+]+)} $source] {
        if {[string match $instance/* $name]} {
            set arrival $value
        }
    }
    if {$arrival eq ""} {
        return ""
    }
    if {$side eq "setup"} {
        return [expr {($arrival + $slack) * 1e9}]
    }
    return [expr {($arrival - $slack) * 1e9}]
}

# Measure one group on this session's side, taking the worst instance and bit.
# Setup: what the top uses of the period, against the maximum budget (budget - measured).
# Hold: the smallest minimum delay that the top's context gives (input) or allows (output), against the minimum
# budget (measured - budget). A group with no path in this mode is written as not timed here.
proc measure {key ports} {
    global partitions uncertainty figures rows side mode
    lassign $key direction clock budget_max budget_min
    set budget [expr {$side eq "setup" ? $budget_max : $budget_min}]
    set period [get_property [get_clocks $clock] period]
    set worst ""
    set worst_pin ""
    set measured 0
    set skipped {}
    foreach instance $partitions {
        foreach port $ports {
            set reference [get_pins -quiet $instance/[dict get $::budgets $port reference]]
            if {$reference eq ""} {
                fail "$instance has no reference pin [dict get $::budgets $port reference]"
                continue
            }
            set clock_arrival [get_property $reference [expr {$side eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]]
            if {$direction eq "input"} {
                set arrival [input_arrival $instance/$port $side]
                set value [expr {$arrival eq "" ? "" : $arrival - $clock_arrival}]
            } else {
                set required [output_required $instance $instance/$port $side]
                set margin_clock [dict get $uncertainty $side $clock]
                if {$required eq ""} {
                    set value ""
                } elseif {$side eq "setup"} {
                    set value [expr {$period + $clock_arrival - $margin_clock - $required}]
                } else {
                    set value [expr {$clock_arrival + $margin_clock - $required}]
                }
            }
            if {$value eq ""} {
                lappend skipped $instance/$port
                continue
            }
            incr measured
            if {$worst eq "" || ($side eq "setup" ? $value > $worst : $value < $worst)} {
                set worst $value
                set worst_pin $instance/$port
            }
        }
    }
    set name [group_name $ports]
    if {$worst eq ""} {
        puts [format "BUDGET  %-6s %-8s %-44s %-5s budget %6.3f  not timed in %s" $direction $clock $name $side $budget $mode]
        puts $figures [format "%s,%s,%s,%s,%s,%.3f,,,not timed,0,%d" $name $direction $clock $mode $side $budget [llength $skipped]]
        return
    }
    set margin [expr {$side eq "setup" ? $budget - $worst : $worst - $budget}]
    puts [format "BUDGET  %-6s %-8s %-44s %-5s budget %6.3f  measured %6.3f  margin %+7.3f  at %s" \
              $direction $clock $name $side $budget $worst $margin $worst_pin]
    if {[llength $skipped]} {
        puts "        [llength $skipped] pins with no path: [lrange $skipped 0 5]"
    }
    check {$margin >= 0} [format "%s %s %s budget %.3f ns, top %.3f ns, margin %+.3f ns" $name $direction $side $budget $worst $margin]
    puts $figures [format "%s,%s,%s,%s,%s,%.3f,%.4f,%.4f,%s,%d,%d" $name $direction $clock $mode $side $budget $worst $margin \
                       $worst_pin $measured [llength $skipped]]
    lappend rows $margin
}

set figures_file $out/partition_budgets_${mode}_${corner}.csv
set figures [open $figures_file w]
puts $figures "ports,direction,clock,mode,side,budget_ns,measured_ns,margin_ns,worst_pin,pins_measured,pins_without_path"
set rows {}

# Search every path once, since a pin's arrival is not complete before that
if {$side eq "setup"} {
    worst_slack -max
} else {
    worst_slack -min
}

# Measure the groups that the mode times, then scan_en once its case analysis is lifted: it is held in both modes
# and switches only while the clocks stand still, and its budget is the flow's bound on it
set held {}
foreach key [lsort -index 2 -real [dict keys $groups]] {
    set ports [dict get $groups $key]
    if {"scan_en" in $ports} {
        set held $key
        continue
    }
    progress "Measuring [group_name $ports]"
    measure $key $ports
}
if {$held ne ""} {
    progress "Lifting the case analysis on scan_en to measure [group_name [dict get $groups $held]]"
    unset_case_analysis [get_ports scan_en]
    if {$side eq "setup"} {
        worst_slack -max
    } else {
        worst_slack -min
    }
    measure $held [dict get $groups $held]
}

close $figures
if {[llength $rows]} {
    lappend summary [format "%d port groups timed, smallest %s margin %+.3f ns" [llength $rows] $side [tcl::mathfunc::min {*}$rows]]
} else {
    fail "no port group is timed in $mode at $corner"
}
progress "Figures in $figures_file"
finish
