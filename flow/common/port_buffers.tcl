# Scan port buffers

# Give each named port a buf_4 of its own beside its pin, unless a buffer already serves it alone.
# Chains are stitched after the flow buffers its ports, so the scan ports would otherwise meet flops directly.
proc buffer_ports_by_name {names} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set core [$block getCoreArea]
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 921 "No port $name to buffer"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 922 "Port $name has no net"
        }
        set terms [$net getITerms]
        if {[llength $terms] == 1 && [llength [$net getBTerms]] == 1} {
            set cell [[[lindex $terms 0] getInst] getMaster]
            if {[regexp {__(buf|clkbuf)_} [$cell getName]]} {
                continue
            }
        }

        # Place the buffer just inside the core beside the pin
        lassign [$bterm getFirstPinLocation] found x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        set buffer [odb::dbInst_create $block $master "port_buffer_[string map {[ _ ] {}} $name]"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set inner_net [odb::dbNet_create $block "[$buffer getName]_net"]

        # The port keeps its own net, so that the netlist names it after the port
        # Inputs: the port drives the buffer, which takes over every load
        # Outputs: the old driver feeds the buffer, which alone drives the port
        if {[$bterm getIoType] eq "INPUT"} {
            foreach term [$net getITerms] {
                $term disconnect
                $term connect $inner_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner_net
        } else {
            foreach term [$net getITerms] {
                $term disconnect
                $term connect $inner_net
            }
            [$buffer findITerm A] connect $inner_net
            [$buffer findITerm X] connect $net
        }
        puts "Port $name buffered by [$buffer getName]"
    }
}

# Buffer scan_in and scan_out of the given chains
proc buffer_scan_ports {chains} {
    set names {}
    foreach chain $chains {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    buffer_ports_by_name $names
}
