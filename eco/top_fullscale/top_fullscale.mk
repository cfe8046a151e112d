# TOP ECO: FULL-SCALE FLAG

.SECONDEXPANSION:

# The including Makefile keeps its own default goal
eco_top_default_goal := $(.DEFAULT_GOAL)

# The patched copy (the lane's patch, then the top's) and the resynthesis are eco/eco.mk's rules for top_fullscale
ECO_TOP := build/eco/top_fullscale
ECO_TOP_SOURCE := $(ECO_TOP)/src
ECO_TOP_THREADS ?= 3

.PHONY: eco-top-fullscale eco-top-fullscale-source eco-top-fullscale-model eco-top-fullscale-bench
.PHONY: eco-top-fullscale-synth

eco-top-fullscale: eco-top-fullscale-model eco-top-fullscale-bench eco-top-fullscale-synth

eco-top-fullscale-source: $(ECO_TOP_SOURCE)/patched

# VECTORS AND MODEL CHECKS
# The vectors are written again from the patched model and generators, never taken from the frozen tree
$(ECO_TOP)/model.done: $(ECO_TOP_SOURCE)/patched
	cd $(ECO_TOP_SOURCE) && rm -rf tests/cases && mkdir -p tests/cases
	cd $(ECO_TOP_SOURCE) && python3 tests/gen_cases.py --out tests/cases > ../gen_cases.log
	cd $(ECO_TOP_SOURCE) && python3 tests/gen_reset_cases.py > ../gen_reset_cases.log
	cd $(ECO_TOP_SOURCE) && python3 tests/test_model.py > ../test_model.log; status=$$?; tail -1 ../test_model.log; \
	  grep "^FAIL" ../test_model.log; exit $$status
	touch $@

eco-top-fullscale-model: $(ECO_TOP)/model.done

# TOP BENCH ON RTL
$(ECO_TOP)/design.json: design.json eco/top_fullscale/design.py
	@mkdir -p $(@D)
	python3 eco/top_fullscale/design.py --base design.json --source $(ECO_TOP_SOURCE) --out $@

# A field of the copy's design description, read in the recipe
eco_top_design = python3 -c "import json; d = json.load(open('$(ECO_TOP)/design.json')); print($(1))"

$(ECO_TOP)/bench/top_tb: $(ECO_TOP_SOURCE)/patched $(ECO_TOP)/design.json tb/models/ICGx1_ASAP7_75t_R.v
	rm -rf $(ECO_TOP)/bench
	mkdir -p $(ECO_TOP)/bench
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(ECO_TOP_THREADS) \
	  --top-module $$($(call eco_top_design,d['bench']['top'])) -Mdir $(ECO_TOP)/bench/obj -o ../top_tb \
	  tb/models/ICGx1_ASAP7_75t_R.v models/fakeram_256x64.v models/fakeregfile_128x64.v \
	  $$($(call eco_top_design,' '.join(d['files'] + d['bench']['files']))) \
	  > $(ECO_TOP)/bench/verilator.log 2>&1 || { tail -20 $(ECO_TOP)/bench/verilator.log; exit 1; }

# A run passes on BENCH PASS without BENCH FAIL. The first clock's period goes last, as sign-off gives it.
eco-top-fullscale-bench: $(ECO_TOP)/bench/top_tb $(ECO_TOP)/model.done
	@$(call eco_top_design,'\n'.join(d['bench']['plusargs'])) > $(ECO_TOP)/bench/runs.txt
	@period=$$($(call eco_top_design,d['clocks'][0]['period_ns'])); \
	status=0; number=0; \
	while read -r run; do \
	  number=$$((number + 1)); \
	  log=$(ECO_TOP)/bench/run_$$number.log; \
	  timeout 300 $(ECO_TOP)/bench/top_tb $$run +period_ns=$$period > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run (exit $$code)"; grep -m1 "BENCH FAIL" $$log; status=1; \
	  fi; \
	done < $(ECO_TOP)/bench/runs.txt; \
	exit $$status

eco-top-fullscale-synth: $(ECO_TOP)/synth.v

.DEFAULT_GOAL := $(eco_top_default_goal)
