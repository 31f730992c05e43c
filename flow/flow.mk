# ============================================================================
# flow.mk : stage targets for the partition and the top
# ============================================================================

FLOW_DIR     ?= flow
BUILD_ROOT   ?= build
THREADS      ?= 8
CPUS         ?= 0-7
FLOW_HOME    ?= /opt/orfs/flow
KIT_COPY_DIR ?= $(BUILD_ROOT)/kit
export FLOW_HOME

LEVELS := bf_subarray treherne_bf

# Yosys's ABC can hang with an unset terminal and a long TMPDIR.
TOOL_ENV  = env TMPDIR=/tmp TERM=xterm FLOW_DIR=$(FLOW_DIR) BUILD_ROOT=$(BUILD_ROOT) THREADS=$(THREADS) \
            KIT_COPY_DIR=$(KIT_COPY_DIR)
YOSYS     = taskset -c $(CPUS) yosys -c
OPENROAD  = taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's .inputs file holds the hash of every input it reads and is
# rewritten only when one of them changes, so that stages follow content
# rather than dates.
define write_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(sort $(2)) > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# OpenROAD reads its main script a command at a time, so each stage runs a
# copy, and an edit made during a run cannot reach it.
# $(1) level, $(2) stage name, $(3) tool, $(4) script
define run_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "[$(1)] $(2)"
	@cp $(4) $(BUILD_ROOT)/$(1)/logs/$(2)$(suffix $(4))
	@start=$$(date +%s); \
	 $(TOOL_ENV) LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) STAGE=$(2) \
	   DESIGN_JSON=$(DESIGN_JSON_$(1)) \
	   $(3) $(BUILD_ROOT)/$(1)/logs/$(2)$(suffix $(4)) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1 && status=0 || status=$$?; \
	 echo "$(2) $$(( $$(date +%s) - start ))" > $(BUILD_ROOT)/$(1)/logs/$(2).seconds; \
	 if [ $$status -ne 0 ]; then \
	   tail -n 30 $(BUILD_ROOT)/$(1)/logs/$(2).log; \
	   echo "[$(1)] $(2) failed, see $(BUILD_ROOT)/$(1)/logs/$(2).log"; \
	   exit 1; \
	 fi
endef

# ----------------------------------------------------------------------------
# Inputs by level
# ----------------------------------------------------------------------------
DESIGN_JSON_bf_subarray ?= designs/bf_subarray.json
DESIGN_JSON_treherne_bf ?= designs/treherne_bf.json

rtl_files = $(sort $(wildcard $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))

SETTINGS_bf_subarray = $(FLOW_DIR)/settings/asap7.tcl $(FLOW_DIR)/settings/bf_subarray.tcl
SETTINGS_treherne_bf = $(FLOW_DIR)/settings/asap7.tcl $(FLOW_DIR)/settings/treherne_bf.tcl

OPENROAD_INPUTS_bf_subarray = $(SETTINGS_bf_subarray) $(FLOW_DIR)/load.tcl \
  constraints/bf_subarray.func.sdc
PARTITION_VIEWS = $(BUILD_ROOT)/bf_subarray/bf_subarray.lef \
  $(foreach corner,slow typical fast,$(BUILD_ROOT)/bf_subarray/bf_subarray_$(corner).lib)
OPENROAD_INPUTS_treherne_bf = $(SETTINGS_treherne_bf) $(FLOW_DIR)/load.tcl \
  constraints/treherne_bf.func.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# One entry a stage: product, script, and the product it starts from. A new
# stage (scan, clock tree, routing) goes in by adding its entry here.
STAGES_bf_subarray = \
  2_1_floorplan.odb:floorplan_bf_subarray.tcl:1_synth.v \
  2_2_pdn.odb:pdn_bf_subarray.tcl:2_1_floorplan.odb \
  3_1_place_global.odb:place_global.tcl:2_2_pdn.odb \
  3_2_spares.odb:spares.tcl:3_1_place_global.odb \
  3_3_place_resized.odb:place_resize.tcl:3_2_spares.odb \
  3_place.odb:place_detail.tcl:3_3_place_resized.odb \
  4_1_scan.odb:scan_insert.tcl:3_place.odb \
  4_2_cts.odb:cts.tcl:4_1_scan.odb \
  5_1_grt.odb:route_global.tcl:4_2_cts.odb \
  5_2_route.odb:route_detail.tcl:5_1_grt.odb \
  5_3_eco.odb:eco_partition.tcl:5_2_route.odb \
  6_final.odb:final.tcl:5_3_eco.odb \
  bf_subarray.lef:abstract.tcl:6_final.odb

