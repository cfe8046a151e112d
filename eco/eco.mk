# ECO REVISIONS

.SECONDEXPANSION:

# The including Makefile keeps its own default goal
eco_default_goal := $(.DEFAULT_GOAL)

# An ECO named NAME works in build/eco/NAME and writes its database, GDS and views to ECO_OUT_NAME, laid out
# as the build folder of a level
ECO_THREADS ?= 4
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7

# LANE ROUNDING
ECO_LEVEL_lane_rounding := mandolin_lane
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
# The rounding ECO adds no register, so its chains must shift exactly as the base's do
ECO_SCAN_EXPECT_lane_rounding := base

# The base flow's pattern rules would take these for a level of their own
$(addprefix $(ECO_OUT_lane_rounding)/,final.odb final.def final.v final.spef): build/eco/lane_rounding/stage.done ;
$(ECO_OUT_lane_rounding)/final.gds: build/eco/lane_rounding/gds.done ;
$(ECO_OUT_lane_rounding)/handoff/views.done: build/eco/lane_rounding/views.done ;

ECOS := lane_rounding

.PHONY: $(addprefix eco-,$(ECOS)) $(foreach eco,$(ECOS),eco-$(eco)-checks eco-$(eco)-cases eco-$(eco)-mutants)
.PHONY: $(foreach eco,$(ECOS),eco-$(eco)-mutants-fault eco-$(eco)-scan eco-$(eco)-signoff)

$(addprefix eco-,$(ECOS)): eco-%: build/eco/%/views.done
$(foreach eco,$(ECOS),eco-$(eco)-checks): eco-%-checks: eco-%-cases eco-%-mutants eco-%-scan

# PATCHED COPY
# The frozen tree is never patched in place, so that make still rebuilds the base databases from it
eco_inputs = $(shell find $(ECO_COPY_$(1)) -type f -not -path '*__pycache__*' 2>/dev/null)

build/eco/%/src/patched: $$(ECO_PATCH_$$*) $$(call eco_inputs,$$*)
	rm -rf build/eco/$*/src
	mkdir -p build/eco/$*/src
	cp -r --parents $(ECO_COPY_$*) build/eco/$*/src/
	find build/eco/$*/src -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 --batch --forward --no-backup-if-mismatch -d build/eco/$*/src < $(ECO_PATCH_$*) \
	  > build/eco/$*/patch.log 2>&1 || { cat build/eco/$*/patch.log; exit 1; }
	touch $@

# The patched vectors must be exactly what the patched model and generators write
$(foreach eco,$(ECOS),eco-$(eco)-cases): eco-%-cases: build/eco/%/src/patched
	rm -rf build/eco/$*/cases_check
	mkdir -p build/eco/$*/cases_check/tests/cases
	cp -r build/eco/$*/src/model build/eco/$*/cases_check/
	cp build/eco/$*/src/tests/*.py build/eco/$*/cases_check/tests/
	cd build/eco/$*/cases_check && python3 tests/gen_cases.py --out tests/cases > /dev/null
	cd build/eco/$*/cases_check && python3 tests/gen_reset_cases.py > /dev/null
	diff -r -q build/eco/$*/cases_check/tests/cases build/eco/$*/src/tests/cases
	cd build/eco/$*/src && python3 tests/test_model.py > ../test_model.log; status=$$?; tail -1 ../test_model.log; \
	  grep "^FAIL" ../test_model.log; exit $$status

# RESYNTHESIS
# The same script and settings as the frozen level, on the patched copy's RTL
build/eco/%/synth.v: build/eco/%/src/patched flow/synth.tcl flow/levels/$$(ECO_LEVEL_$$*).tcl $$(KIT_FILES)
	LEVEL=$(ECO_LEVEL_$*) OUT=build/eco/$* RTL="$(addprefix build/eco/$*/src/,$(ECO_RTL_$*))" \
	  yosys -c flow/synth.tcl > build/eco/$*/1_synth.log 2>&1 || { tail -20 build/eco/$*/1_synth.log; exit 1; }
	grep -A3 "Chip area" build/eco/$*/synth_stat.txt | head -2

