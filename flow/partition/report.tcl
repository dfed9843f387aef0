# Placed partition report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Cells by kind
set counts {}
set area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match *tapvpwrvgnd* $name]} {
        set kind tap
    } elseif {[regexp {__(buf|clkbuf)_} $name]} {
        set kind buffer
    } elseif {[string match *conb* $name]} {
        set kind tie
    } elseif {[string match *dlclkp* $name]} {
        set kind clock_gate
    } elseif {[$master isSequential]} {
        set kind flop
    } else {
        set kind logic
    }
    dict incr counts $kind
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
dict for {kind count} $counts {
    puts "Cells $kind: $count"
}
puts "Cell area with taps: [format %.0f $area] um2"

# Setup at the slow corner and hold at both corners
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -format full_clock_expanded
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
