# FLAT TIMING
# One sta session for each mode and corner, three at a time
flat_default_goal := $(.DEFAULT_GOAL)
FLAT_PARTITIONS := mandolin_lane mandolin_engine
FLAT_JOBS ?= 3
FLAT_OUT := build/flat_timing
FLAT_TOP_NETLIST := build/mandolin_top/final.v
FLAT_TOP_SPEF := build/mandolin_top/final.spef
FLAT_VIEW_mandolin_lane := build/mandolin_lane/handoff/mandolin_lane_{corner}.lib
FLAT_VIEW_mandolin_engine := build/mandolin_engine/handoff/mandolin_engine_{corner}.lib
FLAT_DEVELOPMENT :=
FLAT_PREPARE = true

# Development inputs, while the top has no final netlist: the placed top (or FLAT_DEV_ODB) written as a
# netlist with parasitics estimated from placement. Such a run always fails.
ifeq ($(FLAT_DEV),1)
FLAT_DEV_ODB ?= build/mandolin_top/3_place_detail.odb
FLAT_OUT := build/flatdev/$(notdir $(basename $(FLAT_DEV_ODB)))
FLAT_TOP_NETLIST := $(FLAT_OUT)/mandolin_top.v
FLAT_TOP_SPEF := $(FLAT_OUT)/mandolin_top.estimated.spef
# A partition without routed views yet is compared against its placed ones
$(foreach partition,$(FLAT_PARTITIONS),$(if $(wildcard build/$(partition)/handoff/views.done),,\
  $(eval FLAT_VIEW_$(partition) := build/$(partition)/$(partition)_{corner}.lib)))
FLAT_DEVELOPMENT := --development "the top is $(FLAT_DEV_ODB) with parasitics estimated from placement"

# The database is no prerequisite, so that its own rule never starts a placement from here
FLAT_PREPARE = test -f $(FLAT_DEV_ODB) || { echo "no $(FLAT_DEV_ODB)"; exit 1; }; mkdir -p $(FLAT_OUT); \
  ODB=$(FLAT_DEV_ODB) NETLIST=$(FLAT_TOP_NETLIST) SPEF=$(FLAT_TOP_SPEF) \
  LIBERTY="$(KIT_LIB)/fakeram_256x64.lib $(foreach partition,$(FLAT_PARTITIONS),$(subst {corner},ss,$(FLAT_VIEW_$(partition))))" \
  openroad -no_init -exit -threads 1 scripts/flat_top_netlist.tcl > $(FLAT_OUT)/mandolin_top.log 2>&1 \
  || { tail -20 $(FLAT_OUT)/mandolin_top.log; exit 1; }
endif

FLAT_RUN = python3 scripts/flat_timing.py --jobs $(FLAT_JOBS) --top-netlist $(FLAT_TOP_NETLIST) \
  --top-spef $(FLAT_TOP_SPEF) $(FLAT_DEVELOPMENT) \
  $(foreach partition,$(FLAT_PARTITIONS),--netlist $(partition)=build/$(partition)/final.v \
    --spef $(partition)=build/$(partition)/final.spef --view $(partition)=$(FLAT_VIEW_$(partition)))

.PHONY: flat-timing flat-timing-faults

# The top's final files are not prerequisites, so that a missing one fails here instead of starting its flow
flat-timing:
	$(FLAT_PREPARE)
	$(FLAT_RUN) --out $(FLAT_OUT)

# FAULTS
# Each bad input must fail one session (func at SS) for its own reason. The tightened copy of the
# constraints takes 300 ps off the core clock's period, and the garbled run appends a path without slack.
FLAT_FAULTS := $(FLAT_OUT)/faults
FLAT_FAULT = $(FLAT_RUN) --no-compare --modes func --corners ss

flat-timing-faults:
	$(FLAT_PREPARE)
	@mkdir -p $(FLAT_FAULTS)
	$(FLAT_FAULT) --out $(FLAT_FAULTS)/wrong_spef --spef mandolin_lane=build/mandolin_engine/final.spef \
	  --expect "u_lane0 has" > $(FLAT_FAULTS)/wrong_spef.log \
	  || { tail -15 $(FLAT_FAULTS)/wrong_spef.log; exit 1; }
	$(FLAT_FAULT) --out $(FLAT_FAULTS)/no_engine --netlist mandolin_engine=build/mandolin_lane/final.v \
	  --expect "link of mandolin_top failed" > $(FLAT_FAULTS)/no_engine.log \
	  || { tail -15 $(FLAT_FAULTS)/no_engine.log; exit 1; }
	$(FLAT_FAULT) --out $(FLAT_FAULTS)/no_top_spef --top-spef "" \
	  --expect "top has" > $(FLAT_FAULTS)/no_top_spef.log \
	  || { tail -15 $(FLAT_FAULTS)/no_top_spef.log; exit 1; }
	sed 's/-period 888.89/-period 588.89/' constraints/mandolin_top.func.sdc > $(FLAT_FAULTS)/tight.func.sdc
	grep -q -- "-period 588.89" $(FLAT_FAULTS)/tight.func.sdc
	$(FLAT_FAULT) --out $(FLAT_FAULTS)/tight --sdc $(FLAT_FAULTS)/tight.{mode}.sdc \
	  --expect "negative setup slack" > $(FLAT_FAULTS)/tight.log \
	  || { tail -15 $(FLAT_FAULTS)/tight.log; exit 1; }
	printf 'source scripts/flat_timing.tcl\nset report [open $$out/setup.rpt a]\nputs $$report "Startpoint: garbled"\nclose $$report\n' \
	  > $(FLAT_FAULTS)/garbled.tcl
	$(FLAT_FAULT) --out $(FLAT_FAULTS)/garbled --script $(FLAT_FAULTS)/garbled.tcl \
	  --expect "unparsed output" > $(FLAT_FAULTS)/garbled.log \
	  || { tail -15 $(FLAT_FAULTS)/garbled.log; exit 1; }
	@grep -h "EXPECTED FAILURE" $(FLAT_FAULTS)/*.log

.DEFAULT_GOAL := $(flat_default_goal)