# NETLIST PATCH
# Registers keep their names through the flow, while gates and nets are renamed by every synthesis, so the
# changed logic is found by simulation of both netlists and rebuilt from the nets that the base already has.
build/eco/%/patch.tcl: build/eco/%/synth.v $$(ECO_BASE_$$*)/final.v eco/netlist_patch.py $$(KIT_FILES)
	python3 eco/netlist_patch.py --base $(ECO_BASE_$*)/final.v --new build/eco/$*/synth.v \
	  --liberty '$(KIT_LIB)/asap7sc7p5t_*_SS_*.lib' $(foreach macro,$(ECO_MACROS_$*),$(KIT_LIB)/$(macro).lib) \
	  $(ECO_LIBS_$*) --hold $(ECO_HOLD_$*) --ignore '$(ECO_IGNORE_$*)' --tag $* \
	  --out $@ --report build/eco/$*/patch.txt > build/eco/$*/patch_derive.log 2>&1 \
	  || { tail -20 build/eco/$*/patch_derive.log; exit 1; }
	grep -E "^(observed|redrive|new cells|check)" build/eco/$*/patch.txt

# ECO STAGE
# Placement and clock tree stay as they are. New cells go into free sites beside the logic they join. The nets
# they touch are routed again, with any held net that the router's check then finds too close to them.
eco_lefs = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(ECO_MACROS_$(1)),$(ECO_PLATFORM)/lef/$(macro).lef) $(abspath $(ECO_PARTITION_LEFS_$(1)))

build/eco/%/stage.done: build/eco/%/patch.tcl $$(ECO_BASE_$$*)/final.odb eco/eco_stage.tcl eco/eco_route.tcl \
  eco/eco_route_round.tcl eco/eco_check.tcl \
  flow/corners.tcl flow/timing_setup.tcl constraints/$$(ECO_LEVEL_$$*).func.sdc flow/levels/$$(ECO_LEVEL_$$*).tcl
	@mkdir -p $(ECO_OUT_$*)
	LEVEL=$(ECO_LEVEL_$*) OUT=$(ECO_OUT_$*) BASE_ODB=$(ECO_BASE_$*)/final.odb PATCH=build/eco/$*/patch.tcl \
	  openroad -no_init -threads $(ECO_THREADS) -exit eco/eco_stage.tcl > $(ECO_OUT_$*)/eco_stage.log 2>&1 \
	  || { tail -20 $(ECO_OUT_$*)/eco_stage.log; exit 1; }
	LEVEL=$(ECO_LEVEL_$*) OUT=$(ECO_OUT_$*) LEFS="$(call eco_lefs,$*)" THREADS=$(ECO_THREADS) \
	  openroad -no_init -threads $(ECO_THREADS) -exit eco/eco_route.tcl > $(ECO_OUT_$*)/eco_route.log 2>&1 \
	  || { tail -20 $(ECO_OUT_$*)/eco_route.log; exit 1; }
	! grep -E 'WARNING STA-[0-9]+\].*not found' $(ECO_OUT_$*)/eco_stage.log $(ECO_OUT_$*)/eco_route.log \
	  | grep -v 'STA-1111'
	test ! -s $(ECO_OUT_$*)/eco_route_drc.rpt
	grep -hE "^eco:|^corner" $(ECO_OUT_$*)/eco_stage.log $(ECO_OUT_$*)/eco_route.log
	touch $@

# GDS
# KLayout finds the LEFs named in its technology file relative to the DEF, so the file is written beside it
build/eco/%/gds.done: build/eco/%/stage.done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_OUT_$*)/klayout.lyt --reference-dir $(ECO_OUT_$*) --lef-files $(call eco_lefs,$*)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(ECO_LEVEL_$*) -rd in_def=$(ECO_OUT_$*)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(ECO_PARTITION_GDS_$*)" \
	  -rd seal_file="" -rd out_file=$(ECO_OUT_$*)/final.gds -rd tech_file=$(ECO_OUT_$*)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT_$*)/6_gds.log 2>&1 || { tail -20 $(ECO_OUT_$*)/6_gds.log; exit 1; }
	! grep -E "ERROR|WARN.*(via|VIA|not found)" $(ECO_OUT_$*)/6_gds.log
	touch $@

# HAND-OFF VIEWS
# One session a corner, as for the base level, with the level's own names so that the ECO revision's top can
# take the views in place of the base ones
build/eco/%/views.done: build/eco/%/gds.done flow/views.tcl constraints/$$(ECO_LEVEL_$$*).func.sdc \
  constraints/$$(ECO_LEVEL_$$*).shift.sdc
	@mkdir -p $(ECO_OUT_$*)/handoff
	for corner in ss tt ff; do \
	  ODB=$(ECO_OUT_$*)/final.odb SPEF=$(ECO_OUT_$*)/final.spef CORNER=$$corner LEVEL=$(ECO_LEVEL_$*) \
	    OUT=$(ECO_OUT_$*)/handoff openroad -no_init -threads $(ECO_THREADS) -exit flow/views.tcl \
	    > $(ECO_OUT_$*)/handoff/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_OUT_$*)/handoff/views_$$corner.log; exit 1; }; \
	done
	cp $(ECO_OUT_$*)/final.gds $(ECO_OUT_$*)/handoff/$(ECO_LEVEL_$*).gds
	cp $(ECO_OUT_$*)/final.v $(ECO_OUT_$*)/handoff/$(ECO_LEVEL_$*).v
	cp $(ECO_OUT_$*)/final.spef $(ECO_OUT_$*)/handoff/$(ECO_LEVEL_$*).spef
	cp constraints/$(ECO_LEVEL_$*).func.sdc constraints/$(ECO_LEVEL_$*).shift.sdc $(ECO_OUT_$*)/handoff/
	touch $(ECO_OUT_$*)/handoff/views.done
	touch $@

