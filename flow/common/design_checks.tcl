# Flow design checks

# Write counts of unconstrained timing, unconnected supplies and illegal macros, and stop the flow on any
proc design_checks {report_file} {
    set block [ord::get_db_block]
    set lines {}

    # Constraints
    sta::redirect_string_begin
    check_setup -verbose
    set setup [sta::redirect_string_end]
    set setup_warnings [regexp -all -line {^Warning: } $setup]
    lappend lines "check_setup warnings: $setup_warnings"
    if {$setup_warnings} {
        lappend lines [string trim $setup]
    }

    # Supply pins off a supply net of their kind
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend unconnected "[$inst getName]/[[$pin getMTerm] getName]"
            }
        }
    }
    lappend lines "unconnected supply pins: [llength $unconnected]"
    foreach name [lrange $unconnected 0 19] {
        lappend lines "  $name"
    }

    # Macros placed inside the core, on the manufacturing grid and apart from each other
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    set illegal {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getOrigin] x y
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend illegal "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend illegal "$name leaves the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend illegal "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend illegal "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    lappend lines "macros: [llength $macros]"
    lappend lines "illegal macros: [llength $illegal]"
    foreach line $illegal {
        lappend lines "  $line"
    }

    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    if {$setup_warnings || [llength $unconnected] || [llength $illegal]} {
        utl::error FLW 920 "Design checks failed, see $report_file"
    }
}
