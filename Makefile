FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
KIT_LIB := build/kit/lib
export FLOW_HOME KIT_LIB

-include tests/cases.mk

.PHONY: all ci ci-flow check-floorplan-lane FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:

all: lane-place engine-place

ci:
	bash scripts/ci.sh

# SOURCES BY LEVEL
COMMON_RTL := rtl/common/mandolin_pkg.sv $(filter-out %/mandolin_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_mandolin_lane := $(COMMON_RTL) $(wildcard rtl/lane/*.sv)
RTL_mandolin_engine := $(COMMON_RTL) $(wildcard rtl/engine/*.sv)

# KIT
# The kit's Liberty files are gzipped, and ABC reads only plain ones.
KIT_GROUPS := AO INVBUF OA SIMPLE SEQ
KIT_SOURCES := $(filter-out %_SIMPLE_RVT_FF_nldm_250407.lib.gz,\
  $(wildcard $(foreach group,$(KIT_GROUPS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_*_nldm_2*.lib*)))
KIT_FILES := $(addprefix $(KIT_LIB)/,$(notdir $(KIT_SOURCES:.gz=))) \
  $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_128x64.lib

$(KIT_LIB)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(KIT_LIB)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# STAMPS
# A stage is redone only when the content of its inputs changes. Each stage hashes the level settings up to
# the end of its own section, so a placement setting does not send the level back to synthesis.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE flow/levels/$*.tcl,$^); \
	   sed '/^# $(1)$$/,$$d' flow/levels/$*.tcl | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

OPENROAD = LEVEL=$* OUT=build/$* openroad -no_init -threads $(THREADS) -exit
# OpenSTA only warns when a name in the constraints matches nothing, so the flow treats that warning as an error.
UNMATCHED = ! grep -E 'WARNING STA-[0-9]+\].*not found' build/$*/$(1).log

# SYNTHESIS
build/%/1_synth.sha: flow/synth.tcl $$(RTL_$$*) flow/levels/%.tcl FORCE
	$(call stamp,FLOORPLAN)

build/%/synth.v: build/%/1_synth.sha $(KIT_FILES)
	LEVEL=$* OUT=build/$* RTL="$(RTL_$*)" yosys -c flow/synth.tcl > build/$*/1_synth.log 2>&1 \
	  || { tail -20 build/$*/1_synth.log; exit 1; }
	grep -A3 "Chip area" build/$*/synth_stat.txt | head -2

# FLOORPLAN AND POWER GRID
build/%/2_floorplan.sha: build/%/synth.v flow/floorplan.tcl flow/libraries.tcl flow/levels/%_floorplan.tcl \
  flow/grid_partition.tcl flow/levels/%.tcl FORCE
	$(call stamp,PLACEMENT)

build/%/2_floorplan.odb: build/%/2_floorplan.sha
	$(OPENROAD) flow/floorplan.tcl > build/$*/2_floorplan.log 2>&1 || { tail -20 build/$*/2_floorplan.log; exit 1; }
	LEVEL=$* STAGE=floorplan ODB=$@ openroad -no_init -exit -threads 1 flow/check_floorplan.tcl > build/$*/2_floorplan.check 2>&1 \
	  || { cat build/$*/2_floorplan.check; exit 1; }

# GLOBAL PLACEMENT
build/%/3_place_global.sha: build/%/2_floorplan.odb flow/place_global.tcl flow/timing_setup.tcl flow/libraries.tcl \
  constraints/%.func.sdc flow/levels/%.tcl FORCE
	$(call stamp,END)

build/%/3_place_global.odb: build/%/3_place_global.sha
	$(OPENROAD) flow/place_global.tcl > build/$*/3_place_global.log 2>&1 || { tail -20 build/$*/3_place_global.log; exit 1; }
	$(call UNMATCHED,3_place_global)

# DETAILED PLACEMENT AND REPAIR
build/%/3_place_detail.sha: build/%/3_place_global.odb flow/place_detail.tcl flow/timing_setup.tcl flow/libraries.tcl \
  constraints/%.func.sdc flow/levels/%.tcl FORCE
	$(call stamp,END)

build/%/3_place_detail.odb: build/%/3_place_detail.sha
	$(OPENROAD) flow/place_detail.tcl > build/$*/3_place_detail.log 2>&1 || { tail -20 build/$*/3_place_detail.log; exit 1; }
	$(call UNMATCHED,3_place_detail)
	grep -E "^(wns|tns)|^Design area" build/$*/3_place_detail.log

# OWN CHECKS
build/%/3_place_global.check: build/%/3_place_global.odb flow/check_floorplan.tcl
	LEVEL=$* STAGE=global ODB=$< openroad -no_init -exit -threads 1 flow/check_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	mv $@.log $@

build/%/3_place_detail.check: build/%/3_place_detail.odb flow/check_floorplan.tcl
	LEVEL=$* STAGE=placed ODB=$< openroad -no_init -exit -threads 1 flow/check_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	mv $@.log $@

# LAYOUT PICTURES
runs/%_placed.png: build/%/3_place_detail.odb flow/picture.tcl
	ODB=$< PNG=build/$*/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 1 flow/picture.tcl \
	  > build/$*/picture.log 2>&1 || { cat build/$*/picture.log; exit 1; }
	convert build/$*/placed.png -resize "640x640>" -colors 16 PNG8:$@

# LEVEL TARGETS
lane-synth: build/mandolin_lane/synth.v
lane-floorplan: build/mandolin_lane/2_floorplan.odb
lane-place-global: build/mandolin_lane/3_place_global.odb
lane-place: build/mandolin_lane/3_place_detail.odb build/mandolin_lane/3_place_detail.check
lane-picture: runs/mandolin_lane_placed.png
engine-synth: build/mandolin_engine/synth.v
engine-floorplan: build/mandolin_engine/2_floorplan.odb
engine-place-global: build/mandolin_engine/3_place_global.odb
engine-place: build/mandolin_engine/3_place_detail.odb build/mandolin_engine/3_place_detail.check
engine-picture: runs/mandolin_engine_placed.png

ci-flow: build/mandolin_lane/3_place_global.odb build/mandolin_lane/3_place_global.check
check-floorplan-lane: build/mandolin_lane/3_place_global.check

.PHONY: lane-synth lane-floorplan lane-place-global lane-place lane-picture
.PHONY: engine-synth engine-floorplan engine-place-global engine-place engine-picture

.SECONDARY:

FORCE:
