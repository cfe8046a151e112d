.SECONDEXPANSION:

# The including Makefile keeps its own default goal
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS := build/checks
CHECK_TIMEOUT ?= 300
CHECK_LEVELS := lane engine top
CHECK_PARTITIONS_top := mandolin_lane mandolin_engine

.PHONY: scan-shift four-state own-checks scan-shift-faults four-state-faults
.PHONY: $(addprefix scan-shift-,$(CHECK_LEVELS)) $(addprefix four-state-,$(CHECK_LEVELS))

own-checks: scan-shift four-state slvt-share utilization-channels clock-tree ir-split clock-path-slew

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

# VERDICT
# A check passes only with exit code 0 and its PASS line, and misses only with 1 and a FAIL line that names
# the level. Any other ending, a crash or a time-out among them, gives 2.
define judge
cat $(2) 2>/dev/null; \
if [ $$status -eq 0 ] && grep -q "^$(1) PASS" $(2); then result=0; \
elif [ $$status -eq 1 ] && grep -q "^$(1) FAIL [a-z]" $(2); then result=1; \
elif [ $$status -eq 2 ] && grep -q "^$(1) FAIL: " $(2); then result=2; \
else \
  if [ $$status -eq 124 ]; then echo "$(1) FAIL: timed out after $(CHECK_TIMEOUT) s"; fi; \
  tail -3 $(3); \
  echo "$(1) FAIL: no verdict (exit code $$status), see $(3)"; \
  result=2; \
fi
endef

# The fault runs must end in 1
define expect_miss
if [ $$result -ne 1 ]; then echo "FAULT NOT FOUND: $(1) ended with $$result"; exit 1; fi
endef

# LAYOUT DATABASES
# LAYOUT_STAGE names the database of every level, and LAYOUT_DB_<level> overrides a single one
LAYOUT_STAGE ?= final
LAYOUT_DB_mandolin_lane ?= build/mandolin_lane/$(LAYOUT_STAGE).odb
LAYOUT_DB_mandolin_engine ?= build/mandolin_engine/$(LAYOUT_STAGE).odb
LAYOUT_DB_mandolin_top ?= build/mandolin_top/$(LAYOUT_STAGE).odb

.PHONY: slvt-share utilization-channels clock-tree ir-split clock-path-slew
.PHONY: slvt-share-faults utilization-channels-faults clock-tree-faults ir-split-faults clock-path-slew-faults
.PHONY: $(foreach check,slvt-share utilization-channels clock-tree ir-split clock-path-slew,$(addprefix $(check)-,$(CHECK_LEVELS)))

# SLVT SHARE
SLVT_LIMIT := 32

slvt_share = LEVEL=mandolin_$(1) ODB=$(2) SLVT_LIMIT=$(SLVT_LIMIT) REPORT=$(CHECKS)/slvt_share/$(3).txt \
  PARTITIONS="$(foreach partition,$(CHECK_PARTITIONS_$(1)),$(partition)=$(LAYOUT_DB_$(partition)))" \
  timeout $(CHECK_TIMEOUT) openroad -no_init -exit -threads 1 scripts/slvt_share.tcl > $(CHECKS)/slvt_share/$(3).log 2>&1; \
  status=$$?; \
  $(call judge,SLVT SHARE,$(CHECKS)/slvt_share/$(3).txt,$(CHECKS)/slvt_share/$(3).log)

slvt-share: $(addprefix slvt-share-,$(CHECK_LEVELS))

$(addprefix slvt-share-,$(CHECK_LEVELS)): slvt-share-%:
	@mkdir -p $(CHECKS)/slvt_share
	@rm -f $(CHECKS)/slvt_share/$*.txt
	@$(call slvt_share,$*,$(LAYOUT_DB_mandolin_$*),$*); exit $$result

