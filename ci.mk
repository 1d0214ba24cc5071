# Continuous integration: make -f ci.mk ci

SHELL := /bin/bash

CI := build/ci
JOBS ?= 3
LEVELS := sorter_slice wave_assembler wave_merger
SLICE_PLACED := build/sorter_slice/3_place.global.odb
CHECK_FLOORPLAN := openroad -exit -no_init scripts/check_floorplan.tcl
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

STEPS := $(LEVELS:%=function-%) \
  place-sorter_slice \
  early-sorter_slice early-wave_assembler early-wave_merger \
  floorplan-sorter_slice floorplan-top-layer-case floorplan-rotated-macro-case \
  four-state four-state-cases scan-shift-sorter_slice scan-shift-faults targets-cases abstract-within-cases metal-check-cases

# Each step keeps its log beside its result file, and a failure stops no other
log = $(basename $@).log
verdict = if [ $$? -eq 0 ]; then \
    echo pass > $@; echo "PASS $(notdir $(basename $@))"; \
  else \
    echo fail > $@; echo "FAIL $(notdir $(basename $@)), last lines of $(log):"; tail -25 $(log); \
  fi

.PHONY: ci
ci:
	@rm -rf $(CI)
	@mkdir -p $(CI)
	@$(MAKE) -f ci.mk --no-print-directory -j $(JOBS) $(STEPS:%=$(CI)/%.result)
	@passed=$$(grep -l '^pass$$' $(CI)/*.result | wc -l); \
	failed=$$(( $(words $(STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of the sources, the bench, coverage and mutants at every level
$(CI)/function-%.result:
	@signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CI)/function-$* > $(log) 2>&1; $(verdict)

# The slice through global placement
$(CI)/place-sorter_slice.result:
	@$(MAKE) -f Makefile ci-place > $(log) 2>&1; $(verdict)

# Constraints and taps of each level: the placed slice, the others as netlists
$(CI)/early-sorter_slice.result: $(CI)/place-sorter_slice.result
	@signoff run signoff/sorter_slice.toml --early $(SLICE_PLACED) --out $(CI)/early-sorter_slice > $(log) 2>&1; \
	$(verdict)

$(CI)/early-%.result:
	@{ $(MAKE) -f Makefile synth LEVEL=$* && \
	  signoff run signoff/$*.toml --early build/$*/1_synth.v --out $(CI)/early-$*; } > $(log) 2>&1; \
	$(verdict)

# Floorplan and scan targets of the placed slice
$(CI)/floorplan-sorter_slice.result: $(CI)/place-sorter_slice.result
	@LEVEL=sorter_slice DATABASE=$(SLICE_PLACED) $(CHECK_FLOORPLAN) > $(log) 2>&1; $(verdict)

# The same check on bad inputs: each must fail, and on its planted fault
top_layer_case = LEVEL=sorter_slice DATABASE=$(SLICE_PLACED) SETTINGS=tests/cases/floorplan_top_layer_m6.tcl \
  $(CHECK_FLOORPLAN) > $(log) 2>&1; \
  test $$? -eq 1 && grep -q '^FAIL layers' $(log)

rotated_macro_case = DATABASE=$(SLICE_PLACED) ROTATED=$(CI)/rotated_macro.odb \
  openroad -exit -no_init tests/cases/floorplan_rotated_macro.tcl > $(log) 2>&1 && \
  { LEVEL=sorter_slice DATABASE=$(CI)/rotated_macro.odb $(CHECK_FLOORPLAN) >> $(log) 2>&1; \
  test $$? -eq 1; } && grep -q '^FAIL orientation' $(log)

$(CI)/floorplan-top-layer-case.result: $(CI)/place-sorter_slice.result
	@$(top_layer_case); $(verdict)

$(CI)/floorplan-rotated-macro-case.result: $(CI)/place-sorter_slice.result
	@$(rotated_macro_case); $(verdict)

# The bad inputs alone, on a slice placed before
.PHONY: floorplan-cases
floorplan-cases:
	@mkdir -p $(CI)
	@rm -f $(CI)/floorplan-*-case.result
	@$(MAKE) -f ci.mk --no-print-directory -o $(CI)/place-sorter_slice.result \
	  $(CI)/floorplan-top-layer-case.result $(CI)/floorplan-rotated-macro-case.result
	@grep -q '^pass$$' $(CI)/floorplan-top-layer-case.result
	@grep -q '^pass$$' $(CI)/floorplan-rotated-macro-case.result

# Reset from an all-unknown start, and the same check without each reset
$(CI)/four-state.result:
	@FOUR_STATE_BUILD=$(CI)/four-state scripts/four_state.sh > $(log) 2>&1; $(verdict)

$(CI)/four-state-cases.result:
	@FOUR_STATE_CASES_BUILD=$(CI)/four-state-cases tests/cases/four_state_omitted_resets.sh > $(log) 2>&1; $(verdict)

# Scan shift through every chain of the placed slice, and on planted faults
$(CI)/scan-shift-sorter_slice.result: $(CI)/place-sorter_slice.result
	@SCAN_SHIFT_BUILD=$(CI)/scan-shift scripts/scan_shift.sh sorter_slice $(SLICE_PLACED) > $(log) 2>&1; $(verdict)

$(CI)/scan-shift-faults.result: $(CI)/place-sorter_slice.result
	@SCAN_FAULTS_BUILD=$(CI)/scan-faults DATABASE=$(SLICE_PLACED) tests/cases/scan_shift_faults.sh > $(log) 2>&1; $(verdict)

# The targets check on planted faults: SLVT share, a partition drop over its share, no IR report
$(CI)/targets-cases.result: $(CI)/place-sorter_slice.result
	@DATABASE=$(SLICE_PLACED) TARGETS_CASES_BUILD=$(CI)/targets-cases tests/cases/check_targets_cases.sh > $(log) 2>&1; $(verdict)

# The abstract comparison of make eco-top on bad inputs
$(CI)/abstract-within-cases.result:
	@ABSTRACT_CASES_BUILD=$(CI)/abstract-within-cases tests/cases/abstract_within_cases.sh > $(log) 2>&1; $(verdict)

# The metal check on one clean layout and on faulty and unreadable ones
$(CI)/metal-check-cases.result:
	@METAL_CASES_BUILD=$(CI)/metal-check-cases $(KLAYOUT_PYTHON) tests/cases/metal_check_cases.py > $(log) 2>&1; $(verdict)
