FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
KIT_LIB := build/kit/lib
export FLOW_HOME KIT_LIB

-include tests/cases.mk
-include checks.mk
-include flat.mk
-include eco/eco.mk
-include eco/top_fullscale/top_fullscale.mk
-include scripts/pin_tables.mk

.PHONY: all handoff handoff-base handoff-eco signoff power-sources ci ci-flow check-floorplan-lane FORCE
.SECONDEXPANSION:
.DELETE_ON_ERROR:

all: lane-place engine-place top-place

# Routed levels and their views for integration, in one folder for each revision and level
handoff: handoff-base handoff-eco

ci:
	bash scripts/ci.sh

# SOURCES BY LEVEL
COMMON_RTL := rtl/common/mandolin_pkg.sv $(filter-out %/mandolin_pkg.sv,$(wildcard rtl/common/*.sv))
RTL_mandolin_lane := $(COMMON_RTL) $(wildcard rtl/lane/*.sv)
RTL_mandolin_engine := $(COMMON_RTL) $(wildcard rtl/engine/*.sv)
RTL_mandolin_top := $(COMMON_RTL) $(wildcard rtl/lane/*.sv rtl/engine/*.sv rtl/top/*.sv)

# The top floorplan needs the routed partitions' abstracts and timing views
PARTITIONS := mandolin_lane mandolin_engine
PARTITION_VIEWS_mandolin_top := $(foreach partition,$(PARTITIONS),$(addprefix build/$(partition)/handoff/$(partition),.lef _ss.lib _tt.lib _ff.lib))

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

# Runs repeat exactly only at a fixed thread count, so each level keeps the count of its recorded runs
THREADS_mandolin_lane ?= 5
THREADS_mandolin_engine ?= 5
THREADS_mandolin_top ?= 12
OPENROAD = LEVEL=$* OUT=build/$* openroad -no_init -threads $(or $(THREADS_$*),$(THREADS)) -exit
# OpenSTA only warns when a name in the constraints matches nothing, so the flow treats that warning as an error.
# STA-1111 is left out, because it only notes an arc that the fast and slow Liberty files do not share.
UNMATCHED = ! grep -E 'WARNING STA-[0-9]+\].*not found' build/$*/$(1).log | grep -v 'STA-1111'

# SYNTHESIS
build/%/1_synth.sha: flow/synth.tcl $$(RTL_$$*) flow/levels/%.tcl FORCE
	$(call stamp,FLOORPLAN)

build/%/synth.v: build/%/1_synth.sha $(KIT_FILES)
	LEVEL=$* OUT=build/$* RTL="$(RTL_$*)" yosys -c flow/synth.tcl > build/$*/1_synth.log 2>&1 \
	  || { tail -20 build/$*/1_synth.log; exit 1; }
	grep -A3 "Chip area" build/$*/synth_stat.txt | head -2

# FLOORPLAN AND POWER GRID
# A level's floorplan depends only on its own grid script
GRID_mandolin_lane := flow/grid_partition.tcl
GRID_mandolin_engine := flow/grid_partition.tcl
GRID_mandolin_top := flow/grid_top.tcl

build/%/2_floorplan.sha: build/%/synth.v flow/floorplan.tcl flow/pins.tcl flow/libraries.tcl flow/levels/%_floorplan.tcl \
  $$(GRID_$$*) $$(PARTITION_VIEWS_$$*) flow/levels/%.tcl FORCE
	$(call stamp,PLACEMENT)

build/%/2_floorplan.odb: build/%/2_floorplan.sha
	$(OPENROAD) flow/floorplan.tcl > build/$*/2_floorplan.log 2>&1 || { tail -20 build/$*/2_floorplan.log; exit 1; }

# GLOBAL PLACEMENT
# The floorplan check only has to pass before placement, so it is an order-only prerequisite and not hashed
build/%/3_place_global.sha: build/%/2_floorplan.odb flow/place_global.tcl flow/pins.tcl flow/timing_setup.tcl flow/libraries.tcl \
  constraints/%.func.sdc flow/levels/%.tcl $$(PARTITION_VIEWS_$$*) FORCE | build/%/2_floorplan.check
	$(call stamp,CLOCK TREE)

build/%/3_place_global.odb: build/%/3_place_global.sha
	$(OPENROAD) flow/place_global.tcl > build/$*/3_place_global.log 2>&1 || { tail -20 build/$*/3_place_global.log; exit 1; }
	$(call UNMATCHED,3_place_global)

# DETAILED PLACEMENT AND REPAIR
build/%/3_place_detail.sha: build/%/3_place_global.odb flow/place_detail.tcl flow/timing_setup.tcl flow/libraries.tcl \
  constraints/%.func.sdc flow/levels/%.tcl $$(PARTITION_VIEWS_$$*) FORCE
	$(call stamp,CLOCK TREE)

build/%/3_place_detail.odb: build/%/3_place_detail.sha
	$(OPENROAD) flow/place_detail.tcl > build/$*/3_place_detail.log 2>&1 || { tail -20 build/$*/3_place_detail.log; exit 1; }
	$(call UNMATCHED,3_place_detail)
	grep -E "^(wns|tns)|^Design area" build/$*/3_place_detail.log

# CLOCK TREE
build/%/4_cts.sha: build/%/3_place_detail.odb flow/cts.tcl flow/clock_taps.tcl flow/corners.tcl \
  flow/timing_setup.tcl constraints/%.func.sdc flow/levels/%.tcl $$(PARTITION_VIEWS_$$*) FORCE
	$(call stamp,ROUTING)

build/%/4_cts.odb: build/%/4_cts.sha
	$(OPENROAD) flow/cts.tcl > build/$*/4_cts.log 2>&1 || { tail -20 build/$*/4_cts.log; exit 1; }
	$(call UNMATCHED,4_cts)
	grep -E "^corner|^Design area" build/$*/4_cts.log

# GLOBAL ROUTE AND REPAIR
build/%/5_global.sha: build/%/4_cts.odb flow/route_global.tcl flow/corners.tcl flow/timing_setup.tcl \
  constraints/%.func.sdc flow/levels/%.tcl $$(PARTITION_VIEWS_$$*) FORCE
	$(call stamp,END)

build/%/5_global.odb: build/%/5_global.sha
	$(OPENROAD) flow/route_global.tcl > build/$*/5_global.log 2>&1 || { tail -20 build/$*/5_global.log; exit 1; }
	$(call UNMATCHED,5_global)
	grep -E "corner|^tns|^Design area" build/$*/5_global.log

# DETAILED ROUTE
build/%/5_route.sha: build/%/5_global.odb flow/route_detail.tcl flow/levels/%.tcl FORCE
	$(call stamp,END)

build/%/5_route.odb: build/%/5_route.sha
	$(OPENROAD) flow/route_detail.tcl > build/$*/5_route.log 2>&1 || { tail -20 build/$*/5_route.log; exit 1; }
	grep -E "^route gate|DRT-0198|number of violations" build/$*/5_route.log | tail -3

# REPAIR ON EXTRACTED PARASITICS
build/%/5_route.spef: build/%/5_route.odb flow/extract.tcl
	$(OPENROAD) flow/extract.tcl > build/$*/5_extract.log 2>&1 || { tail -20 build/$*/5_extract.log; exit 1; }

build/%/5_eco.sha: build/%/5_route.odb build/%/5_route.spef flow/route_eco.tcl flow/clock_leaves.tcl flow/eco_droute.tcl flow/slew_sizing.tcl \
  flow/corners.tcl flow/timing_setup.tcl \
  constraints/%.func.sdc flow/levels/%.tcl $$(PARTITION_VIEWS_$$*) FORCE
	$(call stamp,END)

# A level that sets eco_rounds repairs in that many sessions, each from the last one's database and parasitics
# (5_eco_1, 5_eco_2, ..., then 5_eco). An earlier round that ended after the stage's inputs last changed is
# kept, so that a stopped make resumes at the round it stopped in (a round of the top takes over an hour).
build/%/5_eco.odb: build/%/5_eco.sha
	rounds=$$(sed -n 's/^set eco_rounds \([0-9]*\).*/\1/p' flow/levels/$*.tcl); from=5_route; \
	for round in $$(seq 1 $${rounds:-1}); do \
	  to=5_eco; test $$round -lt $${rounds:-1} && to=5_eco_$$round; \
	  if test $$to != 5_eco && test build/$*/$$to.odb -nt $< && test build/$*/$$to.spef -nt build/$*/$$to.odb \
	    && grep -q '^Design area' build/$*/$$to.log \
	    && ! grep -E 'WARNING STA-[0-9]+\].*not found' build/$*/$$to.log | grep -qv 'STA-1111'; then \
	    echo "$$to kept: it ended after the stage's inputs last changed"; from=$$to; continue; \
	  fi; \
	  ECO_FROM=$$from ECO_TO=$$to $(OPENROAD) flow/route_eco.tcl > build/$*/$$to.log 2>&1 \
	    || { tail -20 build/$*/$$to.log; exit 1; }; \
	  ! grep -E 'WARNING STA-[0-9]+\].*not found' build/$*/$$to.log | grep -v 'STA-1111' || exit 1; \
	  from=$$to; \
	done
	grep -E "^routed|^corner|^eco|^tns|^Design area" build/$*/5_eco.log

# CLOCK PIN SLEW AND SCAN ENDS
# A leaf buffer with a clock pin over the limit moves to its sinks, and a register over it on an upper net of
# the tree goes to the nearest leaf buffer on that net (flow/clock_pins.tcl); a scan chain end
# whose clock arrival lies far from the mean trades places with a flop of its chain (flow/scan_ends.tcl). A
# route that meets DRT-1231 goes on in a new session, from the database that the last one wrote (exit code 3),
# at most three times. A level whose buffers moved or whose chains changed is extracted and goes through one
# more round of the repair stage (flow/clock_repair.tcl), since the move changes the branch's latency and the
# trade adds scan paths.
build/%/5_eco.spef: build/%/5_eco.odb ;

build/%/5_clock.sha: build/%/5_eco.odb build/%/5_eco.spef flow/clock_pins.tcl flow/scan_ends.tcl flow/route_eco.tcl \
  flow/clock_repair.tcl \
  flow/clock_leaves.tcl flow/eco_droute.tcl flow/slew_sizing.tcl flow/corners.tcl flow/timing_setup.tcl constraints/%.func.sdc \
  flow/levels/%.tcl $$(PARTITION_VIEWS_$$*) FORCE
	$(call stamp,END)

build/%/5_clock.odb: build/%/5_clock.sha
	rm -f build/$*/5_clock.spef build/$*/5_clock_moved.odb build/$*/5_clock_moved.spef build/$*/5_clock_retry.odb \
	  build/$*/5_clock_route_*.log
	STEP=move $(OPENROAD) flow/clock_pins.tcl > build/$*/5_clock.log 2>&1; status=$$?; \
	for retry in 1 2 3; do \
	  test $$status -eq 3 || break; \
	  STEP=route $(OPENROAD) flow/clock_pins.tcl > build/$*/5_clock_route_$$retry.log 2>&1; status=$$?; \
	done; \
	test $$status -eq 0 || { tail -20 build/$*/5_clock.log build/$*/5_clock_route_*.log; exit 1; }
	if test -f build/$*/5_clock_moved.odb; then \
	  STEP=extract $(OPENROAD) flow/clock_pins.tcl > build/$*/5_clock_extract.log 2>&1 \
	    || { tail -20 build/$*/5_clock_extract.log; exit 1; }; \
	  ECO_FROM=5_clock_moved ECO_TO=5_clock $(OPENROAD) flow/clock_repair.tcl > build/$*/5_clock_repair.log 2>&1 \
	    || { tail -20 build/$*/5_clock_repair.log; exit 1; }; \
	  ! grep -E 'WARNING STA-[0-9]+\].*not found' build/$*/5_clock_repair.log | grep -v 'STA-1111' || exit 1; \
	fi
	STEP=check $(OPENROAD) flow/clock_pins.tcl > build/$*/5_clock_check.log 2>&1 \
	  || { rm -f $@; tail -20 build/$*/5_clock_check.log; exit 1; }
	grep -hE "^clock pins|^corner|^eco" build/$*/5_clock.log build/$*/5_clock_repair.log build/$*/5_clock_check.log \
	  2>/dev/null || true

# LAST VIOLATIONS
# A level that still misses on extracted parasitics after the clock pin stage gets one more repair round, with
# a setup margin (flow/last_repair.tcl); one that meets timing keeps the clock pin stage's database.
build/%/5_clock.spef: build/%/5_clock.odb ;

build/%/5_last.sha: build/%/5_clock.odb build/%/5_clock.spef flow/last_repair.tcl flow/route_eco.tcl \
  flow/clock_leaves.tcl flow/eco_droute.tcl flow/slew_sizing.tcl flow/corners.tcl flow/timing_setup.tcl constraints/%.func.sdc \
  flow/levels/%.tcl $$(PARTITION_VIEWS_$$*) FORCE
	$(call stamp,END)

build/%/5_last.odb: build/%/5_last.sha
	rm -f build/$*/5_last.spef build/$*/5_last.log
	STEP=check $(OPENROAD) flow/last_repair.tcl > build/$*/5_last_check.log 2>&1; status=$$?; \
	if test $$status -eq 0; then \
	  cp build/$*/5_clock.odb $@ && cp build/$*/5_clock.spef build/$*/5_last.spef; \
	elif test $$status -eq 5; then \
	  ECO_FROM=5_clock ECO_TO=5_last $(OPENROAD) flow/last_repair.tcl > build/$*/5_last.log 2>&1 \
	    || { rm -f $@; tail -20 build/$*/5_last.log; exit 1; }; \
	  ! grep -E 'WARNING STA-[0-9]+\].*not found' build/$*/5_last.log | grep -v 'STA-1111' || { rm -f $@; exit 1; }; \
	else \
	  tail -20 build/$*/5_last_check.log; exit 1; \
	fi
	grep -hE "^last violations|^corner|^eco" build/$*/5_last_check.log build/$*/5_last.log 2>/dev/null || true

# FILL, DATABASE AND EXTRACTED TIMING
build/%/6_final.sha: build/%/5_last.odb flow/final.tcl flow/corners.tcl flow/timing_setup.tcl \
  constraints/%.func.sdc flow/levels/%.tcl $$(PARTITION_VIEWS_$$*) FORCE
	$(call stamp,END)

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef: build/%/6_final.sha
	$(OPENROAD) flow/final.tcl > build/$*/6_final.log 2>&1 || { tail -20 build/$*/6_final.log; exit 1; }
	grep -E "^corner|^tns|^Design area" build/$*/6_final.log

# GDS
# KLayout finds the LEFs named in its technology file relative to the DEF, so the file is written beside it.
# The kit's macros have no GDS and stay empty cells.
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS_$*),$(PLATFORM)/lef/$(macro).lef) $(abspath $(PARTITION_LEFS_$*))
MACROS_mandolin_lane := fakeregfile_128x64
MACROS_mandolin_engine := fakeram_256x64
MACROS_mandolin_top := fakeram_256x64
# A hardened partition comes in as its own abstract and GDS
PARTITION_LEFS_mandolin_top := $(foreach partition,$(PARTITIONS),build/$(partition)/handoff/$(partition).lef)
PARTITION_GDS_mandolin_top := $(foreach partition,$(PARTITIONS),build/$(partition)/handoff/$(partition).gds)

