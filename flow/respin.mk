# ============================================================================
# respin.mk : B stepping, metal-only stages and their checks
# ============================================================================

# The base revision's final databases, GDS and partition views. RESPIN_BASE
# can name a folder that holds a copy of them, laid out as BUILD_ROOT.
RESPIN_BASE   ?= $(BUILD_ROOT)
RESPIN_ROOT   := $(BUILD_ROOT)/respin
ROUTE_THREADS ?= 4
ROUTE_CPUS    ?= $(CPUS)
PYTHON_EXE    ?= python3

BASE_PARTITION := $(RESPIN_BASE)/bf_subarray
B_PARTITION    := $(RESPIN_ROOT)/bf_subarray
COMMIT_TOP     := $(RESPIN_ROOT)/commit_rule/treherne_bf
B_TOP          := $(RESPIN_ROOT)/treherne_bf

ECO_SCRIPTS = $(FLOW_DIR)/eco_spares.tcl $(FLOW_DIR)/eco_route.py $(FLOW_DIR)/eco_m1.py \
  $(FLOW_DIR)/eco_final.tcl $(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# ECO stage runner
# ----------------------------------------------------------------------------
# The edit session rewires the spares and saves the database with the
# touched nets unrouted. The route session routes those nets alone, and
# runs again with its markers kept clear if its check finds any. The
# base's M1 via enclosures go back on them, and the final session writes
# the products.
ECO_ENV = $(TOOL_ENV) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_CPUS=$(ROUTE_CPUS) CPUS=$(CPUS)
ECO_TOOL = taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS)

# $(1) product folder, $(2) step, $(3) command
define eco_step
	@echo "  $(2)"
	@$(3) > $(1)/logs/$(2).log 2>&1 || { tail -n 30 $(1)/logs/$(2).log; echo "failed, see $(1)/logs/$(2).log"; exit 1; }
	@grep -h "^eco:" $(1)/logs/$(2).log || true
endef

# $(1) level, $(2) product folder, $(3) script, $(4) input database,
# $(5) partition folder for the top, $(6) input DEF in place of the database
define run_eco
	@mkdir -p $(2)/logs $(2)/reports
	@echo "[$(1)] $(notdir $(3)) into $(2)"
	@cp $(3) $(2)/logs/6_0_edit.tcl
	$(call eco_step,$(2),6_0_edit,$(ECO_ENV) LEVEL=$(1) BUILD_DIR=$(2) IN_DB=$(4) IN_DEF=$(6) \
	  OUT_DB=$(2)/6_0_edit.odb PARTITION_DIR=$(5) $(ECO_TOOL) $(2)/logs/6_0_edit.tcl)
	@rm -f $(2)/6_0_route.markers
	@echo "  6_0_route"
	@for attempt in 1 2 3 4 5 6; do \
	   $(ECO_ENV) LEVEL=$(1) BUILD_DIR=$(2) START_DB=$(4) taskset -c $(CPUS) openroad -python -no_splash -exit \
	     $(FLOW_DIR)/eco_route.py > $(2)/logs/6_0_route_$$attempt.log 2>&1 && status=0 || status=$$?; \
	   grep -h "^eco:" $(2)/logs/6_0_route_$$attempt.log || true; \
	   cp $(2)/logs/6_0_route_$$attempt.log $(2)/logs/6_0_route.log; \
	   if [ $$status -ne 3 ]; then break; fi; \
	 done; \
	 if [ $$status -ne 0 ]; then tail -n 30 $(2)/logs/6_0_route.log; echo "failed, see $(2)/logs/6_0_route.log"; exit 1; fi
	$(call eco_step,$(2),6_0_m1,$(ECO_ENV) BUILD_DIR=$(2) START_DB=$(4) \
	  taskset -c $(CPUS) openroad -python -no_splash -exit $(FLOW_DIR)/eco_m1.py)
	$(call eco_step,$(2),6_final,$(ECO_ENV) LEVEL=$(1) BUILD_DIR=$(2) IN_DB=$(2)/6_0_m1.odb \
	  OUT_DB=$(2)/6_final.odb PARTITION_DIR=$(5) $(ECO_TOOL) $(FLOW_DIR)/eco_final.tcl)
