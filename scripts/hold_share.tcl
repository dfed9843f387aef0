# Hold-buffer share of standard-cell area

source [file join [file dirname [info script]] check_procs.tcl]

set limit_pct 8.0

proc finish {verdict} {
    global failures
    if {$failures} {
        puts "HOLD SHARE FAIL: $verdict"
        exit 1
    }
    puts "HOLD SHARE PASS: $verdict"
    exit 0
}

# Measure one level: standard-cell area and the area of hold repair. Taps, fill, decap and antenna
# diodes carry no logic and are left out of the base. A cell counts as hold repair when its name starts
# with hold (repair_timing's hold<N> and the flow's own hold_port_*), or when it is a delay cell off the
# clock nets.
proc measure {label path} {
    global limit_pct
    puts "Reading $label from $path"
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "$path cannot be read: $message"
        return {}
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$path holds no design"
        return {}
    }
    set block [$chip getBlock]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    set hold_area 0.0
    set hold_count 0
    set masters {}
    set left_out {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {![string match CORE* $type]} {
            continue
        }
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match *decap* $name]} {
            dict incr left_out "$type $name"
            continue
        }
        set area [expr {$area + $size}]
        set leaf [lindex [split [$inst getName] /] end]
        set named [string match hold* $leaf]
        set delay [regexp {__(dlygate|dlymetal|clkdlybuf)} $name]

        # Delay cells of the clock tree pad its groups and leaves, and are no hold repair
        set clock_cell [expr {[string match clock_* $leaf] || [string match delaybuf_* $leaf]}]
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {$clock_cell && !$named} {
            dict incr clock_pads $name
            continue
        }
        if {$named || $delay} {
            set hold_area [expr {$hold_area + $size}]
            incr hold_count
            dict incr masters "$name[expr {$named ? {} : { (not named hold)}}]"
        }
    }
    odb::dbDatabase_destroy $db

    foreach {key count} $left_out {
        puts [format "      left out %6d %s" $count $key]
    }
    foreach {key count} $masters {
        puts [format "      hold     %6d %s" $count $key]
    }
    if {$area <= 0} {
        fail "$label has no standard cells"
        return {}
    }
    set share [expr {100.0 * $hold_area / $area}]
    puts [format "SHARE %-9s %6d hold cells %10.1f um2 of %10.1f um2 standard-cell area, %.2f%%" \
              $label $hold_count $hold_area $area $share]
    check {$share <= $limit_pct} [format "%s hold share %.2f%% (limit %.1f%%)" $label $share $limit_pct]
    return [list $hold_area $area $hold_count]
}

# Read the databases named in the environment
set partition_db ""
set top_db ""
if {[info exists ::env(HOLD_PARTITION_DB)]} {
    set partition_db $::env(HOLD_PARTITION_DB)
}
if {[info exists ::env(HOLD_TOP_DB)]} {
    set top_db $::env(HOLD_TOP_DB)
}
if {$partition_db eq "" || ![file isfile $partition_db]} {
    fail "HOLD_PARTITION_DB is unset or names no file: '$partition_db'"
    finish "no partition database"
}
set partition [measure partition $partition_db]
if {![info exists ::env(HOLD_TOP_DB)]} {
    if {![llength $partition]} {
        finish "partition not measured"
    }
    lassign $partition hold area
    finish [format "partition alone %.2f%% against %.1f%%" [expr {100.0 * $hold / $area}] $limit_pct]
}
if {$top_db eq "" || ![file isfile $top_db]} {
    fail "HOLD_TOP_DB names no file: '$top_db'"
    finish "no top database"
}
set top [measure top $top_db]
if {![llength $partition] || ![llength $top]} {
    finish "a level could not be measured"
}

# Total the top and four placed partitions
lassign $partition partition_hold partition_area partition_count
lassign $top top_hold top_area top_count
set hold [expr {$top_hold + 4 * $partition_hold}]
set area [expr {$top_area + 4 * $partition_area}]
set share [expr {100.0 * $hold / $area}]
puts [format "SHARE %-9s %6d hold cells %10.1f um2 of %10.1f um2 standard-cell area, %.2f%%" \
          total [expr {$top_count + 4 * $partition_count}] $hold $area $share]
check {$share <= $limit_pct} [format "total hold share (top and 4 partitions) %.2f%% (limit %.1f%%)" $share $limit_pct]
finish [format "total %.2f%% against %.1f%%" $share $limit_pct]
