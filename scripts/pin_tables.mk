# The including Makefile keeps its own default goal
pin_tables_default_goal := $(.DEFAULT_GOAL)

.PHONY: pin-tables pin-tables-check pin-tables-faults

# INPUTS
# The build files are read as they stand and are no prerequisites, because a missing DEF would otherwise
# start the top's whole flow. The scripts fail on a missing or stale input instead.
HANDOFF_DOC := doc/integration.rst
HANDOFF_DEF ?= build/mandolin_top/final.def
HANDOFF_NETLIST ?= build/mandolin_top/final.v
HANDOFF_SCAN ?= build/checks/scan_top
HANDOFF_SOURCES := signoff/mandolin_top.sources.toml
HANDOFF_VIEWS ?= $(foreach level,mandolin_top mandolin_lane mandolin_engine,$(level)=build/$(level)/handoff)
PIN_CLASSES := --sdc constraints/mandolin_top.func.sdc --settings flow/levels/mandolin_top.tcl

# GENERATED BLOCKS
# Every block is written or compared even when one before it fails, and the target fails at the end
handoff_blocks = \
  python3 scripts/pin_tables.py $(HANDOFF_DEF) $(PIN_CLASSES) --doc $(HANDOFF_DOC) $(1) || status=1; \
  python3 scripts/handoff_tables.py clocks $(foreach mode,func shift,--sdc $(mode)=constraints/mandolin_top.$(mode).sdc) \
    $(addprefix --view ,$(HANDOFF_VIEWS)) --doc $(HANDOFF_DOC) $(1) || status=1; \
  python3 scripts/handoff_tables.py scan $(HANDOFF_DEF) --run $(HANDOFF_SCAN) --level mandolin_top \
    --netlist $(HANDOFF_NETLIST) --doc $(HANDOFF_DOC) $(1) || status=1; \
  python3 scripts/handoff_tables.py supply $(HANDOFF_DEF) --sources $(HANDOFF_SOURCES) --doc $(HANDOFF_DOC) $(1) \
    || status=1

pin-tables:
	@status=0; $(call handoff_blocks,); exit $$status

pin-tables-check:
	@status=0; $(call handoff_blocks,--check); exit $$status

# FAULTS
# Copies of the DEF's pins with one pin moved inside the outline, one moved to the bottom edge and the notch
# emptied must each end in 1, and a missing DEF in 2. The copies end at END PINS, where the script stops.
pin_fault = python3 scripts/pin_tables.py $(1) $(PIN_CLASSES) > $$scratch/result.txt 2>&1; \
  code=$$?; \
  cat $$scratch/result.txt; \
  if [ $$code -ne $(2) ] || ! grep -q "^PIN TABLES FAIL: " $$scratch/result.txt; then \
    echo "FAULT NOT FOUND: $(3) ended with $$code"; status=1; \
  fi

pin-tables-faults:
	@scratch=$$(mktemp -d); status=0; \
	sed '/^END PINS/q' $(HANDOFF_DEF) > $$scratch/pins.def; \
	awk 'index($$0, "- s_axis_tdata[40] ") { moved = 1 } \
	  moved && /FIXED/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 100000 60000 )"); moved = 0 } { print }' \
	  $$scratch/pins.def > $$scratch/inside.def; \
	awk 'index($$0, "- pix_clk ") { moved = 1 } \
	  moved && /FIXED/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 300000 42 )"); moved = 0 } { print }' \
	  $$scratch/pins.def > $$scratch/bottom.def; \
	awk '/^    - (s_axis_|pix_)/ { dropped = 1 } !dropped { print } dropped && / ;$$/ { dropped = 0 }' \
	  $$scratch/pins.def > $$scratch/empty_notch.def; \
	$(call pin_fault,$$scratch/inside.def,1,the pin inside the outline); \
	$(call pin_fault,$$scratch/bottom.def,1,the pin on the bottom edge); \
	$(call pin_fault,$$scratch/empty_notch.def,1,the empty notch); \
	$(call pin_fault,$$scratch/missing.def,2,the missing DEF); \
	rm -rf $$scratch; \
	if [ $$status -eq 0 ]; then echo "pin table faults found: pin inside, pin on the bottom edge, empty notch, no DEF"; fi; \
	exit $$status

.DEFAULT_GOAL := $(pin_tables_default_goal)
