# ECO REVISIONS

.SECONDEXPANSION:

# The including Makefile keeps its own default goal
eco_default_goal := $(.DEFAULT_GOAL)

# An ECO named NAME works in build/eco/NAME and writes its database, GDS and views to ECO_OUT_NAME, laid out
# as the build folder of a level
ECO_THREADS ?= 4
# A routing round on the whole top took over two hours at four threads
ECO_THREADS_top_fullscale ?= 8
eco_threads = $(or $(ECO_THREADS_$(1)),$(ECO_THREADS))
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO_TIMEOUT ?= 300

# LANE ROUNDING
ECO_LEVEL_lane_rounding := mandolin_lane
ECO_CHECK_LEVEL_lane_rounding := lane
ECO_BASE_lane_rounding ?= build/mandolin_lane
ECO_OUT_lane_rounding := build/mandolin_lane_eco
ECO_PATCH_lane_rounding := eco/lane_rounding/rounding.patch
ECO_COPY_lane_rounding := rtl model tests tb doc/specification.rst doc/interface.rst
ECO_RTL_lane_rounding := rtl/common/mandolin_pkg.sv $(filter-out %/mandolin_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/lane/*.sv)
ECO_HOLD_lane_rounding := scan_en=0 test_mode=0
ECO_IGNORE_lane_rounding := scan_out*
ECO_MACROS_lane_rounding := fakeregfile_128x64
ECO_DESIGN_lane_rounding := eco/lane_rounding/mandolin_lane.json
ECO_MUTATED_lane_rounding := rtl/lane/lane_round.sv
ECO_MUTANTS_lane_rounding := eco/lane_rounding/mutants.txt
ECO_SIGNOFF_lane_rounding := signoff/mandolin_lane_eco.toml

# TOP FULL-SCALE FLAG
# The ECO revision's top stands on the ECO lanes and the base engine, so the lane's patch goes first and the
# top is timed, routed and merged with the ECO lane's views. A trial on another base names its own folders.
ECO_LEVEL_top_fullscale := mandolin_top
ECO_CHECK_LEVEL_top_fullscale := top
ECO_BASE_top_fullscale ?= build/mandolin_top
ECO_OUT_top_fullscale := build/mandolin_top_eco
ECO_PATCH_top_fullscale := eco/lane_rounding/rounding.patch eco/top_fullscale/top_fullscale.patch
ECO_COPY_top_fullscale := rtl model tests tb doc
ECO_RTL_top_fullscale = $(RTL_mandolin_top)
ECO_HOLD_top_fullscale := scan_en=0 test_mode=0
ECO_IGNORE_top_fullscale := scan_out*
ECO_MACROS_top_fullscale := fakeram_256x64
ECO_REGISTERS_top_fullscale := u_merge.frame_full*
# The router's check, run on top 6's database, reported 75,705 shorts in the ECO's box (an M3 wire over the M2
# rails, for one), which sign-off's routing check does not find, so the top's rounds once followed the router's
# own markers alone. The check now subtracts the markers that it finds on the base database, and the router's
# markers alone let through a short on top 8 (a via of the rerouted scan enable net3306 on the held wire of
# u_merge.push_data[54], found by sign-off's LVS), so the top runs the check too. Its rounds with held wiring
# then did not converge (19, 12 and 15 corner spacing markers on M2 and M3 against held wires, in the crowded
# column of the output ports), so the top routes each round on the whole database (eco/eco_route_full.tcl).
ECO_ROUTE_FULL_top_fullscale := 1
# Both routes on top 9 failed in that column: the stage had placed 44 of the 53 new cells at x 0 to 5 um, among
# the output ports' buffers and wires, and 270 of the 287 markers of the route on the whole database lay at x 1
# to 4 um. New cells start 6 um or more from every port pin before they are legalized.
ECO_PORT_KEEPOUT_top_fullscale := 6
# The flag's register goes ahead of this flop in its scan chain, the place that the stage chose on top 10 and
# that the configuration's [frozen] list allows
ECO_SCAN_BEFORE_top_fullscale := u_merge.g_lane[0].u_lane.read_beat[1]
ECO_DESIGN_top_fullscale := build/eco/top_fullscale/design.json
ECO_SIGNOFF_top_fullscale := signoff/mandolin_top_eco.toml
ECO_PARTITION_DIR_mandolin_lane ?= $(ECO_OUT_lane_rounding)
ECO_PARTITION_DIR_mandolin_engine ?= build/mandolin_engine
ECO_BASE_PARTITION_DIR_mandolin_lane ?= build/mandolin_lane
ECO_BASE_PARTITION_DIR_mandolin_engine ?= build/mandolin_engine
ECO_PARTITIONS_top_fullscale := mandolin_lane mandolin_engine

eco_partition_files = $(foreach partition,$(ECO_PARTITIONS_$(1)),$(ECO_PARTITION_DIR_$(partition))/handoff/$(partition)$(2))
ECO_PARTITION_LEFS_top_fullscale = $(call eco_partition_files,top_fullscale,.lef)
ECO_PARTITION_GDS_top_fullscale = $(call eco_partition_files,top_fullscale,.gds)
ECO_PARTITION_VIEWS_top_fullscale = $(foreach suffix,.lef .gds _ss.lib _tt.lib _ff.lib,$(call eco_partition_files,top_fullscale,$(suffix)))
ECO_LIBS_top_fullscale = $(call eco_partition_files,top_fullscale,_ss.lib)
ECO_PARTITION_DIRS_top_fullscale = $(foreach partition,$(ECO_PARTITIONS_top_fullscale),$(partition)=$(ECO_PARTITION_DIR_$(partition)))
# Scan shift reads each partition's own database, the revision's for the ECO and the base's for the base
ECO_SCAN_PARTITIONS_top_fullscale = $(foreach partition,$(ECO_PARTITIONS_top_fullscale),$(partition)=$(ECO_PARTITION_DIR_$(partition))/final.odb)
ECO_SCAN_BASE_PARTITIONS_top_fullscale = $(foreach partition,$(ECO_PARTITIONS_top_fullscale),$(partition)=$(ECO_BASE_PARTITION_DIR_$(partition))/final.odb)

# The base flow's pattern rules would take these for a level of their own
ECOS := lane_rounding top_fullscale
$(foreach eco,$(ECOS),$(eval $(addprefix $(ECO_OUT_$(eco))/,final.odb final.def final.v final.spef): build/eco/$(eco)/stage.done ;))
$(foreach eco,$(ECOS),$(eval $(ECO_OUT_$(eco))/final.gds: build/eco/$(eco)/gds.done ;))
$(foreach eco,$(ECOS),$(eval $(ECO_OUT_$(eco))/handoff/views.done: build/eco/$(eco)/views.done ;))
$(addprefix $(ECO_OUT_lane_rounding)/handoff/mandolin_lane,.lef .gds _ss.lib _tt.lib _ff.lib): build/eco/lane_rounding/views.done ;

.PHONY: $(addprefix eco-,$(ECOS)) $(foreach eco,$(ECOS),eco-$(eco)-checks eco-$(eco)-scan eco-$(eco)-four-state)
.PHONY: $(foreach eco,$(ECOS),eco-$(eco)-signoff) eco-lane_rounding-cases eco-lane_rounding-mutants
.PHONY: eco-lane_rounding-mutants-fault eco-top_fullscale-flat-timing eco-layer-check-fault

$(addprefix eco-,$(ECOS)): eco-%: build/eco/%/views.done
eco-lane_rounding-checks: eco-lane_rounding-cases eco-lane_rounding-mutants eco-lane_rounding-scan \
  eco-lane_rounding-four-state eco-layer-check-fault
eco-top_fullscale-checks: eco-top-fullscale-model eco-top_fullscale-scan eco-top_fullscale-four-state \
  eco-top_fullscale-flat-timing

# PATCHED COPY
# The frozen tree is never patched in place, so that make still rebuilds the base databases from it
eco_inputs = $(shell find $(ECO_COPY_$(1)) -type f -not -path '*__pycache__*' 2>/dev/null)

build/eco/%/src/patched: $$(ECO_PATCH_$$*) $$(call eco_inputs,$$*)
	rm -rf build/eco/$*/src
	mkdir -p build/eco/$*/src
	cp -r --parents $(ECO_COPY_$*) build/eco/$*/src/
	find build/eco/$*/src -name __pycache__ -prune -exec rm -rf {} +
	rm -f build/eco/$*/patch.log
	for patch in $(ECO_PATCH_$*); do \
	  echo "applying $$patch" >> build/eco/$*/patch.log; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d build/eco/$*/src < $$patch \
	    >> build/eco/$*/patch.log 2>&1 || { cat build/eco/$*/patch.log; exit 1; }; \
	done
	touch $@

# The patched vectors must be exactly what the patched model and generators write
eco-lane_rounding-cases: build/eco/lane_rounding/src/patched
	rm -rf build/eco/lane_rounding/cases_check
	mkdir -p build/eco/lane_rounding/cases_check/tests/cases
	cp -r build/eco/lane_rounding/src/model build/eco/lane_rounding/cases_check/
	cp build/eco/lane_rounding/src/tests/*.py build/eco/lane_rounding/cases_check/tests/
	cd build/eco/lane_rounding/cases_check && python3 tests/gen_cases.py --out tests/cases > /dev/null
	cd build/eco/lane_rounding/cases_check && python3 tests/gen_reset_cases.py > /dev/null
	diff -r -q build/eco/lane_rounding/cases_check/tests/cases build/eco/lane_rounding/src/tests/cases
	cd build/eco/lane_rounding/src && python3 tests/test_model.py > ../test_model.log; status=$$?; \
	  tail -1 ../test_model.log; grep "^FAIL" ../test_model.log; exit $$status

# RESYNTHESIS
# The copy is made again whenever a file of it is newer, a bench or a note too, so the resynthesis, and the
# stage after it, is redone only when the content of the patched RTL or of the synthesis settings changes.
build/eco/%/1_synth.sha: build/eco/%/src/patched flow/synth.tcl flow/levels/$$(ECO_LEVEL_$$*).tcl FORCE
	@{ cd build/eco/$*/src && sha256sum $(ECO_RTL_$*); } > $@.new
	@sha256sum flow/synth.tcl flow/levels/$(ECO_LEVEL_$*).tcl >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The same script and settings as the frozen level, on the patched copy's RTL
