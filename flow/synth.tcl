yosys -import

set top $::env(TOP)
set build $::env(BUILD)
set period $::env(SYNTH_PERIOD_PS)
set lib_dir $::env(LIB_DIR)

set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend logic_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_*.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DLL* DHL*}

# cells and black boxes
foreach lib [concat $logic_libs [list $seq_lib]] {
  read_liberty -lib -overwrite $lib
}
foreach lib $::env(BLACKBOX_LIBS) {
  read_liberty -lib $lib
}
foreach file $::env(BLACKBOX_RTL) {
  read_verilog -sv -lib $file
}

# rtl
read_slang --top $top --best-effort-hierarchy --no-implicit-memories \
  --blackboxed-module tce_clock_gate {*}$::env(RTL_FILES)
hierarchy -check -top $top

# wrappers
techmap -map flow/clock_gate_map.v
foreach kept {tce_sync tce_reset_sync tce_clock_mux} {
  setattr -mod -set keep_hierarchy 1 ${kept}*
}

# generic synthesis, one module at a time
synth -top $top -noabc

# flop names survive for equivalence
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# logic, mapped for delay
# The stock liberty script keeps the adders' ripple structure whenever its own
# load-free estimate meets the period, and placement then misses by 150 ps.
# This script balances deep cones (&syn2, &if -g) before each mapping pass and
# sizes against the port load below.
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_[string range [lindex $::env(SYNTH_VT) 0] 0 end-2]"
puts $constraints "set_load 3.0"
close $constraints
set balance {&st &syn2 &if,-g,-K,6 &synch2 &nf}
set abc_script [concat &get,-n &st &dch &nf {*}[lrepeat 5 {*}$balance] &put buffer,-c topo stime,-c upsize,-c dnsize,-c]
abc -D $period -constr $build/abc.constr -script +[join $abc_script ";"] {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ties and cleanup
set primary [string range [lindex $::env(SYNTH_VT) 0] 0 end-2]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
opt_clean -purge

# names inside each module first, so that every cell carries its unit's instance name
# in the flat netlist
autoname
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $build/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $logic_libs [list $seq_lib]] {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