# A copy of the lane database with two of every five logic cells swapped to SLVT
slvt-share-faults:
	@mkdir -p $(CHECKS)/slvt_share
	@rm -f $(CHECKS)/slvt_share/lane_fault.*
	@ODB=$(LAYOUT_DB_mandolin_lane) COPY=$(CHECKS)/slvt_share/lane_fault.odb timeout $(CHECK_TIMEOUT) \
	  openroad -no_init -exit -threads 1 scripts/slvt_share_fault.tcl > $(CHECKS)/slvt_share/lane_fault_copy.log 2>&1 \
	  || { tail -5 $(CHECKS)/slvt_share/lane_fault_copy.log; exit 2; }
	@grep "^swapped" $(CHECKS)/slvt_share/lane_fault_copy.log
	@$(call slvt_share,lane,$(CHECKS)/slvt_share/lane_fault.odb,lane_fault); $(call expect_miss,the SLVT copy)
	@echo "slvt share fault found: lane copy at 40%"

# UTILIZATION AND CHANNELS
# The starting utilization is judged on the floorplan, which sizes a partition's core from it, and the final
# figure is reported. Only the sides in CHANNEL_EDGES form channels with the core edge. The others face the
# merge column and the gatherer, where the top places its own logic.
UTILIZATION_lane := 46
UTILIZATION_engine := 52
CHANNEL_LIMIT := 12
CHANNEL_EDGES := mandolin_lane:top mandolin_lane:right mandolin_engine:bottom
FLOORPLAN_DB_mandolin_lane ?= build/mandolin_lane/2_floorplan.odb
FLOORPLAN_DB_mandolin_engine ?= build/mandolin_engine/2_floorplan.odb
FLOORPLAN_DB_mandolin_top ?= build/mandolin_top/2_floorplan.odb

channels = LEVEL=mandolin_$(1) ODB=$(2) START_DB=$(FLOORPLAN_DB_mandolin_$(1)) SETTINGS=$(3) \
  REQUIRED=$(UTILIZATION_$(1)) CHANNEL_LIMIT=$(CHANNEL_LIMIT) PARTITIONS="$(CHECK_PARTITIONS_$(1))" \
  EDGES="$(if $(CHECK_PARTITIONS_$(1)),$(CHANNEL_EDGES))" REPORT=$(CHECKS)/channels/$(4).txt \
  timeout $(CHECK_TIMEOUT) openroad -no_init -exit -threads 1 scripts/channels.tcl > $(CHECKS)/channels/$(4).log 2>&1; \
  status=$$?; \
  $(call judge,UTILIZATION AND CHANNELS,$(CHECKS)/channels/$(4).txt,$(CHECKS)/channels/$(4).log)

utilization-channels: $(addprefix utilization-channels-,$(CHECK_LEVELS))

$(addprefix utilization-channels-,$(CHECK_LEVELS)): utilization-channels-%:
	@mkdir -p $(CHECKS)/channels
	@rm -f $(CHECKS)/channels/$*.txt
	@$(call channels,$*,$(LAYOUT_DB_mandolin_$*),flow/levels/mandolin_$*.tcl,$*); exit $$result

# A copy of the lane settings at 50%, and a copy of the top database with the engine 3 um lower
utilization-channels-faults:
	@mkdir -p $(CHECKS)/channels
	@rm -f $(CHECKS)/channels/*_fault.*
	@sed 's/^set utilization .*/set utilization 0.50/' flow/levels/mandolin_lane.tcl > $(CHECKS)/channels/lane_fault.tcl
	@$(call channels,lane,$(LAYOUT_DB_mandolin_lane),$(CHECKS)/channels/lane_fault.tcl,lane_fault); \
	  $(call expect_miss,the lane settings copy)
	@ODB=$(LAYOUT_DB_mandolin_top) COPY=$(CHECKS)/channels/top_fault.odb INSTANCE=u_engine DX=0 DY=-3 \
	  timeout $(CHECK_TIMEOUT) openroad -no_init -exit -threads 1 scripts/channels_fault.tcl \
	  > $(CHECKS)/channels/top_fault_copy.log 2>&1 || { tail -5 $(CHECKS)/channels/top_fault_copy.log; exit 2; }
	@$(call channels,top,$(CHECKS)/channels/top_fault.odb,flow/levels/mandolin_top.tcl,top_fault); \
	  $(call expect_miss,the top database copy)
	@echo "utilization and channel faults found: lane settings at 50%, spine at 14.9 um"