build/eco/%/synth.v: build/eco/%/1_synth.sha $$(KIT_FILES)
	LEVEL=$(ECO_LEVEL_$*) OUT=build/eco/$* RTL="$(addprefix build/eco/$*/src/,$(ECO_RTL_$*))" \
	  yosys -c flow/synth.tcl > build/eco/$*/1_synth.log 2>&1 || { tail -20 build/eco/$*/1_synth.log; exit 1; }
	grep -A3 "Chip area" build/eco/$*/synth_stat.txt | head -2

# NETLIST PATCH
# Registers keep their names through the flow, while gates and nets are renamed by every synthesis, so the
# changed logic is found by simulation of both netlists and rebuilt from the nets that the base already has.
# A register that only the changed RTL has is added under its own name.
build/eco/%/patch.tcl: build/eco/%/synth.v $$(ECO_BASE_$$*)/final.odb eco/netlist_patch.py $$(KIT_FILES) \
  $$(ECO_LIBS_$$*)
	python3 eco/netlist_patch.py --base $(ECO_BASE_$*)/final.v --new build/eco/$*/synth.v \
	  --liberty '$(KIT_LIB)/asap7sc7p5t_*_SS_*.lib' $(foreach macro,$(ECO_MACROS_$*),$(KIT_LIB)/$(macro).lib) \
	  $(ECO_LIBS_$*) --hold $(ECO_HOLD_$*) --ignore '$(ECO_IGNORE_$*)' \
	  $(if $(ECO_REGISTERS_$*),--new-registers '$(ECO_REGISTERS_$*)') --tag $* \
	  --out $@ --report build/eco/$*/patch.txt > build/eco/$*/patch_derive.log 2>&1 \
	  || { tail -20 build/eco/$*/patch_derive.log; exit 1; }
	grep -E "^(observed|new register|redrive|new cells|check)" build/eco/$*/patch.txt

