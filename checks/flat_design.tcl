sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set top_out [expr {[info exists ::env(CHECK_TOP_OUT)] ? $::env(CHECK_TOP_OUT) : "build/signoff/tce_top"}]
set partition_out [expr {[info exists ::env(CHECK_PARTITION_OUT)] ? $::env(CHECK_PARTITION_OUT) : "build/signoff/tce_source"}]
# sign-off names its parasitics after the kit's corners
set spef_names {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : [dict keys $spef_names]}]
if {![llength $corners]} {
  puts "ERROR FLAT_CORNERS names no corner"
  exit 2
}
foreach corner $corners {
  if {![dict exists $spef_names $corner]} {
    puts "ERROR unknown corner '$corner' in FLAT_CORNERS, expected some of [dict keys $spef_names]"
    exit 2
  }
}
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "build/checks"}]
file mkdir $reports
set inputs [list $top_out/layout/final.v $partition_out/layout/final.v]
foreach corner $corners {
  set kit [dict get $spef_names $corner]
  lappend inputs $top_out/parasitics/$kit.spef $partition_out/parasitics/$kit.spef
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "ERROR $file not found"
    exit 2
  }
}

# libraries
# The timing graph holds the arcs of the cell read first under each name, and
# a scene takes an arc's tables from its own library only where that library
# has the same arc. An arc that only a later library has is left out, and one
# that only the first library has keeps its tables at every scene. The kit's
# FF RVT library gives its XOR, XNOR and half adder cells unconditional arcs
# that the SS and TT libraries lack, so each corner is timed in a session of
# its own, and a session whose libraries do not match fails.
proc check_library_messages {messages} {
  puts -nonewline $messages
  set mismatches [regexp -all -inline -line {^(?:Warning|Error).* not found.*$} $messages]
  if {[llength $mismatches]} {
    puts "ERROR the libraries of $::corners do not match in [llength $mismatches] places, such as"
    puts "  [lindex $mismatches 0]"
    exit 2
  }
}

set cell_libs {}
foreach corner $corners {
  set kit [dict get $spef_names $corner]
  set kit_libs [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_{L,R,SL}VT_${kit}_nldm_2\[12\]*.lib]
  if {[llength $kit_libs] != 15} {
    puts "ERROR [llength $kit_libs] $kit cell libraries in $::env(LIB_DIR), 15 expected"
    exit 2
  }
  lappend cell_libs {*}$kit_libs
}
foreach ram {fakeram_256x64 fakeregfile_128x64} {
  lappend cell_libs $::env(PLATFORM_DIR)/lib/NLDM/$ram.lib
}
sta::redirect_string_begin
foreach lib $cell_libs {
  read_liberty $lib
}
check_library_messages [sta::redirect_string_end]
set kit_libraries {SS {} TT {} FF {}}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[regexp {_(SS|TT|FF)_nldm_} $name -> kit]} {
    dict lappend kit_libraries $kit $name
  } elseif {[string match fake* $name]} {
    foreach kit [dict keys $kit_libraries] {
      dict lappend kit_libraries $kit $name
    }
  }
}