endef

# $(1) level, $(2) product folder, $(3) LEFs, $(4) GDS to merge
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(2)/klayout.lyt \
	  --lef-files $(3) --reference-dir $(2)
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $(2)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' taskset -c $(CPUS) klayout -zz -r $(FLOW_HOME)/util/def2stream.py \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map= -rd in_def=$(2)/6_final.def \
	  -rd design_name=$(1) -rd "in_files=$(4)" -rd seal_file= -rd out_file=$(2)/6_final.gds \
	  > $(2)/logs/6_final_gds.log 2>&1 || { tail -n 20 $(2)/logs/6_final_gds.log; exit 1; }
	@grep -h "ERROR\|WARNING" $(2)/logs/6_final_gds.log | sort | uniq -c | head -n 20 || true
endef

# ----------------------------------------------------------------------------
# Partition: saturation flag
# ----------------------------------------------------------------------------
# The base's products are prerequisites too, so that a clean build makes
# them before the stamp reads them.
$(B_PARTITION)/6_final.inputs: $(BASE_PARTITION)/6_final.odb FORCE
	$(call write_stamp,$@,$(FLOW_DIR)/eco_saturation_flag.tcl $(ECO_SCRIPTS) $(SETTINGS_bf_subarray) \
	  constraints/bf_subarray.func.sdc $(BASE_PARTITION)/6_final.odb)

$(B_PARTITION)/6_final.odb: $(B_PARTITION)/6_final.inputs
	$(call run_eco,bf_subarray,$(B_PARTITION),$(FLOW_DIR)/eco_saturation_flag.tcl,$(BASE_PARTITION)/6_final.odb,)

$(B_PARTITION)/6_final.gds: $(B_PARTITION)/6_final.odb
	$(call stream_gds,bf_subarray,$(B_PARTITION),$(KIT_LEFS),$(KIT_GDS))

$(B_PARTITION)/bf_subarray.lef: $(B_PARTITION)/6_final.odb $(FLOW_DIR)/abstract.tcl
	$(TOOL_ENV) LEVEL=bf_subarray BUILD_DIR=$(B_PARTITION) IN_DB=$< OUT_DB=$@ \
	  taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW_DIR)/abstract.tcl \
	  > $(B_PARTITION)/logs/abstract.log 2>&1 || { tail -n 20 $(B_PARTITION)/logs/abstract.log; exit 1; }

