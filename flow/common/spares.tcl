# Spare cells

# Cells of one cluster, by kind
set ::spare_kinds {
    inverter_0 sky130_fd_sc_hd__inv_2
    inverter_1 sky130_fd_sc_hd__inv_2
    nand_0 sky130_fd_sc_hd__nand2_1
    nand_1 sky130_fd_sc_hd__nand2_1
    nor_0 sky130_fd_sc_hd__nor2_1
    nor_1 sky130_fd_sc_hd__nor2_1
    mux sky130_fd_sc_hd__mux2_1
    buffer sky130_fd_sc_hd__buf_4
    flop sky130_fd_sc_hd__dfxtp_1
}

# Place spare clusters on a grid over the free rows
# The grid pitch shrinks until enough cluster sites are free of blockages and macros, and the clusters then take an
# even share of those sites. A cluster site lies on one row, which the tap cell hook has cut clear of every macro.
proc insert_spares {clusters clock_name {register_reach 0}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Collect row segments by height, and the keep-outs
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set keep_outs {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Bin the registers, where a cluster must lie within reach of one
    # At the top the spare flop takes its clock from the nearest leaf of the register tree once the tree is built, and
    # a cluster far from every register would need a clock wire of its own across the free rows.
    set bin [expr {max(1, round($register_reach * $dbu))}]
    set occupied {}
    if {$register_reach > 0} {
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isSequential] && ![$master isBlock] && ![string match spare_* [$inst getName]]} {
                lassign [$inst getLocation] x y
                dict set occupied "[expr {$x / $bin}] [expr {$y / $bin}]" 1
            }
        }
    }

    # Measure a cluster, one site either side of the tie cell for its padding
    set width [expr {3 * $site_width + [[$db findMaster sky130_fd_sc_hd__conb_1] getWidth]}]
    dict for {kind master_name} $::spare_kinds {
        set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
    }

    # Find free cluster sites
    set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $clusters)}]
    while {1} {
        set sites {}
        for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
            set row_y [expr {[$core yMin] + int(($y - [$core yMin]) / $row_height) * $row_height}]
            for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $width < [$core xMax]} {set x [expr {$x + $pitch}]} {
                set x0 [expr {[$core xMin] + int(($x - [$core xMin]) / $site_width) * $site_width}]
                set x1 [expr {$x0 + $width}]
                set orient ""
                foreach segment [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}] {
                    lassign $segment row_x0 row_x1 row_orient
                    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
                        set orient $row_orient
                    }
                }
                foreach box $keep_outs {
                    lassign $box bx0 by0 bx1 by1
                    if {$x0 < $bx1 && $bx0 < $x1 && $row_y < $by1 && $by0 < $row_y + $row_height} {
                        set orient ""
                    }
                }
                if {$orient ne "" && $register_reach > 0} {
                    set near 0
                    foreach dx {-1 0 1} {
                        foreach dy {-1 0 1} {
                            if {[dict exists $occupied "[expr {$x0 / $bin + $dx}] [expr {$row_y / $bin + $dy}]"]} {
                                set near 1
                            }
                        }
                    }
                    if {!$near} {
                        set orient ""
                    }
                }
                if {$orient ne ""} {
                    lappend sites [list $x0 $row_y $orient]
                }
            }
        }
        if {[llength $sites] >= $clusters} {
            break
        }
        set pitch [expr {$pitch * 0.99}]
    }
    puts [format "Spares: %d free cluster sites at a pitch of %.1f um" [llength $sites] [expr {$pitch / $dbu}]]

    # Build each cluster in a line from its site
    set clock [$block findNet $clock_name]
    set cells 0
    set kept {}
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
        lassign [lindex $sites [expr {$cluster * [llength $sites] / $clusters}]] x y orient
        set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "spare_${cluster}_tie"]
        $tie setOrient $orient
        $tie setLocation [expr {$x + $site_width}] $y
        $tie setPlacementStatus PLACED
        lappend kept $tie
        set low [odb::dbNet_create $block "spare_${cluster}_low"]
        [$tie findITerm LO] connect $low
        set x [expr {$x + 2 * $site_width + [[$tie getMaster] getWidth]}]
        incr cells
        dict for {kind master_name} $::spare_kinds {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            incr cells
            foreach pin [$inst getITerms] {
                if {[[$pin getMTerm] getName] eq "CLK"} {
                    $pin connect $clock
                } elseif {[$pin isInputSignal]} {
                    $pin connect $low
                }
            }
            if {$kind ne "flop"} {
                lappend kept $inst
            }
        }
    }

    # Connect the supplies, then keep every spare but the flops from optimization
    # A dont_touch cell takes no new connection (ODB-0369), and the clock tree builder stops on a dont_touch flop
    # (ODB-0370).
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    puts "Spares: $clusters clusters, $cells cells, clocks on $clock_name"
}
