# ----------------------------------------------------------------------------
# Makefile : build, check and sign off Treherne-BF
# ----------------------------------------------------------------------------
SHELL      := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
SIGNOFF    ?= signoff
THREADS    ?= 8
JOBS       ?= 14

.PHONY: all test check-bench check-mutants check-early check-floorplan check-four-state check-four-state-test signoff

all: test

# ---------------------------------------------------------------- flow stages
include flow/flow.mk
include eco/respin.mk
include flow/respin.mk

# ---------------------------------------------------------------- checks
check-bench:
	$(SIGNOFF) run signoff/treherne_bf.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/treherne_bf.bench
	$(SIGNOFF) run signoff/bf_subarray.toml -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/bf_subarray.bench

check-mutants:
	$(SIGNOFF) run signoff/treherne_bf.toml -j $(JOBS) --only mutants --out build/signoff/treherne_bf.mutants
	$(SIGNOFF) run signoff/bf_subarray.toml -j $(JOBS) --only mutants --out build/signoff/bf_subarray.mutants

check-early: ci-place-bf_subarray synth-treherne_bf
	$(SIGNOFF) run signoff/bf_subarray.toml -j $(JOBS) --early build/bf_subarray/3_1_place_global.odb
	$(SIGNOFF) run signoff/treherne_bf.toml -j $(JOBS) --early build/treherne_bf/1_synth.v

check-floorplan: check-floorplan-bf_subarray check-floorplan-test ci-place-test

# Four-state simulation in Icarus: no control output unknown after reset, at
# delays 0 and 255. The test target applies each tests/cases/four_state_*.patch
# to a copy of rtl/ and succeeds only if the check fails on it as expected.
check-four-state:
	taskset -c $(CPUS) scripts/four_state.sh build/four_state

check-four-state-test:
	@for case in tests/cases/four_state_*.patch; do \
	   name=$$(basename $$case .patch); \
	   mkdir -p build/four_state_case/$$name; \
	   log=build/four_state_case/$$name/check.log; \
	   expected=$$(sed -n 's/^# Expected failure: //p' $$case); \
	   taskset -c $(CPUS) scripts/four_state.sh build/four_state_case/$$name $$case > $$log 2>&1 && status=0 || status=$$?; \
	   if [ $$status -eq 1 ] && tail -n 1 $$log | grep -q "^FOUR-STATE FAIL: $$expected"; then \
	     echo "caught $$name: $$(tail -n 1 $$log)"; \
	   else \
	     echo "NOT CAUGHT $$name: exit status $$status, no 'FOUR-STATE FAIL: $$expected' on the last line of $$log"; exit 1; \
	   fi; \
	 done

# ---------------------------------------------------------------- mutant proofs
# Each tests/cases/mutant_*.patch is proved against rtl/ by
# scripts/mutant_proof.sh, and its outcome must be the one that its header
# expects. A proof that is undecided or times out fails the target.
mutant-proofs:
	@mkdir -p $(BUILD_ROOT)/mutant_proofs
	@failed=""; \
	 for case in tests/cases/mutant_*.patch; do \
	   name=$$(basename $$case .patch); \
	   log=$(BUILD_ROOT)/mutant_proofs/$$name.log; \
	   taskset -c $(CPUS) scripts/mutant_proof.sh $$case $(BUILD_ROOT)/mutant_proofs > $$log 2>&1 || failed="$$failed $$name"; \
	   tail -n 1 $$log; \
	 done; \
	 if [ -n "$$failed" ]; then echo "mutant-proofs failed:$$failed"; exit 1; fi

.PHONY: mutant-proofs

# ---------------------------------------------------------------- spare cells
# SPARES_DB can name another stage of the partition.
SPARES_DB    ?= $(BUILD_ROOT)/bf_subarray/4_1_scan.odb
CHECK_SPARES  = $(TOOL_ENV) taskset -c $(CPUS) openroad -no_init -no_splash -exit scripts/check_spares.tcl

check-spares-bf_subarray: $(SPARES_DB)
	@LEVEL=bf_subarray DB=$< $(CHECK_SPARES)