# MUTANTS OF THE CHANGED LOGIC
# Each mutant of the patched file must fail one run of the patched bench
eco_mutants = python3 eco/mutants.py --design $(ECO_DESIGN_$(1)) --file build/eco/$(1)/src/$(ECO_MUTATED_$(1)) \
  --models $(foreach macro,$(ECO_MACROS_$(1)),models/$(macro).v) tb/models/ICGx1_ASAP7_75t_R.v

$(foreach eco,$(ECOS),eco-$(eco)-mutants): eco-%-mutants: build/eco/%/src/patched
	@$(call eco_mutants,$*) --mutants $(ECO_MUTANTS_$*) --out build/eco/$*/mutants

# A mutant that swaps the operands of an OR changes nothing, so it survives and the run must end in 1
$(foreach eco,$(ECOS),eco-$(eco)-mutants-fault): eco-%-mutants-fault: build/eco/%/src/patched
	@mkdir -p build/eco/$*
	@echo "operands_swapped | (sticky || trunc[0]) | (trunc[0] || sticky)" > build/eco/$*/mutants_fault.txt
	@$(call eco_mutants,$*) --mutants build/eco/$*/mutants_fault.txt --out build/eco/$*/mutants_fault; \
	  status=$$?; test $$status -eq 1 || { echo "FAULT NOT FOUND: the run ended with $$status"; exit 1; }
	@echo "mutants fault found: an equivalent mutant survives"

# SCAN SHIFT
# Every chain of the ECO netlist is shifted through. Where the ECO adds no register, the chains must also
# equal the base level's in length, polarity and clock.
build/eco/%/checks/cells.v: $$(KIT_FILES)
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "read_liberty -ignore_miss_func \
	  $(foreach lib,$(filter $(KIT_LIB)/asap7sc7p5t_%,$(KIT_FILES)),$(if $(findstring _SS_,$(lib)),$(lib))); \
	  write_verilog -noattr $@"

eco_scan = ODB=$(2) NETLIST=build/eco/$(1)/checks/$(3).v timeout 300 openroad -no_init -exit -threads 1 \
    scripts/scan_shift.tcl > build/eco/$(1)/checks/$(3)_netlist.log 2>&1 \
    || { tail -5 build/eco/$(1)/checks/$(3)_netlist.log; echo "SCAN SHIFT FAIL: no netlist from $(2)"; exit 2; }; \
  python3 scripts/scan_shift.py --level $(ECO_LEVEL_$(1)) --netlist build/eco/$(1)/checks/$(3).v \
    --cells build/eco/$(1)/checks/cells.v --timeout 300 --out build/eco/$(1)/checks/scan_$(3) $(4) \
    > build/eco/$(1)/checks/scan_$(3).txt; \
  status=$$?; cat build/eco/$(1)/checks/scan_$(3).txt; test $$status -eq 0 || exit $$status

$(foreach eco,$(ECOS),eco-$(eco)-scan): eco-%-scan: build/eco/%/checks/cells.v build/eco/%/stage.done
	@$(if $(ECO_SCAN_EXPECT_$*),$(call eco_scan,$*,$(ECO_BASE_$*)/final.odb,base,))
	@$(call eco_scan,$*,$(ECO_OUT_$*)/final.odb,eco,$(if $(ECO_SCAN_EXPECT_$*),\
	  --expect build/eco/$*/checks/scan_base/chains.txt))

# SIGN-OFF
ECO_SIGNOFF_OUT ?=
$(foreach eco,$(ECOS),eco-$(eco)-signoff): eco-%-signoff: build/eco/%/views.done
	signoff run $(ECO_SIGNOFF_$*) $(if $(ECO_SIGNOFF_OUT),--out $(ECO_SIGNOFF_OUT))

.DEFAULT_GOAL := $(eco_default_goal)