# partition netlist with bused ports
source [file join [file dirname [info script]] .. flow bused_netlist.tcl]
if {[catch {bused_netlist $partition_out/layout/final.v tce_source} result]} {
  puts "ERROR $result"
  exit 2
}
lassign $result ports widths bused_text
# A port that the top connects and the partition lacks is only a warning
# when linking, and leaves that wire open.
set file [open $top_out/layout/final.v]
set top_text [read $file]
close $file
foreach instance [regexp -all -inline {\n\s*tce_source\s+[^(]+\([^;]*\);} $top_text] {
  foreach {connection port} [regexp -all -inline {\.(\w+)\(} $instance] {
    if {$port ni $ports} {
      puts "ERROR the top connects $port, which tce_source does not have"
      exit 2
    }
  }
}

# The flat timing and clock tree checks can run at once on the same report
# folder, so each file is written under a name of its own and then renamed.
proc write_file {path text} {
  set file [open $path.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $path.[pid] $path
}

set bused [file join $reports tce_source_bused.v]
write_file $bused $bused_text

# the top linked with every copy of the partition
read_verilog $bused
read_verilog $top_out/layout/final.v
link_design tce_top
set partitions [get_cells -quiet -filter "ref_name == tce_source" *]
if {[llength $partitions] != 4} {
  puts "ERROR [llength $partitions] partition copies linked, 4 expected"
  exit 2
}

# parasitics
foreach corner $corners {
  set file [open $partition_out/parasitics/[dict get $spef_names $corner].spef]
  set text [read $file]
  close $file
  set partition_spef [file join $reports tce_source_$corner.spef]
  write_file $partition_spef [bused_spef $text $widths]

  # Every file of a corner goes into one set of parasitics named after the
  # corner. read_spef -corner starts a new set for each file, so only the
  # last file read would count. The top is read first because it replaces
  # whole nets, and a partition's port nets are then joined to the top's nets
  # at the instance pins.
  sta::redirect_string_begin
  read_spef -name $corner $top_out/parasitics/[dict get $spef_names $corner].spef
  foreach partition $partitions {
    read_spef -name $corner -path [get_full_name $partition] $partition_spef
  }
  set messages [sta::redirect_string_end]

  # a net or pin that the SPEF names and the netlist lacks is only a warning
  if {[regexp {(Warning|Error)[^\n]*} $messages line]} {
    puts "ERROR $corner parasitics do not match the netlists: $line"
    exit 2
  }
}

# scenes
sta::redirect_string_begin
foreach corner $corners {
  define_scene $corner -liberty [dict get $kit_libraries [dict get $spef_names $corner]] -spef $corner
}
check_library_messages [sta::redirect_string_end]

# annotation
# A driver with no net (clkload cells that only load the clock tree) or whose
# net has no load needs no parasitics. Any other driver that is missing from
# the parasitics, or that reaches only some of its loads, fails the check.
foreach corner $corners {
  sta::set_cmd_scene [sta::find_scene $corner]
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  set missing {}
  set partial {}
  set unloaded 0
  set kind ""
  set counts 0
  foreach line $lines {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind]} {
      incr counts
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    if {$kind ne "unannotated"} {
      lappend partial $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "ERROR $corner annotation report names $name, which is not a pin"
      exit 2
    }
    set loads 0
    set net [$pin net]
    if {$net ne "NULL"} {
      set connected [$net connected_pin_iterator]
      while {[$connected has_next]} {
        if {[[$connected next] is_load]} {
          incr loads
        }
      }
      $connected finish
    }
    if {$loads} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  if {$counts != 2} {
    puts "ERROR $corner annotation report not understood"
    exit 2
  }
  puts "$corner parasitics: [llength $missing] unannotated and [llength $partial] partially\
    annotated drivers, $unloaded drivers without a load"
  if {[llength $missing] || [llength $partial]} {
    foreach name [concat [lrange $missing 0 4] [lrange $partial 0 4]] {
      puts "  $name"
    }
    puts "ERROR $corner parasitics leave [llength $missing] drivers unannotated and\
      [llength $partial] partially annotated"
    exit 2
  }
}
sta::set_cmd_scene [sta::find_scene [lindex $corners 0]]

# constraints
# The top SDC drives the flat design. The partition SDC adds only its
# crossing exceptions, under each copy, because its clocks, case analysis and
# port budgets describe the boundary that the flat design no longer has.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER slow
read_sdc constraints/tce_top.sdc

proc no_objects {args} {
  return {}
}

proc exception_objects {args} {
  foreach key {-from -to -through} {
    set index [lsearch -exact $args $key]
    if {$index >= 0 && ![llength [lindex $args $index+1]]} {
      return 0
    }
  }
  return 1
}

proc partition_exceptions {instance} {
  set sdc [interp create]
  foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate
                   set_driving_cell set_load set_input_delay set_output_delay at_mean_arrival source} {
    interp alias $sdc $command {} concat
  }
  interp alias $sdc get_clocks {} get_clocks -quiet
  foreach command {get_ports all_inputs all_outputs} {
    interp alias $sdc $command {} no_objects
  }
  interp alias $sdc get_cells {} partition_cells $instance
  foreach command {set_max_delay set_false_path set_multicycle_path} {
    interp alias $sdc $command {} partition_exception $command
  }
  $sdc eval [list set ::SIGNOFF_MODE $::SIGNOFF_MODE]
  set file [open constraints/tce_source.sdc]
  set text [read $file]
  close $file
  set ::exceptions(applied) 0
  set ::exceptions(ports) 0
  $sdc eval $text
  interp delete $sdc
  return [list $::exceptions(applied) $::exceptions(ports)]
}

proc partition_cells {instance patterns} {
  set cells [get_cells -quiet [lmap pattern $patterns { string cat $instance / $pattern }]]
  if {![llength $cells]} {
    error "partition SDC: $patterns matches nothing in $instance"
  }
  return $cells
}

# Exceptions from partition ports are left to the top SDC, which bounds the
# same resets from its own ports.
proc partition_exception {command args} {
  if {[exception_objects {*}$args]} {
    $command {*}$args
    incr ::exceptions(applied)
  } else {
    incr ::exceptions(ports)
  }
}

foreach partition $partitions {
  lassign [partition_exceptions [get_full_name $partition]] applied skipped
  puts "[get_full_name $partition]: $applied partition exceptions, $skipped left to the top's port constraints"
}
set_propagated_clock [all_clocks]
