# Partition crossing exceptions under a renamed ring node

set crossing_bound 12.475
set ring_node u_ring_nodes

# Bound the ring request into its synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_cells $ring_node/request*] -to [get_cells $ring_node/u_request_sync/stage1*]
set_false_path -hold -from [get_cells $ring_node/request*] -to [get_cells $ring_node/u_request_sync/stage1*]
