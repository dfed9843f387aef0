# Cukai-TPG build

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# Partition flow
PARTITION_WORK ?= build/partition
PARTITION_CONFIG = flow/partition/config.mk
PARTITION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(PARTITION_CONFIG) WORK_HOME=$(PARTITION_WORK)
PARTITION_RESULTS = $(PARTITION_WORK)/results/sky130hd/tpg_partition/base
PARTITION_LOGS = $(PARTITION_WORK)/logs/sky130hd/tpg_partition/base
PARTITION_REPORTS = $(PARTITION_WORK)/reports/sky130hd/tpg_partition/base
PARTITION_STAGES = 1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
	2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp

.PHONY: partition-synth partition-floorplan partition-global-place partition-place partition-finish \
	partition-views partition-check-views partition-report partition-picture partition-check-logs partition-check-floorplan partition-clean \
	ci-flow check-floorplan-fails check-logs-fails check-views-fails bench-neighbor-or-fails bench-release-1-3-fails

partition-synth:
	$(PARTITION_FLOW) synth

partition-floorplan:
	$(PARTITION_FLOW) floorplan

partition-global-place:
	$(PARTITION_FLOW) 3_3_place_gp

partition-place:
	$(PARTITION_FLOW) place

partition-finish:
	$(PARTITION_FLOW) finish

