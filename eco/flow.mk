# Functional ECO on the routed slice, and the top on the ECO slice's views:
# make eco-views LEVEL=sorter_slice, make eco-top

# The patched copies of rtl/ and tb/ come from eco/rtl.mk (make eco-rtl)
ifndef ECO_PATCHES
include eco/rtl.mk
endif

ECO_OUT := build/$(LEVEL)_eco
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))

# Modules that the RTL patch touches, one module to a file
ECO_MODULES := $(sort $(patsubst rtl/%.v,%,$(shell sed -n 's|^+++ b/\(rtl/[^ \t]*\.v\).*|\1|p' eco/rtl.patch)))

.PHONY: eco eco-design eco-synth eco-boundary eco-final eco-abstract eco-views eco-count eco-count-cases \
  eco-clock-wires eco-clock-wires-cases eco-patch-cases eco-scan eco-top eco-top-views

# Design descriptions on the patched RTL, for the ECO's sign-off
eco-design: eco-rtl
	mkdir -p $(ECO_BUILD)
	$(PYTHON) eco/design.py designs/sorter_slice.json $(ECO_BUILD) > $(ECO_BUILD)/sorter_slice.json
	$(PYTHON) eco/design.py designs/wave_merger.json $(ECO_BUILD) > $(ECO_BUILD)/wave_merger.json

# The patched RTL through the flow's own synthesis. The ECO database is
# proved against this netlist.
eco-synth: eco-rtl
	@mkdir -p $(ECO_BUILD)/$(LEVEL)
	$(call stage,$(ECO_BUILD)/$(LEVEL)/1_synth.v,$(DESIGN) $(ECO_RTL_FILES) flow/synth.tcl $(SETUP),env \
	  BUILD=$(ECO_BUILD)/$(LEVEL) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl)

# The base and the patched RTL once more with the changed modules kept
# whole, so that the patch finds their outputs in the routed netlist
ECO_BOUNDARY := $(ECO_BUILD)/$(LEVEL)/boundary
ECO_DUMPS := $(foreach side,base patched flat,$(ECO_BOUNDARY)/$(side).txt)
boundary_files = $(patsubst rtl/%,$(ECO_BOUNDARY)/$(1)/rtl/%,$(RTL_FILES))
keep_modules = $(foreach module,$(ECO_MODULES),sed -i 's/^module $(module)\b/(* keep_hierarchy *)\nmodule $(module)/' \
  $(1)/$(module).v &&) true
dump = DUMP_VERILOG=$(1) DUMP_OUT=$(2) openroad -exit -no_init eco/dump.tcl > $(basename $(2)).log

eco-boundary: eco-synth
	rm -rf $(ECO_BOUNDARY)/base/rtl $(ECO_BOUNDARY)/patched/rtl
	mkdir -p $(ECO_BOUNDARY)/base $(ECO_BOUNDARY)/patched
	cp -r rtl $(ECO_BOUNDARY)/base/rtl
	cp -r $(ECO_BUILD)/rtl $(ECO_BOUNDARY)/patched/rtl
	$(call keep_modules,$(ECO_BOUNDARY)/base/rtl)
	$(call keep_modules,$(ECO_BOUNDARY)/patched/rtl)
	$(call stage,$(ECO_BOUNDARY)/base/1_synth.v,$(call boundary_files,base) flow/synth.tcl $(SETUP),env \
	  BUILD=$(ECO_BOUNDARY)/base RTL_FILES="$(call boundary_files,base)" yosys -c flow/synth.tcl)
	$(call stage,$(ECO_BOUNDARY)/patched/1_synth.v,$(call boundary_files,patched) flow/synth.tcl $(SETUP),env \
	  BUILD=$(ECO_BOUNDARY)/patched RTL_FILES="$(call boundary_files,patched)" yosys -c flow/synth.tcl)
	$(call dump,$(ECO_BOUNDARY)/base/1_synth.v,$(ECO_BOUNDARY)/base.txt)
	$(call dump,$(ECO_BOUNDARY)/patched/1_synth.v,$(ECO_BOUNDARY)/patched.txt)
	$(call dump,$(ECO_BUILD)/$(LEVEL)/1_synth.v,$(ECO_BOUNDARY)/flat.txt)