check-spares-test: $(SPARES_DB)
	$(call run_fault_cases,$(wildcard tests/cases/spares_*.tcl),LEVEL=bf_subarray FAULT=$$case DB=$< $(CHECK_SPARES))

.PHONY: check-spares-bf_subarray check-spares-test

# ---------------------------------------------------------------- flat timing and clock tree
# Both levels at both corners in sta, each corner in a session of its own.
# The top reads every partition copy from the partition's netlist and SPEF.
FLAT_TIMING = $(TOOL_ENV) taskset -c $(CPUS) sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing-%: $(BUILD_ROOT)/%/6_final.odb
	@mkdir -p $(BUILD_ROOT)/flat
	@failed=""; \
	 for corner in slow fast; do \
	   LEVEL=$* CORNER=$$corner $(FLAT_TIMING) > $(BUILD_ROOT)/flat/$*_$$corner.log 2>&1 && status=0 || status=$$?; \
	   grep -hE "^(PASS|FAIL|FLAT|clock|ports)" $(BUILD_ROOT)/flat/$*_$$corner.log; \
	   if [ $$status -ne 0 ]; then failed="$$failed $$corner"; fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "flat-timing-$* failed at$$failed"; exit 1; fi

flat-timing-test: $(BUILD_ROOT)/bf_subarray/6_final.odb
	$(call run_fault_cases,$(wildcard tests/cases/flat_*.tcl),LEVEL=bf_subarray CORNER=slow FAULT=$$case $(FLAT_TIMING))

.PHONY: flat-timing-test

# ---------------------------------------------------------------- continuous integration
test: check-bench check-mutants mutant-proofs check-early check-floorplan check-four-state check-four-state-test

# ---------------------------------------------------------------- sign-off
# Rebuilds both levels to GDS with their views, then the B stepping on them,
# runs the sign-off command on each level of both revisions and then the
# project's own checks. Steps run side by side as
# their inputs allow (the partition's sign-off beside the top's flow), and a
# failing step does not stop the rest. The target fails at the end if any
# step did, and make names each failed step on a line of its own.
SIGNOFF_STEPS = \
  signoff-bf_subarray signoff-treherne_bf check-four-state check-four-state-test \
  scan-shift-bf_subarray scan-shift-treherne_bf scan-shift-test \
  flat-timing-bf_subarray flat-timing-treherne_bf flat-timing-test \
  check-routed-bf_subarray check-floorplan-treherne_bf-routed check-spares-bf_subarray check-spares-treherne_bf check-spares-test \
  check-straps-treherne_bf check-straps-test \
  signoff-bf_subarray_b signoff-treherne_bf_b signoff-treherne_bf_commit_rule \
  respin-checks respin-four-state respin-four-state-test
SIGNOFF_PARALLEL ?= 3

# RELEASE=1 runs the command with the release bars at every level.
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)

# A top's levels and power checks read its partition's report, so the top's
# run waits for the partition's to end, whatever its verdict. The partition's
# step then fails or passes as its run did.
signoff-run-bf_subarray: final-bf_subarray gds-bf_subarray views-bf_subarray abstract-bf_subarray
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/bf_subarray.toml -j $(JOBS) $(SIGNOFF_FLAGS) && status=0 || status=$$?; \
	 echo $$status > build/signoff/bf_subarray.status

signoff-bf_subarray: signoff-run-bf_subarray
	@exit $$(cat build/signoff/bf_subarray.status)

signoff-treherne_bf: final-treherne_bf gds-treherne_bf signoff-run-bf_subarray
	$(SIGNOFF) run signoff/treherne_bf.toml -j $(JOBS) $(SIGNOFF_FLAGS)

# B stepping on the base just built
signoff-run-bf_subarray_b: respin-bf_subarray respin-synth
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/bf_subarray_b.toml -j $(JOBS) $(SIGNOFF_FLAGS) && status=0 || status=$$?; \
	 echo $$status > build/signoff/bf_subarray_b.status

signoff-bf_subarray_b: signoff-run-bf_subarray_b
	@exit $$(cat build/signoff/bf_subarray_b.status)

signoff-treherne_bf_b: respin-treherne_bf respin-synth signoff-run-bf_subarray_b
	$(SIGNOFF) run signoff/treherne_bf_b.toml -j $(JOBS) $(SIGNOFF_FLAGS)

