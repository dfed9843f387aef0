# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# Count the top's own cells, leaving out taps, fill and the macros
set own 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match *tapvpwrvgnd* [$master getName]] || [string match *__fill_* [$master getName]]} continue
    incr own
    if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} {
        incr buffers
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "report: $own own cells ($buffers port buffers), [format %.0f $area] um2"

# Check macro legality: inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set boxes {}
set faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "report: [$inst getName] leaves the core"
        incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "report: [$inst getName] is off the manufacturing grid"
        incr faults
    }
    foreach {name other} $boxes {
        if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
            [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
            puts "report: [$inst getName] overlaps $name"
            incr faults
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "report: [$inst getName] [$inst getOrient] [$inst getPlacementStatus] at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}])"
}
puts "report: [expr {[llength $boxes] / 2}] macros, $faults placement faults"
check_placement -verbose

# Report setup timing at the slow corner and hold at the fast one, with
# the paths into and out of the partitions in groups of their own, since
# they rest on the partition abstract's timing
estimate_parasitics -placement
group_path -name into_partitions -to [get_cells u_part*]
group_path -name from_partitions -from [get_cells u_part*]
proc path_kind {path_end} {
    if {[string match u_part*/* [get_full_name [$path_end pin]]]} {
        return into_partitions
    }
    foreach pin [[$path_end path] pins] {
        if {[string match u_part*/* [get_full_name $pin]]} {
            return from_partitions
        }
    }
    if {[$path_end is_path_delay]} {
        return max_delay
    }
    return [get_name [$path_end target_clk]]
}
proc group_slack {delay corner} {
    set worst {}
    set total {}
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9] {
        set group [path_kind $path_end]
        set slack [$path_end slack]
        if {$slack > 1e20} continue
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
        if {![dict exists $total $group]} {
            dict set total $group 0.0
        }
        if {$slack < 0} {
            dict set total $group [expr {[dict get $total $group] + $slack}]
        }
    }
    dict for {group slack} $worst {
        puts [format "report: %s %s %-16s worst %8.3f ns, total negative %10.3f ns" $delay $corner $group \
            [sta::time_sta_ui $slack] [sta::time_sta_ui [dict get $total $group]]]
    }
}
group_slack max slow
group_slack min fast
report_checks -path_delay max -path_group clk_core -group_path_count 5 -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay max -path_group clk_core -group_path_count 30 -corner slow -format end
report_checks -path_delay max -path_group into_partitions -group_path_count 3 -corner slow -digits 3
report_checks -path_delay max -path_group from_partitions -group_path_count 3 -corner slow -digits 3
report_checks -path_delay min -group_path_count 10 -corner fast -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Estimate congestion by a global route
set_global_routing_layer_adjustment met1-met5 0.2
set_routing_layers -signal met1-met5 -clock met3-met5
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/top_congestion.rpt
