set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set flow_vt $::env(FLOW_VT)

# libraries by corner
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
  foreach vt $flow_vt {
    foreach lib [glob $::env(LIB_DIR)/asap7sc7p5t_*_${vt}_${kit}_nldm_2\[12\]*.lib] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib [split [string trim [set ::env(MACRO_LIBS_$kit)]]] {
    read_liberty -corner $corner $lib
  }
}

proc vt_tag {vt} {
  return [string range $vt 0 end-2]
}

proc read_physical {} {
  global platform flow_vt
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $flow_vt {
    read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# the modes are chosen by the sdc from this variable
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# negative-edge flops, latches and flops without a scan twin stay out of repair too
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DLL* DHL*}