# CLOCK TREE
# One session for each corner, because several corners in one session mix their latencies. A partition
# also compares its hand-off view with its layout, timed as the view was written.
# Skew limits per corner, in ps, from the specification (Clocking, Clock skew budget)
SKEW_LIMIT_ss := 44.4
SKEW_LIMIT_tt := 25.4
SKEW_LIMIT_ff := 17.4
VIEW_LIMIT := 10
CLOCK_CORNERS := ss tt ff
CLOCKS_lane := core_clk
CLOCKS_engine := core_clk
CLOCKS_top := core_clk pix_clk
CLOCK_MODES_lane := signoff view
CLOCK_MODES_engine := signoff view
CLOCK_MODES_top := signoff
CLOCK_NETLIST_mandolin_lane ?= build/mandolin_lane/final.v
CLOCK_NETLIST_mandolin_engine ?= build/mandolin_engine/final.v
CLOCK_NETLIST_mandolin_top ?= build/mandolin_top/final.v
CLOCK_SPEF_mandolin_lane ?= build/mandolin_lane/final.spef
CLOCK_SPEF_mandolin_engine ?= build/mandolin_engine/final.spef
CLOCK_SPEF_mandolin_top ?= build/mandolin_top/final.spef
VIEW_DIR_mandolin_lane ?= build/mandolin_lane/handoff
VIEW_DIR_mandolin_engine ?= build/mandolin_engine/handoff

clock_tree = LEVEL=mandolin_$(1) CORNER=$(2) MODE=$(3) NETLIST=$(CLOCK_NETLIST_mandolin_$(1)) \
  SPEF=$(CLOCK_SPEF_mandolin_$(1)) SDC=constraints/mandolin_$(1).func.sdc VIEW=$(4) CLOCKS="$(CLOCKS_$(1))" \
  PARTITION_VIEWS="$(foreach partition,$(CHECK_PARTITIONS_$(1)),$(partition)=$(VIEW_DIR_$(partition))/$(partition)_$(2).lib)" \
  SKEW_LIMIT=$(SKEW_LIMIT_$(2)) VIEW_LIMIT=$(VIEW_LIMIT) REPORT=$(CHECKS)/clock_tree/$(5).txt \
  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads 2 -exit scripts/clock_tree.tcl > $(CHECKS)/clock_tree/$(5).log 2>&1; \
  status=$$?; \
  $(call judge,CLOCK TREE,$(CHECKS)/clock_tree/$(5).txt,$(CHECKS)/clock_tree/$(5).log)

clock-tree: $(addprefix clock-tree-,$(CHECK_LEVELS))

$(addprefix clock-tree-,$(CHECK_LEVELS)): clock-tree-%:
	@mkdir -p $(CHECKS)/clock_tree
	@rm -f $(CHECKS)/clock_tree/$*_*.txt
	@worst=0; \
	$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES_$*),\
	  $(call clock_tree,$*,$(corner),$(mode),$(VIEW_DIR_mandolin_$*)/mandolin_$*_$(corner).lib,$*_$(corner)_$(mode)); \
	  if [ $$result -gt $$worst ]; then worst=$$result; fi;)) \
	exit $$worst

# A copy of the lane's slow view that states a maximum clock tree path 20 ps longer
clock-tree-faults:
	@mkdir -p $(CHECKS)/clock_tree
	@rm -f $(CHECKS)/clock_tree/lane_fault*
	@awk '/max_clock_tree_path/ { late = 1 } \
	  late && /values\("/ { split($$0, part, "\""); sub(part[2], part[2] + 20); late = 0 } { print }' \
	  $(VIEW_DIR_mandolin_lane)/mandolin_lane_ss.lib > $(CHECKS)/clock_tree/lane_fault_ss.lib
	@$(call clock_tree,lane,ss,view,$(CHECKS)/clock_tree/lane_fault_ss.lib,lane_fault); \
	  $(call expect_miss,the lane view copy)
	@echo "clock tree fault found: lane view 20 ps off"

