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

.PHONY: top-placeholder top-views top-picture top-congestion

top-placeholder: $(PLACEHOLDER_VIEWS)/tce_source.lef

$(PLACEHOLDER_VIEWS)/tce_source.lef: flow/top/placeholder_views.py
	$(PYTHON) $< $(@D)

# partition views, one openroad session for each corner
# Every flavour is read, whichever the partition was mapped to.
PARTITION_VT := LVT RVT SLVT
top-views: $(PARTITION_VIEWS)/tce_source.lef

$(PARTITION_VIEWS)/tce_source.lef: $(PARTITION_BUILD)/place.odb flow/top/partition_ports.tcl \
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

# global route of the placed top for its congestion map
# The router writes place_congestion.rpt only where it finds overflow, so the log is the target.
top-congestion: $(TOP_BUILD)/congestion.log

$(TOP_BUILD)/congestion.log: $(TOP_BUILD)/place.odb flow/top/congestion.tcl
	$(OPENROAD) flow/top/congestion.tcl > $@ 2>&1 || { tail -20 $@; rm -f $@; exit 1; }
	grep -E -A10 '^Layer +Resource' $@ | tail -11

# the including makefile picks its own first rule as the default goal
.DEFAULT_GOAL :=