# Later rules name only final.odb of the four files that final.tcl writes together, because make remade the
# group whenever a second member was asked for (seen as a partition's final stage rerun on every top build)
build/%/final.gds: build/%/final.odb $$(PARTITION_GDS_$$*)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output build/$*/klayout.lyt --reference-dir build/$* --lef-files $(LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PARTITION_GDS_$*)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=build/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$*/6_gds.log 2>&1 || { tail -20 build/$*/6_gds.log; exit 1; }
	! grep -iE "error|warn.*(via|not found)|joining path" build/$*/6_gds.log

# HAND-OFF VIEWS
# Liberty per corner from the routed database and its extracted parasitics, one session each. The copies keep
# their dates, since the top's sign-off accepts a partition's GDS only if that partition's own run judged it.
build/%/handoff/views.done: build/%/final.odb build/%/final.gds flow/views.tcl \
  constraints/%.func.sdc constraints/%.shift.sdc $$(PARTITION_VIEWS_$$*)
	@mkdir -p build/$*/handoff
	for corner in ss tt ff; do \
	  ODB=build/$*/final.odb SPEF=build/$*/final.spef CORNER=$$corner LEVEL=$* OUT=build/$*/handoff \
	    openroad -no_init -threads $(THREADS) -exit flow/views.tcl > build/$*/handoff/views_$$corner.log 2>&1 \
	    || { tail -20 build/$*/handoff/views_$$corner.log; exit 1; }; \
	done
	cp -p build/$*/final.gds build/$*/handoff/$*.gds
	cp -p build/$*/final.v build/$*/handoff/$*.v
	cp -p build/$*/final.spef build/$*/handoff/$*.spef
	cp -p constraints/$*.func.sdc constraints/$*.shift.sdc build/$*/handoff/
	touch $@