STAGES_treherne_bf = \
  2_1_floorplan.odb:floorplan_treherne_bf.tcl:1_synth.v \
  2_2_pdn.odb:pdn_treherne_bf.tcl:2_1_floorplan.odb \
  2_3_long_wires.odb:long_wires.tcl:2_2_pdn.odb \
  3_1_place_global.odb:place_global.tcl:2_3_long_wires.odb \
  3_2_spares.odb:spares.tcl:3_1_place_global.odb \
  3_3_place_resized.odb:place_resize.tcl:3_2_spares.odb \
  3_place.odb:place_detail.tcl:3_3_place_resized.odb \
  4_1_scan.odb:scan_insert_top.tcl:3_place.odb \
  4_2_cts.odb:cts_top.tcl:4_1_scan.odb \
  5_1_grt.odb:route_global_top.tcl:4_2_cts.odb \
  5_2_route.odb:route_detail.tcl:5_1_grt.odb \
  5_3_eco.odb:eco_timing.tcl:5_2_route.odb \
  5_4_eco_slew.odb:eco_slew.tcl:5_3_eco.odb \
  5_5_eco_ports.odb:eco_ports.tcl:5_4_eco_slew.odb \
  6_final.odb:final.tcl:5_5_eco_ports.odb

# Both scan stages read the shared flop swap.
EXTRA_4_1_scan.odb_bf_subarray = $(FLOW_DIR)/scan_swap.tcl
EXTRA_4_1_scan.odb_treherne_bf = $(FLOW_DIR)/scan_swap.tcl

# Every stage of the top from the floorplan on reads the final abstract and
# timing views of the partition.
EXTRA_2_1_floorplan.odb_treherne_bf = $(PARTITION_VIEWS)
$(foreach product,2_3_long_wires.odb 3_1_place_global.odb 3_2_spares.odb 3_3_place_resized.odb 3_place.odb 4_2_cts.odb \
  5_1_grt.odb 5_2_route.odb 5_3_eco.odb 5_4_eco_slew.odb 5_5_eco_ports.odb 6_final.odb,$(eval EXTRA_$(product)_treherne_bf = $(PARTITION_VIEWS)))
EXTRA_4_1_scan.odb_treherne_bf += $(PARTITION_VIEWS)
EXTRA_5_3_eco.odb_treherne_bf += $(FLOW_DIR)/route_eco.tcl
EXTRA_5_4_eco_slew.odb_treherne_bf += $(FLOW_DIR)/route_eco.tcl
EXTRA_5_5_eco_ports.odb_treherne_bf += $(FLOW_DIR)/route_eco.tcl

# $(1) level
define synth_rules
$(BUILD_ROOT)/$(1)/1_synth.inputs: FORCE
	$$(call write_stamp,$$@,$$(call rtl_files,$$(DESIGN_JSON_$(1))) $$(DESIGN_JSON_$(1)) \
	  $(FLOW_DIR)/synth.tcl $$(SETTINGS_$(1)))

$(BUILD_ROOT)/$(1)/1_synth.v: $(BUILD_ROOT)/$(1)/1_synth.inputs
	$$(call run_stage,$(1),1_synth,$$(YOSYS),$(FLOW_DIR)/synth.tcl)

synth-$(1): $(BUILD_ROOT)/$(1)/1_synth.v
.PHONY: synth-$(1)
endef

# $(1) level, $(2) product, $(3) script, $(4) upstream product
define stage_rules
$(BUILD_ROOT)/$(1)/$(basename $(2)).inputs: $(BUILD_ROOT)/$(1)/$(4) $$(EXTRA_$(2)_$(1)) FORCE
	$$(call write_stamp,$$@,$(FLOW_DIR)/$(3) $$(OPENROAD_INPUTS_$(1)) \
	  $(BUILD_ROOT)/$(1)/$(4) $$(EXTRA_$(2)_$(1)))

$(BUILD_ROOT)/$(1)/$(2): $(BUILD_ROOT)/$(1)/$(basename $(2)).inputs
	$$(call run_stage,$(1),$(basename $(2)),env IN_DB=$(BUILD_ROOT)/$(1)/$(4) OUT_DB=$$@ $$(OPENROAD),$(FLOW_DIR)/$(3))
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach entry,$(STAGES_$(level)),$(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(word 3,$(subst :, ,$(entry)))))))

