# top level: settings for the shared flow, partition views and the top's own targets

TOP_BUILD := build/tce_top
PARTITION_BUILD := build/tce_source
PARTITION_VIEWS := $(PARTITION_BUILD)/views
PLACEHOLDER_VIEWS := $(TOP_BUILD)/placeholder

# The top reads the placed partition's views once they are written, and a
# placeholder of the planned size until then.
TOP_VIEWS := $(if $(wildcard $(PARTITION_VIEWS)/tce_source.lef),$(PARTITION_VIEWS),$(PLACEHOLDER_VIEWS))

TOP_RTL := rtl/tce_top.sv rtl/source_queue.sv rtl/merge_arbiter.sv rtl/top_config.sv \
  rtl/word_hash.sv rtl/bucket_table.sv rtl/candidate_select.sv rtl/history_banks.sv \
  rtl/match_lanes.sv rtl/token_packer.sv rtl/output_buffer.sv rtl/tce_bucket_ram.sv \
  rtl/tce_history_ram.sv rtl/tce_clock_gate.sv rtl/tce_clock_mux.sv rtl/tce_reset_sync.sv \
  rtl/tce_sync.sv

TOP_RAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_RAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

ifeq ($(LEVEL),tce_top)
RTL_FILES := $(TOP_RTL)
SYNTH_PERIOD_PS := 938
BLACKBOX_LIBS := $(TOP_RAM_LIBS) $(TOP_VIEWS)/tce_source_SS.lib
FLOORPLAN_TCL := flow/top/floorplan.tcl
PDN_TCL := flow/top/pdn.tcl
MACRO_LEFS := $(TOP_RAM_LEFS) $(TOP_VIEWS)/tce_source.lef
MACRO_LIBS_SS := $(TOP_RAM_LIBS) $(TOP_VIEWS)/tce_source_SS.lib
MACRO_LIBS_FF := $(TOP_RAM_LIBS) $(TOP_VIEWS)/tce_source_FF.lib
endif

.PHONY: top-placeholder top-views top-picture top-picture-routed top-congestion

top-placeholder: $(PLACEHOLDER_VIEWS)/tce_source.lef

$(PLACEHOLDER_VIEWS)/tce_source.lef: flow/top/placeholder_views.py
	$(PYTHON) $< $(@D)

# partition views, one openroad session for each corner
# Every flavour is read, whichever the partition was mapped to.
PARTITION_VT := LVT RVT SLVT
top-views: $(PARTITION_VIEWS)/tce_source.lef

$(PARTITION_VIEWS)/tce_source.lef: $(PARTITION_BUILD)/final.odb flow/top/partition_ports.tcl \
  flow/top/partition_views.tcl constraints/tce_source.sdc
	mkdir -p $(@D)
	env BUILD=$(PARTITION_BUILD) $(OPENROAD) flow/top/partition_ports.tcl > $(@D)/views_ports.log 2>&1 || exit 1
	for corner in slow typical fast; do \
	  env LEVEL=tce_source BUILD=$(PARTITION_BUILD) VIEW_CORNER=$$corner THREADS=$(THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) LIB_DIR=$(LIB_DIR) FLOW_VT="$(PARTITION_VT)" SDC=constraints/tce_source.sdc \
	    MACRO_LEFS= MACRO_LIBS_SS= MACRO_LIBS_FF= SIGNOFF_MODE=func \
	    $(OPENROAD) flow/top/partition_views.tcl > $(@D)/views_$$corner.log 2>&1 || exit 1 ; \
	done

# layout picture of the placed top, drawn by openroad without a display
top-picture: $(TOP_BUILD)/layout.png

$(TOP_BUILD)/layout.png: $(TOP_BUILD)/place.odb flow/top/picture.tcl
	env TOP_ODB_IN=$< TOP_PICTURE=$@ TOP_PICTURE_WIDTH=1200 TOP_PICTURE_POWER=0 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# the routed top for the documents, with its signal and clock wires
top-picture-routed: doc/images/tce_top_routed.png

doc/images/tce_top_routed.png: $(TOP_BUILD)/swapped.odb flow/top/picture.tcl
	env TOP_ODB_IN=$< TOP_PICTURE=$@ TOP_PICTURE_WIDTH=1200 TOP_PICTURE_POWER=0 TOP_PICTURE_ROUTES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/picture_routed.log 2>&1