# ECO STAGE
# Placement and clock tree stay as they are. New cells go into free sites beside the logic they join, and a new
# register onto the nearest clock leaf and into a chain. The nets they touch are routed again, with any held
# net that the router's check then finds too close to them.
eco_lefs = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(ECO_MACROS_$(1)),$(ECO_PLATFORM)/lef/$(macro).lef) $(abspath $(ECO_PARTITION_LEFS_$(1)))
eco_session = LEVEL=$(ECO_LEVEL_$(1)) OUT=$(ECO_OUT_$(1)) PARTITION_DIRS="$(ECO_PARTITION_DIRS_$(1))"

build/eco/%/stage.done: build/eco/%/patch.tcl $$(ECO_BASE_$$*)/final.odb eco/eco_stage.tcl eco/eco_route.tcl \
  eco/eco_route_round.tcl eco/eco_route_full.tcl flow/eco_droute.tcl eco/eco_check.tcl eco/layer_check.tcl \
  eco/partition_views.tcl $$(ECO_PARTITION_VIEWS_$$*) \
  flow/corners.tcl flow/timing_setup.tcl constraints/$$(ECO_LEVEL_$$*).func.sdc flow/levels/$$(ECO_LEVEL_$$*).tcl
	@mkdir -p $(ECO_OUT_$*)
	$(call eco_session,$*) BASE_ODB=$(ECO_BASE_$*)/final.odb PATCH=build/eco/$*/patch.tcl \
	  PORT_KEEPOUT=$(or $(ECO_PORT_KEEPOUT_$*),0) SCAN_BEFORE='$(ECO_SCAN_BEFORE_$*)' \
	  openroad -no_init -threads $(call eco_threads,$*) -exit eco/eco_stage.tcl > $(ECO_OUT_$*)/eco_stage.log 2>&1 \
	  || { tail -20 $(ECO_OUT_$*)/eco_stage.log; exit 1; }
	$(call eco_session,$*) BASE_ODB=$(ECO_BASE_$*)/final.odb LEFS="$(call eco_lefs,$*)" THREADS=$(call eco_threads,$*) \
	  ROUTE_CHECK=$(if $(filter 0,$(ECO_ROUTE_CHECK_$*)),0,1) ROUTE_FULL=$(if $(ECO_ROUTE_FULL_$*),1,0) \
	  openroad -no_init -threads $(call eco_threads,$*) -exit eco/eco_route.tcl > $(ECO_OUT_$*)/eco_route.log 2>&1 \
	  || { tail -20 $(ECO_OUT_$*)/eco_route.log; exit 1; }
	! grep -E 'WARNING STA-[0-9]+\].*not found' $(ECO_OUT_$*)/eco_stage.log $(ECO_OUT_$*)/eco_route.log \
	  | grep -v 'STA-1111'
	test ! -s $(ECO_OUT_$*)/eco_route_drc.rpt
	LEVEL=$(ECO_LEVEL_$*) ODB=$(ECO_OUT_$*)/final.odb openroad -no_init -threads 1 -exit eco/layer_check.tcl \
	  > $(ECO_OUT_$*)/eco_layers.log 2>&1 || { tail -20 $(ECO_OUT_$*)/eco_layers.log; exit 1; }
	grep -hE "^eco:|^corner|^PASS" $(ECO_OUT_$*)/eco_stage.log $(ECO_OUT_$*)/eco_route.log $(ECO_OUT_$*)/eco_layers.log
	touch $@