# ----------------------------------------------------------------------------
# Named targets
# ----------------------------------------------------------------------------
floorplan-bf_subarray: $(BUILD_ROOT)/bf_subarray/2_2_pdn.odb
place-bf_subarray:     $(BUILD_ROOT)/bf_subarray/3_place.odb
scan-bf_subarray:      $(BUILD_ROOT)/bf_subarray/4_1_scan.odb
cts-bf_subarray:       $(BUILD_ROOT)/bf_subarray/4_2_cts.odb
grt-bf_subarray:       $(BUILD_ROOT)/bf_subarray/5_1_grt.odb
route-bf_subarray:     $(BUILD_ROOT)/bf_subarray/5_2_route.odb
eco-bf_subarray:       $(BUILD_ROOT)/bf_subarray/5_3_eco.odb
abstract-bf_subarray:  $(BUILD_ROOT)/bf_subarray/bf_subarray.lef
final-bf_subarray:     $(BUILD_ROOT)/bf_subarray/6_final.odb
floorplan-treherne_bf: $(BUILD_ROOT)/treherne_bf/2_2_pdn.odb
place-treherne_bf:     $(BUILD_ROOT)/treherne_bf/3_place.odb
cts-treherne_bf:       $(BUILD_ROOT)/treherne_bf/4_2_cts.odb
grt-treherne_bf:       $(BUILD_ROOT)/treherne_bf/5_1_grt.odb
route-treherne_bf:     $(BUILD_ROOT)/treherne_bf/5_2_route.odb
eco-treherne_bf:       $(BUILD_ROOT)/treherne_bf/5_5_eco_ports.odb
final-treherne_bf:     $(BUILD_ROOT)/treherne_bf/6_final.odb
.PHONY: floorplan-bf_subarray place-bf_subarray scan-bf_subarray cts-bf_subarray grt-bf_subarray
.PHONY: route-bf_subarray eco-bf_subarray abstract-bf_subarray final-bf_subarray floorplan-treherne_bf
.PHONY: place-treherne_bf cts-treherne_bf grt-treherne_bf route-treherne_bf eco-treherne_bf final-treherne_bf

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the final DEF with the LEFs listed in a run-time copy of the
# kit's technology file, whose paths count from the DEF's folder. It would
# also read every LEF in that folder, and the partition's folder holds both
# of its abstracts (duplicate MACRO), so that is turned off. Cells take
# their layout from the kit's GDS and the partition from its own. The SRAMs
# are abstracts with no layout, so their cells may stay empty.
KIT_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
GDS_LEFS_bf_subarray = $(KIT_LEFS)
GDS_LEFS_treherne_bf = $(KIT_LEFS) $(BUILD_ROOT)/bf_subarray/bf_subarray.lef
GDS_IN_bf_subarray = $(KIT_GDS)
GDS_IN_treherne_bf = $(KIT_GDS) $(BUILD_ROOT)/bf_subarray/6_final.gds

# $(1) level
define gds_rules
$(BUILD_ROOT)/$(1)/6_final.gds: $(BUILD_ROOT)/$(1)/6_final.odb $$(filter $(BUILD_ROOT)/%,$$(GDS_IN_$(1)) $$(GDS_LEFS_$(1)))
	@echo "[$(1)] 6_final.gds"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(BUILD_ROOT)/$(1)/klayout.lyt \
	  --lef-files $$(GDS_LEFS_$(1)) --reference-dir $(BUILD_ROOT)/$(1)
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(BUILD_ROOT)/$(1)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(CPUS) klayout -zz -r $(FLOW_HOME)/util/def2stream.py \
	  -rd tech_file=$(BUILD_ROOT)/$(1)/klayout.lyt -rd layer_map= -rd in_def=$(BUILD_ROOT)/$(1)/6_final.def \
	  -rd design_name=$(1) -rd "in_files=$$(GDS_IN_$(1))" -rd seal_file= -rd out_file=$$@ \
	  > $(BUILD_ROOT)/$(1)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(BUILD_ROOT)/$(1)/logs/6_final_gds.log; exit 1; }
	@grep -h "ERROR\|WARNING" $(BUILD_ROOT)/$(1)/logs/6_final_gds.log | sort | uniq -c | head -n 20 || true

gds-$(1): $(BUILD_ROOT)/$(1)/6_final.gds
.PHONY: gds-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# ----------------------------------------------------------------------------
# Partition timing views
# ----------------------------------------------------------------------------
# One openroad session for each corner
VIEW_CORNERS = slow typical fast