# HAND-OFF FOLDERS
# build/handoff/REVISION/LEVEL holds the level's database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC
# per mode. The ECO revision has no engine of its own, so its engine folder holds the base engine's files.
HANDOFF_LEVELS := mandolin_lane mandolin_engine mandolin_top
HANDOFF_FROM_base_mandolin_lane := build/mandolin_lane
HANDOFF_FROM_base_mandolin_engine := build/mandolin_engine
HANDOFF_FROM_base_mandolin_top := build/mandolin_top
HANDOFF_FROM_eco_mandolin_lane := build/mandolin_lane_eco
HANDOFF_FROM_eco_mandolin_engine := build/mandolin_engine
HANDOFF_FROM_eco_mandolin_top := build/mandolin_top_eco
handoff_from = $(HANDOFF_FROM_$(subst /,_,$(1)))

handoff-base: lane-routed-picture engine-routed-picture top-routed-picture \
  $(foreach level,$(HANDOFF_LEVELS),build/handoff/base/$(level)/files.done)
handoff-eco: $(foreach level,$(HANDOFF_LEVELS),build/handoff/eco/$(level)/files.done)

build/handoff/%/files.done: $$(call handoff_from,$$*)/handoff/views.done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -p $(call handoff_from,$*)/final.odb $(@D)/$(notdir $*).odb
	cp -p $(addprefix $(call handoff_from,$*)/handoff/$(notdir $*),.gds .lef .v .spef _ss.lib _tt.lib _ff.lib \
	  .func.sdc .shift.sdc) $(@D)/
	echo "$(call handoff_from,$*)" > $(@D)/source.txt
	touch $@