# The layer check must fail on a copy of the ECO lane's database with one wire segment on M7
eco-layer-check-fault: build/eco/lane_rounding/stage.done eco/layer_check.tcl
	LEVEL=mandolin_lane ODB=$(ECO_OUT_lane_rounding)/final.odb FAULT_NET=band_data[0] \
	  openroad -no_init -threads 1 -exit eco/layer_check.tcl > $(ECO_OUT_lane_rounding)/eco_layers_fault.log 2>&1; \
	status=$$?; tail -3 $(ECO_OUT_lane_rounding)/eco_layers_fault.log; \
	test $$status -eq 1 && grep -q "^FAIL layer check" $(ECO_OUT_lane_rounding)/eco_layers_fault.log \
	  || { echo "FAULT NOT FOUND: the layer check ended with $$status"; exit 1; }
	@echo "layer check fault found"

# GDS
# KLayout finds the LEFs named in its technology file relative to the DEF, so the file is written beside it
build/eco/%/gds.done: build/eco/%/stage.done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_OUT_$*)/klayout.lyt --reference-dir $(ECO_OUT_$*) --lef-files $(call eco_lefs,$*)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(ECO_LEVEL_$*) -rd in_def=$(ECO_OUT_$*)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_PARTITION_GDS_$*)" \
	  -rd seal_file="" -rd out_file=$(ECO_OUT_$*)/final.gds -rd tech_file=$(ECO_OUT_$*)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT_$*)/6_gds.log 2>&1 || { tail -20 $(ECO_OUT_$*)/6_gds.log; exit 1; }
	! grep -iE "error|warn.*(via|not found)|joining path" $(ECO_OUT_$*)/6_gds.log
	touch $@

