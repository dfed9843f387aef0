# Strip partition: sign-off configuration
include = "signoff/tpg_partition.limits.toml"
design = "designs/tpg_partition.json"

[files]
synth = "build/partition/results/sky130hd/tpg_partition/base/1_2_yosys.v"
odb = "build/partition/results/sky130hd/tpg_partition/base/6_final.odb"
gds = "build/partition/results/sky130hd/tpg_partition/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpg_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_partition.sdc"]

# The SRAMs sit at the top, where the bench tests the partition
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after synthesis"

# Partition port budgets, derived in the floorplan chapter for the worst of the four placed contexts
[[timing.port]]
name = ["nbr_lo_in", "nbr_hi_in"]
input_ns = [-0.35, 3.1]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["nbr_lo_out", "nbr_hi_out"]
output_ns = [-0.35, 10.0]
load_ff = 20.0

[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 2.5]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["cand_*", "hit_*"]
output_ns = [0.0, 8.0]
load_ff = 20.0

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 9.5]
load_ff = 20.0

[[timing.port]]
name = ["ring_in", "rst_ring_n"]
input_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["ring_shift", "ring_update"]
input_ns = [0.0, 29.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["ring_out"]
output_ns = [0.0, 29.0]
load_ff = 20.0

[[timing.port]]
name = ["ring_busy"]
output_ns = [0.0, 29.5]
load_ff = 20.0

[[timing.port]]
name = ["sample_bcr", "scan_en"]
input_ns = [0.0, 6.1]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0
