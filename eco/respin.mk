# ============================================================================
# respin.mk : B stepping sources, resynthesis and bench
# ============================================================================

RESPIN_ROOT    = $(BUILD_ROOT)/respin
RESPIN_FOLDERS = rtl model tb sim designs constraints doc scripts
RESPIN_PATCHES = eco/commit_rule.patch eco/saturation_flag.patch

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# $(1) copy folder, $(2) patches in the order they apply. The design files
# name the copy's sources, because sign-off and synthesis read them from the
# project's root. A patch that does not apply cleanly fails the target.
define respin_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(RESPIN_FOLDERS) $(1)/
	for patch in $(2); do \
	  echo "applying $$patch to $(1)"; \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(1) < $$patch || exit 1; \
	done
	if find $(1) -name '*.rej' | grep -q .; then echo "rejected hunks in $(1)"; exit 1; fi
	sed -i -E 's#"(rtl|model|tb|sim|doc|constraints)/#"$(1)/\1/#g' $(1)/designs/*.json
endef

respin-source:
	$(call respin_copy,$(RESPIN_ROOT)/src,$(RESPIN_PATCHES))
	$(call respin_copy,$(RESPIN_ROOT)/commit_rule/src,eco/commit_rule.patch)

.PHONY: respin-source

# ----------------------------------------------------------------------------
# Resynthesis of the patched RTL
# ----------------------------------------------------------------------------
# The project's own synthesis on a patched copy, as the synth rules of
# flow.mk run it, into a folder of the respin. These netlists are what the
# equivalence check compares the ECO databases with.
# $(1) output folder, $(2) level, $(3) copy folder
define respin_synth_rules
$(1)/1_synth.inputs: respin-source
	$$(call write_stamp,$$@,$$(call rtl_files,$(3)/designs/$(2).json) $(3)/designs/$(2).json \
	  $(FLOW_DIR)/synth.tcl $$(SETTINGS_$(2)))

$(1)/1_synth.v: $(1)/1_synth.inputs
	@mkdir -p $(1)/logs
	@echo "[respin $(2)] 1_synth in $(1)"
	@cp $(FLOW_DIR)/synth.tcl $(1)/logs/1_synth.tcl
	@$$(TOOL_ENV) LEVEL=$(2) BUILD_DIR=$(1) STAGE=1_synth DESIGN_JSON=$(3)/designs/$(2).json \
	   $$(YOSYS) $(1)/logs/1_synth.tcl > $(1)/logs/1_synth.log 2>&1 \
	   || { tail -n 30 $(1)/logs/1_synth.log; echo "[respin $(2)] 1_synth failed, see $(1)/logs/1_synth.log"; exit 1; }
endef

$(eval $(call respin_synth_rules,$(RESPIN_ROOT)/bf_subarray,bf_subarray,$(RESPIN_ROOT)/src))
$(eval $(call respin_synth_rules,$(RESPIN_ROOT)/treherne_bf,treherne_bf,$(RESPIN_ROOT)/src))
$(eval $(call respin_synth_rules,$(RESPIN_ROOT)/commit_rule/treherne_bf,treherne_bf,$(RESPIN_ROOT)/commit_rule/src))

respin-synth: $(RESPIN_ROOT)/bf_subarray/1_synth.v $(RESPIN_ROOT)/treherne_bf/1_synth.v \
  $(RESPIN_ROOT)/commit_rule/treherne_bf/1_synth.v

.PHONY: respin-synth

# ----------------------------------------------------------------------------
# Bench, coverage and mutants of the B stepping
# ----------------------------------------------------------------------------
# Each runs on the patched copy alone and needs no database.
RESPIN_SIGNOFF = $(SIGNOFF) run -j $(JOBS)

respin-bench: respin-source
	$(RESPIN_SIGNOFF) signoff/treherne_bf_b.toml --only lock,design,bench --out build/signoff/treherne_bf_b.bench

respin-bench-commit_rule: respin-source
	$(RESPIN_SIGNOFF) signoff/treherne_bf_b.toml -D stage=_commit_rule -D source=build/respin/commit_rule/src \
	  -D top=build/respin/commit_rule/treherne_bf -D partition=build/bf_subarray \
	  -D partition_run=build/signoff/bf_subarray --only lock,design,bench --out build/signoff/treherne_bf_b_commit_rule.bench

respin-check-bench: respin-source
	$(RESPIN_SIGNOFF) signoff/treherne_bf_b.toml --only lock,design,bench,coverage --out build/signoff/treherne_bf_b.bench
	$(RESPIN_SIGNOFF) signoff/bf_subarray_b.toml --only lock,design,bench,coverage --out build/signoff/bf_subarray_b.bench

respin-check-mutants: respin-source
	$(RESPIN_SIGNOFF) signoff/treherne_bf_b.toml --only mutants --out build/signoff/treherne_bf_b.mutants
	$(RESPIN_SIGNOFF) signoff/bf_subarray_b.toml --only mutants --out build/signoff/bf_subarray_b.mutants

# ----------------------------------------------------------------------------
# Four-state simulation of the B stepping
# ----------------------------------------------------------------------------
# The copy's own script simulates the copy's RTL. It changes to the copy's
# folder first, so every path given to it is absolute. Each
# tests/cases/respin_four_state_*.patch must make it fail as its header says.
RESPIN_FOUR_STATE = taskset -c $(CPUS) $(RESPIN_ROOT)/src/scripts/four_state.sh

respin-four-state: respin-source
	$(RESPIN_FOUR_STATE) $(abspath $(RESPIN_ROOT)/four_state)

respin-four-state-test: respin-source
	@for case in tests/cases/respin_four_state_*.patch; do \
	   name=$$(basename $$case .patch); \
	   folder=$(abspath $(RESPIN_ROOT)/four_state_case)/$$name; \
	   mkdir -p $$folder; \
	   expected=$$(sed -n 's/^# Expected failure: //p' $$case); \
	   $(RESPIN_FOUR_STATE) $$folder $(CURDIR)/$$case > $$folder/check.log 2>&1 && status=0 || status=$$?; \
	   if [ $$status -eq 1 ] && tail -n 1 $$folder/check.log | grep -q "^FOUR-STATE FAIL: $$expected"; then \
	     echo "caught $$name: $$(tail -n 1 $$folder/check.log)"; \
	   else \
	     echo "NOT CAUGHT $$name: exit status $$status, no 'FOUR-STATE FAIL: $$expected' on the last line of $$folder/check.log"; exit 1; \
	   fi; \
	 done

.PHONY: respin-bench respin-bench-commit_rule respin-check-bench respin-check-mutants respin-four-state
.PHONY: respin-four-state-test

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The B stepping's bench, coverage, mutants and four-state checks join the
# base's in make test.
respin-test: respin-check-bench respin-check-mutants respin-four-state respin-four-state-test

test: respin-test

.PHONY: respin-test