# One session for each corner
$(B_PARTITION)/bf_subarray_%.lib: $(B_PARTITION)/6_final.odb $(FLOW_DIR)/views.tcl constraints/bf_subarray.func.sdc
	$(TOOL_ENV) LEVEL=bf_subarray BUILD_DIR=$(B_PARTITION) IN_DB=$< SPEF=$(B_PARTITION)/6_final.spef \
	  VIEW_CORNER=$* OUT_DB=$@ taskset -c $(CPUS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	  $(FLOW_DIR)/views.tcl > $(B_PARTITION)/logs/views_$*.log 2>&1 || { tail -n 20 $(B_PARTITION)/logs/views_$*.log; exit 1; }

B_PARTITION_VIEWS = $(B_PARTITION)/bf_subarray.lef \
  $(foreach corner,slow typical fast,$(B_PARTITION)/bf_subarray_$(corner).lib)

respin-bf_subarray: $(B_PARTITION)/6_final.gds $(B_PARTITION_VIEWS)

# ----------------------------------------------------------------------------
# Top: commit rule on the base, then the saturation flags
# ----------------------------------------------------------------------------
# The commit rule alone runs on the base top with the base partition. The
# flags follow on its database, with the B partition in every copy.
BASE_PARTITION_VIEWS = $(BASE_PARTITION)/bf_subarray.lef \
  $(foreach corner,slow typical fast,$(BASE_PARTITION)/bf_subarray_$(corner).lib)

$(COMMIT_TOP)/6_final.inputs: $(RESPIN_BASE)/treherne_bf/6_final.odb $(BASE_PARTITION_VIEWS) FORCE
	$(call write_stamp,$@,$(FLOW_DIR)/eco_commit_rule.tcl $(ECO_SCRIPTS) $(SETTINGS_treherne_bf) \
	  constraints/treherne_bf.func.sdc $(RESPIN_BASE)/treherne_bf/6_final.odb $(BASE_PARTITION_VIEWS))

$(COMMIT_TOP)/6_final.odb: $(COMMIT_TOP)/6_final.inputs
	$(call run_eco,treherne_bf,$(COMMIT_TOP),$(FLOW_DIR)/eco_commit_rule.tcl,$(RESPIN_BASE)/treherne_bf/6_final.odb,$(BASE_PARTITION))

$(COMMIT_TOP)/6_final.gds: $(COMMIT_TOP)/6_final.odb $(BASE_PARTITION)/6_final.gds
	$(call stream_gds,treherne_bf,$(COMMIT_TOP),$(KIT_LEFS) $(BASE_PARTITION)/bf_subarray.lef,$(KIT_GDS) $(BASE_PARTITION)/6_final.gds)

$(B_TOP)/6_final.inputs: $(COMMIT_TOP)/6_final.odb $(B_PARTITION_VIEWS) FORCE
	$(call write_stamp,$@,$(FLOW_DIR)/eco_saturation_flag.tcl $(ECO_SCRIPTS) $(SETTINGS_treherne_bf) \
	  constraints/treherne_bf.func.sdc $(COMMIT_TOP)/6_final.odb $(B_PARTITION_VIEWS))

$(B_TOP)/6_final.odb: $(B_TOP)/6_final.inputs
	$(call run_eco,treherne_bf,$(B_TOP),$(FLOW_DIR)/eco_saturation_flag.tcl,$(COMMIT_TOP)/6_final.odb,$(B_PARTITION),$(COMMIT_TOP)/6_final.def)

$(B_TOP)/6_final.gds: $(B_TOP)/6_final.odb $(B_PARTITION)/6_final.gds
	$(call stream_gds,treherne_bf,$(B_TOP),$(KIT_LEFS) $(B_PARTITION)/bf_subarray.lef,$(KIT_GDS) $(B_PARTITION)/6_final.gds)

respin-commit_rule: $(COMMIT_TOP)/6_final.gds
respin-treherne_bf: $(B_TOP)/6_final.gds

.PHONY: respin-bf_subarray respin-commit_rule respin-treherne_bf

# ----------------------------------------------------------------------------
# Checks of the respin
# ----------------------------------------------------------------------------
# Each change against its start: spare cells taken, no cell added or moved,
# clock tree. The saturation flag takes spares at both levels, and the top
# may take what the partition left of the limit.
CHECK_RESPIN = $(TOOL_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit scripts/check_respin.tcl
XOR_BASE     = env LAYERS=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp taskset -c $(CPUS) $(PYTHON_EXE) \
  scripts/xor_base_layers.py
RESPIN_TIMING = $(TOOL_ENV) BUILD_ROOT=$(RESPIN_ROOT) taskset -c $(CPUS) sta -no_init -no_splash -exit \
  scripts/respin_timing.tcl
RESPIN_LOGS  = $(RESPIN_ROOT)/logs

respin-check-commit_rule: $(COMMIT_TOP)/6_final.odb
	@mkdir -p $(RESPIN_LOGS)
	@START=$(RESPIN_BASE)/treherne_bf/6_final.odb DB=$< CHANGE="commit rule" $(CHECK_RESPIN) \
	  > $(RESPIN_LOGS)/check_commit_rule.log 2>&1 && status=0 || status=$$?; \
	 grep -hE "^(PASS|FAIL|CHECK|     )" $(RESPIN_LOGS)/check_commit_rule.log; exit $$status

respin-check-saturation_flag: $(B_PARTITION)/6_final.odb $(B_TOP)/6_final.odb
	@mkdir -p $(RESPIN_LOGS)
	@START=$(BASE_PARTITION)/6_final.odb DB=$(B_PARTITION)/6_final.odb CHANGE="saturation flag, partition" \
	  $(CHECK_RESPIN) > $(RESPIN_LOGS)/check_saturation_flag_partition.log 2>&1 && status=0 || status=$$?; \
	 grep -hE "^(PASS|FAIL|CHECK|     )" $(RESPIN_LOGS)/check_saturation_flag_partition.log; \
	 taken=$$(sed -n 's/^TAKEN //p' $(RESPIN_LOGS)/check_saturation_flag_partition.log); \
	 if [ $$status -ne 0 ] || [ -z "$$taken" ]; then exit 1; fi; \
	 START=$(COMMIT_TOP)/6_final.odb DB=$(B_TOP)/6_final.odb CHANGE="saturation flag, top" LIMIT=$$((30 - taken)) \
	  $(CHECK_RESPIN) > $(RESPIN_LOGS)/check_saturation_flag_top.log 2>&1 && status=0 || status=$$?; \
	 grep -hE "^(PASS|FAIL|CHECK|     )" $(RESPIN_LOGS)/check_saturation_flag_top.log; exit $$status

# Base layers by XOR, each GDS against the base of its level. The top's
# GDS holds its partitions, so they are compared with it.
respin-xor: $(B_PARTITION)/6_final.gds $(COMMIT_TOP)/6_final.gds $(B_TOP)/6_final.gds
	@mkdir -p $(RESPIN_LOGS)
	@failed=""; \
	 for pair in bf_subarray:$(B_PARTITION) commit_rule:$(COMMIT_TOP) treherne_bf:$(B_TOP); do \
	   name=$${pair%%:*}; folder=$${pair#*:}; level=$$(basename $$folder); \
	   echo "== $$name"; \
	   BASE=$(RESPIN_BASE)/$$level/6_final.gds RESPIN=$$folder/6_final.gds $(XOR_BASE) \
	     > $(RESPIN_LOGS)/xor_$$name.log 2>&1 && status=0 || status=$$?; \
	   cat $(RESPIN_LOGS)/xor_$$name.log; \
	   if [ $$status -ne 0 ]; then failed="$$failed $$name"; fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "respin-xor failed:$$failed"; exit 1; fi

# Setup, hold and slew at SS and FF from the respin's netlists and SPEF,
# with the slack of every ECO net
respin-timing: $(B_PARTITION)/6_final.odb $(B_TOP)/6_final.odb
	@mkdir -p $(RESPIN_LOGS)
	@failed=""; \
	 for level in bf_subarray treherne_bf; do \
	   nets="$(RESPIN_ROOT)/$$level/6_0_edit.nets"; \
	   if [ $$level = treherne_bf ]; then nets="$$nets $(COMMIT_TOP)/6_0_edit.nets"; fi; \
	   for corner in slow fast; do \
	     LEVEL=$$level CORNER=$$corner NETS="$$nets" $(RESPIN_TIMING) \
	       > $(RESPIN_LOGS)/timing_$${level}_$$corner.log 2>&1 && status=0 || status=$$?; \
	     grep -hE "^(PASS|FAIL|TIMING)" $(RESPIN_LOGS)/timing_$${level}_$$corner.log; \
	     if [ $$status -ne 0 ]; then failed="$$failed $$level/$$corner"; fi; \
	   done; \
	 done; \
	 if [ -n "$$failed" ]; then echo "respin-timing failed at$$failed"; exit 1; fi

# Fault cases on the partition: each must fail where it says.
respin-checks-test: $(B_PARTITION)/6_final.odb $(B_PARTITION)/6_final.gds
	$(call run_fault_cases,$(wildcard tests/cases/respin_*.tcl),START=$(BASE_PARTITION)/6_final.odb \
	  DB=$(B_PARTITION)/6_final.odb CHANGE="fault case" FAULT=$$case $(CHECK_RESPIN))
	$(call run_fault_cases,$(wildcard tests/cases/xor_*.py),BASE=$(BASE_PARTITION)/6_final.gds \
	  RESPIN=$(B_PARTITION)/6_final.gds FAULT=$$case $(XOR_BASE))

respin-checks: respin-check-commit_rule respin-check-saturation_flag respin-xor respin-timing respin-checks-test

.PHONY: respin-check-commit_rule respin-check-saturation_flag respin-xor respin-timing respin-checks-test respin-checks
