# Release 1.2: metal-only patch of the partition on release 1.1's routed layout

ECO_VARIANT = eco
ECO_FLOW = $(PARTITION_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_BASE = $(PARTITION_WORK)/results/sky130hd/tpg_partition/base
ECO_RESULTS = $(PARTITION_WORK)/results/sky130hd/tpg_partition/$(ECO_VARIANT)
ECO_LOGS = $(PARTITION_WORK)/logs/sky130hd/tpg_partition/$(ECO_VARIANT)
ECO_REPORTS = $(PARTITION_WORK)/reports/sky130hd/tpg_partition/$(ECO_VARIANT)
ECO_WORK = $(abspath $(PARTITION_WORK))/objects/sky130hd/tpg_partition/$(ECO_VARIANT)/patch
ECO_VIEWS = $(PARTITION_WORK)/views-$(ECO_VARIANT)
ECO_PYTHON = openroad -python -no_init -no_splash -exit
ECO_THREADS ?= 4

# Run one step into its log, and stop with the log's end on a failure
ECO_STEP = step() { log=$$1; shift; echo "eco: $$(basename $$log .log)"; \
	"$$@" > $$log 2>&1 || { tail -n 25 $$log; echo "FAIL  $$(basename $$log .log), see $$log"; exit 1; }; }

.PHONY: partition-eco partition-eco-synth partition-eco-patch partition-eco-finish partition-eco-layers \
	partition-eco-views partition-eco-paths

partition-eco:
	$(MAKE) --no-print-directory partition-eco-synth
	$(MAKE) --no-print-directory partition-eco-patch
	$(MAKE) --no-print-directory partition-eco-finish
	$(MAKE) --no-print-directory partition-eco-layers
	$(MAKE) --no-print-directory partition-eco-paths

# Synthesize the changed RTL, for the equivalence check of the patched netlist
partition-eco-synth:
	$(ECO_FLOW) synth

# Build the changed cone from spare cells and route its nets around the held wiring
# Each round routes the patch's nets, splices them in and checks the whole layout with the router's rules. A new
# violation against a held wire blocks that spot for the next round.
ECO_ROUNDS ?= 4
partition-eco-patch:
	@test -s $(ECO_BASE)/6_final.odb || { echo "FAIL  $(ECO_BASE)/6_final.odb does not exist"; exit 1; }
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_WORK) $(ECO_LOGS) $(ECO_RESULTS)
	@$(ECO_STEP); step $(ECO_LOGS)/6_0_patch.log env ECO_BASE_ODB=$(abspath $(ECO_BASE))/6_final.odb \
		ECO_DIR=$(ECO_WORK) $(ECO_PYTHON) flow/partition/eco_patch.py
	@$(ECO_STEP); step $(ECO_LOGS)/6_0_check_base.log env ECO_DIR=$(ECO_WORK) ECO_BASELINE=1 \
		ECO_CHECK_ODB=$(abspath $(ECO_BASE))/6_final.odb NUM_CORES=$(ECO_THREADS) $(ECO_PYTHON) flow/partition/eco_check.py
	@$(ECO_STEP); for round in $$(seq 1 $(ECO_ROUNDS)); do \
		step $(ECO_LOGS)/6_0_route_$$round.log env ECO_DIR=$(ECO_WORK) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
			NUM_CORES=$(ECO_THREADS) $(ECO_PYTHON) flow/partition/eco_route.py; \
		step $(ECO_LOGS)/6_0_splice_$$round.log env ECO_DIR=$(ECO_WORK) $(ECO_PYTHON) flow/partition/eco_splice.py; \
		env ECO_DIR=$(ECO_WORK) ECO_CHECK_ODB=$(ECO_WORK)/6_1_fill.odb NUM_CORES=$(ECO_THREADS) \
			$(ECO_PYTHON) flow/partition/eco_check.py > $(ECO_LOGS)/6_0_check_$$round.log 2>&1; status=$$?; \
		grep -h '^eco' $(ECO_LOGS)/6_0_route_$$round.log $(ECO_LOGS)/6_0_splice_$$round.log $(ECO_LOGS)/6_0_check_$$round.log; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 2 ]; then echo "FAIL  6_0_check_$$round, see $(ECO_LOGS)/6_0_check_$$round.log"; exit 1; fi; \
		if [ $$round -eq $(ECO_ROUNDS) ]; then echo "FAIL  violations left after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	done
	grep -h '^eco' $(ECO_LOGS)/6_0_patch.log
	cp $(ECO_WORK)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# Extract, report and stream the patched partition with the flow's own final steps
partition-eco-finish:
	$(ECO_FLOW) do-6_report do-gds

# Name every layer that the patch changed and the nets that changed it
partition-eco-layers:
	@$(ECO_STEP); step $(ECO_LOGS)/6_2_layers.log env ECO_BASE_ODB=$(abspath $(ECO_BASE))/6_final.odb \
		ECO_PATCHED_ODB=$(abspath $(ECO_RESULTS))/6_final.odb ECO_PATCH_JSON=$(ECO_WORK)/patch.json \
		ECO_REPORT=$(abspath $(ECO_REPORTS))/6_eco_layers.rpt $(ECO_PYTHON) flow/partition/eco_layers.py
	cat $(ECO_REPORTS)/6_eco_layers.rpt

# Timing views of the patched partition for the top, one corner per session
partition-eco-views:
	$(MAKE) --no-print-directory partition-views FLOW_VARIANT=$(ECO_VARIANT) PARTITION_VIEWS=$(ECO_VIEWS)

# Slack of the patched paths before and after the patch, on each layout's own extraction
partition-eco-paths:
	@for stage in base $(ECO_VARIANT); do \
		results=$(PARTITION_WORK)/results/sky130hd/tpg_partition/$$stage; \
		echo "eco paths: $$stage"; \
		REPORT_LIBERTY_ss=$(REPORT_LIBERTY_ss) REPORT_LIBERTY_ff=$(REPORT_LIBERTY_ff) ECO_ODB=$$results/6_final.odb \
			ECO_SPEF=$$results/6_final.spef ECO_SDC=constraints/tpg_partition.sdc \
			openroad -no_init -no_splash -threads $(ECO_THREADS) -exit scripts/eco_paths.tcl \
			> $(ECO_LOGS)/6_3_paths_$$stage.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_3_paths_$$stage.log; exit 1; }; \
		grep -E '^(strip|[0-9]+ )' $(ECO_LOGS)/6_3_paths_$$stage.log | tee $(ECO_REPORTS)/6_eco_paths_$$stage.rpt; \
	done

# Show that the layouts under the patch are release 1.1's: each level's final DEF against run R7's
# The databases cannot serve, because the top's keeps the absolute path of each module's source, which names the
# checkout's folder.
RELEASE_1_1_DIGESTS = runs/release_1_1_digests.txt
.PHONY: release-start-check release-start-check-fails
release-start-check:
	sha256sum --strict -c $(RELEASE_1_1_DIGESTS)

# Show the start check failing on the patched partition in place of release 1.1's
release-start-check-fails:
	mkdir -p $(PARTITION_WORK)/faulty
	sed 's#/base/6_final.def#/$(ECO_VARIANT)/6_final.def#' $(RELEASE_1_1_DIGESTS) > $(PARTITION_WORK)/faulty/digests.txt
	! sha256sum --strict -c $(PARTITION_WORK)/faulty/digests.txt
	@echo "Start check failed on the patched partition's DEF as it must"
