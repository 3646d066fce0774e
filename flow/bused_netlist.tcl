# partition netlist with bused ports
# write_verilog may name every port bit of the partition on its own
# (\fifo_data[0] ), while the top connects whole buses, so the bits are
# gathered into buses again before the netlists are linked. A netlist that
# is bused already comes back with the same ports.

# {ports widths text}: the port names in order, the width of each bus that
# was gathered, and the module with bused ports
proc bused_netlist {path module} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp [format {module %s \(([^;]*)\);} $module] $text -> header]} {
    error "no $module module in $path"
  }
  set ports {}
  set widths {}
  foreach item [split $header ,] {
    set item [string trim $item]
    if {[regexp {^\\(\w+)\[(\d+)\]$} $item -> base bit]} {
      if {![dict exists $widths $base] || $bit >= [dict get $widths $base]} {
        dict set widths $base [expr {$bit + 1}]
      }
      set item $base
    }
    if {$item ni $ports} {
      lappend ports $item
    }
  }
  set body [string range $text [string first ";" $text [string first "module $module" $text]]+1 end]
  set alternation [join [dict keys $widths] |]
  if {[dict size $widths]} {
    set declaration [format {\n\s*(input|output|inout) \\(%s)\[\d+\] ;} $alternation]
    set directions {}
    foreach {line direction base} [regexp -all -inline $declaration $body] {
      dict set directions $base $direction
    }
    regsub -all $declaration $body "" body
    regsub -all [format {\\(%s)\[(\d+)\] } $alternation] $body {\1[\2] } body
    dict for {base width} $widths {
      if {![dict exists $directions $base]} {
        error "no direction for port $base"
      }
      set body "\n  [dict get $directions $base] \[[expr {$width - 1}]:0\] $base;$body"
    }
  }
  return [list $ports $widths "module $module ([join $ports {, }]);$body\n"]
}

# The partition's SPEF names its port nets as the netlist did
# (fifo_data\[0\]), so they are renamed to the bus bits as well.
proc bused_spef {text widths} {
  if {[dict size $widths]} {
    regsub -all [format {(\s)(%s)\\\[(\d+)\\\](?=[\s:])} [join [dict keys $widths] |]] $text {\1\2[\3]} text
  }
  return $text
}

# hand-off copies
# Run on its own with BUSED_MODULE, BUSED_NETLIST and BUSED_OUT (a folder),
# it writes the module's netlist there and renames the port nets in place in
# each file of BUSED_SPEF.
if {[info exists ::env(BUSED_MODULE)]} {
  lassign [bused_netlist $::env(BUSED_NETLIST) $::env(BUSED_MODULE)] ports widths text
  set file [open $::env(BUSED_OUT)/$::env(BUSED_MODULE).v w]
  puts -nonewline $file $text
  close $file
  puts "bused: $::env(BUSED_MODULE).v, [llength $ports] ports, [dict size $widths] buses gathered"
  if {[dict size $widths] && [info exists ::env(BUSED_SPEF)]} {
    foreach spef $::env(BUSED_SPEF) {
      set file [open $spef]
      set text [read $file]
      close $file
      set file [open $spef.new w]
      puts -nonewline $file [bused_spef $text $widths]
      close $file
      file rename -force $spef.new $spef
      puts "bused: port nets renamed in [file tail $spef]"
    }
  }
}