# Timing views and LEF of the partition for the top, one corner per session
PARTITION_VIEWS = $(PARTITION_WORK)/views
PARTITION_ABSTRACT_SOURCE ?= 6_final
partition-views:
	for corner in slow fast typ; do \
		$(PARTITION_FLOW) run CORNERS=$$corner ABSTRACT_SOURCE=$(PARTITION_ABSTRACT_SOURCE) \
			PARTITION_VIEWS=$(CURDIR)/$(PARTITION_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/partition/abstract.tcl \
			RUN_LOG_NAME_STEM=partition_views_$$corner || exit 1; \
	done
	$(MAKE) --no-print-directory partition-check-views

# Views from before the tree must show ideal clocks, views from 4_cts on the real latency
PARTITION_VIEW_LIMITS = --max-pin-capacitance 0.5
ifeq ($(filter 4_% 5_% 6_%,$(PARTITION_ABSTRACT_SOURCE)),)
PARTITION_VIEW_LIMITS += --max-clock-tree 2.0
endif
partition-check-views:
	$(PYTHON) flow/partition/check_views.py --views $(PARTITION_VIEWS) $(PARTITION_VIEW_LIMITS)

partition-report:
	$(PARTITION_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/partition/report.tcl RUN_LOG_NAME_STEM=partition_report

# Draw the routed partition for its run records
PARTITION_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
partition-picture:
	klayout -zz -r flow/partition/picture.py -rd layout=$(PARTITION_RESULTS)/6_final.def \
		-rd lefs="$(PARTITION_LEFS)" -rd png=runs/tpg_partition_routed.png

partition-check-logs:
	$(PYTHON) flow/common/check_logs.py --logs $(PARTITION_LOGS) --reports $(PARTITION_REPORTS) \
		--stages $(PARTITION_STAGES) --checks 2_floorplan_checks.rpt 3_3_place_checks.rpt

partition-check-floorplan:
	FLOORPLAN_DB=$(PARTITION_RESULTS)/3_3_place_gp.odb FLOW_CONFIG=$(PARTITION_CONFIG) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

partition-clean:
	rm -rf $(PARTITION_WORK)/results $(PARTITION_WORK)/logs $(PARTITION_WORK)/reports $(PARTITION_WORK)/objects

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Both levels from a clean checkout to GDS, then sign-off and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Partition through global placement, held to its logs and its floorplan
ci-flow:
	$(MAKE) --no-print-directory partition-global-place
	$(MAKE) --no-print-directory partition-check-logs
	$(MAKE) --no-print-directory partition-check-floorplan

# Show the floorplan check failing on a placed partition with moved pins and a cut chain
FAULTY_WORK = $(PARTITION_WORK)/faulty
check-floorplan-fails:
	mkdir -p $(FAULTY_WORK)
	GOOD_DB=$(PARTITION_RESULTS)/3_3_place_gp.odb FAULTY_DB=$(FAULTY_WORK)/floorplan.odb \
		$(OPENROAD) -no_init -exit tests/cases/floorplan_faults.tcl
	FLOORPLAN_DB=$(FAULTY_WORK)/floorplan.odb FLOW_CONFIG=tests/cases/floorplan_faults.mk \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FAULTY_WORK)/floorplan.log 2>&1; \
		status=$$?; cat $(FAULTY_WORK)/floorplan.log; test $$status -ne 0
	grep -q '^FAIL  pin sides clk_core on west' $(FAULTY_WORK)/floorplan.log
	grep -q '^FAIL  clk_core at y' $(FAULTY_WORK)/floorplan.log
	grep -q '^FAIL  nbr_hi_out at x' $(FAULTY_WORK)/floorplan.log
	grep -q '^FAIL  MAX_ROUTING_LAYER is met5' $(FAULTY_WORK)/floorplan.log
	grep -q '^FAIL  chain .* no synchronizer first stage' $(FAULTY_WORK)/floorplan.log
	@echo "Floorplan check failed on the faulty partition as it must"

# Show the log check failing on a flow run with an unmatched constraint and an unconstrained output
check-logs-fails:
	rm -rf $(FAULTY_WORK)/sdc
	-$(PARTITION_FLOW) WORK_HOME=$(FAULTY_WORK)/sdc SDC_FILE=tests/cases/tpg_partition_faulty.sdc \
		SYNTH_NETLIST_FILES=$(PARTITION_RESULTS)/1_2_yosys.v floorplan
	$(PYTHON) flow/common/check_logs.py --logs $(FAULTY_WORK)/sdc/logs/sky130hd/tpg_partition/base \
		--reports $(FAULTY_WORK)/sdc/reports/sky130hd/tpg_partition/base \
		--stages 1_synth 2_1_floorplan --checks 2_floorplan_checks.rpt > $(FAULTY_WORK)/sdc.log 2>&1; \
		status=$$?; cat $(FAULTY_WORK)/sdc.log; test $$status -ne 0
	grep -q 'constraint matches nothing' $(FAULTY_WORK)/sdc.log
	grep -q 'unconstrained endpoints' $(FAULTY_WORK)/sdc.log
	@echo "Log check failed on the faulty constraints as it must"

# Show the view check failing on a view with a bare clock net and an unbuffered scan enable
check-views-fails:
	mkdir -p $(FAULTY_WORK)
	$(PYTHON) flow/partition/check_views.py --views tests/cases/views_faulty --corners slow \
		--max-pin-capacitance 0.5 --max-clock-tree 2.0 > $(FAULTY_WORK)/views.log 2>&1; \
		status=$$?; cat $(FAULTY_WORK)/views.log; test $$status -ne 0
	grep -q '^FAIL  slow: input clk_core loads' $(FAULTY_WORK)/views.log
	grep -q '^FAIL  slow: input scan_en loads' $(FAULTY_WORK)/views.log
	grep -q '^FAIL  slow: max_clock_tree_path of clk_core' $(FAULTY_WORK)/views.log
	@echo "View check failed on the faulty view as it must"

# Show the masked-strip runs failing on the release 1.1 neighbor OR, which arms a masked strip through its neighbors
NEIGHBOR_OR_WORK ?= build/bench_neighbor_or
NEIGHBOR_OR_PATCH ?= tests/cases/neighbor_or_release_1_1.patch
bench-neighbor-or-fails:
	mkdir -p $(NEIGHBOR_OR_WORK)
	BENCH_BUILD_DIR=$(NEIGHBOR_OR_WORK) BENCH_RTL_PATCH=$(NEIGHBOR_OR_PATCH) bash scripts/run_bench.sh \
		masked_neighbor masked_boundary partition_masked_edge > $(NEIGHBOR_OR_WORK)/runs.log 2>&1; \
		status=$$?; cat $(NEIGHBOR_OR_WORK)/runs.log; test $$status -ne 0
	grep -q '^masked_neighbor  *FAIL' $(NEIGHBOR_OR_WORK)/runs.log
	grep -q '^masked_boundary  *FAIL' $(NEIGHBOR_OR_WORK)/runs.log
	grep -q '^partition_masked_edge  *FAIL' $(NEIGHBOR_OR_WORK)/runs.log
	grep -q 'hit word .* of masked strip 5 read out, time over threshold 0' $(NEIGHBOR_OR_WORK)/logs/masked_neighbor.log
	grep -q 'masked strip 16 sent on tp_word' $(NEIGHBOR_OR_WORK)/logs/masked_boundary.log
	grep -q 'masked strip 31 sent on tp_word' $(NEIGHBOR_OR_WORK)/logs/masked_boundary.log
	grep -q 'masked local strip 0 is a candidate' $(NEIGHBOR_OR_WORK)/logs/partition_masked_edge.log
	grep -q 'hit word .* of masked local strip 15, time over threshold 0' $(NEIGHBOR_OR_WORK)/logs/partition_masked_edge.log
	@echo "Masked-strip runs failed on the release 1.1 neighbor OR as they must"

# Show the runs request_ages and long_waits failing on release 1.3's top RTL
# The patch takes the present RTL back to release 1.3's build commit; make release-1-3-patch writes it again after
# an RTL change.
RELEASE_1_3_WORK ?= build/bench_release_1_3
RELEASE_1_3_PATCH ?= tests/cases/release_1_3_top_faults.patch
RELEASE_1_3_COMMIT = 2990c6b
.PHONY: release-1-3-patch
release-1-3-patch:
	{ echo "Generated by make release-1-3-patch: git diff HEAD $(RELEASE_1_3_COMMIT) -- rtl, which takes the present RTL"; \
	  echo "back to release 1.3's build commit."; echo; git diff HEAD $(RELEASE_1_3_COMMIT) -- rtl; } > $(RELEASE_1_3_PATCH)
bench-release-1-3-fails:
	mkdir -p $(RELEASE_1_3_WORK)
	BENCH_BUILD_DIR=$(RELEASE_1_3_WORK) BENCH_RTL_PATCH=$(RELEASE_1_3_PATCH) bash scripts/run_bench.sh \
		request_ages long_waits > $(RELEASE_1_3_WORK)/runs.log 2>&1; \
		status=$$?; cat $(RELEASE_1_3_WORK)/runs.log; test $$status -ne 0
	grep -q '^request_ages  *FAIL' $(RELEASE_1_3_WORK)/runs.log
	grep -q '^long_waits  *FAIL' $(RELEASE_1_3_WORK)/runs.log
	grep -q 'case 1a: l0_bcid 120 at the edge of sample_bcr, L 150: header 83c00008' $(RELEASE_1_3_WORK)/logs/request_ages.log
	grep -q 'case 1b: l0_bcid 69 .* header 82281000' $(RELEASE_1_3_WORK)/logs/request_ages.log
	grep -q 'case 1c: l0_bcid 4095 at E3 + 1: header fff80000' $(RELEASE_1_3_WORK)/logs/request_ages.log
	grep -q 'case 3: .* header 81480000, expected 81480004' $(RELEASE_1_3_WORK)/logs/request_ages.log
	grep -q 'case 4\.2: ring_busy seen' $(RELEASE_1_3_WORK)/logs/request_ages.log
	grep -q 'case 5: chain not moved by exactly one position at R0' $(RELEASE_1_3_WORK)/logs/request_ages.log
	grep -q 'case 2a: request 5 at age 737: hit word 0 is 0012e130' $(RELEASE_1_3_WORK)/logs/long_waits.log
	grep -q 'case 2a2: request 5 at age 637: header 82a00f00' $(RELEASE_1_3_WORK)/logs/long_waits.log
	grep -q 'case 2b: .* header c4003000, expected c4004000' $(RELEASE_1_3_WORK)/logs/long_waits.log
	@echo "The runs request_ages and long_waits failed on release 1.3's top RTL as they must"

# Show the run ring_reset_skew failing on the RTL before the ring reset register
# Before it the ring reset reached the partitions later than the top node, so an update at the edge just after the reset
# fell was taken by some nodes only. The patch takes the present RTL back to that commit; make ring-reset-skew-patch
# writes it again after an RTL change.
RING_RESET_WORK ?= build/bench_ring_reset
RING_RESET_PATCH ?= tests/cases/ring_reset_skew_fault.patch
RING_RESET_COMMIT = ba5f2fa
.PHONY: ring-reset-skew-patch bench-ring-reset-fails
ring-reset-skew-patch:
	{ echo "Generated by make ring-reset-skew-patch: git diff HEAD $(RING_RESET_COMMIT) -- rtl, which takes the present RTL"; \
	  echo "back to the ring reset taken straight from its synchronizer."; echo; git diff HEAD $(RING_RESET_COMMIT) -- rtl; } \
	  > $(RING_RESET_PATCH)
bench-ring-reset-fails:
	mkdir -p $(RING_RESET_WORK)
	BENCH_BUILD_DIR=$(RING_RESET_WORK) BENCH_RTL_PATCH=$(RING_RESET_PATCH) bash scripts/run_bench.sh \
		ring_reset_skew > $(RING_RESET_WORK)/runs.log 2>&1; \
		status=$$?; cat $(RING_RESET_WORK)/runs.log; test $$status -ne 0
	grep -q '^ring_reset_skew  *FAIL' $(RING_RESET_WORK)/runs.log
	grep -q 'arrivals 0.5 3.5 0.5 3.5 ns, rst_ring_n 2.0 ns before E: top node S1, u_part0 S1, u_part1 S2, u_part2 S1, u_part3 S2: nodes end with different settings' \
		$(RING_RESET_WORK)/logs/ring_reset_skew.log
	@echo "The run ring_reset_skew failed on the RTL before the ring reset register as it must"


# Top-level targets
ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
endif

# Own scan, reset and timing checks
include flow/common/sims.mk
include flow/common/reports.mk
include flow/common/power.mk

# Hand-off views of both levels
include flow/common/views.mk

# Formal comparison with release 1.2
include flow/common/formal.mk
