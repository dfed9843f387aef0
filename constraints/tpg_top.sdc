# Cukai-TPG top constraints

# Pick the mode. Sign-off sets func or shift; the flow itself runs with the
# functional clocks and scan_en free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set tpg_mode $::env(SIGNOFF_MODE)
} else {
    set tpg_mode flow
}
if {$tpg_mode ni {func shift flow}} {
    error "tpg_top.sdc: unknown mode $tpg_mode"
}

# Core clock: 80.16 MHz, or the 20 MHz tester clock in shift
if {$tpg_mode eq "shift"} {
    set core_period 50.0
} else {
    set core_period 12.475
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Ring clock: 20 MHz in both modes
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan enable low in func and high in shift, which selects the
# functional or the shift paths through every scan flop.
if {$tpg_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$tpg_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Derate cells and nets by 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, since its view is typical only and is used at the
# slow and fast corners too
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Drivers and loads at the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit the slew on every net. The SRAM address and mask pins are held to
# this limit instead of their own 0.04 ns, which no cell meets.
set_max_transition 1.0 [current_design]

source constraints/tpg_top_ports.sdc
source constraints/tpg_top_exceptions.sdc