# The commit rule alone: its top against the RTL with that patch only
signoff-treherne_bf_commit_rule: respin-commit_rule respin-synth signoff-run-bf_subarray
	$(SIGNOFF) run signoff/treherne_bf_b.toml -j $(JOBS) -D stage=_commit_rule \
	  -D source=build/respin/commit_rule/src -D top=build/respin/commit_rule/treherne_bf \
	  -D partition=build/bf_subarray -D partition_run=build/signoff/bf_subarray \
	  --only equiv,frozen --out build/signoff/treherne_bf_b_commit_rule

signoff:
	@start=$$(date +%s); \
	 $(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) --output-sync=target $(SIGNOFF_STEPS) && status=0 || status=$$?; \
	 echo "make signoff: $$(( $$(date +%s) - start )) s"; \
	 if [ $$status -ne 0 ]; then echo "make signoff: failed, see the 'make: ***' lines above"; exit 1; fi; \
	 echo "make signoff: every step passed"

.PHONY: signoff-bf_subarray signoff-treherne_bf signoff-bf_subarray_b signoff-treherne_bf_b signoff-treherne_bf_commit_rule
.PHONY: signoff-run-bf_subarray signoff-run-bf_subarray_b

# ---------------------------------------------------------------- top views
# Abstract and timing views of a routed top, as the partition's are made.
# The views SDC is the functional one with the clock ports left out of the
# driving cell. A top SDC whose driving-cell line no longer matches fails
# the rule, so that the model never takes the clock driver into its arcs.
# $(1) top folder, $(2) partition folder of the same revision
define top_view_rules
$(1)/treherne_bf.lef: $(1)/6_final.odb $(FLOW_DIR)/abstract.tcl
	@mkdir -p $(1)/logs
	$$(TOOL_ENV) LEVEL=treherne_bf BUILD_DIR=$(1) IN_DB=$$< OUT_DB=$$@ \
	  taskset -c $$(CPUS) openroad -no_init -no_splash -exit -threads $$(THREADS) $(FLOW_DIR)/abstract.tcl \
	  > $(1)/logs/abstract.log 2>&1 || { tail -n 20 $(1)/logs/abstract.log; exit 1; }

$(1)/treherne_bf_views.sdc: constraints/treherne_bf.func.sdc
	@mkdir -p $(1)
	sed 's/^set_driving_cell \(.*\) \[all_inputs\]$$$$/set_driving_cell \1 [all_inputs -no_clocks]/' $$< > $$@
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$$$' $$@ \
	  || { echo "no driving-cell line on [all_inputs] in $$<, $$@ not written"; rm -f $$@; exit 1; }

$(1)/treherne_bf_%.lib: $(1)/6_final.odb $(1)/treherne_bf_views.sdc $(FLOW_DIR)/views_top.tcl \
    $(2)/bf_subarray_%.lib
	@mkdir -p $(1)/logs
	$$(TOOL_ENV) LEVEL=treherne_bf BUILD_DIR=$(1) IN_DB=$$< SPEF=$(1)/6_final.spef VIEW_CORNER=$$* \
	  VIEW_SDC=$(1)/treherne_bf_views.sdc PARTITION_DIR=$(2) OUT_DB=$$@ \
	  taskset -c $$(CPUS) openroad -no_init -no_splash -exit -threads $$(THREADS) $(FLOW_DIR)/views_top.tcl \
	  > $(1)/logs/views_$$*.log 2>&1 || { tail -n 20 $(1)/logs/views_$$*.log; exit 1; }
endef

$(eval $(call top_view_rules,$(BUILD_ROOT)/treherne_bf,$(BUILD_ROOT)/bf_subarray))
$(eval $(call top_view_rules,$(B_TOP),$(B_PARTITION)))

views-treherne_bf: $(BUILD_ROOT)/treherne_bf/treherne_bf.lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD_ROOT)/treherne_bf/treherne_bf_$(corner).lib)

.PHONY: views-treherne_bf