# global route of the placed top for its congestion map
# The router writes place_congestion.rpt only where it finds overflow, so the log is the target.
top-congestion: $(TOP_BUILD)/congestion.log

$(TOP_BUILD)/congestion.log: $(TOP_BUILD)/place.odb flow/top/congestion.tcl
	$(OPENROAD) flow/top/congestion.tcl > $@ 2>&1 || { tail -20 $@; rm -f $@; exit 1; }
	grep -E -A10 '^Layer +Resource' $@ | tail -11

# top stages after placement, each from the last one's database
ifeq ($(LEVEL),tce_top)
.PHONY: top-chains top-cts top-global-route top-detail-route top-finish top-eco top-gds top-feed-points

TOP_HOLD_MARGIN_PS := 10

top-chains: $(TOP_BUILD)/chains.odb
top-cts: $(TOP_BUILD)/clocked.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-detail-route: $(TOP_BUILD)/routed.odb
top-finish: $(TOP_BUILD)/filled.odb
top-gds: $(TOP_BUILD)/tce_top.gds

# scan chains stitched by location
$(TOP_BUILD)/chains.hash: $(TOP_BUILD)/place.odb FORCE
	$(call stamp,$(FLOW_VT),$< flow/setup.tcl flow/check_supply.tcl flow/top/scan_chains.tcl $(MACRO_LIBS_SS) $(MACRO_LIBS_FF))

$(TOP_BUILD)/chains.odb: $(TOP_BUILD)/chains.hash
	rm -f $(TOP_BUILD)/chains.log
	$(call timed,chains) $(OPENROAD) flow/top/scan_chains.tcl > $(TOP_BUILD)/chains.log 2>&1 || { tail -20 $(TOP_BUILD)/chains.log; exit 1; }
	grep -E '^scan:' $(TOP_BUILD)/chains.log

# clock tree, scan clock branch, setup and hold repair
$(TOP_BUILD)/clocked.hash: $(TOP_BUILD)/chains.odb FORCE
	$(call stamp,$(FLOW_VT) $(MAX_UTILIZATION) $(TOP_HOLD_MARGIN_PS),$< $(TOP_VIEWS)/tce_source_SS.lib $(TOP_VIEWS)/tce_source_FF.lib flow/setup.tcl flow/check_supply.tcl flow/top/cts.tcl $(SDC))

$(TOP_BUILD)/clocked.odb: $(TOP_BUILD)/clocked.hash
	rm -f $(TOP_BUILD)/clocked.log
	TOP_HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) $(call timed,clocked) $(OPENROAD) flow/top/cts.tcl > $(TOP_BUILD)/clocked.log 2>&1 || { tail -20 $(TOP_BUILD)/clocked.log; exit 1; }
	grep -E '^(clock:|worst slack|tns)' $(TOP_BUILD)/clocked.log

# global route and repair on its parasitics
$(TOP_BUILD)/global_route.hash: $(TOP_BUILD)/clocked.odb FORCE
	$(call stamp,$(FLOW_VT) $(MAX_UTILIZATION) $(TOP_HOLD_MARGIN_PS),$< flow/setup.tcl flow/top/global_route.tcl $(SDC) $(MACRO_LIBS_SS) $(MACRO_LIBS_FF))

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/global_route.hash
	rm -f $(TOP_BUILD)/global_route.log
	TOP_HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) $(call timed,global_route) $(OPENROAD) flow/top/global_route.tcl > $(TOP_BUILD)/global_route.log 2>&1 || { tail -20 $(TOP_BUILD)/global_route.log; exit 1; }
	grep -E '^(worst slack|tns)|GRT-0096|Total +[0-9]' $(TOP_BUILD)/global_route.log

# detailed route
$(TOP_BUILD)/routed.hash: $(TOP_BUILD)/global_route.odb FORCE
	$(call stamp,$(FLOW_VT),$< flow/setup.tcl flow/top/detail_route.tcl)

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/routed.hash
	rm -f $(TOP_BUILD)/routed.log
	$(call timed,routed) $(OPENROAD) flow/top/detail_route.tcl > $(TOP_BUILD)/routed.log 2>&1 || { tail -20 $(TOP_BUILD)/routed.log; exit 1; }
	grep -E 'DRT-0199|ANT-' $(TOP_BUILD)/routed.log