define view_rules
$(BUILD_ROOT)/bf_subarray/bf_subarray_$(1).lib: $(BUILD_ROOT)/bf_subarray/6_final.odb $(FLOW_DIR)/views.tcl \
    constraints/bf_subarray.func.sdc $$(SETTINGS_bf_subarray)
	$$(call run_stage,bf_subarray,views_$(1),env IN_DB=$(BUILD_ROOT)/bf_subarray/6_final.odb \
	  SPEF=$(BUILD_ROOT)/bf_subarray/6_final.spef VIEW_CORNER=$(1) OUT_DB=$$@ $$(OPENROAD),$(FLOW_DIR)/views.tcl)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(corner))))

views-bf_subarray: $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/bf_subarray/bf_subarray_$(corner).lib)
.PHONY: views-bf_subarray

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN = $(TOOL_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit \
  scripts/check_floorplan.tcl

check-floorplan-bf_subarray: $(BUILD_ROOT)/bf_subarray/3_place.odb
	@LEVEL=bf_subarray SETTINGS=$(FLOW_DIR)/settings/bf_subarray.tcl DB=$< $(CHECK_FLOORPLAN)

check-floorplan-treherne_bf: $(BUILD_ROOT)/treherne_bf/2_2_pdn.odb
	@LEVEL=treherne_bf SETTINGS=$(FLOW_DIR)/settings/treherne_bf.tcl DB=$< $(CHECK_FLOORPLAN)

# The same targets on the final databases, where utilization is the routed one
check-routed-bf_subarray: $(BUILD_ROOT)/bf_subarray/6_final.odb
	@LEVEL=bf_subarray SETTINGS=$(FLOW_DIR)/settings/bf_subarray.tcl DB=$< $(CHECK_FLOORPLAN)

check-floorplan-treherne_bf-routed: $(BUILD_ROOT)/treherne_bf/6_final.odb
	@LEVEL=treherne_bf SETTINGS=$(FLOW_DIR)/settings/treherne_bf.tcl DB=$< $(CHECK_FLOORPLAN)

check-spares-treherne_bf: $(BUILD_ROOT)/treherne_bf/6_final.odb
	@LEVEL=treherne_bf DB=$< $(TOOL_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit scripts/check_spares.tcl

.PHONY: check-routed-bf_subarray check-floorplan-treherne_bf-routed check-spares-treherne_bf

# ----------------------------------------------------------------------------
# Spine straps
# ----------------------------------------------------------------------------
# Every M5 strap over the spine must be joined to both outer rails of its
# net. STRAPS_DB can name the grid stage instead of the routed top.
STRAPS_DB    ?= $(BUILD_ROOT)/treherne_bf/6_final.odb
CHECK_STRAPS  = $(TOOL_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit scripts/check_straps.tcl

check-straps-treherne_bf: $(STRAPS_DB)
	@mkdir -p $(BUILD_ROOT)/treherne_bf/logs
	@DB=$< $(CHECK_STRAPS) > $(BUILD_ROOT)/treherne_bf/logs/check_straps.log 2>&1 && status=0 || status=$$?; \
	 grep -hE "^(PASS|FAIL|RESULT|applying)" $(BUILD_ROOT)/treherne_bf/logs/check_straps.log; \
	 grep -h " SHORT " $(BUILD_ROOT)/treherne_bf/logs/check_straps.log | head -n 20 || true; \
	 if [ $$status -ne 0 ]; then echo "check-straps-treherne_bf FAILED, see $(BUILD_ROOT)/treherne_bf/logs/check_straps.log"; exit 1; fi

check-straps-test: $(STRAPS_DB)
	$(call run_fault_cases,$(wildcard tests/cases/straps_*.tcl),FAULT=$$case DB=$< $(CHECK_STRAPS))

.PHONY: check-straps-treherne_bf check-straps-test

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------
# Each case in tests/cases names the check that it must fail. A test target
# passes only when every case fails where it says, and stops at the first
# case that gets through.
# $(1) case files, $(2) command that takes the case as $$case
define run_fault_cases
	@mkdir -p $(BUILD_ROOT)/bf_subarray/logs
	@for case in $(1); do \
	   log=$(BUILD_ROOT)/bf_subarray/logs/test_$$(basename $$case .tcl).log; \
	   expected=$$(sed -n 's/^# Expected failure: //p' $$case); \
	   $(2) > $$log 2>&1 || true; \
	   if grep -q "FAIL $$expected" $$log; then \
	     echo "caught $$(basename $$case): $$(grep -h -m1 "FAIL $$expected" $$log)"; \
	   else \
	     echo "NOT CAUGHT $$(basename $$case): no 'FAIL $$expected' in $$log"; exit 1; \
	   fi; \
	 done
endef

check-floorplan-test: $(BUILD_ROOT)/bf_subarray/3_place.odb
	$(call run_fault_cases,$(wildcard tests/cases/floorplan_*.tcl),LEVEL=bf_subarray SETTINGS=$$case DB=$< $(CHECK_FLOORPLAN))

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Shifts a pattern through every chain of a database after scan insertion,
# by default the final one. SCAN_DB can name an earlier stage.
SCAN_DB    ?= $(BUILD_ROOT)/bf_subarray/6_final.odb
SCAN_SHIFT  = $(TOOL_ENV) BUILD_DIR=$(BUILD_ROOT)/bf_subarray taskset -c $(CPUS) \
  openroad -no_init -no_splash -exit scripts/scan_shift.tcl

scan-shift-bf_subarray: $(SCAN_DB)
	@DB=$< $(SCAN_SHIFT) > $(BUILD_ROOT)/bf_subarray/logs/scan_shift.log 2>&1 && status=0 || status=$$?; \
	 grep -hE "^(PASS|FAIL|RESULT|chain|     )" $(BUILD_ROOT)/bf_subarray/logs/scan_shift.log; \
	 if [ $$status -ne 0 ]; then echo "scan-shift-bf_subarray FAILED"; exit 1; fi

# The top's chains run through the partition's, whose netlist and chain
# report come from PARTITION_DB.
SCAN_TOP_DB    ?= $(BUILD_ROOT)/treherne_bf/6_final.odb
PARTITION_DB   ?= $(BUILD_ROOT)/bf_subarray/6_final.odb
SCAN_SHIFT_TOP  = $(TOOL_ENV) BUILD_DIR=$(BUILD_ROOT)/treherne_bf PARTITION_DB=$(PARTITION_DB) \
  taskset -c $(CPUS) openroad -no_init -no_splash -exit scripts/scan_shift.tcl

scan-shift-treherne_bf: $(SCAN_TOP_DB) $(PARTITION_DB)
	@mkdir -p $(BUILD_ROOT)/treherne_bf/logs
	@DB=$< $(SCAN_SHIFT_TOP) > $(BUILD_ROOT)/treherne_bf/logs/scan_shift.log 2>&1 && status=0 || status=$$?; \
	 grep -hE "^(PASS|FAIL|RESULT|chain|     )" $(BUILD_ROOT)/treherne_bf/logs/scan_shift.log; \
	 if [ $$status -ne 0 ]; then echo "scan-shift-treherne_bf FAILED"; exit 1; fi

scan-shift-test: $(SCAN_DB) $(SCAN_TOP_DB) $(PARTITION_DB)
	$(call run_fault_cases,$(filter-out tests/cases/scan_top_%,$(wildcard tests/cases/scan_*.tcl)),FAULT=$$case DB=$(SCAN_DB) $(SCAN_SHIFT))
	$(call run_fault_cases,$(wildcard tests/cases/scan_top_*.tcl),FAULT=$$case DB=$(SCAN_TOP_DB) $(SCAN_SHIFT_TOP))

.PHONY: scan-shift-bf_subarray scan-shift-treherne_bf scan-shift-test

# ----------------------------------------------------------------------------
# CI gate
# ----------------------------------------------------------------------------
# Global placement of the partition, then check_setup, unmatched constraints,
# macro legality and supply connections. Any of them fails the target.
CI_PLACE = $(TOOL_ENV) LEVEL=bf_subarray BUILD_DIR=$(BUILD_ROOT)/bf_subarray \
  IN_DB=$(BUILD_ROOT)/bf_subarray/3_1_place_global.odb $(OPENROAD) $(FLOW_DIR)/ci_place.tcl

ci-place-bf_subarray: $(BUILD_ROOT)/bf_subarray/3_1_place_global.odb
	@$(CI_PLACE) > $(BUILD_ROOT)/bf_subarray/logs/ci_place.log 2>&1 && status=0 || status=$$?; \
	 grep -h "^ci:" $(BUILD_ROOT)/bf_subarray/logs/ci_place.log; \
	 if [ $$status -ne 0 ]; then echo "ci-place-bf_subarray FAILED"; exit 1; fi

ci-place-test: $(BUILD_ROOT)/bf_subarray/3_1_place_global.odb
	$(call run_fault_cases,$(wildcard tests/cases/ci_*.tcl),FAULT=$$case $(CI_PLACE))

.PHONY: check-floorplan-bf_subarray check-floorplan-treherne_bf check-floorplan-test ci-place-bf_subarray ci-place-test