# POWER FEED POINTS
# The top's bump sites are generated from its floorplan and committed under signoff/, so a change of the grid
# must show up as a difference here
build/mandolin_top/sources.toml: build/mandolin_top/2_floorplan.odb scripts/power_sources.tcl
	ODB=$< OUT=$@ openroad -no_init -exit -threads 1 scripts/power_sources.tcl > build/mandolin_top/sources.log 2>&1 \
	  || { cat build/mandolin_top/sources.log; exit 1; }

power-sources: build/mandolin_top/sources.toml
	cmp $< signoff/mandolin_top.sources.toml || { echo "signoff/mandolin_top.sources.toml is stale"; exit 1; }

# SIGN-OFF
# `make -k -j 4 signoff` builds both revisions and runs the command at every level, each run as soon as what it
# judges is built: the partitions' runs and the ECO lane's beside the top's layout stages, and the ECO top's
# layout beside the base top's run. Four jobs, so that the top's layout never waits behind three runs. A top's
# run follows its partitions' runs, whose verdicts its levels check reads. The ECO top stands on the ECO lanes
# and the base engine, so the engine's base run serves both revisions. Each log ends in the run's verdict; the
# project's own checks follow the runs, and the target fails at the end if any verdict is not SIGNOFF PASS or
# any check fails. Each run has its own core count, which with the layout stages beside it keeps the machine's
# 15 cores near full. Each run writes its figures to runs/signoff.csv (--record), because its record check
# compares a run with the last recorded one, and a build from a clean checkout is a new run: the lane of such a
# build was 2.8% off lane 8's wire length and failed it.
SIGNOFF_PARTITIONS := mandolin_lane mandolin_engine
SIGNOFF_ECO_LEVELS := mandolin_lane_eco mandolin_top_eco
SIGNOFF_LEVELS := $(SIGNOFF_PARTITIONS) mandolin_top $(SIGNOFF_ECO_LEVELS)
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS_mandolin_lane ?= 3
SIGNOFF_JOBS_mandolin_engine ?= 3
SIGNOFF_JOBS_mandolin_lane_eco ?= 3
SIGNOFF_JOBS_mandolin_top ?= 8
SIGNOFF_JOBS_mandolin_top_eco ?= 6
SIGNOFF_INPUTS_mandolin_lane := build/handoff/base/mandolin_lane/files.done runs/mandolin_lane_routed.png
SIGNOFF_INPUTS_mandolin_engine := build/handoff/base/mandolin_engine/files.done runs/mandolin_engine_routed.png
SIGNOFF_INPUTS_mandolin_top := build/handoff/base/mandolin_top/files.done runs/mandolin_top_routed.png \
  build/mandolin_top/sources.toml $(foreach level,$(SIGNOFF_PARTITIONS),build/signoff_logs/$(level).log)
