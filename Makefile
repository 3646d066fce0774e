SHELL := /bin/bash
LEVEL ?= tce_source
THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_MODE ?= func

# A level's settings are exported to the tools, so a make of another level,
# started from a recipe or from a script that make runs, would find them in its
# environment and keep them in place of its own. They are therefore never taken
# from the environment; the command line still sets them.
LEVEL_SETTINGS := BUILD RTL_FILES SYNTH_VT SYNTH_PERIOD_PS BLACKBOX_LIBS BLACKBOX_RTL FLOW_VT \
  CORE_UTILIZATION PLACE_DENSITY_MARGIN MAX_UTILIZATION HOLD_MARGIN_PS SDC MACRO_LEFS \
  MACRO_LIBS_SS MACRO_LIBS_FF SCAN_CHAINS FLOORPLAN_TCL FLOORPLAN_INPUTS PDN_TCL TOP
$(foreach setting,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(setting))),$(eval undefine $(setting))))

BUILD = build/$(LEVEL)
LIB_DIR = build/lib

# spare cells on the routed databases of both levels
SPARES_BUILD := build/tce_source_spares
SPARES_TOP_BUILD := build/tce_top_spares

# design files
# The design file's list, less the RAM models, which are black boxes from
# their Liberty. Before a level has a design file, the whole rtl/ folder is read.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' designs/$(1).json 2>/dev/null)
RTL_FILES ?= $(or $(call design_files,$(LEVEL)),$(wildcard rtl/*.sv))

# synthesis
# The partition maps to SLVT as well as LVT and RVT. Without it the placed
# slack on clk_src was 48 ps, too little for the tree and hold repair.
ifeq ($(LEVEL),tce_source)
SYNTH_VT ?= LVT RVT SLVT
endif
SYNTH_VT ?= LVT RVT
SYNTH_PERIOD_PS ?= 833
BLACKBOX_LIBS ?=
BLACKBOX_RTL ?=

# floorplan, grid and placement
FLOW_VT ?= $(SYNTH_VT)
CORE_UTILIZATION ?= 62
PLACE_DENSITY_MARGIN ?= 0.08
MAX_UTILIZATION ?= 80
# Hold inside a block reads a few ps worse in flat timing than alone.
HOLD_MARGIN_PS ?= 10
FLOORPLAN_TCL ?= flow/source/floorplan.tcl
FLOORPLAN_INPUTS ?=
PDN_TCL ?= flow/source/pdn.tcl
SDC ?= constraints/$(LEVEL).sdc
MACRO_LEFS ?=
MACRO_LIBS_SS ?=
MACRO_LIBS_FF ?=

-include flow/top.mk

# The top's floorplan places the partition views and reads its constraints.
ifeq ($(LEVEL),tce_top)
FLOORPLAN_INPUTS := $(MACRO_LEFS) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF) $(SDC)
endif

# scan chains: clock root, scan input port, scan output port and chain count
ifeq ($(LEVEL),tce_source)
SCAN_CHAINS ?= source_clock:scan_in_src:scan_out_src:4 clk_core:scan_in_core:scan_out_core:1
endif

export LEVEL THREADS PLATFORM_DIR SIGNOFF_MODE BUILD LIB_DIR RTL_FILES SYNTH_VT \
  SYNTH_PERIOD_PS BLACKBOX_LIBS BLACKBOX_RTL FLOW_VT CORE_UTILIZATION PLACE_DENSITY_MARGIN \
  MAX_UTILIZATION HOLD_MARGIN_PS SDC MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF SCAN_CHAINS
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

.PHONY: FORCE libs synth floorplan pdn scan place chains check-placed report-placed picture \
  check-floorplan early cts route eco finish gds flow ci clean

libs: $(LIB_DIR)/unpacked
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb
chains: $(BUILD)/chains.odb
check-placed: $(BUILD)/check_placed.ok
report-placed: $(BUILD)/place_timing.rpt
picture: $(BUILD)/place.png
check-floorplan: $(BUILD)/check_floorplan.ok
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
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
	$(call stamp,$(FLOW_VT) $(CORE_UTILIZATION),$< flow/setup.tcl $(FLOORPLAN_TCL) $(FLOORPLAN_INPUTS))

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
	$(call stamp,$(FLOW_VT) $(PLACE_DENSITY_MARGIN) $(MAX_UTILIZATION) $(SIGNOFF_MODE),$< flow/setup.tcl flow/place.tcl $(SDC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF))

$(BUILD)/place.odb: $(BUILD)/place.hash
	rm -f $(BUILD)/place.log
	$(call timed,place) $(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

# placed checks and reports
$(BUILD)/check_placed.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$(SIGNOFF_MODE),$< flow/setup.tcl flow/check_placed.tcl flow/check_supply.tcl $(SDC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF))

$(BUILD)/check_placed.ok: $(BUILD)/check_placed.hash
	rm -f $@ $(BUILD)/check_placed.log
	$(call timed,check_placed) $(OPENROAD) flow/check_placed.tcl > $(BUILD)/check_placed.log 2>&1 || { grep -E '^FAIL|Error' $(BUILD)/check_placed.log; exit 1; }
	grep -E '^placed check' $(BUILD)/check_placed.log
	touch $@

$(BUILD)/report_placed.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$(SIGNOFF_MODE),$< flow/setup.tcl flow/report_placed.tcl $(SDC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF))

$(BUILD)/place_timing.rpt: $(BUILD)/report_placed.hash
	rm -f $(BUILD)/report_placed.log
	$(call timed,report_placed) $(OPENROAD) flow/report_placed.tcl > $(BUILD)/report_placed.log 2>&1 || { tail -20 $(BUILD)/report_placed.log; exit 1; }
	cat $@

$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.py
	$(OPENROAD) -python flow/picture.py $< $@

# The partition is checked with its chains, the top before its own are stitched.
ifeq ($(LEVEL),tce_source)
$(BUILD)/check_floorplan.ok: $(BUILD)/chains.odb flow/check_floorplan.py
	rm -f $@
	$(call timed,check_floorplan) $(OPENROAD) -python flow/check_floorplan.py $< --chains
	touch $@
else
$(BUILD)/check_floorplan.ok: $(BUILD)/place.odb flow/check_floorplan.py
	rm -f $@
	$(call timed,check_floorplan) $(OPENROAD) -python flow/check_floorplan.py $<
	touch $@
endif

# scan chains stitched by location, the top's in flow/top.mk
ifeq ($(LEVEL),tce_source)
$(BUILD)/chains.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$(FLOW_VT) $(SCAN_CHAINS),$< flow/setup.tcl flow/check_supply.tcl flow/scan_chains.tcl $(SDC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF))

$(BUILD)/chains.odb: $(BUILD)/chains.hash
	rm -f $(BUILD)/chains.log
	$(call timed,chains) $(OPENROAD) flow/scan_chains.tcl > $(BUILD)/chains.log 2>&1 || { tail -20 $(BUILD)/chains.log; exit 1; }
	grep -E '^scan:' $(BUILD)/chains.log
endif

# clock tree
$(BUILD)/cts.hash: $(BUILD)/chains.odb FORCE
	$(call stamp,$(FLOW_VT) $(MAX_UTILIZATION) $(HOLD_MARGIN_PS) $(SIGNOFF_MODE),$< flow/setup.tcl flow/cts.tcl flow/cts_scan_hold.tcl $(SDC))

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	rm -f $(BUILD)/cts.log $(BUILD)/cts_scan_capture.log $(BUILD)/cts_scan_shift.log
	$(call timed,cts) $(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	grep -E '^(worst slack|tns)' $(BUILD)/cts.log
	for mode in scan_capture scan_shift; do \
	  SIGNOFF_MODE=$$mode $(call timed,cts_$$mode) $(OPENROAD) flow/cts_scan_hold.tcl > $(BUILD)/cts_$$mode.log 2>&1 || { tail -20 $(BUILD)/cts_$$mode.log; exit 1; }; \
	  grep -E '^worst slack' $(BUILD)/cts_$$mode.log; \
	done

# global and detailed route
$(BUILD)/route.hash: $(BUILD)/cts.odb FORCE
	$(call stamp,$(FLOW_VT) $(MAX_UTILIZATION) $(HOLD_MARGIN_PS) $(SIGNOFF_MODE),$< flow/setup.tcl flow/route.tcl $(SDC))

$(BUILD)/route.odb: $(BUILD)/route.hash
	rm -f $(BUILD)/route.log
	$(call timed,route) $(OPENROAD) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	grep -E '^(worst slack|tns)|DRT-0199|GRT-0096' $(BUILD)/route.log

# electrical eco on the routed database
# Drivers of nets over a slew or capacitance limit in extracted parasitics are
# resized, and their nets are routed again. The spare stage has its own rule
# for this step, further down.
ifneq ($(BUILD),$(SPARES_BUILD))
$(BUILD)/eco.hash: $(BUILD)/route.odb FORCE
	$(call stamp,$(FLOW_VT) $(SIGNOFF_MODE),$< flow/setup.tcl flow/eco_find.tcl flow/eco.tcl flow/eco_hold_find.tcl flow/eco_hold.tcl $(SDC))

# The resized database then gets delay cells on the input paths whose hold
# is thin in any mode (flow/eco_hold_find.tcl), and their wires.
$(BUILD)/eco.odb: $(BUILD)/eco.hash
	rm -f $(BUILD)/eco_find.log $(BUILD)/eco.log $(BUILD)/eco_hold*.log $(BUILD)/eco_hold.txt $(BUILD)/eco_sized.odb
	$(call timed,eco_find) $(OPENROAD) flow/eco_find.tcl > $(BUILD)/eco_find.log 2>&1 || { tail -20 $(BUILD)/eco_find.log; exit 1; }
	grep -E '^eco:' $(BUILD)/eco_find.log
	$(call timed,eco) $(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	grep -E '^eco:|DRT-0199' $(BUILD)/eco.log
	mv $(BUILD)/eco.odb $(BUILD)/eco_sized.odb
	for mode in scan_shift scan_capture func; do \
	  SIGNOFF_MODE=$$mode $(call timed,eco_hold_$$mode) $(OPENROAD) flow/eco_hold_find.tcl > $(BUILD)/eco_hold_$$mode.log 2>&1 || { tail -20 $(BUILD)/eco_hold_$$mode.log; exit 1; }; \
	  grep -E '^eco:' $(BUILD)/eco_hold_$$mode.log; \
	done
	$(call timed,eco_hold) $(OPENROAD) flow/eco_hold.tcl > $(BUILD)/eco_hold.log 2>&1 || { tail -20 $(BUILD)/eco_hold.log; exit 1; }
	grep -E '^eco:|DRT-0199' $(BUILD)/eco_hold.log
endif

# fill and final views
$(BUILD)/finish.hash: $(BUILD)/eco.odb FORCE
	$(call stamp,$(FLOW_VT),$< flow/setup.tcl flow/finish.tcl flow/check_supply.tcl)

$(BUILD)/final.odb: $(BUILD)/finish.hash
	rm -f $(BUILD)/finish.log
	$(call timed,finish) $(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; }

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	klayout -zz -rd definition=$(BUILD)/final.def -rd output=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd flavors="$(foreach vt,$(FLOW_VT),$(patsubst %VT,%,$(vt)))" -r flow/gds.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	tail -1 $(BUILD)/gds.log

# early sign-off on the placed partition
early: $(BUILD)/place.odb
	signoff run signoff/$(LEVEL).toml --early $< --out build/signoff_early_$(LEVEL)

ci:
	$(PYTHON) tests/ci_checks.py

clean:
	rm -rf $(BUILD)

# own sign-off scripts
# The flat checks read the layout/final.v and parasitics/CORNER.spef of a whole
# signoff run of each level.
SIGNOFF_OUT_SOURCE ?= build/signoff/tce_source
CHECK_REPORTS ?= build/checks
SIGNOFF_OUT_TOP ?= build/signoff/tce_top
CHECK_DATABASES ?= build/tce_source/final.odb build/tce_top/swapped.odb
PARTITION_DATABASE ?= build/tce_source/final.odb
PLACED_PARTITION_DATABASE ?= build/tce_source/chains.odb
CHECK_PYTHON = timeout 600 openroad -python -no_splash -exit
FLAT_STA = env CHECK_TOP_OUT=$(SIGNOFF_OUT_TOP) CHECK_PARTITION_OUT=$(SIGNOFF_OUT_SOURCE) \
  CHECK_REPORTS=$(CHECK_REPORTS) timeout 3600 sta -no_init -no_splash -exit

SCAN_PARTITION_NETLIST ?= build/tce_source/final.v
SCAN_TOP_NETLIST ?= build/tce_top/swapped.v
SCAN_RAM_MODELS ?= $(wildcard rtl/macros/*.sv)
SCAN_OUT ?= build/checks/scan_shift

.PHONY: signoff-scripts check-hold-share check-slvt-share check-utilization \
  check-gray-pointers check-clock-tree check-flat-timing check-scan-shift

signoff-scripts: check-hold-share check-slvt-share check-utilization \
  check-gray-pointers check-clock-tree check-flat-timing check-scan-shift

check-hold-share:
	$(CHECK_PYTHON) checks/hold_share.py $(CHECK_DATABASES)

check-slvt-share:
	$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_DATABASES)

check-utilization:
	$(CHECK_PYTHON) checks/utilization.py $(PLACED_PARTITION_DATABASE) $(PARTITION_DATABASE)

check-gray-pointers: $(LIB_DIR)/unpacked
	env BUILD=build/tce_source FLOW_VT="LVT RVT SLVT" SDC=constraints/tce_source.sdc SIGNOFF_MODE=func \
	  MACRO_LEFS= MACRO_LIBS_SS= MACRO_LIBS_FF= CHECK_DB=$(PARTITION_DATABASE) \
	  CHECK_SPEF=$(wildcard $(SIGNOFF_OUT_SOURCE)/parasitics/SS.spef) \
	  timeout 1800 $(OPENROAD) checks/gray_pointers.tcl

check-clock-tree: $(LIB_DIR)/unpacked
	FLAT_CORNERS=slow SIGNOFF_MODE=func $(FLAT_STA) checks/clock_tree.tcl

# The three corners of a mode run side by side, each in a session of its own.
check-flat-timing: $(LIB_DIR)/unpacked
	mkdir -p $(CHECK_REPORTS)
	status=0; \
	for mode in func scan_shift scan_capture; do \
	  pids=""; \
	  for corner in slow typical fast; do \
	    FLAT_CORNERS=$$corner SIGNOFF_MODE=$$mode $(FLAT_STA) checks/flat_timing.tcl \
	      > $(CHECK_REPORTS)/flat_timing_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in slow typical fast; do cat $(CHECK_REPORTS)/flat_timing_$${mode}_$$corner.log; done; \
	done; \
	exit $$status

# power of the flat design at TT in each scan mode, at idle and, as a
# cross-check against sign-off, in func with a vectorless activity
MODE_POWER_MODES ?= scan_shift scan_capture idle func
MODE_POWER_REPORTS ?= build/checks

.PHONY: check-mode-power
check-mode-power: $(LIB_DIR)/unpacked
	mkdir -p $(MODE_POWER_REPORTS)
	status=0; \
	for mode in $(MODE_POWER_MODES); do \
	  env POWER_MODE=$$mode CHECK_TOP_OUT=$(SIGNOFF_OUT_TOP) CHECK_PARTITION_OUT=$(SIGNOFF_OUT_SOURCE) \
	    CHECK_REPORTS=$(MODE_POWER_REPORTS) timeout 1800 sta -no_init -no_splash -exit checks/mode_power.tcl \
	    > $(MODE_POWER_REPORTS)/mode_power_$$mode.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|ERROR|Error)' $(MODE_POWER_REPORTS)/mode_power_$$mode.log; \
	done; \
	exit $$status

# The top is simulated with the partition's netlist and the RAM models.
check-scan-shift: $(LIB_DIR)/unpacked
	status=0; \
	timeout 900 $(PYTHON) checks/scan_shift.py --top tce_source --netlist $(SCAN_PARTITION_NETLIST) \
	  --lib-dir $(LIB_DIR) --out $(SCAN_OUT)/tce_source || status=1; \
	timeout 1800 $(PYTHON) checks/scan_shift.py --top tce_top --netlist $(SCAN_TOP_NETLIST) \
	  --netlist $(SCAN_PARTITION_NETLIST) $(addprefix --model ,$(SCAN_RAM_MODELS)) \
	  --lib-dir $(LIB_DIR) --out $(SCAN_OUT)/tce_top || status=1; \
	exit $$status

# formal equivalence of the top's surviving mutants, outside CI
MUTANT_EQUIVALENCE_OPTIONS ?=

.PHONY: check-mutant-equivalence
check-mutant-equivalence:
	timeout 7200 $(PYTHON) checks/mutant_equivalence.py --out build/checks/mutants $(MUTANT_EQUIVALENCE_OPTIONS)


# four-state simulation
XCHECK_FILES ?=
XCHECK_OUT ?= build/xcheck

.PHONY: xcheck
xcheck:
	$(PYTHON) tests/xcheck/xcheck.py --out $(XCHECK_OUT) $(if $(XCHECK_FILES),--netlist --files $(XCHECK_FILES))

# partition at FIFO_DEPTH 8, which no sign-off bench reaches
# LOW_WATER_RTL_DIR names another folder of the same RTL files, such as a release's.
LOW_WATER_RTL_DIR ?= rtl
LOW_WATER_OUT ?= build/checks/low_water

.PHONY: check-low-water
check-low-water:
	rm -rf $(LOW_WATER_OUT)
	mkdir -p $(LOW_WATER_OUT)
	status=0; \
	timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module source_low_water_tb --Mdir $(LOW_WATER_OUT) -o bench \
	  $(patsubst rtl/%,$(LOW_WATER_RTL_DIR)/%,$(call design_files,tce_source)) tb/source_low_water_tb.sv \
	  > $(LOW_WATER_OUT)/build.log 2>&1 || { tail -20 $(LOW_WATER_OUT)/build.log; status=1; }; \
	if test $$status = 0; then \
	  timeout 600 $(LOW_WATER_OUT)/bench +verilator+seed+1 > $(LOW_WATER_OUT)/run.log 2>&1 || status=1; \
	  grep -E '^(low_water|BENCH)' $(LOW_WATER_OUT)/run.log; \
	  grep -qx 'BENCH PASS' $(LOW_WATER_OUT)/run.log || status=1; \
	fi; \
	if test $$status = 0; then echo "PASS check-low-water ($(LOW_WATER_RTL_DIR))"; \
	else echo "FAIL check-low-water ($(LOW_WATER_RTL_DIR)), logs in $(LOW_WATER_OUT)"; fi; \
	exit $$status

# partition alone at FIFO_DEPTH 24, episodes that end as the full-rate flag falls
FULL_RATE_RTL_DIR ?= rtl
FULL_RATE_OUT ?= build/checks/full_rate

.PHONY: check-full-rate
check-full-rate:
	rm -rf $(FULL_RATE_OUT)
	mkdir -p $(FULL_RATE_OUT)
	status=0; \
	timeout 900 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module source_full_rate_tb --Mdir $(FULL_RATE_OUT) -o bench \
	  $(patsubst rtl/%,$(FULL_RATE_RTL_DIR)/%,$(call design_files,tce_source)) tb/source_full_rate_tb.sv \
	  > $(FULL_RATE_OUT)/build.log 2>&1 || { tail -20 $(FULL_RATE_OUT)/build.log; status=1; }; \
	if test $$status = 0; then \
	  timeout 600 $(FULL_RATE_OUT)/bench +verilator+seed+1 > $(FULL_RATE_OUT)/run.log 2>&1 || status=1; \
	  grep -E '^(full_rate|BENCH)' $(FULL_RATE_OUT)/run.log | tail -12; \
	  grep -qx 'BENCH PASS' $(FULL_RATE_OUT)/run.log || status=1; \
	fi; \
	if test $$status = 0; then echo "PASS check-full-rate ($(FULL_RATE_RTL_DIR))"; \
	else echo "FAIL check-full-rate ($(FULL_RATE_RTL_DIR)), logs in $(FULL_RATE_OUT)"; fi; \
	exit $$status

# top bench runs on faults that once passed every CI test, each applied as a patch
# (tests/cases/mutants) to a copy of the RTL; each must fail at its named check,
# and the same runs must pass on the unpatched RTL
BENCH_MUTANTS_OUT ?= build/checks/bench_mutants

.PHONY: check-bench-mutants
check-bench-mutants:
	timeout 1800 $(PYTHON) tests/bench_mutants.py --out $(BENCH_MUTANTS_OUT)

# partition netlist against another commit's
# The partition is synthesized from the files of NETLIST_BASE in a tree of
# their own, and the two netlists must be the same byte for byte. A change
# that passes keeps the layout of that commit.
NETLIST_BASE ?= 5003153
NETLIST_SAME_OUT ?= build/checks/netlist_same

.PHONY: check-netlist-same
check-netlist-same:
	$(MAKE) synth LEVEL=tce_source
	rm -rf $(NETLIST_SAME_OUT)
	mkdir -p $(NETLIST_SAME_OUT)/tree
	git archive $(NETLIST_BASE) | tar -x -C $(NETLIST_SAME_OUT)/tree
	$(MAKE) -C $(NETLIST_SAME_OUT)/tree synth LEVEL=tce_source > $(NETLIST_SAME_OUT)/synth.log 2>&1 || { tail -20 $(NETLIST_SAME_OUT)/synth.log; exit 1; }
	sha256sum build/tce_source/synth.v $(NETLIST_SAME_OUT)/tree/build/tce_source/synth.v
	if cmp -s build/tce_source/synth.v $(NETLIST_SAME_OUT)/tree/build/tce_source/synth.v; then \
	  echo "PASS check-netlist-same (tce_source, $(NETLIST_BASE))"; \
	else echo "FAIL check-netlist-same (tce_source, $(NETLIST_BASE)): the netlists differ"; exit 1; fi

# whole sign-off from a clean checkout
# The partition's views are written again from its final database before the
# top is built, since their rule goes by the date of that database only.
.PHONY: signoff signoff-source signoff-top signoff-base

# Both levels are built, and the spares are added to the routed partition
# beside the top's build. The layouts without and with spares are then signed
# off side by side, each chain with its partition first, and the own checks
# run on the hierarchy with spares, which is the release.
signoff:
	$(MAKE) LEVEL=tce_source THREADS=$(THREADS) gds
	rm -f build/tce_source/views/tce_source.lef
	$(MAKE) THREADS=$(THREADS) top-views
	$(MAKE) -j 2 THREADS=$(THREADS) signoff-top-build spares-partition
	$(MAKE) THREADS=$(THREADS) spares-top-gds
	status=0; \
	$(MAKE) -k -j 2 THREADS=$(THREADS) signoff-base signoff-spares || status=1; \
	exit $$status

.PHONY: signoff-top-build

signoff-top-build:
	$(MAKE) LEVEL=tce_top THREADS=$(THREADS) top-gds

# A top's sign-off reads its partition's verdict (item levels), and the own
# checks read both runs' parasitics. Each chain therefore runs the partition's
# sign-off, then the top's only once the partition's has passed, then the own
# checks: no hand-out of job slots can start a top's run beside its
# partition's, whose folder a run empties first.
# signoff_run: the configuration's whole run; NAME.pass beside its folder
# stands only after SIGNOFF PASS of this run (it is removed at the start).
define signoff_run
	rm -f build/signoff/$(1).pass
	mkdir -p build/signoff
	set -o pipefail; signoff run signoff/$(1).toml -j $(THREADS) --record --out build/signoff/$(1) 2>&1 \
	  | tee build/signoff/$(1).log
	grep -q '^SIGNOFF PASS' build/signoff/$(1).log
	touch build/signoff/$(1).pass
endef

# signoff_after: stops a top's run unless its partition's run has passed
define signoff_after
	@test -f build/signoff/$(1).pass || { echo "signoff: $(2) not run, since $(1) has no passing sign-off in this build"; exit 1; }
endef

# signoff_chain: partition, then top, then the given own-check targets
define signoff_chain
	status=0; \
	$(MAKE) THREADS=$(THREADS) signoff-$(1) || status=1; \
	if test -f build/signoff/$(2).pass; then $(MAKE) THREADS=$(THREADS) signoff-$(3) || status=1; \
	else echo "signoff: $(4) not run, since $(2) did not pass"; status=1; fi; \
	$(if $(strip $(5)),$(MAKE) -k THREADS=$(THREADS) $(5) || status=1;) \
	exit $$status
endef

signoff-base:
	$(call signoff_chain,source,tce_source,top,tce_top,$(if $(BASE_CHECKS),signoff-scripts))

signoff-source:
	$(call signoff_run,tce_source)

signoff-top:
	$(call signoff_after,tce_source,tce_top)
	$(call signoff_run,tce_top)

# hand-off views of both levels
# The inputs are the flow's folders, and the parasitics are a sign-off run's
# where one is named (HANDOFF_SOURCE_SIGNOFF, HANDOFF_TOP_SIGNOFF). Nothing is
# built here, so a missing input stops the target.
HANDOFF_OUT ?= build/handoff
# The hand-off is that of the hierarchy with spares, with each level's
# inventory of spare cells. HANDOFF_SOURCE_BUILD=build/tce_source
# HANDOFF_TOP_BUILD=build/tce_top writes the one without spares.
HANDOFF_SOURCE_BUILD ?= $(SPARES_BUILD)
HANDOFF_SOURCE_VIEWS ?= $(HANDOFF_SOURCE_BUILD)/views
HANDOFF_TOP_BUILD ?= $(SPARES_TOP_BUILD)
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_BUILD)/tce_top.gds
HANDOFF_SOURCE_SIGNOFF ?=
HANDOFF_TOP_SIGNOFF ?=
HANDOFF_CORNERS := SS TT FF

handoff_source_spef = $(if $(HANDOFF_SOURCE_SIGNOFF),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE_SIGNOFF)/parasitics/$(corner).spef),$(HANDOFF_SOURCE_BUILD)/final.spef)
handoff_top_spef = $(if $(HANDOFF_TOP_SIGNOFF),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef))
HANDOFF_INPUTS = $(HANDOFF_SOURCE_BUILD)/final.gds $(HANDOFF_SOURCE_BUILD)/final.v $(HANDOFF_SOURCE_BUILD)/final.odb \
  $(HANDOFF_SOURCE_VIEWS)/tce_source.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE_VIEWS)/tce_source_$(corner).lib) \
  $(handoff_source_spef) $(HANDOFF_TOP_BUILD)/swapped.odb $(HANDOFF_TOP_BUILD)/swapped.v \
  $(HANDOFF_TOP_GDS) $(handoff_top_spef)

HANDOFF_MODES := func scan_shift scan_capture
HANDOFF_SDC_tce_source ?= constraints/tce_source.sdc
HANDOFF_SDC_tce_top ?= constraints/tce_top.sdc
handoff_levels = tce_source tce_top
handoff_sdc = $(foreach level,$(handoff_levels),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_OUT)/$(level)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff handoff-sdc check-handoff report-port-clock

handoff: $(LIB_DIR)/unpacked
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: $$file not found"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(HANDOFF_OUT)/tce_source $(HANDOFF_OUT)/tce_top $(HANDOFF_OUT)/logs
	mkdir -p $(HANDOFF_OUT)/tce_source $(HANDOFF_OUT)/tce_top $(HANDOFF_OUT)/logs

	cp $(HANDOFF_SOURCE_BUILD)/final.gds $(HANDOFF_OUT)/tce_source/tce_source.gds
	cp $(HANDOFF_SOURCE_VIEWS)/tce_source.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE_VIEWS)/tce_source_$(corner).lib) \
	  $(HANDOFF_OUT)/tce_source/
	$(if $(HANDOFF_SOURCE_SIGNOFF),for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_SOURCE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_OUT)/tce_source/tce_source_$$corner.spef || exit 1; \
	done,cp $(HANDOFF_SOURCE_BUILD)/final.spef $(HANDOFF_OUT)/tce_source/tce_source.spef)

	cp $(HANDOFF_TOP_GDS) $(HANDOFF_OUT)/tce_top/tce_top.gds
	for level in tce_source:$(HANDOFF_SOURCE_BUILD) tce_top:$(HANDOFF_TOP_BUILD); do \
	  if test -f $${level#*:}/spares.csv; then cp $${level#*:}/spares.csv $(HANDOFF_OUT)/$${level%%:*}/$${level%%:*}_spares.csv; fi; \
	done
	$(if $(HANDOFF_TOP_SIGNOFF),for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_OUT)/tce_top/tce_top_$$corner.spef || exit 1; \
	done)

# the top's abstract and timing views, one openroad session for each corner
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF_OUT)/tce_top/tce_top$(if $(HANDOFF_TOP_SIGNOFF),_$$corner).spef; \
	  env HANDOFF_DIR=$(HANDOFF_OUT)/tce_top HANDOFF_SCRATCH=$(HANDOFF_OUT)/logs HANDOFF_CORNER=$$corner \
	    HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/swapped.odb HANDOFF_SPEF=$$spef HANDOFF_PARTITION_VIEWS=$(HANDOFF_SOURCE_VIEWS) \
	    $(OPENROAD) flow/top/handoff_views.tcl > $(HANDOFF_OUT)/logs/tce_top_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_OUT)/logs/tce_top_$$corner.log; exit 1; }; \
	done

# netlists with bused ports, and the parasitics renamed to match
	env BUSED_MODULE=tce_source BUSED_NETLIST=$(HANDOFF_SOURCE_BUILD)/final.v BUSED_OUT=$(HANDOFF_OUT)/tce_source \
	  BUSED_SPEF="$$(ls $(HANDOFF_OUT)/tce_source/*.spef)" $(HANDOFF_STA) flow/bused_netlist.tcl
	env BUSED_MODULE=tce_top BUSED_NETLIST=$(HANDOFF_TOP_BUILD)/swapped.v BUSED_OUT=$(HANDOFF_OUT)/tce_top \
	  BUSED_SPEF="$$(ls $(HANDOFF_OUT)/tce_top/*.spef)" $(HANDOFF_STA) flow/bused_netlist.tcl

# plain constraints of every level, mode and corner
	$(MAKE) --no-print-directory -j $(THREADS) handoff-sdc
	ls -l $(HANDOFF_OUT)/tce_source $(HANDOFF_OUT)/tce_top
	$(MAKE) --no-print-directory check-handoff

# One openroad session for each file, with one thread, and as many sessions as
# THREADS at once. A level without a sign-off run has one SPEF for every corner.
HANDOFF_STA = timeout 1800 sta -no_init -no_splash -exit
handoff_odb = $(if $(filter tce_top,$(1)),$(HANDOFF_TOP_BUILD)/swapped.odb,$(HANDOFF_SOURCE_BUILD)/final.odb)
handoff_spef = $(firstword $(wildcard $(HANDOFF_OUT)/$(1)/$(1)_$(2).spef) $(HANDOFF_OUT)/$(1)/$(1).spef)

handoff-sdc: $(handoff_sdc)

$(handoff_sdc): level = $(notdir $(@D))
$(handoff_sdc): corner = $(lastword $(subst _, ,$(basename $(@F))))
$(handoff_sdc): mode = $(patsubst $(level)_%_$(corner).sdc,%,$(@F))
$(handoff_sdc): $(LIB_DIR)/unpacked FORCE
	env HANDOFF_LEVEL=$(level) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_SDC_$(level)) \
	  HANDOFF_PLAIN_SDC=$@ HANDOFF_ODB=$(call handoff_odb,$(level)) HANDOFF_SPEF=$(call handoff_spef,$(level),$(corner)) \
	  HANDOFF_PARTITION_VIEWS=$(HANDOFF_OUT)/tce_source HANDOFF_SCRATCH=$(HANDOFF_OUT)/logs THREADS=1 \
	  timeout 1800 openroad -no_init -no_splash -threads 1 -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_OUT)/logs/$(basename $(@F)).log 2>&1 || { tail -20 $(HANDOFF_OUT)/logs/$(basename $(@F)).log; exit 1; }

# The hand-off alone, with the kit's and the RAMs' Liberty, against the
# slack of the sign-off runs
check-handoff: $(LIB_DIR)/unpacked
	timeout 3600 $(PYTHON) checks/handoff.py --handoff $(HANDOFF_OUT) --lib-dir $(LIB_DIR) --platform $(PLATFORM_DIR) \
	  $(if $(HANDOFF_SOURCE_SIGNOFF),--signoff tce_source=$(HANDOFF_SOURCE_SIGNOFF)/report.json) \
	  $(if $(HANDOFF_TOP_SIGNOFF),--signoff tce_top=$(HANDOFF_TOP_SIGNOFF)/report.json) \
	  --scratch $(HANDOFF_OUT)/logs/check --jobs $(THREADS)

# The check on altered copies of a hand-off, each of which must fail at the
# named item: case, the start of the failing line, and the check's options.
HANDOFF_BAD ?= $(HANDOFF_OUT)/bad
handoff_bad_cases = \
  lef_port_renamed:ports.tce_source:--only=ports,--level=tce_source \
  liberty_direction:ports.tce_source:--only=ports,--level=tce_source \
  escaped_ports:link.yosys:--only=link \
  escaped_ports:link.sta:--only=link \
  short_bus:link.sta:--only=link \
  unknown_port:timing.tce_top.func.SS.constraints:--only=timing,--level=tce_top,--mode=func,--corner=SS \
  unconstrained_outputs:timing.tce_top.func.FF.check_setup:--only=timing,--level=tce_top,--mode=func,--corner=FF \
  uncertainty_raised:timing.tce_source.func.SS.setup:--only=timing,--level=tce_source,--mode=func,--corner=SS \
  missing_parasitics:timing.tce_top.func.FF:--only=timing,--level=tce_top,--mode=func,--corner=FF \
  spare_not_listed:spares.tce_source:--only=spares,--level=tce_source \
  spare_clock_open:timing.tce_source.func.FF.check_setup:--only=timing,--level=tce_source,--mode=func,--corner=FF \
  used_spare_tied:spares.tce_source:--only=spares,--level=tce_source

.PHONY: check-handoff-bad
check-handoff-bad: $(LIB_DIR)/unpacked
	$(PYTHON) tests/checks/bad_handoff.py $(HANDOFF_OUT) $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/logs
	status=0; \
	for case in $(handoff_bad_cases); do \
	  IFS=: read name item options <<< "$$case"; \
	  timeout 1800 $(PYTHON) checks/handoff.py --handoff $(HANDOFF_BAD)/$$name --lib-dir $(LIB_DIR) \
	    --platform $(PLATFORM_DIR) --scratch $(HANDOFF_BAD)/logs/$$name --jobs $(THREADS) $${options//,/ } \
	    $(if $(HANDOFF_SOURCE_SIGNOFF),--signoff tce_source=$(HANDOFF_SOURCE_SIGNOFF)/report.json) \
	    $(if $(HANDOFF_TOP_SIGNOFF),--signoff tce_top=$(HANDOFF_TOP_SIGNOFF)/report.json) > $(HANDOFF_BAD)/logs/$$name.log 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q -E "^FAIL $$item" $(HANDOFF_BAD)/logs/$$name.log; then \
	    echo "PASS $$name fails at $$item: $$(grep -m1 -E "^FAIL $$item" $(HANDOFF_BAD)/logs/$$name.log)"; \
	  else \
	    echo "FAIL $$name does not fail at $$item (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status

# clock arrival at the port registers of both levels, from whole sign-off runs
PORT_CLOCK_PARTITION_VIEWS ?= build/tce_source/views
PORT_CLOCK = timeout 1800 $(OPENROAD) checks/port_clock.tcl

report-port-clock: $(LIB_DIR)/unpacked
	set -o pipefail; env PORT_CLOCK_LEVEL=tce_top PORT_CLOCK_SIGNOFF=$(SIGNOFF_OUT_TOP) \
	  PORT_CLOCK_PARTITION_VIEWS=$(PORT_CLOCK_PARTITION_VIEWS) $(PORT_CLOCK) | grep -v -E '^\[(WARNING|INFO)|^  '
	set -o pipefail; env PORT_CLOCK_LEVEL=tce_source PORT_CLOCK_SIGNOFF=$(SIGNOFF_OUT_SOURCE) $(PORT_CLOCK) | grep -v -E '^\[(WARNING|INFO)|^  '

# spare cells
# The stage starts from the routed database of each level, places the groups
# with every cell of that database locked, routes their tie nets and fills
# again. The partition's settings give 11 groups, the top's are set from its
# logic regions.
SPARES_VIEWS := $(SPARES_BUILD)/views
SPARES_PARTITION_START := build/tce_source/final.odb
SPARES_TOP_START := build/tce_top/swapped.odb
SPARES_STAGE := flow/setup.tcl flow/check_supply.tcl flow/spares.tcl

spares_source_settings = SPARES_ROUTING_LAYERS=M2-M6 SPARES_STRIP_DOMAIN=clk_core SPARES_PITCH="23.2 23.2" \
  SPARES_STRIP_PITCH=34.8 SPARES_LEAST_CELLS=100 SPARES_VT=LVT SPARES_REACH=30
spares_top_settings = SPARES_ROUTING_LAYERS=M2-M7 SPARES_STRIP_DOMAIN= SPARES_PITCH="41.2 46.0" \
  SPARES_STRIP_PITCH=1 SPARES_LEAST_CELLS=200 SPARES_VT=LVT SPARES_REACH=70

# spares_attempts: the stage's command and its log. A run that stops on a pin
# without access point (DRT-1231) is repeated with that pin's net routed
# again, up to five more times.
define spares_attempts
	rm -f $(2)
	pins=""; status=1; \
	for attempt in 1 2 3 4 5 6; do \
	  env SPARES_REROUTE_PINS="$$pins" $(1) >> $(2) 2>&1 && { status=0; break; }; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(2) | tail -1); \
	  case " $$pins " in *" $$pin "*) pin="";; esac; \
	  test -n "$$pin" || break; \
	  echo "spares: $$pin has no access point, its net is routed again"; \
	  pins="$$pins $$pin"; \
	done; \
	test $$status = 0 || { tail -20 $(2); exit 1; }
endef

.PHONY: spares-partition spares-views spares-top-gds signoff-spares signoff-source-spares signoff-top-spares \
  signoff-scripts-spares spares-pictures spares-route-changes

ifeq ($(BUILD),$(SPARES_BUILD))
$(SPARES_BUILD)/eco.hash: $(SPARES_PARTITION_START) FORCE
	$(call stamp,$(FLOW_VT) $(spares_source_settings),$(SPARES_PARTITION_START) $(SPARES_STAGE) $(SDC))

$(SPARES_BUILD)/eco.odb: $(SPARES_BUILD)/eco.hash
	$(call spares_attempts,SPARES_START=$(SPARES_PARTITION_START) SPARES_OUT=$@ $(spares_source_settings) \
	  $(call timed,spares) $(OPENROAD) flow/spares.tcl,$(SPARES_BUILD)/spares.log)
	grep -E '^spares:|DRT-0199' $(SPARES_BUILD)/spares.log
endif

spares-partition:
	$(MAKE) LEVEL=tce_source BUILD=$(SPARES_BUILD) THREADS=$(THREADS) gds
	$(MAKE) THREADS=$(THREADS) spares-views

spares-views: $(SPARES_VIEWS)/tce_source.lef

$(SPARES_VIEWS)/tce_source.lef: $(SPARES_BUILD)/final.odb flow/top/partition_ports.tcl flow/top/partition_views.tcl constraints/tce_source.sdc
	mkdir -p $(@D)
	env BUILD=$(SPARES_BUILD) $(OPENROAD) flow/top/partition_ports.tcl > $(@D)/views_ports.log 2>&1 || exit 1
	for corner in slow typical fast; do \
	  env LEVEL=tce_source BUILD=$(SPARES_BUILD) VIEW_CORNER=$$corner THREADS=$(THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) FLOW_VT="LVT RVT SLVT" SDC=constraints/tce_source.sdc \
	    MACRO_LEFS= MACRO_LIBS_SS= MACRO_LIBS_FF= SIGNOFF_MODE=func \
	    $(OPENROAD) flow/top/partition_views.tcl > $(@D)/views_$$corner.log 2>&1 || exit 1 ; \
	done
	if cmp -s build/tce_source/views/tce_source.lef $@; then echo "views: LEF as without spares"; \
	  else echo "views: LEF differs from the one without spares"; diff build/tce_source/views/tce_source.lef $@ | head -20; fi

# the top's spares, with the partition's views with spares
# The top database holds the partition's abstract as read without spares, so
# the stage stops unless the new abstract is the same.
spares_top_macros = $(TOP_RAM_LEFS) $(SPARES_VIEWS)/tce_source.lef
spares_top_libs_ss = $(TOP_RAM_LIBS) $(SPARES_VIEWS)/tce_source_SS.lib
spares_top_libs_ff = $(TOP_RAM_LIBS) $(SPARES_VIEWS)/tce_source_FF.lib

$(SPARES_TOP_BUILD)/swapped.hash: $(SPARES_TOP_START) $(SPARES_VIEWS)/tce_source.lef FORCE
	$(call stamp,$(spares_top_settings),$(SPARES_TOP_START) $(SPARES_VIEWS)/tce_source.lef $(spares_top_libs_ss) $(spares_top_libs_ff) $(SPARES_STAGE) constraints/tce_top.sdc)

$(SPARES_TOP_BUILD)/swapped.odb: $(SPARES_TOP_BUILD)/swapped.hash
	cmp -s build/tce_source/views/tce_source.lef $(SPARES_VIEWS)/tce_source.lef || { echo "spares: the partition abstract differs from the one without spares"; exit 1; }
	$(call spares_attempts,LEVEL=tce_top BUILD=$(SPARES_TOP_BUILD) FLOW_VT="LVT RVT" SDC=constraints/tce_top.sdc SIGNOFF_MODE=func \
	  MACRO_LEFS="$(spares_top_macros)" MACRO_LIBS_SS="$(spares_top_libs_ss)" MACRO_LIBS_FF="$(spares_top_libs_ff)" \
	  SPARES_START=$(SPARES_TOP_START) SPARES_OUT="$@ $(@D)/swapped.def $(@D)/swapped.v" $(spares_top_settings) \
	  /usr/bin/time -f 'elapsed %e s' -a -o $(SPARES_TOP_BUILD)/spares.log $(OPENROAD) flow/spares.tcl,$(SPARES_TOP_BUILD)/spares.log)
	grep -E '^spares:|DRT-0199' $(SPARES_TOP_BUILD)/spares.log

spares-top-gds: $(SPARES_TOP_BUILD)/tce_top.gds

$(SPARES_TOP_BUILD)/tce_top.gds: $(SPARES_TOP_BUILD)/swapped.odb $(SPARES_BUILD)/final.gds flow/top/gds.py
	klayout -zz -rd definition=$(SPARES_TOP_BUILD)/swapped.def -rd output=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd flavors="L R" -rd macros="$(SPARES_BUILD)/final.gds" \
	  -rd allow_empty="fake.*" -r flow/top/gds.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

# the spares of both levels, sign-off of both configurations with spares and
# the own checks on that hierarchy
signoff-spares:
	$(MAKE) THREADS=$(THREADS) spares-partition
	$(MAKE) THREADS=$(THREADS) spares-top-gds
	$(call signoff_chain,source-spares,tce_source_spares,top-spares,tce_top_spares,signoff-scripts-spares xcheck check-low-water check-full-rate)

signoff-source-spares:
	$(call signoff_run,tce_source_spares)

signoff-top-spares:
	$(call signoff_after,tce_source_spares,tce_top_spares)
	$(call signoff_run,tce_top_spares)

signoff-scripts-spares:
	$(MAKE) -k THREADS=$(THREADS) signoff-scripts SIGNOFF_OUT_SOURCE=build/signoff/tce_source_spares \
	  SIGNOFF_OUT_TOP=build/signoff/tce_top_spares CHECK_REPORTS=build/checks_spares \
	  CHECK_DATABASES="$(SPARES_BUILD)/final.odb $(SPARES_TOP_BUILD)/swapped.odb" \
	  PARTITION_DATABASE=$(SPARES_BUILD)/final.odb PLACED_PARTITION_DATABASE=build/tce_source/chains.odb \
	  SCAN_PARTITION_NETLIST=$(SPARES_BUILD)/final.v SCAN_TOP_NETLIST=$(SPARES_TOP_BUILD)/swapped.v \
	  SCAN_OUT=build/checks_spares/scan_shift SCAN_RAM_MODELS="$(wildcard rtl/macros/*.sv)"

# routes that the spare stage changed at each level
# (a report for the run record; --near names nets of a path to explain)
SPARES_NEAR ?=
spares-route-changes:
	mkdir -p build/spares_routes
	$(PYTHON) flow/route_changes.py build/tce_source/final.def $(SPARES_BUILD)/final.def \
	  > build/spares_routes/tce_source.txt
	$(PYTHON) flow/route_changes.py build/tce_top/swapped.def $(SPARES_TOP_BUILD)/swapped.def \
	  $(foreach net,$(SPARES_NEAR),--near '$(net)') > build/spares_routes/tce_top.txt
	grep -hE '^(read|changed|clock|near|  )' build/spares_routes/tce_source.txt build/spares_routes/tce_top.txt

# both levels with their spare groups marked, for the documents
spares-pictures: doc/images/tce_source_spares.png doc/images/tce_top_spares.png

doc/images/tce_source_spares.png: $(SPARES_BUILD)/final.odb flow/eco_picture.py
	openroad -python -no_splash -exit flow/eco_picture.py $< $@ 'spare_g*' --width 1000

doc/images/tce_top_spares.png: $(SPARES_TOP_BUILD)/swapped.odb flow/eco_picture.py
	openroad -python -no_splash -exit flow/eco_picture.py $< $@ 'spare_g*' --width 1200