# HAND-OFF VIEWS
# One session a corner, as for the base level, with the level's own names so that the ECO revision's top can
# take the views in place of the base ones. The copies keep their dates, since the top's sign-off accepts a
# partition's GDS only if that partition's own run judged it.
build/eco/%/views.done: build/eco/%/gds.done flow/views.tcl eco/eco_views.tcl eco/partition_views.tcl \
  constraints/$$(ECO_LEVEL_$$*).func.sdc constraints/$$(ECO_LEVEL_$$*).shift.sdc
	@mkdir -p $(ECO_OUT_$*)/handoff
	for corner in ss tt ff; do \
	  $(call eco_session,$*) ODB=$(ECO_OUT_$*)/final.odb SPEF=$(ECO_OUT_$*)/final.spef CORNER=$$corner \
	    OUT=$(ECO_OUT_$*)/handoff openroad -no_init -threads $(call eco_threads,$*) -exit eco/eco_views.tcl \
	    > $(ECO_OUT_$*)/handoff/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_OUT_$*)/handoff/views_$$corner.log; exit 1; }; \
	done
	cp -p $(ECO_OUT_$*)/final.gds $(ECO_OUT_$*)/handoff/$(ECO_LEVEL_$*).gds
	cp -p $(ECO_OUT_$*)/final.v $(ECO_OUT_$*)/handoff/$(ECO_LEVEL_$*).v
	cp -p $(ECO_OUT_$*)/final.spef $(ECO_OUT_$*)/handoff/$(ECO_LEVEL_$*).spef
	cp -p constraints/$(ECO_LEVEL_$*).func.sdc constraints/$(ECO_LEVEL_$*).shift.sdc $(ECO_OUT_$*)/handoff/
	touch $(ECO_OUT_$*)/handoff/views.done
	touch $@