SIGNOFF_INPUTS_mandolin_lane_eco := build/handoff/eco/mandolin_lane/files.done
SIGNOFF_INPUTS_mandolin_top_eco := build/handoff/eco/mandolin_top/files.done $(ECO_SIGNOFF_INPUTS) \
  build/signoff_logs/mandolin_lane_eco.log build/signoff_logs/mandolin_engine.log

# A run that fails still writes its log, whose last line the target reads
$(foreach level,$(SIGNOFF_LEVELS),build/signoff_logs/$(level).log): build/signoff_logs/%.log: $$(SIGNOFF_INPUTS_$$*) \
  signoff/%.toml
	@mkdir -p $(@D)
	signoff run -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_FLAGS) signoff/$*.toml > $@.part 2>&1 || true
	mv $@.part $@
	@echo "$*: $$(tail -n 1 $@)"

signoff: handoff-base handoff-eco $(foreach level,$(SIGNOFF_LEVELS),build/signoff_logs/$(level).log)
	cmp build/mandolin_top/sources.toml signoff/mandolin_top.sources.toml \
	  || { echo "signoff/mandolin_top.sources.toml is stale"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks flat-timing SCAN_STAGE=final > build/signoff_logs/own_checks.log 2>&1 & \
	base=$$!; \
	$(MAKE) --no-print-directory -k $(foreach eco,$(ECOS),eco-$(eco)-checks) > build/signoff_logs/eco_checks.log 2>&1 & \
	eco=$$!; \
	wait $$base || { echo "own checks of the base revision failed"; status=1; }; \
	wait $$eco || { echo "the ECOs' checks failed"; status=1; }; \
	grep -hE " (PASS|FAIL) " build/signoff_logs/own_checks.log build/signoff_logs/eco_checks.log; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: $$(tail -n 1 build/signoff_logs/$$level.log)"; \
	  tail -n 1 build/signoff_logs/$$level.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	echo "own checks: build/signoff_logs/own_checks.log and eco_checks.log"; \
	exit $$status

# A partition's views all come from its hand-off recipe
$(filter build/mandolin_lane/%,$(PARTITION_VIEWS_mandolin_top) $(PARTITION_GDS_mandolin_top)): build/mandolin_lane/handoff/views.done ;
$(filter build/mandolin_engine/%,$(PARTITION_VIEWS_mandolin_top) $(PARTITION_GDS_mandolin_top)): build/mandolin_engine/handoff/views.done ;

# OWN CHECKS
build/%/2_floorplan.check: build/%/2_floorplan.odb flow/check_floorplan.tcl
	LEVEL=$* STAGE=floorplan ODB=$< openroad -no_init -exit -threads 1 flow/check_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL)" $@.log > $@