# The ECO on the base's final database: the patch, its cells placed and
# the changed nets routed. Its database takes the place of a repaired one,
# so that fill, netlist, GDS and views follow as in the base flow.
ECO_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final_SS.spef $(ECO_DUMPS) eco/eco.tcl flow/lib/eco.tcl eco/dump.tcl eco/patch.py $(CONSTRAINTS) \
  flow/$(LEVEL)/routing.tcl flow/lib/corners.tcl flow/lib/report_timing.tcl $(SETUP)

eco: eco-boundary
	@mkdir -p $(ECO_OUT)
	$(call stage,$(ECO_OUT)/5_3_repair.odb,$(ECO_INPUTS),env BUILD=$(ECO_OUT) ECO_BASE=$(BUILD) \
	  ECO_BOUNDARY=$(ECO_BOUNDARY) openroad -exit -no_init -threads $(THREADS) eco/eco.tcl,$(ECO_OUT)/eco.log)

# Fill, final database, netlist and GDS, as the base flow's final stage
ECO_STREAM_INPUTS := $(ECO_OUT)/6_final.def $(KIT)/KLayout/asap7.lyt $(STREAM_LEFS) $(STREAM_GDS) \
  $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py

eco-final: eco
	$(call stage,$(ECO_OUT)/6_final.odb,$(ECO_OUT)/5_3_repair.odb flow/final.tcl $(SETUP),env \
	  BUILD=$(ECO_OUT) openroad -exit -no_init -threads $(THREADS) flow/final.tcl)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ECO_OUT)/6_final.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO_OUT)
	$(call stage,$(ECO_OUT)/6_final.gds,$(ECO_STREAM_INPUTS),env GDS_ALLOW_EMPTY="$(STREAM_EMPTY)" klayout -zz \
	  -rd design_name=$(LEVEL) -rd in_def=$(ECO_OUT)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$(ECO_OUT)/6_final.gds -rd tech_file=$(ECO_OUT)/6_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ECO_OUT)/6_final.stream.log)

# Timing models one corner a session, parasitics and the abstract LEF
ECO_ABSTRACT_INPUTS := $(ECO_OUT)/6_final.odb $(CONSTRAINTS) flow/abstract.tcl $(SETUP)
eco_abstract = env BUILD=$(ECO_OUT) CORNER=$(1) ABSTRACT_SOURCE=6_final openroad -exit -no_init \
  -threads $(THREADS) flow/abstract.tcl

eco-abstract: eco-final
	$(call stage,$(ECO_OUT)/$(LEVEL).lef,$(ECO_ABSTRACT_INPUTS),$(call eco_abstract,SS),$(ECO_OUT)/$(LEVEL)_SS.log)
	$(call stage,$(ECO_OUT)/$(LEVEL)_TT.lib,$(ECO_ABSTRACT_INPUTS),$(call eco_abstract,TT))
	$(call stage,$(ECO_OUT)/$(LEVEL)_FF.lib,$(ECO_ABSTRACT_INPUTS),$(call eco_abstract,FF))

# Hand-off views of the ECO level, as make views gives the base's
eco-views: eco-abstract
	$(call copy_views,$(ECO_OUT))

# Cells added, moved and removed against the base, with the count's own
# bad cases, and the scan shift through every chain of the ECO level
eco-count:
	BASE=$(BUILD)/6_final.odb ECO=$(ECO_OUT)/6_final.odb openroad -exit -no_init scripts/eco_count.tcl \
	  | tee $(ECO_OUT)/eco_count.log

eco-count-cases:
	bash tests/cases/eco_count_cases.sh $(BUILD)/6_final.odb

# Clock nets' wires against the base, where only the nets whose pins
# changed may differ, and the comparison's own bad cases
eco-clock-wires:
	BASE=$(BUILD)/6_final.odb ECO=$(ECO_OUT)/6_final.odb openroad -exit -no_init scripts/clock_wires.tcl \
	  | tee $(ECO_OUT)/clock_wires.log

eco-clock-wires-cases:
	bash tests/cases/clock_wires_cases.sh $(BUILD)/6_final.odb

# The patch's own comparison on bad inputs, on the routed netlist and the
# timing that the ECO stage dumped
eco-patch-cases:
	bash tests/cases/eco_patch_cases.sh $(LEVEL) $(ECO_OUT)/eco.routed.txt $(ECO_BOUNDARY) $(ECO_OUT)/eco.timing.txt