# MUTANTS OF THE CHANGED LOGIC
# Each mutant of the patched file must fail one run of the patched bench
eco_mutants = python3 eco/mutants.py --design $(ECO_DESIGN_$(1)) --file build/eco/$(1)/src/$(ECO_MUTATED_$(1)) \
  --models $(foreach macro,$(ECO_MACROS_$(1)),models/$(macro).v) tb/models/ICGx1_ASAP7_75t_R.v

eco-lane_rounding-mutants: build/eco/lane_rounding/src/patched
	@$(call eco_mutants,lane_rounding) --mutants $(ECO_MUTANTS_lane_rounding) --out build/eco/lane_rounding/mutants

# A mutant that swaps the operands of an OR changes nothing, so it survives and the run must end in 1
eco-lane_rounding-mutants-fault: build/eco/lane_rounding/src/patched
	@mkdir -p build/eco/lane_rounding
	@echo "operands_swapped | (sticky || trunc[0]) | (trunc[0] || sticky)" > build/eco/lane_rounding/mutants_fault.txt
	@$(call eco_mutants,lane_rounding) --mutants build/eco/lane_rounding/mutants_fault.txt \
	  --out build/eco/lane_rounding/mutants_fault; \
	  status=$$?; test $$status -eq 1 || { echo "FAULT NOT FOUND: the run ended with $$status"; exit 1; }
	@echo "mutants fault found: an equivalent mutant survives"

# SCAN SHIFT
# Every chain of the ECO netlist is shifted through, and must equal the base level's chain in clock, and in
# length and polarity once the stage's added flops are counted in (eco_scan.txt). A flop added to a chain
# makes it one longer and, since a scan flop gives only QN, turns its polarity.
build/eco/%/checks/cells.v: $$(KIT_FILES)
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "read_liberty -ignore_miss_func \
	  $(foreach lib,$(filter $(KIT_LIB)/asap7sc7p5t_%,$(KIT_FILES)),$(if $(findstring _SS_,$(lib)),$(lib))); \
	  write_verilog -noattr $@"

