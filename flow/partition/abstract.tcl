# Partition abstract

# Load one corner only, because with several loaded the fast view gets the slow clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
load_design $stage.odb $stage.sdc
set corner $::env(CORNERS)

# Parasitics from the router once it has run, else from placement
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
    estimate_parasitics -placement
}

# Count port timing from the built tree after clock tree synthesis
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
    source $::env(TPG_PARTITION_SDC)
}
set_clock_latency -source 0 [all_clocks]

# Drive the clock ports ideally, because write_timing_model would count their driving cell into every arc
set_drive 0 [get_ports {clk_core clk_ring}]

file mkdir $::env(PARTITION_VIEWS)
write_timing_model -scene $corner $::env(PARTITION_VIEWS)/tpg_partition_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(PARTITION_VIEWS)/tpg_partition.lef