# fill and views
$(TOP_BUILD)/filled.hash: $(TOP_BUILD)/routed.odb FORCE
	$(call stamp,$(FLOW_VT),$< flow/setup.tcl flow/check_supply.tcl flow/top/finish.tcl)

$(TOP_BUILD)/filled.odb: $(TOP_BUILD)/filled.hash
	rm -f $(TOP_BUILD)/filled.log
	$(call timed,filled) $(OPENROAD) flow/top/finish.tcl > $(TOP_BUILD)/filled.log 2>&1 || { tail -20 $(TOP_BUILD)/filled.log; exit 1; }

# timing and electrical eco on the filled database
# Drivers of pins over 97% of the slew or load limit get the next drive
# strength first. Threshold swaps follow, found mode by mode in extracted
# parasitics: setup in the functional mode, hold in every mode, and the
# functional mode again last. A hold path from an input port that stays close
# gets a routed delay cell. Resized cells and delay cells are legalized and
# their nets routed again.
TOP_ECO_MODES := func scan_shift scan_capture func

$(TOP_BUILD)/swapped.hash: $(TOP_BUILD)/filled.odb FORCE
	$(call stamp,$(FLOW_VT) $(TOP_ECO_MODES),$< $(TOP_VIEWS)/tce_source_SS.lib $(TOP_VIEWS)/tce_source_FF.lib flow/setup.tcl flow/top/eco_electrical.tcl flow/top/eco_timing.tcl flow/top/eco.tcl $(SDC))

$(TOP_BUILD)/swapped.odb: $(TOP_BUILD)/swapped.hash
	rm -f $(TOP_BUILD)/eco_sizes.tcl $(TOP_BUILD)/eco_changes.tcl $(TOP_BUILD)/eco_delays.tcl $(TOP_BUILD)/eco_electrical*.log $(TOP_BUILD)/eco_timing_*.log $(TOP_BUILD)/swapped.log
	$(call timed,eco_electrical) $(OPENROAD) flow/top/eco_electrical.tcl > $(TOP_BUILD)/eco_electrical.log 2>&1 || { tail -20 $(TOP_BUILD)/eco_electrical.log; exit 1; }
	grep -E '^eco:' $(TOP_BUILD)/eco_electrical.log
	for mode in $(TOP_ECO_MODES); do \
	  SIGNOFF_MODE=$$mode $(call timed,eco_timing_$$mode) $(OPENROAD) flow/top/eco_timing.tcl >> $(TOP_BUILD)/eco_timing_$$mode.log 2>&1 || { tail -20 $(TOP_BUILD)/eco_timing_$$mode.log; exit 1; }; \
	  grep -E '^eco:' $(TOP_BUILD)/eco_timing_$$mode.log | tail -4; \
	done
	$(call timed,swapped) $(OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/swapped.log 2>&1 || { tail -20 $(TOP_BUILD)/swapped.log; exit 1; }
	grep -E '^eco:' $(TOP_BUILD)/swapped.log

top-eco: $(TOP_BUILD)/swapped.odb

# sign-off's feed points, written by the grid stage from the floorplan
top-feed-points: signoff/tce_top.power.toml

signoff/tce_top.power.toml: $(TOP_BUILD)/pdn.odb
	cmp -s $(TOP_BUILD)/power.toml $@ || cp $(TOP_BUILD)/power.toml $@

# layout with the partition's own; the kit's fake RAMs have none
PARTITION_GDS := $(PARTITION_BUILD)/final.gds
TOP_GDS_ALLOW_EMPTY := fake.*

$(TOP_BUILD)/tce_top.gds: $(TOP_BUILD)/swapped.odb $(PARTITION_GDS) flow/top/gds.py signoff/tce_top.power.toml
	klayout -zz -rd definition=$(TOP_BUILD)/swapped.def -rd output=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd flavors="$(foreach vt,$(FLOW_VT),$(patsubst %VT,%,$(vt)))" -rd macros="$(PARTITION_GDS)" \
	  -rd allow_empty="$(TOP_GDS_ALLOW_EMPTY)" -r flow/top/gds.py > $(TOP_BUILD)/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/gds.log; exit 1; }
	tail -1 $(TOP_BUILD)/gds.log
endif

# the including makefile picks its own first rule as the default goal
.DEFAULT_GOAL :=
