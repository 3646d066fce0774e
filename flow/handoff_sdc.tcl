set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set kit $::env(HANDOFF_CORNER)
set sdc [file normalize $::env(HANDOFF_SDC)]
set plain $::env(HANDOFF_PLAIN_SDC)
set script [file normalize [info script]]

# one corner only
# The kit's clock gates give their falling CLK to GCLK arc a condition, and
# with scan_en tied high OpenSTA then disables the default arc as well, so no
# clock would pass a gate in scan shift and the mean arrivals would miss the
# gated registers. Sign-off reads copies without that condition, and so does
# this session.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${kit}_nldm_2\[12\]*.lib] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      read_liberty $lib
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "$lib: no clock gate arc condition to remove"
    }
    set copy $::env(HANDOFF_SCRATCH)/[pid]_[file tail $lib]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
    file delete $copy
  }
}
if {$level eq "tce_top"} {
  foreach ram {fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$ram.lib
  }
  read_liberty $::env(HANDOFF_PARTITION_VIEWS)/tce_source_$kit.lib
}
read_db $::env(HANDOFF_ODB)

# parasitics
# The SPEF states its own divider, which the reader must be told.
set spef $::env(HANDOFF_SPEF)
set file [open $spef]
set divider /
while {[gets $file line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $file
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# recording
# Every SDC command and object query that the committed file makes, read as
# sign-off reads it, is kept with its line. The queries keep their patterns,
# so the plain file names objects as the committed one does.
namespace eval plain {
  variable sdc $::sdc
  variable script $::script
  variable calls {}
  variable queries {}
  variable busy 0
  variable arrivals
  array set arrivals {}
}

proc plain::site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || [dict get $frame file] eq $::plain::script} {
      continue
    }
    if {[file normalize [dict get $frame file]] eq $::plain::sdc} {
      return [dict get $frame line]
    }
    return ""
  }
  return ""
}

proc plain::command {name args} {
  variable busy
  if {$busy} {
    return [uplevel 1 [list ::plain::real_$name {*}$args]]
  }
  set line [site]
  if {$line ne ""} {
    lappend ::plain::calls [list $line $name $args]
  }
  set busy 1
  catch {uplevel 1 [list ::plain::real_$name {*}$args]} result options
  set busy 0
  return -options $options $result
}

proc plain::query {name args} {
  variable busy
  set result [uplevel 1 [list ::plain::real_$name {*}$args]]
  if {!$busy && [site] ne "" && [llength $result]} {
    dict set ::plain::queries $result [list $name {*}$args]
  }
  return $result
}

proc plain::sourced {args} {
  if {[site] ne ""} {
    if {[file normalize [lindex $args end]] ne "/opt/signoff/sdc.tcl"} {
      error "[lindex $args end]: only the sign-off helper may be sourced by the constraints"
    }
  }
  uplevel 1 [list ::plain::real_source {*}$args]
}

foreach name [array names ::sta::cmd_args] {
  if {[info commands ::$name] eq ""} {
    continue
  }
  if {[regexp {^(set_|unset_|create_clock|create_generated_clock|group_path|delete_clock|delete_generated_clock)} $name]} {
    rename ::$name ::plain::real_$name
    interp alias {} ::$name {} ::plain::command $name
  } elseif {[regexp {^(get_(ports|pins|cells|nets|clocks|lib_cells|lib_pins)|all_(inputs|outputs|clocks|registers))$} $name]} {
    rename ::$name ::plain::real_$name
    interp alias {} ::$name {} ::plain::query $name
  }
}
rename ::source ::plain::real_source
interp alias {} ::source {} ::plain::sourced

# OpenSTA's own lookup of the SDC line reads every frame as a list, and the
# wrappers' frames are not lists.
proc ::sta::sdc_filename {} {
  return $::plain::sdc
}
proc ::sta::sdc_file_line {} {
  set line [::plain::site]
  return [expr {$line eq "" ? 1 : $line}]
}

