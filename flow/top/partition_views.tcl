set_thread_count $::env(THREADS)

set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]

# latest partition database
foreach stage {final route cts place} {
  if {[file exists $build/$stage.odb]} {
    break
  }
}
read_db $views/tce_source.odb
puts "views: $corner corner from $build/$stage.odb"

# one corner only
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which would hide hold misses at the top.
foreach vt $::env(FLOW_VT) {
  foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${kit}_nldm_2\[12\]*.lib] {
    read_liberty $lib
  }
}

# constraints without the input drivers
# write_timing_model counts the clock port's driving cell into every arc, so the
# partition's own drivers are left out of the copy that the views are written from.
set sdc_in [open $::env(SDC)]
set sdc_out [open $views/tce_source_views.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::env(SIGNOFF_MODE) func
read_sdc $views/tce_source_views.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics and clocks as far as the partition has come
if {$stage in {final route} && [file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
} else {
  estimate_parasitics -placement
}
# source clock ideal
# The top balances its core tree against the partition's core latency, so the
# views keep that tree. The top has no register on a source clock, and its
# trace budget counts from the mean arrival at this partition's registers, as
# the partition's own does, so the source tree is left out of the arcs.
if {$stage ne "place"} {
  set_propagated_clock [get_clocks clk_core]
}
# the top supplies the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tce_source_$kit -cell_name tce_source $views/tce_source_$kit.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tce_source.lef
}