# $(1) ECO, $(2) run, $(3) level database, $(4) partitions as LEVEL=DATABASE, $(5) options of the simulation,
# $(6) set where a miss (exit 1) only reports, as on the base, whose chains give the expectation
eco_scan = rm -rf build/eco/$(1)/checks/scan_$(2) build/eco/$(1)/checks/$(2); \
  mkdir -p build/eco/$(1)/checks/$(2); \
  for pair in $(ECO_LEVEL_$(1))=$(3) $(4); do \
    level=$${pair%%=*}; \
    database=$${pair\#*=}; \
    test -f $$database || { echo "SCAN SHIFT FAIL: no database $$database"; exit 2; }; \
    ODB=$$database NETLIST=build/eco/$(1)/checks/$(2)/$$level.v timeout $(ECO_TIMEOUT) \
      openroad -no_init -exit -threads 1 scripts/scan_shift.tcl > build/eco/$(1)/checks/$(2)/$$level.log 2>&1 \
      || { tail -5 build/eco/$(1)/checks/$(2)/$$level.log; echo "SCAN SHIFT FAIL: no netlist from $$database"; exit 2; }; \
  done; \
  python3 scripts/scan_shift.py --level $(ECO_LEVEL_$(1)) --netlist build/eco/$(1)/checks/$(2)/$(ECO_LEVEL_$(1)).v \
    $(foreach pair,$(4),--partition $(firstword $(subst =, ,$(pair)))=build/eco/$(1)/checks/$(2)/$(firstword $(subst =, ,$(pair))).v) \
    --cells build/eco/$(1)/checks/cells.v --timeout $(ECO_TIMEOUT) --out build/eco/$(1)/checks/scan_$(2) $(5) \
    > build/eco/$(1)/checks/scan_$(2).txt; \
  status=$$?; cat build/eco/$(1)/checks/scan_$(2).txt; \
  test $$status -eq 0 $(if $(6),-o $$status -eq 1) || exit $$status

$(foreach eco,$(ECOS),eco-$(eco)-scan): eco-%-scan: build/eco/%/checks/cells.v build/eco/%/stage.done
	@$(call eco_scan,$*,base,$(ECO_BASE_$*)/final.odb,$(ECO_SCAN_BASE_PARTITIONS_$*),,report)
	@test -f $(ECO_OUT_$*)/eco_scan.txt || { echo "SCAN SHIFT FAIL: no $(ECO_OUT_$*)/eco_scan.txt"; exit 2; }
	@awk 'FILENAME == ARGV[1] { added[$$2]++; next } \
	  $$2 in added { $$5 += added[$$2]; $$7 = ($$7 + added[$$2]) % 2 } { print }' \
	  $(ECO_OUT_$*)/eco_scan.txt build/eco/$*/checks/scan_base/chains.txt > build/eco/$*/checks/expected_chains.txt
	@sed 's/^/expected: /' $(ECO_OUT_$*)/eco_scan.txt
	@$(call eco_scan,$*,eco,$(ECO_OUT_$*)/final.odb,$(ECO_SCAN_PARTITIONS_$*),\
	  --expect build/eco/$*/checks/expected_chains.txt)

# FOUR-STATE SIMULATION
# The patched copy's RTL and bench, as the base check runs them on the frozen tree
eco-lane_rounding-four-state: build/eco/lane_rounding/checks/cells.v build/eco/lane_rounding/src/patched
eco-top_fullscale-four-state: build/eco/top_fullscale/checks/cells.v build/eco/top_fullscale/src/patched
$(foreach eco,$(ECOS),eco-$(eco)-four-state): eco-%-four-state: $$(KIT_FILES)
	@python3 scripts/four_state.py --level $(ECO_LEVEL_$*) \
	  --bench build/eco/$*/src/tb/checks/four_state_$(ECO_CHECK_LEVEL_$*)_tb.sv \
	  --rtl $(addprefix build/eco/$*/src/,$(ECO_RTL_$*)) --cells build/eco/$*/checks/cells.v \
	  --timeout $(ECO_TIMEOUT) --out build/eco/$*/checks/four_state > build/eco/$*/checks/four_state.txt; \
	  status=$$?; cat build/eco/$*/checks/four_state.txt; exit $$status

# FLAT TIMING
# The ECO top with the ECO lanes' and the base engine's netlists and parasitics, compared with the top timed
# on their views as in the base revision's run
eco-top_fullscale-flat-timing: build/eco/top_fullscale/stage.done
	python3 scripts/flat_timing.py --jobs 2 --top-netlist $(ECO_OUT_top_fullscale)/final.v \
	  --top-spef $(ECO_OUT_top_fullscale)/final.spef \
	  $(foreach partition,$(ECO_PARTITIONS_top_fullscale),--netlist $(partition)=$(ECO_PARTITION_DIR_$(partition))/final.v \
	    --spef $(partition)=$(ECO_PARTITION_DIR_$(partition))/final.spef \
	    --view $(partition)=$(ECO_PARTITION_DIR_$(partition))/handoff/$(partition)_{corner}.lib) \
	  --out build/eco/top_fullscale/flat_timing

# SIGN-OFF
# The top's bench reads the vectors that the patched model writes and the copy's design description
ECO_SIGNOFF_INPUTS := build/eco/top_fullscale/model.done build/eco/top_fullscale/design.json
ECO_SIGNOFF_OUT ?=
ECO_SIGNOFF_DEFINES ?=
eco-top_fullscale-signoff: $(ECO_SIGNOFF_INPUTS)
$(foreach eco,$(ECOS),eco-$(eco)-signoff): eco-%-signoff: build/eco/%/views.done
	signoff run $(ECO_SIGNOFF_$*) $(ECO_SIGNOFF_DEFINES) $(if $(ECO_SIGNOFF_OUT),--out $(ECO_SIGNOFF_OUT))

.DEFAULT_GOAL := $(eco_default_goal)
