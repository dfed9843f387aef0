# Top level: sign-off configuration
include = "signoff/tpg_top.limits.toml"
design = "designs/tpg_top.json"

[files]
synth = "build/top/results/sky130hd/tpg_top/base/1_2_yosys.v"
odb = "build/top/results/sky130hd/tpg_top/base/6_final.odb"
gds = "build/top/results/sky130hd/tpg_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpg_top.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "tpg_partition"
lef = "build/partition/results/sky130hd/tpg_partition/base/tpg_partition.lef"
gds = "build/partition/results/sky130hd/tpg_partition/base/6_final.gds"
lib = { slow = "build/partition/views/tpg_partition_slow.lib", typical = "build/partition/views/tpg_partition_typical.lib", fast = "build/partition/views/tpg_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after synthesis"