# committed constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $kit
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $kit]
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $kit
set ::clock_tree_built 1
uplevel #0 [list source $sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
# arrivals are read from the timer's paths, so the whole search runs first
sta::worst_slack_cmd max

# plain words
proc plain::handles {value} {
  if {![llength $value]} {
    return 0
  }
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_\w+$} $item]} {
      return 0
    }
  }
  return 1
}

proc plain::objects {value} {
  set queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
               LibertyCell get_lib_cells LibertyPort get_lib_pins}
  set names {}
  foreach item $value {
    set type [sta::object_type $item]
    if {![dict exists $queries $type]} {
      error "no SDC query for an object of type $type"
    }
    if {$type eq "LibertyCell"} {
      set name [[$item liberty_library] name]/[$item name]
    } elseif {$type eq "Clock"} {
      set name [sta::get_name $item]
    } else {
      set name [sta::get_full_name $item]
    }
    dict lappend names [dict get $queries $type] $name
  }
  if {[dict size $names] != 1} {
    error "objects of several types in one argument: [dict keys $names]"
  }
  dict for {query list} $names {
    return "\[[list $query $list]\]"
  }
}

proc plain::word {value} {
  if {[dict exists $::plain::queries $value]} {
    return "\[[dict get $::plain::queries $value]\]"
  }
  if {[handles $value]} {
    return [objects $value]
  }
  return [list $value]
}

# reference pin arrivals
# OpenSTA counts a -max port delay from the late arrival at its reference
# pin and a -min delay from the early arrival, for outputs as for inputs.
# The plain file holds those same arrivals as numbers.
proc plain::arrival {pin clock side} {
  variable arrivals
  if {![info exists arrivals($clock)]} {
    set times [dict create pin $pin]
    foreach edge {min max} {
      set found {}
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $edge] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          lappend found [sta::time_sta_ui $time]
        }
      }
      if {[llength $found] != 1} {
        error "[sta::get_full_name $pin]: [llength $found] $edge arrivals of $clock"
      }
      dict set times $edge [lindex $found 0]
    }
    dict set times mean [mean_clock_arrival $clock]
    set arrivals($clock) $times
  }
  if {[dict get $arrivals($clock) pin] ne $pin} {
    error "$clock is referenced at two registers"
  }
  return [dict get $arrivals($clock) $side]
}

proc plain::port_delay {name arguments} {
  set options {}
  set positional {}
  set sides {}
  set clock ""
  set pin ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set item [lindex $arguments $index]
    if {$item eq "-clock"} {
      set clock [lindex $arguments [incr index]]
      if {[handles $clock]} {
        set clock [sta::get_name $clock]
      }
    } elseif {$item eq "-reference_pin"} {
      set pin [lindex $arguments [incr index]]
      if {![handles $pin]} {
        set pin [sta::get_port_pin_error pin $pin]
      }
    } elseif {$item in {-max -min}} {
      lappend sides [string range $item 1 end]
    } elseif {[string match -* $item] && ![string is double -strict $item]} {
      lappend options $item
    } else {
      lappend positional $item
    }
  }
  if {[llength $positional] != 2} {
    error "$name [join $arguments]: delay and objects not understood"
  }
  lassign $positional delay objects
  set words [lmap option $options { word $option }]
  if {$pin eq ""} {
    foreach side $sides {
      lappend words -$side
    }
    if {$clock ne ""} {
      lappend words -clock [word $clock]
    }
    return [list [join [list $name {*}$words [word $delay] [word $objects]]]]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set time [arrival $pin $clock $side]
    set value [expr {$name eq "set_input_delay" ? $delay + $time : $delay - $time}]
    lappend lines [join [list $name {*}$words -$side -clock [word $clock] [format %.3f $value] [word $objects]]]
  }
  return $lines
}

