set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set out $::env(HANDOFF_DIR)
set kit $::env(HANDOFF_CORNER)

# one corner only
# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which would hide hold misses in the SoC.
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${kit}_nldm_2\[12\]*.lib] {
    read_liberty $lib
  }
}
foreach ram {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_liberty $::env(HANDOFF_PARTITION_VIEWS)/tce_source_$kit.lib
read_db $::env(HANDOFF_ODB)
puts "handoff: $kit corner from $::env(HANDOFF_ODB)"

# parasitics
# Without a sign-off run the routed top is extracted here, once, with the
# kit's single rule set, and the other corners read that file.
set spef $::env(HANDOFF_SPEF)
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
puts "handoff: parasitics from $spef"

# constraints without the input drivers
# write_timing_model counts each port's driving cell into its arcs, and the
# SoC brings its own drivers, so the copy that the view is written from has none.
set sdc_in [open constraints/tce_top.sdc]
set sdc_views $::env(HANDOFF_SCRATCH)/tce_top_views.sdc
set sdc_out [open $sdc_views w]
foreach line [split [read $sdc_in] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::env(SIGNOFF_MODE) func
# A named corner makes the SDC tie scan_en low, as it is in sign-off.
set ::env(SIGNOFF_CORNER) $kit
set ::clock_tree_built 1
read_sdc $sdc_views
set_propagated_clock [all_clocks]

# views
# The clocks stay propagated, so every arc holds the top's own insertion from
# its clock pin.
write_timing_model -library_name tce_top_$kit -cell_name tce_top $out/tce_top_$kit.lib
if {$kit eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/tce_top.lef
}
