# Physical flow of the wave merger: make synth|floorplan|place|cts|route|route_repair|closing|final|views LEVEL=name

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
SETUP := flow/lib/platform.tcl flow/lib/repair.tcl flow/$(LEVEL)/setup.tcl $(wildcard flow/$(LEVEL)/reports.tcl)
CONSTRAINTS := $(wildcard constraints/$(LEVEL).*.sdc)
PARTITIONS := sorter_slice wave_assembler
ABSTRACTS := $(if $(filter wave_merger,$(LEVEL)),$(foreach p,$(PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_SS.lib))
SYNTH_INPUTS := $(DESIGN) $(RTL_FILES) flow/synth.tcl $(SETUP)
GRID := flow/lib/pdn_$(if $(filter wave_merger,$(LEVEL)),top,partition).tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(BUILD)/1_synth.scan_exclude $(ABSTRACTS) flow/floorplan.tcl \
  flow/$(LEVEL)/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl $(GRID) $(SETUP)
PLACE_INPUTS := $(BUILD)/2_floorplan.odb $(CONSTRAINTS) $(ABSTRACTS) flow/place.tcl flow/lib/scan.tcl \
  flow/lib/report.tcl $(SETUP)
PARTITION_TREES := $(if $(filter wave_merger,$(LEVEL)),$(foreach p,$(PARTITIONS),\
  $(if $(wildcard build/$(p)/6_final.odb),build/$(p)/5_3_repair.clock.rpt,build/$(p)/4_cts.clock.rpt)))
# The top's tree stage also routes globally, for its balance
TREE_INPUTS := $(BUILD)/3_place.odb $(CONSTRAINTS) $(ABSTRACTS) $(PARTITION_TREES) flow/cts.tcl \
  flow/$(LEVEL)/clock.tcl flow/lib/clock.tcl $(SETUP) $(if $(filter wave_merger,$(LEVEL)),flow/$(LEVEL)/routing.tcl)
CTS_INPUTS := $(BUILD)/4_1_cts.odb $(CONSTRAINTS) $(ABSTRACTS) flow/cts_repair.tcl flow/lib/clock.tcl flow/lib/scan.tcl \
  flow/lib/corners.tcl flow/lib/report_timing.tcl $(SETUP)
GRT_INPUTS := $(BUILD)/4_cts.odb $(CONSTRAINTS) $(ABSTRACTS) flow/global_route.tcl flow/lib/calibration.tcl flow/lib/corners.tcl flow/lib/report_timing.tcl flow/$(LEVEL)/routing.tcl $(SETUP)
ROUTE_INPUTS := $(BUILD)/5_1_grt.odb $(CONSTRAINTS) $(ABSTRACTS) flow/route.tcl flow/lib/corners.tcl flow/lib/report_timing.tcl flow/$(LEVEL)/routing.tcl $(SETUP)
REPAIR_INPUTS := $(BUILD)/5_route.odb $(CONSTRAINTS) $(ABSTRACTS) flow/route_repair.tcl flow/lib/calibration.tcl flow/lib/corners.tcl \
  flow/lib/report_timing.tcl flow/$(LEVEL)/routing.tcl $(SETUP)
# A level with closing settings gets an ECO on its routed database ahead of
# the final stage
CLOSING := $(wildcard flow/$(LEVEL)/closing.tcl)
ROUTED := $(if $(CLOSING),5_4_closing,5_3_repair)
CLOSING_INPUTS := $(BUILD)/5_3_repair.odb $(CONSTRAINTS) $(ABSTRACTS) flow/closing.tcl $(CLOSING) flow/lib/eco.tcl flow/lib/calibration.tcl \
  flow/lib/corners.tcl flow/lib/report_timing.tcl flow/$(LEVEL)/routing.tcl $(SETUP)
FINAL_INPUTS := $(BUILD)/$(ROUTED).odb flow/final.tcl $(SETUP)

# GDS from the DEF and the kit's cell layouts. The kit ships no layout for
# fakeram7_64x256, only its LEF, Liberty and a stub model, and its own flow
# streams fakeram cells empty (GDS_ALLOW_EMPTY), so the memories stay empty
# cells that sign-off reads as black boxes. Any other empty cell fails the
# stream. The .lyt is copied at run time, since KLayout reads its LEF paths
# from the DEF's folder. The top's partitions are merged in afterwards.
KIT := $(FLOW_HOME)/platforms/asap7
PARTITION_GDS := $(if $(filter wave_merger,$(LEVEL)),$(foreach p,$(PARTITIONS),build/$(p)/6_final.gds))
STREAM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach v,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(v)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_64x256.lef $(filter %.lef,$(ABSTRACTS))
STREAM_GDS := $(foreach v,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(v)_220121a.gds)
STREAM_INPUTS := $(BUILD)/6_final.def $(KIT)/KLayout/asap7.lyt $(STREAM_LEFS) $(STREAM_GDS) \
  $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py
STREAM_OUT := $(BUILD)/6_final$(if $(PARTITION_GDS),.cells).gds
SPACE := $(subst ,, )
STREAM_EMPTY := $(subst $(SPACE),|,$(strip fakeram7_64x256 $(if $(PARTITION_GDS),$(PARTITIONS))))

# Views of a level come from its routed database once one exists, and from
# the placed one before that: ABSTRACT_SOURCE=3_place or 6_final overrides
ABSTRACT_SOURCE ?= $(if $(wildcard $(BUILD)/6_final.odb),6_final,3_place)
CORNER_VIEWS := $(if $(filter wave_merger,$(LEVEL)),$(foreach p,$(PARTITIONS),$(foreach c,TT FF,build/$(p)/$(p)_$(c).lib)))
ABSTRACT_INPUTS := $(BUILD)/$(ABSTRACT_SOURCE).odb $(CONSTRAINTS) $(ABSTRACTS) $(CORNER_VIEWS) flow/abstract.tcl $(SETUP)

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
	  $(TIMED) $(3) 2>&1 | tee $(or $(4),$(basename $(1)).log) && echo $$sum > $(1).hash; \
	fi
endef

.PHONY: synth floorplan place cts global_route route route_repair closing final views abstract abstracts metal-check signoff ci-place clean

synth:
	$(call stage,$(BUILD)/1_synth.v,$(SYNTH_INPUTS),yosys -c flow/synth.tcl)

floorplan: synth $(ABSTRACTS)
	$(call stage,$(BUILD)/2_floorplan.odb,$(FLOORPLAN_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/floorplan.tcl)

place: floorplan
	$(call stage,$(BUILD)/3_place.odb,$(PLACE_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/place.tcl)
	$(call stage,$(BUILD)/3_place.layout.png,$(BUILD)/3_place.odb flow/image.tcl flow/lib/report_timing.tcl $(SETUP),env QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/image.tcl)

cts: place
	$(call stage,$(BUILD)/4_1_cts.odb,$(TREE_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/cts.tcl)
	$(call stage,$(BUILD)/4_cts.odb,$(CTS_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/cts_repair.tcl)

global_route: cts
	$(call stage,$(BUILD)/5_1_grt.odb,$(GRT_INPUTS),env QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/global_route.tcl)

route: global_route
	$(call stage,$(BUILD)/5_route.odb,$(ROUTE_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/route.tcl)

# Repair on extracted wires, as an ECO on the routed database
route_repair: route
	$(call stage,$(BUILD)/5_3_repair.odb,$(REPAIR_INPUTS),openroad -exit -no_init -threads $(THREADS) flow/route_repair.tcl)

# Closing ECO on the repaired database
closing: route_repair
	$(if $(CLOSING),$(call stage,$(BUILD)/5_4_closing.odb,$(CLOSING_INPUTS),env CLOSING=$(CLOSING) openroad -exit -no_init -threads $(THREADS) flow/closing.tcl))

# Fill, the final database, DEF and netlist, then the GDS
final: closing $(PARTITION_GDS)
	$(call stage,$(BUILD)/6_final.odb,$(FINAL_INPUTS),env ROUTED=$(ROUTED) openroad -exit -no_init -threads $(THREADS) flow/final.tcl)
	$(call stage,$(BUILD)/6_final.png,$(BUILD)/6_final.odb flow/final_image.tcl flow/lib/report_timing.tcl $(SETUP),env QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads $(THREADS) flow/final_image.tcl)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD)/6_final.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD)
	$(call stage,$(STREAM_OUT),$(STREAM_INPUTS),env GDS_ALLOW_EMPTY="$(STREAM_EMPTY)" klayout -zz \
	  -rd design_name=$(LEVEL) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$(STREAM_OUT) -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(BUILD)/6_final.stream.log)
	$(if $(PARTITION_GDS),$(call stage,$(BUILD)/6_final.gds,$(STREAM_OUT) $(PARTITION_GDS) flow/lib/merge_partitions.py,klayout -zz \
	  -rd top_gds=$(STREAM_OUT) -rd partition_gds="$(PARTITION_GDS)" -rd out_gds=$(BUILD)/6_final.gds \
	  -rd allow_empty=fakeram7_64x256 -r flow/lib/merge_partitions.py,$(BUILD)/6_final.merge.log))

# Gaps and bends in the routing metal over a whole layout, by default the
# level's GDS (METAL_GDS=build/sorter_slice_eco/6_final.gds for the ECO
# slice). Sign-off's deck reads only some windows of a large die and passes
# gaps at edges of 36 nm and less.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
METAL_GDS ?= $(BUILD)/6_final.gds
metal-check:
	$(KLAYOUT_PYTHON) scripts/metal_check.py $(METAL_GDS) $(KIT)/lef/asap7_tech_1x_201209.lef \
	  --report $(basename $(METAL_GDS)).metal.rpt | tee $(basename $(METAL_GDS)).metal.log

# Timing model at each corner, SPEF and abstract LEF. The top places
# against the SS view of a placed partition until its route is done.
abstract: $(if $(filter 6_final,$(ABSTRACT_SOURCE)),final,place)
	$(call stage,$(BUILD)/$(LEVEL).lef,$(ABSTRACT_INPUTS),env CORNER=SS ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl)
	$(call stage,$(BUILD)/$(LEVEL)_TT.lib,$(ABSTRACT_INPUTS),env CORNER=TT ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl)
	$(call stage,$(BUILD)/$(LEVEL)_FF.lib,$(ABSTRACT_INPUTS),env CORNER=FF ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl)

# Hand-off views of a routed level: GDS, LEF, Liberty, netlist and SPEF at
# SS, TT and FF, and the constraints of every mode
define copy_views
	rm -rf $(1)/views
	mkdir -p $(1)/views
	cp $(1)/6_final.gds $(1)/views/$(LEVEL).gds
	cp $(1)/$(LEVEL).lef $(1)/views/$(LEVEL).lef
	cp $(1)/6_final.v $(1)/views/$(LEVEL).v
	$(foreach c,SS TT FF,cp $(1)/6_final_$(c).spef $(1)/views/$(LEVEL)_$(c).spef &&) true
	$(foreach c,SS TT FF,cp $(1)/$(LEVEL)_$(c).lib $(1)/views/ &&) true
	cp $(CONSTRAINTS) $(1)/views/
endef

views: final
	$(MAKE) abstract LEVEL=$(LEVEL) ABSTRACT_SOURCE=6_final THREADS=$(THREADS)
	$(call copy_views,$(BUILD))

# The top takes the partitions' views as they stand: a partition is rebuilt
# by its own make, never from the top's, so that two runs never write one
# partition's files
$(ABSTRACTS) $(CORNER_VIEWS):
	@echo "$@ is missing: make abstract LEVEL=$(word 2,$(subst /, ,$@)) first"; exit 1

$(PARTITION_GDS):
	@echo "$@ is missing: make final LEVEL=$(word 2,$(subst /, ,$@)) first"; exit 1

abstracts:
	$(foreach p,$(PARTITIONS),$(MAKE) abstract LEVEL=$(p) THREADS=$(THREADS) &&) true

# Every level from its sources to GDS, partitions first and the top on
# their routed views, then the ECO revision on the routed slice and its
# top, sign-off of every level of both revisions and the project's own
# checks. It takes hours and runs outside CI. A level passes only with the
# verdict SIGNOFF PASS, since an open run also exits with 0.
SIGNOFF_LEVELS := $(PARTITIONS) wave_merger sorter_slice_eco wave_merger_eco

signoff:
	$(foreach p,$(PARTITIONS),$(MAKE) final LEVEL=$(p) THREADS=$(THREADS) &&) true
	$(foreach p,$(PARTITIONS),$(MAKE) abstract LEVEL=$(p) ABSTRACT_SOURCE=6_final THREADS=$(THREADS) &&) true
	$(MAKE) final LEVEL=wave_merger THREADS=$(THREADS)
	$(MAKE) eco-views eco-design LEVEL=sorter_slice THREADS=$(THREADS)
	$(MAKE) eco-top THREADS=$(THREADS)
	mkdir -p build/signoff-run
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out build/signoff-run/$$level -j $(THREADS) 2>&1 \
	    | tee build/signoff-run/$$level.log || status=1; \
	  grep -q '^SIGNOFF PASS' build/signoff-run/$$level.log || status=1; \
	done; \
	if [ -f scripts/signoff_checks.sh ]; then \
	  THREADS=$(THREADS) bash scripts/signoff_checks.sh || status=1; \
	else \
	  echo "scripts/signoff_checks.sh is missing"; status=1; \
	fi; \
	exit $$status

# ECO revision of the slice
include eco/flow.mk

# CI: the slice through global placement
ci-place:
	$(MAKE) floorplan LEVEL=sorter_slice
	$(call stage,build/sorter_slice/3_place.global.odb,$(PLACE_INPUTS),env PLACE_STOP=global openroad -exit -no_init -threads $(THREADS) flow/place.tcl)

clean:
	rm -rf $(BUILD)