proc plain::line {name arguments} {
  if {$name in {set_input_delay set_output_delay}} {
    return [port_delay $name $arguments]
  }
  return [list [join [list $name {*}[lmap argument $arguments { word $argument }]]]]
}

# comments
# A command takes the comment that leads its paragraph, which is where
# sign-off looks for the reason of an exception. A paragraph of comments and
# plain variables only is kept ahead of the next command, since its comment
# explains a number that the plain file holds.
set file [open $sdc]
set source_lines [split [read $file] \n]
close $file

proc plain::comment_block {lines last} {
  set block {}
  set index $last
  while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![string match "#*" [string trim [lindex $lines $index]]]} {
    incr index -1
  }
  while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  return $block
}

proc plain::variable_notes {lines from to} {
  set notes {}
  set paragraph {}
  foreach line [lrange $lines $from $to] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend paragraph $line
      continue
    }
    set comments [lsearch -all -inline -glob $paragraph "#*"]
    set code [lsearch -all -inline -not -glob $paragraph "#*"]
    if {[llength $comments] && [llength $code] && [llength [lsearch -all -inline -not -regexp $code {^set\s+\w+(\s|$)}]] == 0} {
      lappend notes $comments
    }
    set paragraph {}
  }
  return $notes
}

set body {}
set last_block {}
set last_line 0
foreach call $plain::calls {
  lassign $call line name arguments
  if {$name eq "set_propagated_clock"} {
    continue
  }
  if {$line > $last_line} {
    foreach note [plain::variable_notes $source_lines $last_line [expr {$line - 2}]] {
      lappend body "" {*}$note
    }
    set last_line $line
  }
  set block [plain::comment_block $source_lines [expr {$line - 1}]]
  if {$block ne $last_block} {
    lappend body ""
    if {[llength $block]} {
      lappend body {*}$block
    }
    set last_block $block
  }
  lappend body {*}[plain::line $name $arguments]
}

# analysis as sign-off times it
lappend body "" "# on-chip variation with every clock propagated, as the port delays above assume" \
  "set_operating_conditions -analysis_type on_chip_variation"
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [sta::get_name $clock]
  }
}
lappend body "set_propagated_clock \[[list get_clocks $clocks]\]"

# header
set file [open [lindex [glob $::env(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_${kit}_*.lib] 0]]
set head [read $file 4000]
close $file
regexp {nom_voltage\s*:\s*([-\d.]+)} $head -> voltage
regexp {nom_temperature\s*:\s*([-\d.]+)} $head -> temperature
set header [list \
  "# $level constraints, $mode mode, $kit corner ($voltage V, $temperature C)" \
  "# times in ps, capacitances in fF" \
  "# Written by make handoff from [file tail $sdc]. Every port delay counts from the edge at the clock's" \
  "# port. It includes the clock's arrival at the register that the committed file references, the late" \
  "# arrival in a -max delay and the early arrival in a -min delay, added to an input delay and taken from" \
  "# an output delay. The arrivals are those of this corner with its delivered parasitics. Sign-off" \
  "# times recovery, removal and clock gating checks as well, and reads the kit's clock gates (ICG*)" \
  "# without the condition on their falling CLK to GCLK arc, which would stop every gated clock in scan" \
  "# shift."]
if {[array size plain::arrivals]} {
  lappend header "# reference registers (arrival in ps, 5% on-chip variation):"
  foreach clock [lsort [array names plain::arrivals]] {
    set times $plain::arrivals($clock)
    lappend header [format "#   %s at %s, early %.1f, late %.1f, mean over its registers %.1f" $clock \
                      [sta::get_full_name [dict get $times pin]] [dict get $times min] [dict get $times max] \
                      [dict get $times mean]]
  }
}

file mkdir [file dirname $plain]
set file [open $plain.new w]
puts $file [join [concat $header $body] \n]
close $file
file rename -force $plain.new $plain
puts "handoff: $plain, [llength $plain::calls] commands"