build/%/3_place_global.check: build/%/3_place_global.odb flow/check_floorplan.tcl
	LEVEL=$* STAGE=global ODB=$< openroad -no_init -exit -threads 1 flow/check_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL)" $@.log > $@

build/%/3_place_detail.check: build/%/3_place_detail.odb flow/check_floorplan.tcl
	LEVEL=$* STAGE=placed ODB=$< openroad -no_init -exit -threads 1 flow/check_floorplan.tcl > $@.log 2>&1 \
	  || { cat $@.log; exit 1; }
	grep -E "^(PASS|FAIL)" $@.log > $@

# LAYOUT PICTURES
runs/%_placed.png: build/%/3_place_detail.odb flow/picture.tcl
	ODB=$< PNG=build/$*/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 1 flow/picture.tcl \
	  > build/$*/picture.log 2>&1 || { cat build/$*/picture.log; exit 1; }
	convert build/$*/placed.png -resize "640x640>" -colors 16 PNG8:$@

runs/%_routed.png: build/%/final.odb flow/picture.tcl
	ODB=$< PNG=build/$*/routed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 1 flow/picture.tcl \
	  > build/$*/picture_routed.log 2>&1 || { cat build/$*/picture_routed.log; exit 1; }
	convert build/$*/routed.png -resize "640x640>" -colors 16 PNG8:$@

