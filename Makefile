SHELL := /bin/bash
LEVEL ?= tce_source
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_MODE ?= func

BUILD = build/$(LEVEL)
LIB_DIR = build/lib

# design files
# The design file's list, less the RAM models, which are black boxes from
# their Liberty. Before a level has a design file, the whole rtl/ folder is read.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' designs/$(1).json 2>/dev/null)
RTL_FILES ?= $(or $(call design_files,$(LEVEL)),$(wildcard rtl/*.sv))

# synthesis
SYNTH_VT ?= LVT RVT
SYNTH_PERIOD_PS ?= 833
BLACKBOX_LIBS ?=
BLACKBOX_RTL ?=

# floorplan, grid and placement
FLOW_VT ?= LVT RVT
CORE_UTILIZATION ?= 62
PLACE_DENSITY_MARGIN ?= 0.08
MAX_UTILIZATION ?= 80
FLOORPLAN_TCL ?= flow/source/floorplan.tcl
PDN_TCL ?= flow/source/pdn.tcl
SDC ?= constraints/$(LEVEL).sdc
MACRO_LEFS ?=
MACRO_LIBS_SS ?=
MACRO_LIBS_FF ?=

-include flow/top.mk

export LEVEL THREADS PLATFORM_DIR SIGNOFF_MODE BUILD LIB_DIR RTL_FILES SYNTH_VT \
  SYNTH_PERIOD_PS BLACKBOX_LIBS BLACKBOX_RTL FLOW_VT CORE_UTILIZATION PLACE_DENSITY_MARGIN \
  MAX_UTILIZATION SDC MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF
export TOP = $(LEVEL)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
timed = /usr/bin/time -f 'elapsed %e s' -a -o $(BUILD)/$(1).log

# stamps
# A stage reruns when the hash of its inputs and settings changes. The stamp
# is rewritten only then, so dates alone never start a stage.
define stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(1); sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE libs synth floorplan pdn scan place check-placed report-placed picture \
  check-floorplan early flow ci clean

libs: $(LIB_DIR)/unpacked
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
check-placed: $(BUILD)/check_placed.ok
report-placed: $(BUILD)/place_timing.rpt
picture: $(BUILD)/place.png
check-floorplan: $(BUILD)/check_floorplan.ok
flow: check-placed report-placed check-floorplan

# run-time copies of the kit's Liberty
$(LIB_DIR)/unpacked:
	mkdir -p $(@D)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_{SS,FF,TT}_nldm_2[12]*.lib*; do \
	  zcat -f $$lib > $(@D)/$$(basename $$lib .gz); \
	done
	touch $@

# synthesis
$(BUILD)/synth.hash: FORCE
	$(call stamp,$(LEVEL) $(SYNTH_VT) $(SYNTH_PERIOD_PS) $(BLACKBOX_LIBS) $(BLACKBOX_RTL),$(RTL_FILES) flow/synth.tcl flow/clock_gate_map.v)

$(BUILD)/synth.v: $(BUILD)/synth.hash | $(LIB_DIR)/unpacked
	rm -f $(BUILD)/synth.log
	$(call timed,synth) yosys -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	grep -E 'cells$$|Chip area' $(BUILD)/synth_stat.txt

# floorplan
$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,$(FLOW_VT) $(CORE_UTILIZATION),$< flow/setup.tcl $(FLOORPLAN_TCL))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	rm -f $(BUILD)/floorplan.log
	$(call timed,floorplan) $(OPENROAD) $(FLOORPLAN_TCL) > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	grep -E '^outline' $(BUILD)/floorplan.log

# power grid
$(BUILD)/pdn.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(FLOW_VT),$< flow/setup.tcl flow/check_supply.tcl $(PDN_TCL))

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	rm -f $(BUILD)/pdn.log
	$(call timed,pdn) $(OPENROAD) $(PDN_TCL) > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }

# scan flops
$(BUILD)/scan.hash: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(FLOW_VT),$< flow/setup.tcl flow/check_supply.tcl flow/scan.tcl)

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	rm -f $(BUILD)/scan.log
	$(call timed,scan) $(OPENROAD) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; }
	grep -E '^scan:' $(BUILD)/scan.log

# placement
$(BUILD)/place.hash: $(BUILD)/scan.odb FORCE
	$(call stamp,$(FLOW_VT) $(PLACE_DENSITY_MARGIN) $(MAX_UTILIZATION) $(SIGNOFF_MODE),$< flow/setup.tcl flow/place.tcl $(SDC))

$(BUILD)/place.odb: $(BUILD)/place.hash
	rm -f $(BUILD)/place.log
	$(call timed,place) $(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

# placed checks and reports
$(BUILD)/check_placed.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$(SIGNOFF_MODE),$< flow/setup.tcl flow/check_placed.tcl flow/check_supply.tcl $(SDC))

$(BUILD)/check_placed.ok: $(BUILD)/check_placed.hash
	rm -f $@ $(BUILD)/check_placed.log
	$(call timed,check_placed) $(OPENROAD) flow/check_placed.tcl > $(BUILD)/check_placed.log 2>&1 || { grep -E '^FAIL|Error' $(BUILD)/check_placed.log; exit 1; }
	grep -E '^placed check' $(BUILD)/check_placed.log
	touch $@

$(BUILD)/report_placed.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$(SIGNOFF_MODE),$< flow/setup.tcl flow/report_placed.tcl $(SDC))

$(BUILD)/place_timing.rpt: $(BUILD)/report_placed.hash
	rm -f $(BUILD)/report_placed.log
	$(call timed,report_placed) $(OPENROAD) flow/report_placed.tcl > $(BUILD)/report_placed.log 2>&1 || { tail -20 $(BUILD)/report_placed.log; exit 1; }
	cat $@

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.py
	$(OPENROAD) -python flow/picture.py $< $@

$(BUILD)/check_floorplan.ok: $(BUILD)/place.odb flow/check_floorplan.py
	rm -f $@
	$(call timed,check_floorplan) $(OPENROAD) -python flow/check_floorplan.py $(BUILD)/place.odb
	touch $@

# early sign-off on the placed partition
early: $(BUILD)/place.odb
	signoff run signoff/$(LEVEL).toml --early $< --out build/signoff_early_$(LEVEL)

ci:
	$(PYTHON) tests/ci_checks.py

clean:
	rm -rf $(BUILD)
