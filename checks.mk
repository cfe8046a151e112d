.SECONDEXPANSION:

# The including Makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS := build/checks
CHECK_TIMEOUT ?= 300
CHECK_LEVELS := lane engine top
CHECK_PARTITIONS_top := mandolin_lane mandolin_engine

.PHONY: scan-shift four-state own-checks scan-shift-faults four-state-faults
.PHONY: $(addprefix scan-shift-,$(CHECK_LEVELS)) $(addprefix four-state-,$(CHECK_LEVELS))

own-checks: scan-shift four-state

# CELL MODELS
# The kit's Verilog models are slow in Icarus, so both checks take each cell's function from its Liberty view.
# Clock gates have no function there and come from tb/models.
$(CHECKS)/cells.v: $$(KIT_FILES)
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "read_liberty -ignore_miss_func \
	  $(foreach lib,$(filter $(KIT_LIB)/asap7sc7p5t_%,$(KIT_FILES)),$(if $(findstring _SS_,$(lib)),$(lib))); \
	  write_verilog -noattr $@"

# SCAN SHIFT
# Chains are stitched after global placement. Once the routed database exists, SCAN_STAGE names it for every
# level, and SCAN_DB_<level> overrides a single one.
SCAN_STAGE ?= 3_place_detail
SCAN_DB_mandolin_lane ?= build/mandolin_lane/$(SCAN_STAGE).odb
SCAN_DB_mandolin_engine ?= build/mandolin_engine/$(SCAN_STAGE).odb
SCAN_DB_mandolin_top ?= build/mandolin_top/$(SCAN_STAGE).odb

scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

$(addprefix scan-shift-,$(CHECK_LEVELS)): scan-shift-%: $(CHECKS)/cells.v
	@rm -rf $(CHECKS)/scan_$*
	@mkdir -p $(CHECKS)/scan_$*
	@for pair in $(foreach level,mandolin_$* $(CHECK_PARTITIONS_$*),$(level)=$(SCAN_DB_$(level))); do \
	  level=$${pair%%=*}; \
	  database=$${pair#*=}; \
	  test -f $$database || { echo "SCAN SHIFT FAIL: no database $$database"; exit 2; }; \
	  ODB=$$database NETLIST=$(CHECKS)/scan_$*/$$level.v timeout $(CHECK_TIMEOUT) \
	    openroad -no_init -exit -threads 1 scripts/scan_shift.tcl > $(CHECKS)/scan_$*/$$level.log 2>&1 \
	    || { tail -5 $(CHECKS)/scan_$*/$$level.log; echo "SCAN SHIFT FAIL: no netlist from $$database"; exit 2; }; \
	done
	@python3 scripts/scan_shift.py --level mandolin_$* --netlist $(CHECKS)/scan_$*/mandolin_$*.v \
	  $(foreach partition,$(CHECK_PARTITIONS_$*),--partition $(partition)=$(CHECKS)/scan_$*/$(partition).v) \
	  --cells $(CHECKS)/cells.v --timeout $(CHECK_TIMEOUT) --out $(CHECKS)/scan_$* > $(CHECKS)/scan_$*.txt; \
	  status=$$?; cat $(CHECKS)/scan_$*.txt; exit $$status

# A copy of the lane netlist with one SI cut, and one with two SI swapped, must fail on the chains (exit 1)
scan-shift-faults: scan-shift-lane
	@for fault in cut swap; do \
	  python3 scripts/scan_shift.py --level mandolin_lane --netlist $(CHECKS)/scan_lane/mandolin_lane.v \
	    --cells $(CHECKS)/cells.v --expect $(CHECKS)/scan_lane/chains.txt --fault $$fault \
	    --timeout $(CHECK_TIMEOUT) --out $(CHECKS)/scan_lane_$$fault > $(CHECKS)/scan_lane_$$fault.txt; \
	  status=$$?; \
	  cat $(CHECKS)/scan_lane_$$fault.txt; \
	  test $$status -eq 1 || { echo "FAULT NOT FOUND: the $$fault run ended with $$status"; exit 1; }; \
	done
	@echo "scan shift faults found: cut, swap"

# FOUR-STATE SIMULATION
# Each fault is a reset line of a control flop that a copy of the RTL leaves out
FOUR_STATE_FAULT_lane := rtl/lane/mandolin_lane.sv:slot_full <= 1'b0;
FOUR_STATE_FAULT_engine := rtl/engine/engine_control.sv:frame_open <= 1'b0;
FOUR_STATE_FAULT_top := rtl/top/output_merge.sv:m_axis_tvalid <= 1'b0;

four_state = python3 scripts/four_state.py --level mandolin_$(1) --bench tb/checks/four_state_$(1)_tb.sv \
  --rtl $(RTL_mandolin_$(1)) --partition-rtl $(foreach partition,$(CHECK_PARTITIONS_$(1)),$(RTL_$(partition))) \
  --cells $(CHECKS)/cells.v --timeout $(CHECK_TIMEOUT)

four-state: $(addprefix four-state-,$(CHECK_LEVELS))

$(addprefix four-state-,$(CHECK_LEVELS)): four-state-%: $(CHECKS)/cells.v $$(KIT_FILES)
	@$(call four_state,$*) --out $(CHECKS)/four_state_$* > $(CHECKS)/four_state_$*.txt; \
	  status=$$?; cat $(CHECKS)/four_state_$*.txt; exit $$status

four-state-faults: $(CHECKS)/cells.v $$(KIT_FILES)
	@$(foreach level,$(CHECK_LEVELS),\
	  $(call four_state,$(level)) --fault "$(FOUR_STATE_FAULT_$(level))" --out $(CHECKS)/four_state_$(level)_fault \
	    > $(CHECKS)/four_state_$(level)_fault.txt; \
	  status=$$?; \
	  cat $(CHECKS)/four_state_$(level)_fault.txt; \
	  test $$status -eq 1 || { echo "FAULT NOT FOUND: the $(level) run ended with $$status"; exit 1; };)
	@echo "four-state faults found: $(CHECK_LEVELS)"

.DEFAULT_GOAL := $(checks_default_goal)