# ---------------------------------------------------------------- hand-off views
# Each revision in its own folder: GDS, abstract, Liberty by corner, netlist,
# SPEF by corner and the SDC of each mode for both levels. The B stepping
# changes no constraint, so both take the project's SDC.
#
# Each level is extracted once (final.tcl, eco_final.tcl), because ASAP7
# has one set of extraction rules, and the corners differ only in their
# libraries. That single SPEF goes under each corner's name.
HANDOFF = $(BUILD_ROOT)/handoff
HANDOFF_MODES = func shift

# Netlist and SPEF are written by the final stage with its database. Each
# has a rule of its own and is precious, so that a missing one never makes
# make delete the other.
.PRECIOUS: $(BUILD_ROOT)/%/6_final.v $(BUILD_ROOT)/%/6_final.spef

$(BUILD_ROOT)/%/6_final.v: $(BUILD_ROOT)/%/6_final.odb
	@test -f $@ || { echo "$@ missing, although $< exists; rebuild $<"; exit 1; }

$(BUILD_ROOT)/%/6_final.spef: $(BUILD_ROOT)/%/6_final.odb
	@test -f $@ || { echo "$@ missing, although $< exists; rebuild $<"; exit 1; }

# $(1) level, $(2) level folder
handoff_views = $(2)/6_final.gds $(2)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib) \
  $(2)/6_final.v $(2)/6_final.spef $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc)

# $(1) revision, $(2) partition folder, $(3) top folder
define handoff_rules
handoff-$(1): $(call handoff_views,bf_subarray,$(2)) $(call handoff_views,treherne_bf,$(3))
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	for pair in bf_subarray:$(2) treherne_bf:$(3); do \
	  level=$$$${pair%%:*}; folder=$$$${pair#*:}; \
	  cp $$$$folder/6_final.gds $(HANDOFF)/$(1)/$$$$level.gds; \
	  cp $$$$folder/$$$$level.lef $(HANDOFF)/$(1)/$$$$level.lef; \
	  cp $$$$folder/6_final.v $(HANDOFF)/$(1)/$$$$level.v; \
	  for corner in $(VIEW_CORNERS); do \
	    cp $$$$folder/$$$${level}_$$$$corner.lib $(HANDOFF)/$(1)/$$$${level}_$$$$corner.lib; \
	    cp $$$$folder/6_final.spef $(HANDOFF)/$(1)/$$$${level}_$$$$corner.spef; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    cp constraints/$$$$level.$$$$mode.sdc $(HANDOFF)/$(1)/; \
	  done; \
	done
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF)/$(1)

.PHONY: handoff-$(1)
endef

$(eval $(call handoff_rules,base,$(BUILD_ROOT)/bf_subarray,$(BUILD_ROOT)/treherne_bf))
$(eval $(call handoff_rules,b,$(B_PARTITION),$(B_TOP)))

handoff: handoff-base handoff-b

.PHONY: handoff

# ---------------------------------------------------------------- layout picture
# runs/LEVEL_final.png is generated by this target and committed. Fillers,
# supply straps above M6, cell obstructions and implants are left out, so
# that cells and signal routes show.
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef,$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef,$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef,$(KIT_LEF)/fakeram_256x128.lef,$(KIT_LEF)/fakeregfile_128x64.lef,$(BUILD_ROOT)/bf_subarray/bf_subarray.lef
PICTURE_SIZE_bf_subarray := -rd width=600 -rd height=630
PICTURE_SIZE_treherne_bf := -rd width=1000 -rd height=500

picture-%: $(BUILD_ROOT)/%/6_final.odb
	mkdir -p $(BUILD_ROOT)/picture
	echo 'read_db $<; foreach inst [[ord::get_db_block] getInsts] { if {[[$$inst getMaster] isFiller]} { odb::dbInst_destroy $$inst } }; write_def $(BUILD_ROOT)/picture/$*.def' \
	  > $(BUILD_ROOT)/picture/$*.tcl
	openroad -no_init -no_splash -exit $(BUILD_ROOT)/picture/$*.tcl > $(BUILD_ROOT)/picture/$*.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(BUILD_ROOT)/picture/$*.def -rd lefs=$(PICTURE_LEFS) \
	  $(PICTURE_SIZE_$*) -rd hide='M7,M8,M9,V7,V8,*.OBS,*VT*' -rd out=runs/$*_final.png
