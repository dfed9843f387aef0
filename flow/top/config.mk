# Top level flow settings

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top
TOP_VIEWS ?= $(TOP_ROOT)/build/top/views
KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export PLATFORM = sky130hd
export DESIGN_NAME = tpg_top
export DESIGN_NICKNAME = tpg_top

# Design sources: synthesis reads the partition as a black box made from its
# RTL header, so the top synthesizes before the partition abstract exists
export VERILOG_FILES ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
                        $(TOP_VIEWS)/tpg_partition_blackbox.v
export SDC_FILE = $(TOP_ROOT)/constraints/tpg_top.sdc
export TPG_SDC_FILE = $(SDC_FILE)

# Partition abstract, from the partition flow
PARTITION_VIEWS ?= $(TOP_ROOT)/build/partition/views
PARTITION_GDS ?= $(TOP_ROOT)/build/partition/results/sky130hd/tpg_partition/base/6_final.gds

# Macro views: run-time copies from flow/common/top_sram_views.tcl
export ADDITIONAL_LEFS = $(TOP_VIEWS)/$(SRAM).lef $(TOP_VIEWS)/tpg_partition.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(PARTITION_GDS)

# Corners: the SRAM has a typical view only, derated in the SDC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PARTITION_VIEWS)/tpg_partition_slow.lib
export FAST_LIB_FILES = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(TOP_VIEWS)/$(SRAM)_TT_1p8V_25C.lib $(PARTITION_VIEWS)/tpg_partition_fast.lib

# Repeatable runs
export NUM_CORES ?= 8
export OR_SEED ?= 1

# Synthesis
# ABC maps with the typical library, and the slow corner needs about
# 1.95 times the typical delay, so map for 12.475 ns / 1.95.
export ABC_CLOCK_PERIOD_IN_PS = 6400
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Map enables to a mux ahead of a plain flop, since the scan twins of the
# enable flops are slow
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# Floorplan: 1.6:1 die, core inset by whole sites and rows
export DIE_AREA = 0 0 3200 2000
export CORE_AREA = 10.12 10.88 3189.64 1988.32
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/pins.tcl
# Cell density allowed in the read channels, in percent
export READ_CHANNEL_DENSITY ?= 15
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
# The placer's largest step on the density penalty, below the stock 1.05: with 1.05 the top of commit 503b2ab
# (run T46) diverged in its last 11 iterations, after the second timing-driven round had removed 6,230 buffers,
# and ended at 2.33 million um of wire against 1.44 million (T44d); with 1.03 it took 738 iterations against 411 and
# ended at 1.35 million (T47a), and with 1.01 at 1.41 million after 1,963 iterations (T47b).
export MAX_PLACE_STEP_COEF = 1.03
# The placer's congestion model counts the macros' met1 to met4 as full, so
# routability mode inflated cells over 14 rounds and left the wirelength 61%
# up (run T6); the read-channel density cap keeps the channels routable.
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl

# Clock tree: an own trunk to the partitions, the stock builder below the
# top's root, then the SRAMs on the register tree and every group padded up to
# the latest one
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
# The tree's nets get no non-default rule: where a net with a rule meets congestion, the first global route takes
# the rule off that net and starts its overflow loop again, and the stage takes every rule off after that route
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {clk_core_top clk_ring_top u_ring_node.shift_clk} \
                  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
# Move each tree buffer ahead of the leaves among its loads (1) or leave it where the tree builder put it (0)
export TPG_TREE_BUFFER_MOVE ?= 1
export HOLD_SLACK_MARGIN = 0.1
# Routed setup came out up to 0.9 ns below the global-route estimate on the FIFO write paths (run T8)
export SETUP_SLACK_MARGIN = 0.3
# The antenna repair's diodes after the last repair left 17 pins above the 1.0 ns slew limit at ss with a margin of 30
# (run T21)
export SLEW_MARGIN = 50
export CAP_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# Leave an overflow after the antenna repair's own reroute to the detailed router. In the first build of run R9 the
# diodes left one gcell over by one track, beside the ring clock to the lower partitions, and the repair stopped the flow
# with GRT-0232. The log's overflow table still shows any overflow of the first route.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl
# Antennas are repaired in the hook above, between the clock balance and the last repair
export SKIP_ANTENNA_REPAIR = 1
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Finish: the final ECO on the routed database, ahead of the final report: clock leaves, then slew and hold on
# extracted parasitics, then antennas
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_eco.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/post_final_report.tcl
# The final report's session no longer carries FILL_CELLS and HOLD_SLACK_MARGIN
export TPG_FILL_CELLS = $(FILL_CELLS)
export TPG_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Slew margin of the final ECO, in percent: every pin over 0.8 ns at ss is repaired, which leaves room for the
# antenna diodes of its last round
export TPG_ECO_SLEW_MARGIN = 20
# Setup margin of the final ECO, in ns, on the sign-off's extraction rules
export TPG_ECO_SETUP_MARGIN = 0.05