# LEVEL TARGETS
lane-synth: build/mandolin_lane/synth.v
lane-floorplan: build/mandolin_lane/2_floorplan.odb
lane-place-global: build/mandolin_lane/3_place_global.odb
lane-place: build/mandolin_lane/3_place_detail.odb build/mandolin_lane/3_place_detail.check
lane-picture: runs/mandolin_lane_placed.png
lane-cts: build/mandolin_lane/4_cts.odb
lane-global-route: build/mandolin_lane/5_global.odb
lane-route: build/mandolin_lane/5_route.odb
lane-final: build/mandolin_lane/final.odb build/mandolin_lane/final.gds
lane-views: build/mandolin_lane/handoff/views.done
lane-routed-picture: runs/mandolin_lane_routed.png
engine-synth: build/mandolin_engine/synth.v
top-synth: build/mandolin_top/synth.v
top-floorplan: build/mandolin_top/2_floorplan.odb
top-place-global: build/mandolin_top/3_place_global.odb
top-place: build/mandolin_top/3_place_detail.odb build/mandolin_top/3_place_detail.check
top-picture: runs/mandolin_top_placed.png
engine-floorplan: build/mandolin_engine/2_floorplan.odb
engine-place-global: build/mandolin_engine/3_place_global.odb
engine-place: build/mandolin_engine/3_place_detail.odb build/mandolin_engine/3_place_detail.check
engine-picture: runs/mandolin_engine_placed.png
engine-cts: build/mandolin_engine/4_cts.odb
engine-global-route: build/mandolin_engine/5_global.odb
engine-route: build/mandolin_engine/5_route.odb
engine-final: build/mandolin_engine/final.odb build/mandolin_engine/final.gds
engine-views: build/mandolin_engine/handoff/views.done
engine-routed-picture: runs/mandolin_engine_routed.png
top-cts: build/mandolin_top/4_cts.odb
top-global-route: build/mandolin_top/5_global.odb
top-route: build/mandolin_top/5_route.odb
top-final: build/mandolin_top/final.odb build/mandolin_top/final.gds
top-views: build/mandolin_top/handoff/views.done
top-routed-picture: runs/mandolin_top_routed.png

ci-flow: build/mandolin_lane/3_place_global.odb build/mandolin_lane/3_place_global.check
check-floorplan-lane: build/mandolin_lane/3_place_global.check

.PHONY: lane-synth lane-floorplan lane-place-global lane-place lane-picture
.PHONY: lane-cts lane-global-route lane-route lane-final lane-views lane-routed-picture
.PHONY: engine-synth engine-floorplan engine-place-global engine-place engine-picture
.PHONY: engine-cts engine-global-route engine-route engine-final engine-views engine-routed-picture
.PHONY: top-synth top-floorplan top-place-global top-place top-picture
.PHONY: top-cts top-global-route top-route top-final top-views top-routed-picture

.SECONDARY:

FORCE:
