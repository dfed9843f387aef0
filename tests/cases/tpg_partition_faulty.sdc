# Partition constraints with two faults

source constraints/tpg_partition.sdc

# Lose the ring clock, which leaves the ring registers and ports unconstrained
delete_clock [get_clocks clk_ring]

# Name a register that does not exist
set_false_path -hold -to [get_cells no_such_register]