# IR DROP SPLIT
# Each level reads its own full sign-off run. The top also reads its partitions' runs and footprints.
IR_TOTAL_LIMIT := 3.0
IR_RUN_mandolin_lane ?= build/signoff/mandolin_lane
IR_RUN_mandolin_engine ?= build/signoff/mandolin_engine
IR_RUN_mandolin_top ?= build/signoff/mandolin_top
IR_LEF_mandolin_lane ?= build/mandolin_lane/handoff/mandolin_lane.lef
IR_LEF_mandolin_engine ?= build/mandolin_engine/handoff/mandolin_engine.lef

ir_split = python3 scripts/ir_split.py --level mandolin_$(1) --run $(IR_RUN_mandolin_$(1)) --total $(IR_TOTAL_LIMIT) \
  $(foreach partition,$(CHECK_PARTITIONS_$(1)),--partition $(partition)=$(IR_RUN_$(partition)) --lef $(partition)=$(IR_LEF_$(partition))) \
  --out $(CHECKS)/ir_split/$(2)

ir-split: $(addprefix ir-split-,$(CHECK_LEVELS))

$(addprefix ir-split-,$(CHECK_LEVELS)): ir-split-%:
	@mkdir -p $(CHECKS)/ir_split
	@rm -f $(CHECKS)/ir_split/$*.txt
	@timeout $(CHECK_TIMEOUT) $(call ir_split,$*,$*) > $(CHECKS)/ir_split/$*.txt 2>&1; \
	  status=$$?; \
	  $(call judge,IR SPLIT,$(CHECKS)/ir_split/$*.txt,$(CHECKS)/ir_split/$*.txt); exit $$result

# A copy of the lane's run in which one VDD pin reads 1.2% of drop
ir-split-faults:
	@mkdir -p $(CHECKS)/ir_split
	@rm -rf $(CHECKS)/ir_split/lane_fault*
	@timeout $(CHECK_TIMEOUT) $(call ir_split,lane,lane_fault) --fault 1.2 > $(CHECKS)/ir_split/lane_fault.txt 2>&1; \
	  status=$$?; \
	  $(call judge,IR SPLIT,$(CHECKS)/ir_split/lane_fault.txt,$(CHECKS)/ir_split/lane_fault.txt); \
	  $(call expect_miss,the lane run copy)
	@echo "ir split fault found: lane copy at 1.2%"

# CLOCK-PATH SLEW
# No constraint limits the slew on clock paths. One that did would oblige the project to measure it at every
# pin of the clock tree, at each corner and mode.
clock_path_slew = python3 scripts/clock_path_slew.py --level mandolin_$(1) \
  $(foreach mode,func shift,--sdc $(2)/mandolin_$(1).$(mode).sdc) > $(CHECKS)/clock_path_slew/$(3).txt 2>&1; \
  status=$$?; \
  $(call judge,CLOCK PATH SLEW,$(CHECKS)/clock_path_slew/$(3).txt,$(CHECKS)/clock_path_slew/$(3).txt)

clock-path-slew: $(addprefix clock-path-slew-,$(CHECK_LEVELS))

$(addprefix clock-path-slew-,$(CHECK_LEVELS)): clock-path-slew-%:
	@mkdir -p $(CHECKS)/clock_path_slew
	@$(call clock_path_slew,$*,constraints,$*); exit $$result

# A copy of the lane's constraints that limits clock-path slew to 60 ps
clock-path-slew-faults:
	@rm -rf $(CHECKS)/clock_path_slew/constraints
	@mkdir -p $(CHECKS)/clock_path_slew/constraints
	@cp constraints/mandolin_lane.*.sdc $(CHECKS)/clock_path_slew/constraints/
	@echo "set_max_transition 60 -clock_path [all_clocks]" >> $(CHECKS)/clock_path_slew/constraints/mandolin_lane.func.sdc
	@$(call clock_path_slew,lane,$(CHECKS)/clock_path_slew/constraints,lane_fault); \
	  $(call expect_miss,the lane constraints copy)
	@echo "clock-path slew fault found: lane copy"

.DEFAULT_GOAL := $(checks_default_goal)
