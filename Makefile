# Physical flow of the wave merger: make synth|floorplan|place|cts|route LEVEL=name

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= sorter_slice
DESIGN := designs/$(LEVEL).json
BUILD := build/$(LEVEL)
SDC := constraints/$(LEVEL).func.sdc
THREADS ?= 4
PYTHON ?= python3

export TMPDIR := /tmp
export LEVEL BUILD SDC THREADS

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))')
RTL_FILES := $(call design_field," ".join(d["files"]))
CLOCK_PERIOD_PS := $(call design_field,round(d["clocks"][0]["period_ns"] * 1000))
export RTL_FILES CLOCK_PERIOD_PS

# Inputs of the stages
SETUP := flow/lib/platform.tcl flow/$(LEVEL)/setup.tcl
CONSTRAINTS := $(wildcard constraints/$(LEVEL).*.sdc)
PARTITIONS := sorter_slice wave_assembler
ABSTRACTS := $(if $(filter wave_merger,$(LEVEL)),$(foreach p,$(PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_SS.lib))
SYNTH_INPUTS := $(DESIGN) $(RTL_FILES) flow/synth.tcl $(SETUP)
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(BUILD)/1_synth.scan_exclude $(ABSTRACTS) flow/floorplan.tcl \
  flow/$(LEVEL)/floorplan.tcl flow/lib/scan.tcl $(wildcard flow/lib/pdn_*.tcl) $(SETUP)
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(CONSTRAINTS) $(ABSTRACTS) flow/place.tcl flow/lib/scan.tcl \
  flow/lib/report.tcl $(SETUP)
TREE_INPUTS := $(BUILD)/3_place.odb $(CONSTRAINTS) $(ABSTRACTS) flow/cts.tcl flow/$(LEVEL)/clock.tcl \
  flow/lib/clock.tcl $(SETUP)
CTS_INPUTS := $(BUILD)/4_1_cts.odb $(CONSTRAINTS) $(ABSTRACTS) flow/cts_repair.tcl flow/lib/clock.tcl \
  flow/lib/corners.tcl flow/lib/report_timing.tcl $(SETUP)
GRT_INPUTS := $(BUILD)/4_cts.odb $(CONSTRAINTS) $(ABSTRACTS) flow/global_route.tcl flow/lib/corners.tcl flow/lib/report_timing.tcl $(SETUP)
ROUTE_INPUTS := $(BUILD)/5_1_grt.odb $(CONSTRAINTS) $(ABSTRACTS) flow/route.tcl flow/lib/corners.tcl flow/lib/report_timing.tcl $(SETUP)

# Each stage runs again only when the hash of its inputs' content and its
# command differ from the hash kept beside its output, since a checkout laid
# anew gives every file a new date.
TIMED = /usr/bin/time -f '$(LEVEL) %C: %e s, %M kB peak'
define stage
	@mkdir -p $(BUILD)
	@sum=$$( (sha256sum $(2); echo '$(3)') | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).hash 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).hash; \
	  $(TIMED) $(3) 2>&1 | tee $(basename $(1)).log && echo $$sum > $(1).hash; \
	fi
endef

.PHONY: synth floorplan place cts global_route route abstract abstracts ci-place clean

synth:
	$(call stage,$(BUILD)/1_synth.v,$(SYNTH_INPUTS),yosys -c flow/synth.tcl)

floorplan: synth $(ABSTRACTS)
	$(call stage,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/floorplan.tcl)

place: floorplan
	$(call stage,$(BUILD)/3_place.odb,$(PLACE_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/place.tcl)
	$(call stage,$(BUILD)/3_place.layout.png,$(BUILD)/3_place.odb flow/image.tcl $(SETUP),env QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/image.tcl)

cts: place
	$(call stage,$(BUILD)/4_1_cts.odb,$(TREE_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/cts.tcl)
	$(call stage,$(BUILD)/4_cts.odb,$(CTS_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/cts_repair.tcl)

global_route: cts
	$(call stage,$(BUILD)/5_1_grt.odb,$(GRT_INPUTS),env QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/global_route.tcl)

route: global_route
	$(call stage,$(BUILD)/5_route.odb,$(ROUTE_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/route.tcl)

# Timing model and LEF of a placed partition, for the top
abstract: place
	$(call stage,$(BUILD)/$(LEVEL).lef,$(BUILD)/3_place.odb $(CONSTRAINTS) flow/abstract.tcl $(SETUP),openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl)

# The top takes the partitions' views as they stand: a partition is rebuilt
# by its own make, never from the top's, so that two runs never write one
# partition's files
$(ABSTRACTS):
	@echo "$@ is missing: make abstract LEVEL=$(word 2,$(subst /, ,$@)) first"; exit 1

abstracts:
	$(foreach p,$(PARTITIONS),$(MAKE) abstract LEVEL=$(p) THREADS=$(THREADS) &&) true

# CI: the slice through global placement
ci-place:
	$(MAKE) floorplan LEVEL=sorter_slice
	$(call stage,build/sorter_slice/3_place.global.odb,$(PLACE_INPUTS),env PLACE_STOP=global openroad -exit -no_init -threads $(THREADS) flow/place.tcl)

clean:
	rm -rf $(BUILD)
