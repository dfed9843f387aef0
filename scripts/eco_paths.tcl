# Slack of the patched neighbor OR paths

define_corners ss ff
read_liberty -corner ss $::env(REPORT_LIBERTY_ss)
read_liberty -corner ff $::env(REPORT_LIBERTY_ff)
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)
read_spef -corner ss $::env(ECO_SPEF)
read_spef -corner ff $::env(ECO_SPEF)

# Find the armed registers' data pins and the mask registers' outputs
set data {}
foreach pin [get_pins u_hit_start/armed*/D] {
    if {[regexp {armed\[([0-9]+)\]\$} [get_full_name $pin] -> strip]} {
        dict set data $strip $pin
    }
}
set masks {}
foreach pin [get_pins u_ring_node/settings*/Q] {
    if {[regexp {settings\[([0-9]+)\]\$} [get_full_name $pin] -> bit] && $bit % 25 == 23} {
        dict set masks [expr {$bit / 25}] $pin
    }
}
if {[dict size $data] != 16 || [dict size $masks] != 16} {
    puts "FAIL  found [dict size $data] armed registers and [dict size $masks] mask registers, expected 16 each"
    exit 1
}

# Report the worst setup at ss and hold at ff into each armed register and out of each mask register
proc slack {corner kind args} {
    set paths [find_timing_paths {*}$args -corner $corner -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
puts [format "%-6s %10s %10s %14s %14s" strip "setup ss" "hold ff" "mask setup ss" "mask hold ff"]
foreach strip [lsort -integer [dict keys $data]] {
    set pin [dict get $data $strip]
    set mask [dict get $masks $strip]
    puts [format "%-6d %10s %10s %14s %14s" $strip [slack ss max -to $pin] [slack ff min -to $pin] \
        [slack ss max -through $mask] [slack ff min -through $mask]]
}