eco-scan:
	SCAN_SHIFT_BUILD=build/checks_scratch/scan_shift/$(LEVEL)_eco bash scripts/scan_shift.sh $(LEVEL) \
	  $(ECO_OUT)/6_final.odb

# The ECO revision's top is the base top's routed layout, read from its DEF
# against the ECO slice's abstract, with the ECO slice's timing views and
# GDS. The ECO keeps the slice's pins and outline, so the top keeps its
# placement, clock tree and wires, and only its timing and its GDS change.
# The stage fails unless the ECO slice's abstract has the base's pins and
# its obstructions lie inside the base's, since the base top was routed
# against the base's. Timing, views and the merged GDS come from a folder of
# links to this checkout whose build/ points the slice at the ECO slice and
# the top at its ECO folder, so that the flow's scripts read the ECO views.
ECO_TOP := build/wave_merger_eco
BASE_TOP := build/wave_merger
ECO_TOP_ROOT := $(ECO_BUILD)/top
ECO_TOP_LINKS := Makefile ci.mk constraints designs eco flow model rtl scripts signoff tb tests
ECO_TOP_FILES := 1_synth.v 6_final.def 6_final.v 6_final.cells.gds
ECO_TOP_PARTITION_GDS := build/sorter_slice_eco/6_final.gds build/wave_assembler/6_final.gds
eco_top_abstract = env LEVEL=wave_merger BUILD=build/wave_merger SDC=constraints/wave_merger.func.sdc CORNER=$(1) \
  ABSTRACT_SOURCE=6_final openroad -exit -no_init -threads $(THREADS) flow/abstract.tcl

eco-top:
	$(PYTHON) scripts/abstract_within.py build/sorter_slice/sorter_slice.lef build/sorter_slice_eco/sorter_slice.lef
	rm -rf $(ECO_TOP_ROOT) $(ECO_TOP)
	mkdir -p $(ECO_TOP_ROOT)/build $(ECO_TOP)
	$(foreach file,$(ECO_TOP_FILES),cp $(BASE_TOP)/$(file) $(ECO_TOP)/$(file) &&) true
	$(foreach item,$(ECO_TOP_LINKS),ln -s $(CURDIR)/$(item) $(ECO_TOP_ROOT)/$(item) &&) true
	ln -s $(CURDIR)/build/sorter_slice_eco $(ECO_TOP_ROOT)/build/sorter_slice
	ln -s $(CURDIR)/build/wave_assembler $(ECO_TOP_ROOT)/build/wave_assembler
	ln -s $(CURDIR)/$(ECO_TOP) $(ECO_TOP_ROOT)/build/wave_merger
	cd $(ECO_TOP_ROOT) && env LEVEL=wave_merger BUILD=build/wave_merger BASE_DEF=$(CURDIR)/$(BASE_TOP)/6_final.def \
	  openroad -exit -no_init eco/relink.tcl > build/wave_merger/relink.log
	klayout -zz -rd top_gds=$(ECO_TOP)/6_final.cells.gds -rd partition_gds="$(ECO_TOP_PARTITION_GDS)" \
	  -rd out_gds=$(ECO_TOP)/6_final.gds -rd allow_empty=fakeram7_64x256 -r flow/lib/merge_partitions.py \
	  > $(ECO_TOP)/6_final.merge.log
	cd $(ECO_TOP_ROOT) && $(call eco_top_abstract,SS) > build/wave_merger/abstract_SS.log
	cd $(ECO_TOP_ROOT) && $(call eco_top_abstract,TT) > build/wave_merger/abstract_TT.log
	cd $(ECO_TOP_ROOT) && $(call eco_top_abstract,FF) > build/wave_merger/abstract_FF.log
	cd $(ECO_TOP_ROOT) && env LEVEL=wave_merger BUILD=build/wave_merger SDC=constraints/wave_merger.func.sdc \
	  openroad -exit -no_init -threads $(THREADS) eco/top.tcl | tee build/wave_merger/eco_top.log
	$(MAKE) --no-print-directory eco-top-views LEVEL=wave_merger

eco-top-views:
	$(call copy_views,$(ECO_TOP))
