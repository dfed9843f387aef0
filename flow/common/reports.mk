# Clock report, hold-buffer share and flat timing

REPORT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REPORT_WORK ?= $(REPORT_ROOT)/build/reports
REPORT_PARTITION_RESULTS ?= $(REPORT_ROOT)/build/partition/results/sky130hd/tpg_partition/base
REPORT_TOP_RESULTS ?= $(REPORT_ROOT)/build/top/results/sky130hd/tpg_top/base
REPORT_PARTITION_ODB ?= $(REPORT_PARTITION_RESULTS)/6_final.odb
REPORT_PARTITION_SPEF ?= $(REPORT_PARTITION_RESULTS)/6_final.spef
REPORT_TOP_ODB ?= $(REPORT_TOP_RESULTS)/6_final.odb
REPORT_TOP_SPEF ?= $(REPORT_TOP_RESULTS)/6_final.spef
REPORT_SRAM_LIBERTY ?= $(REPORT_ROOT)/build/top/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
REPORT_KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
REPORT_LIBERTY_ss = $(REPORT_KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib
REPORT_LIBERTY_ff = $(REPORT_KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib
REPORT_STA = sta -no_init -no_splash -threads 4 -exit
REPORT_OPENROAD = openroad -no_init -threads 4 -exit

.PHONY: clock-report clock-report-partition hold-share hold-share-partition flat-timing \
	clock-report-fails hold-share-fails flat-timing-fails crossing-exceptions crossing-exceptions-fails

# Write a netlist from a final database with its antenna diodes. The flow's 6_final.v leaves them out,
# while its SPEF routes nets through their pins, so those nets would be read only in part.
define REPORT_NETLIST_TCL
read_db $$::env(REPORT_DB)
set drop {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$$lib getMasters] {
        if {[$$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend drop [$$master getName]
        }
    }
}
write_verilog -remove_cells $$drop $$::env(REPORT_NETLIST)
endef

$(REPORT_WORK):
	mkdir -p $@

$(REPORT_WORK)/netlist.tcl: $(REPORT_ROOT)/flow/common/reports.mk | $(REPORT_WORK)
	$(file > $@,$(REPORT_NETLIST_TCL))

# $(call report_netlist,database,netlist)
define report_netlist
	@test -f $(1) || { echo "FAIL  $(1) does not exist"; exit 1; }
	mkdir -p $(dir $(2))
	REPORT_DB=$(1) REPORT_NETLIST=$(2) $(REPORT_OPENROAD) $(REPORT_WORK)/netlist.tcl > $(2).log 2>&1 \
		|| { cat $(2).log; echo "FAIL  no netlist written from $(1)"; exit 1; }
endef

# Run one session into its log, show it as it runs and keep its exit status
REPORT_SESSION = session() { log=$$1; shift; ( "$$@" 2>&1; echo $$? > $$log.status ) | tee $$log; \
	test "$$(cat $$log.status)" = 0; }
REPORT_CORNERS = ss:$(REPORT_LIBERTY_ss) ff:$(REPORT_LIBERTY_ff)

REPORT_INPUTS = REPORT_SRAM_LIBERTY=$(REPORT_SRAM_LIBERTY) REPORT_TOP_SPEF=$(REPORT_TOP_SPEF) \
	REPORT_PARTITION_SPEF=$(REPORT_PARTITION_SPEF) REPORT_TOP_SDC=constraints/tpg_top.sdc \
	REPORT_PARTITION_SDC=constraints/tpg_partition.sdc

# Clock report of the partition alone: its latency L_p at each corner
clock-report-partition: $(REPORT_WORK)/netlist.tcl
	$(call report_netlist,$(REPORT_PARTITION_ODB),$(REPORT_WORK)/clock/tpg_partition.v)
	cd $(REPORT_ROOT) && $(REPORT_SESSION); status=0; for pair in $(REPORT_CORNERS); do corner=$${pair%%:*}; \
		session $(REPORT_WORK)/clock/partition_$$corner.log env $(REPORT_INPUTS) REPORT_LEVEL=partition \
			REPORT_MODE=func REPORT_CORNER=$$corner REPORT_LIBERTY=$${pair#*:} \
			REPORT_PARTITION_NETLIST=$(REPORT_WORK)/clock/tpg_partition.v REPORT_OUT=$(REPORT_WORK)/clock \
			$(REPORT_STA) scripts/clock_report.tcl || status=1; \
	done; grep -h '^CLOCK REPORT' $(REPORT_WORK)/clock/partition_*.log; exit $$status

# Clock report over both levels at the slow and fast corners
clock-report: $(REPORT_WORK)/netlist.tcl
	$(call report_netlist,$(REPORT_TOP_ODB),$(REPORT_WORK)/clock/tpg_top.v)
	$(call report_netlist,$(REPORT_PARTITION_ODB),$(REPORT_WORK)/clock/tpg_partition.v)
	cd $(REPORT_ROOT) && $(REPORT_SESSION); status=0; for pair in $(REPORT_CORNERS); do corner=$${pair%%:*}; \
		session $(REPORT_WORK)/clock/top_$$corner.log env $(REPORT_INPUTS) REPORT_LEVEL=top \
			REPORT_MODE=func REPORT_CORNER=$$corner REPORT_LIBERTY=$${pair#*:} \
			REPORT_TOP_NETLIST=$(REPORT_WORK)/clock/tpg_top.v \
			REPORT_PARTITION_NETLIST=$(REPORT_WORK)/clock/tpg_partition.v REPORT_OUT=$(REPORT_WORK)/clock \
			$(REPORT_STA) scripts/clock_report.tcl || status=1; \
	done; grep -h '^CLOCK REPORT' $(REPORT_WORK)/clock/top_*.log; exit $$status

# Hold-buffer share of each level and of the whole core
hold-share:
	cd $(REPORT_ROOT) && HOLD_PARTITION_DB=$(REPORT_PARTITION_ODB) HOLD_TOP_DB=$(REPORT_TOP_ODB) \
		$(REPORT_OPENROAD) scripts/hold_share.tcl

hold-share-partition:
	cd $(REPORT_ROOT) && HOLD_PARTITION_DB=$(REPORT_PARTITION_ODB) $(REPORT_OPENROAD) scripts/hold_share.tcl

# Flat timing over both levels: setup at ss, hold at ss and ff, in func and shift
REPORT_FLAT_LOGS = $(foreach mode,func shift,$(foreach corner,ss ff,$(REPORT_WORK)/flat/$(mode)_$(corner).log))
flat-timing: $(REPORT_WORK)/netlist.tcl
	$(call report_netlist,$(REPORT_TOP_ODB),$(REPORT_WORK)/flat/tpg_top.v)
	$(call report_netlist,$(REPORT_PARTITION_ODB),$(REPORT_WORK)/flat/tpg_partition.v)
	cd $(REPORT_ROOT) && $(REPORT_SESSION); status=0; for mode in func shift; do for pair in $(REPORT_CORNERS); do corner=$${pair%%:*}; \
		session $(REPORT_WORK)/flat/$${mode}_$$corner.log env $(REPORT_INPUTS) REPORT_LEVEL=top \
			REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LIBERTY=$${pair#*:} \
			REPORT_TOP_NETLIST=$(REPORT_WORK)/flat/tpg_top.v \
			REPORT_PARTITION_NETLIST=$(REPORT_WORK)/flat/tpg_partition.v REPORT_OUT=$(REPORT_WORK)/flat \
			$(REPORT_STA) scripts/flat_timing.tcl || status=1; \
	done; done; grep -h -E '^(SLACK|FLAT TIMING)' $(REPORT_FLAT_LOGS); exit $$status

# Show the clock report failing on a partition with one slow leaf buffer, on a top whose arbiter was
# renamed out of its region, and on a missing top
REPORT_FAULTY = $(REPORT_WORK)/faulty
clock-report-fails: $(REPORT_WORK)/netlist.tcl
	mkdir -p $(REPORT_FAULTY)
	cd $(REPORT_ROOT) && GOOD_DB=$(REPORT_PARTITION_ODB) FAULTY_NETLIST=$(REPORT_FAULTY)/clock_partition.v \
		$(REPORT_OPENROAD) tests/cases/clock_report_faults.tcl
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/clock_partition.log env $(REPORT_INPUTS) \
		REPORT_LEVEL=partition REPORT_MODE=func REPORT_CORNER=ss REPORT_LIBERTY=$(REPORT_LIBERTY_ss) \
		REPORT_PARTITION_NETLIST=$(REPORT_FAULTY)/clock_partition.v REPORT_OUT=$(REPORT_FAULTY) \
		$(REPORT_STA) scripts/clock_report.tcl
	grep -q '^FAIL  clk_core skew at ss' $(REPORT_FAULTY)/clock_partition.log
	grep -q '^CLOCK REPORT FAIL partition func ss' $(REPORT_FAULTY)/clock_partition.log
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/clock_missing.log env $(REPORT_INPUTS) \
		REPORT_LEVEL=top REPORT_MODE=func REPORT_CORNER=ss REPORT_LIBERTY=$(REPORT_LIBERTY_ss) \
		REPORT_TOP_NETLIST=$(REPORT_FAULTY)/missing.v REPORT_PARTITION_NETLIST=$(REPORT_FAULTY)/clock_partition.v \
		REPORT_OUT=$(REPORT_FAULTY) $(REPORT_STA) scripts/clock_report.tcl
	grep -q '^FAIL  REPORT_TOP_NETLIST names no file' $(REPORT_FAULTY)/clock_missing.log
	$(call report_netlist,$(REPORT_TOP_ODB),$(REPORT_FAULTY)/clock_top.v)
	$(call report_netlist,$(REPORT_PARTITION_ODB),$(REPORT_FAULTY)/clock_partition_good.v)
	sed 's/u_tree\./u_trie./g' $(REPORT_FAULTY)/clock_top.v > $(REPORT_FAULTY)/clock_top_renamed.v
	sed 's/u_tree\\\./u_trie\\./g' $(REPORT_TOP_SPEF) > $(REPORT_FAULTY)/clock_top_renamed.spef
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/clock_regions.log env $(REPORT_INPUTS) \
		REPORT_TOP_SPEF=$(REPORT_FAULTY)/clock_top_renamed.spef REPORT_LEVEL=top REPORT_MODE=func REPORT_CORNER=ss \
		REPORT_LIBERTY=$(REPORT_LIBERTY_ss) REPORT_TOP_NETLIST=$(REPORT_FAULTY)/clock_top_renamed.v \
		REPORT_PARTITION_NETLIST=$(REPORT_FAULTY)/clock_partition_good.v REPORT_OUT=$(REPORT_FAULTY) \
		$(REPORT_STA) scripts/clock_report.tcl
	grep -q '^FAIL  clk_core reaches top region arbiter (0 flops)' $(REPORT_FAULTY)/clock_regions.log
	grep -q 'other: .*u_trie (206)' $(REPORT_FAULTY)/clock_regions.log
	grep -q '^CLOCK REPORT FAIL top func ss' $(REPORT_FAULTY)/clock_regions.log
	@echo "Clock report failed on the slow leaf buffer, the empty arbiter region and the missing top as it must"

# Show the hold share failing on a partition with added hold buffers and renamed delay cells, and on
# a missing top database
hold-share-fails:
	mkdir -p $(REPORT_FAULTY)
	cd $(REPORT_ROOT) && GOOD_DB=$(REPORT_PARTITION_ODB) FAULTY_DB=$(REPORT_FAULTY)/hold_partition.odb \
		$(REPORT_OPENROAD) tests/cases/hold_share_faults.tcl
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/hold_partition.log \
		env HOLD_PARTITION_DB=$(REPORT_FAULTY)/hold_partition.odb $(REPORT_OPENROAD) scripts/hold_share.tcl
	grep -q '^FAIL  partition hold share' $(REPORT_FAULTY)/hold_partition.log
	grep -q 'hold *100 sky130_fd_sc_hd__dlygate4sd3_1 (not named hold)' $(REPORT_FAULTY)/hold_partition.log
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/hold_missing.log \
		env HOLD_PARTITION_DB=$(REPORT_PARTITION_ODB) HOLD_TOP_DB=$(REPORT_FAULTY)/missing.odb \
		$(REPORT_OPENROAD) scripts/hold_share.tcl
	grep -q '^FAIL  HOLD_TOP_DB names no file' $(REPORT_FAULTY)/hold_missing.log
	@echo "Hold share failed on the added hold buffers and the missing top as it must"

# Show flat timing failing on a late partition clock, a partition net without parasitics and a
# partition exception that matches nothing, and on a missing top
flat-timing-fails: $(REPORT_WORK)/netlist.tcl
	$(call report_netlist,$(REPORT_TOP_ODB),$(REPORT_FAULTY)/flat/tpg_top.v)
	$(call report_netlist,$(REPORT_PARTITION_ODB),$(REPORT_FAULTY)/flat/tpg_partition.v)
	cd $(REPORT_ROOT) && tclsh tests/cases/flat_timing_spef.tcl u_ring_node/request $(REPORT_PARTITION_SPEF) \
		$(REPORT_FAULTY)/flat/tpg_partition.spef
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/flat_faults.log env $(REPORT_INPUTS) \
		REPORT_TOP_SDC=tests/cases/flat_timing_top.sdc REPORT_PARTITION_SDC=tests/cases/flat_timing_partition.sdc \
		REPORT_PARTITION_SPEF=$(REPORT_FAULTY)/flat/tpg_partition.spef REPORT_LEVEL=top REPORT_MODE=func \
		REPORT_CORNER=ss REPORT_LIBERTY=$(REPORT_LIBERTY_ss) REPORT_TOP_NETLIST=$(REPORT_FAULTY)/flat/tpg_top.v \
		REPORT_PARTITION_NETLIST=$(REPORT_FAULTY)/flat/tpg_partition.v REPORT_OUT=$(REPORT_FAULTY)/flat \
		$(REPORT_STA) scripts/flat_timing.tcl
	grep -q '^FAIL  [1-9][0-9]* driven nets without parasitics' $(REPORT_FAULTY)/flat_faults.log
	grep -q '^FAIL  partition exception pattern u_part0/u_ring_nodes/request\* matches no cell' $(REPORT_FAULTY)/flat_faults.log
	grep -q '^FAIL  hop u_part0->u_part1 hold slack -' $(REPORT_FAULTY)/flat_faults.log
	grep -q '^FLAT TIMING FAIL top func ss' $(REPORT_FAULTY)/flat_faults.log
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/flat_missing.log env $(REPORT_INPUTS) \
		REPORT_LEVEL=top REPORT_MODE=func REPORT_CORNER=ss REPORT_LIBERTY=$(REPORT_LIBERTY_ss) \
		REPORT_TOP_NETLIST=$(REPORT_FAULTY)/flat/tpg_top.v REPORT_PARTITION_NETLIST=$(REPORT_FAULTY)/flat/tpg_partition.v \
		REPORT_TOP_SPEF=$(REPORT_FAULTY)/missing.spef REPORT_OUT=$(REPORT_FAULTY)/flat $(REPORT_STA) scripts/flat_timing.tcl
	grep -q '^FAIL  REPORT_TOP_SPEF names no file' $(REPORT_FAULTY)/flat_missing.log
	@echo "Flat timing failed on the late clock, the missing parasitics, the unmatched exception and the missing SPEF as it must"

# Crossing exceptions of the top in the flow's own mode and in func and shift, with the partitions by their
# slow view as in the flow and in sign-off
REPORT_PARTITION_LIBERTY ?= $(REPORT_ROOT)/build/partition/views/tpg_partition_slow.lib
REPORT_CROSSING_INPUTS = REPORT_LIBERTY=$(REPORT_LIBERTY_ss) REPORT_SRAM_LIBERTY=$(REPORT_SRAM_LIBERTY) \
	REPORT_PARTITION_LIBERTY=$(REPORT_PARTITION_LIBERTY) REPORT_TOP_SDC=constraints/tpg_top.sdc
crossing-exceptions: $(REPORT_WORK)/netlist.tcl
	$(call report_netlist,$(REPORT_TOP_ODB),$(REPORT_WORK)/crossing/tpg_top.v)
	cd $(REPORT_ROOT) && $(REPORT_SESSION); status=0; for mode in flow func shift; do \
		session $(REPORT_WORK)/crossing/$$mode.log env $(REPORT_CROSSING_INPUTS) REPORT_MODE=$$mode \
			REPORT_TOP_NETLIST=$(REPORT_WORK)/crossing/tpg_top.v $(REPORT_STA) scripts/crossing_exceptions.tcl || status=1; \
	done; grep -h '^CROSSING EXCEPTIONS' $(foreach mode,flow func shift,$(REPORT_WORK)/crossing/$(mode).log); exit $$status

# Show the crossing check failing on a top with an unsynchronized register on each clock, while the listed
# crossings stay excepted, the constraints stopping on a synchronizer stage that they cannot find, a partition taking
# the ring reset from the synchronizer, and the reset assertion left untimed by constraints without the clear arcs
crossing-exceptions-fails: $(REPORT_WORK)/netlist.tcl
	mkdir -p $(REPORT_FAULTY)/crossing
	cd $(REPORT_ROOT) && GOOD_DB=$(REPORT_TOP_ODB) UNLISTED_NETLIST=$(REPORT_FAULTY)/crossing/unlisted.v \
		RENAMED_NETLIST=$(REPORT_FAULTY)/crossing/renamed.v RING_RESET_NETLIST=$(REPORT_FAULTY)/crossing/ring_reset.v \
		$(REPORT_OPENROAD) tests/cases/crossing_faults.tcl
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/crossing/unlisted.log env $(REPORT_CROSSING_INPUTS) \
		REPORT_MODE=func REPORT_TOP_NETLIST=$(REPORT_FAULTY)/crossing/unlisted.v $(REPORT_STA) scripts/crossing_exceptions.tcl
	grep -q '^FAIL  unlisted crossing clk_ring->clk_core setup at unlisted_ring_to_core/D .* timed as a synchronous path, slack [-+]' \
		$(REPORT_FAULTY)/crossing/unlisted.log
	grep -q '^FAIL  unlisted crossing clk_core->clk_ring setup at unlisted_core_to_ring/D .* timed as a synchronous path, slack [-+]' \
		$(REPORT_FAULTY)/crossing/unlisted.log
	grep -q '^FAIL  unlisted crossing clk_ring->clk_core hold at unlisted_ring_to_core/D' $(REPORT_FAULTY)/crossing/unlisted.log
	grep -q '^FAIL  unlisted crossing clk_core->clk_ring hold at unlisted_core_to_ring/D' $(REPORT_FAULTY)/crossing/unlisted.log
	test $$(grep -c '^PASS  listed crossing' $(REPORT_FAULTY)/crossing/unlisted.log) -eq 4
	grep -q '^CROSSING EXCEPTIONS FAIL func' $(REPORT_FAULTY)/crossing/unlisted.log
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/crossing/renamed.log env $(REPORT_CROSSING_INPUTS) \
		REPORT_MODE=func REPORT_TOP_NETLIST=$(REPORT_FAULTY)/crossing/renamed.v $(REPORT_STA) scripts/crossing_exceptions.tcl
	grep -q '^FAIL  SDC: .*tpg_top_exceptions.sdc: u_ring_node.u_acknowledge_sync.stage1\* names 0 registers, expected 1' \
		$(REPORT_FAULTY)/crossing/renamed.log
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/crossing/ring_reset.log env $(REPORT_CROSSING_INPUTS) \
		REPORT_MODE=func REPORT_TOP_NETLIST=$(REPORT_FAULTY)/crossing/ring_reset.v $(REPORT_STA) scripts/crossing_exceptions.tcl
	grep -q '^FAIL  reset rst_ring_n reaches u_part0/rst_ring_n only through a register behind u_ring_reset' \
		$(REPORT_FAULTY)/crossing/ring_reset.log
	$(call report_netlist,$(REPORT_TOP_ODB),$(REPORT_FAULTY)/crossing/tpg_top.v)
	cd $(REPORT_ROOT) && $(REPORT_SESSION); ! session $(REPORT_FAULTY)/crossing/clear_arcs.log env $(REPORT_CROSSING_INPUTS) \
		REPORT_MODE=func REPORT_TOP_NETLIST=$(REPORT_FAULTY)/crossing/tpg_top.v \
		REPORT_TOP_SDC=tests/cases/tpg_top_no_clear_arcs.sdc $(REPORT_STA) scripts/crossing_exceptions.tcl
	grep -q '^FAIL  the constraints time the clear arcs' $(REPORT_FAULTY)/crossing/clear_arcs.log
	grep -q '^FAIL  reset rst_core_n: no assertion path through u_core_reset' $(REPORT_FAULTY)/crossing/clear_arcs.log
	grep -q '^FAIL  reset rst_ring_n: no assertion path through u_ring_reset' $(REPORT_FAULTY)/crossing/clear_arcs.log
	@echo "Crossing check failed on the unlisted registers, the constraints on the renamed stage, the partition on the ring reset synchronizer and the reset assertion without clear arcs as they must"
