TOP_BUILD ?= build/tce_top
TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_THREADS ?= 4
TOP_VT ?= LVT
TOP_PERIOD_PS ?= 938

TOP_RTL ?= rtl/tce_top.sv rtl/source_queue.sv rtl/merge_arbiter.sv rtl/top_config.sv \
  rtl/word_hash.sv rtl/bucket_table.sv rtl/candidate_select.sv rtl/history_banks.sv \
  rtl/match_lanes.sv rtl/token_packer.sv rtl/output_buffer.sv rtl/tce_bucket_ram.sv \
  rtl/tce_history_ram.sv rtl/tce_clock_gate.sv rtl/tce_clock_mux.sv rtl/tce_reset_sync.sv \
  rtl/tce_sync.sv

# partition views: the placed partition's once it has them, else a placeholder of the planned size
PARTITION_VIEWS := $(if $(wildcard build/tce_source/views/tce_source.lef),build/tce_source/views,$(TOP_BUILD)/placeholder)
PARTITION_LEF := $(PARTITION_VIEWS)/tce_source.lef

TOP_SDC ?= $(if $(wildcard constraints/tce_top.sdc),constraints/tce_top.sdc,flow/top/tce_top.sdc)

top_vt_tag = $(patsubst %VT,%,$(1))
TOP_LIB_NLDM := $(TOP_PLATFORM)/lib/NLDM
TOP_RAM_LIBS := $(TOP_LIB_NLDM)/fakeram_256x64.lib $(TOP_LIB_NLDM)/fakeregfile_128x64.lib
top_cell_libs = $(foreach vt,$(TOP_VT),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(TOP_LIB_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) \
  $(wildcard $(TOP_LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib))
TOP_LIBS_SS = $(call top_cell_libs,SS) $(TOP_RAM_LIBS) $(PARTITION_VIEWS)/tce_source_SS.lib
TOP_LIBS_FF = $(call top_cell_libs,FF) $(TOP_RAM_LIBS) $(PARTITION_VIEWS)/tce_source_FF.lib
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(call top_vt_tag,$(vt))_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(PARTITION_LEF)

TOP_OPENROAD = env TOP_THREADS=$(TOP_THREADS) TOP_LIBS="$(TOP_LIBS_SS)" TOP_LEFS="$(TOP_LEFS)" \
  PLATFORM_DIR=$(TOP_PLATFORM) TOP_SDC=$(TOP_SDC) TOP_BUILD=$(TOP_BUILD) \
  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-early top-views top-clean

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_place.odb

$(TOP_BUILD)/placeholder/tce_source.lef: flow/top/placeholder_views.py
	python3 $< $(TOP_BUILD)/placeholder

# the shared synthesis script globs plain Liberty files
$(TOP_BUILD)/lib/.unpacked:
	mkdir -p $(@D)
	for lib in $(TOP_LIB_NLDM)/asap7sc7p5t_*_SS_nldm_*.lib*; do \
	  case $$lib in *.gz) zcat $$lib > $(@D)/$$(basename $$lib .gz) ;; *) cp $$lib $(@D)/ ;; esac ; \
	done
	touch $@

# read_slang names each instance's module after its path, so the clock gate is kept
# as a black box for the techmap to find
$(TOP_BUILD)/synth.v: $(TOP_RTL) flow/synth.tcl flow/clock_gate_map.v $(TOP_BUILD)/lib/.unpacked $(PARTITION_LEF)
	mkdir -p $(@D)
	env TOP=tce_top BUILD=$(@D) SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) LIB_DIR=$(TOP_BUILD)/lib \
	  SYNTH_VT="$(TOP_VT)" BLACKBOX_LIBS="$(TOP_RAM_LIBS) $(PARTITION_VIEWS)/tce_source_SS.lib" \
	  BLACKBOX_RTL="" RTL_FILES="--blackboxed-module tce_clock_gate $(TOP_RTL)" \
	  yosys -c flow/synth.tcl > $(@D)/1_synth.log 2>&1

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/common.tcl $(PARTITION_LEF)
	env TOP_NETLIST=$< TOP_ODB_OUT=$@ $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl
	env TOP_ODB_IN=$< TOP_ODB_OUT=$@ $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/3_pdn.log 2>&1

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/top/scan.tcl
	env TOP_ODB_IN=$< TOP_ODB_OUT=$@ $(TOP_OPENROAD) flow/top/scan.tcl > $(TOP_BUILD)/4_scan.log 2>&1

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_scan.odb flow/top/place.tcl $(TOP_SDC)
	env TOP_ODB_IN=$< TOP_ODB_OUT=$@ $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/5_place.log 2>&1

top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/tce_top.toml --early $< --out build/signoff_early_top

top-clean:
	rm -rf $(TOP_BUILD)
