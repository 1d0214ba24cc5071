# Physical flow of the wave merger: make synth|floorplan|place LEVEL=name

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL ?= sorter_slice
DESIGN ?= designs/$(LEVEL).json
BUILD := build/$(LEVEL)
SDC ?= constraints/$(LEVEL).func.sdc
THREADS ?= 4
PYTHON ?= python3

export TMPDIR := /tmp
export LEVEL BUILD SDC THREADS

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print($(1))')
RTL_FILES := $(call design_field," ".join(d["files"]))
CLOCK_PERIOD_PS := $(call design_field,round(d["clocks"][0]["period_ns"] * 1000))
export RTL_FILES CLOCK_PERIOD_PS

FLOW_COMMON := $(wildcard flow/lib/*) $(wildcard flow/$(LEVEL)/*.tcl) Makefile
PARTITIONS := sorter_slice wave_assembler
ABSTRACTS := $(if $(filter wave_merger,$(LEVEL)),$(foreach p,$(PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p).lib))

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

.PHONY: synth floorplan place abstract ci-place clean

synth:
	$(call stage,$(BUILD)/1_synth.v,$(RTL_FILES) flow/synth.tcl $(FLOW_COMMON),yosys -c flow/synth.tcl)

floorplan: synth $(if $(ABSTRACTS),abstracts)
	$(call stage,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v $(BUILD)/1_synth.scan_exclude $(ABSTRACTS) flow/floorplan.tcl $(FLOW_COMMON),openroad -exit -no_init -threads $(THREADS) flow/floorplan.tcl)

place: floorplan
	$(call stage,$(BUILD)/3_place.odb,$(BUILD)/2_floorplan.odb $(SDC) flow/place.tcl $(FLOW_COMMON),openroad -exit -no_init -threads $(THREADS) flow/place.tcl)
	$(call stage,$(BUILD)/3_place.layout.png,$(BUILD)/3_place.odb flow/image.tcl $(FLOW_COMMON),env QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/image.tcl)

# Timing model and LEF of a placed partition, for the top
abstract: place
	$(call stage,$(BUILD)/$(LEVEL).lef,$(BUILD)/3_place.odb $(SDC) flow/abstract.tcl $(FLOW_COMMON),openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl)

.PHONY: abstracts
abstracts:
	$(foreach p,$(PARTITIONS),$(MAKE) abstract LEVEL=$(p) THREADS=$(THREADS) &&) true

# CI: the slice through global placement
ci-place:
	$(MAKE) floorplan LEVEL=sorter_slice
	$(call stage,build/sorter_slice/3_place.global.odb,build/sorter_slice/2_floorplan.odb $(SDC) flow/place.tcl $(FLOW_COMMON),env PLACE_STOP=global openroad -exit -no_init -threads $(THREADS) flow/place.tcl)

clean:
	rm -rf $(BUILD)
