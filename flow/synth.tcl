# Synthesis of one level, the levels below as black boxes

yosys -import

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set out $::env(BUILD)

# Kit cells and the memory as black boxes
set libs [corner_libs SS {L R}]
foreach lib [concat $libs [list $memory_lib]] {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# The black boxes are hard macros, which take no parameters, so the values
# that the RTL instances carry (genvars too) are dropped from them
foreach module $blackboxes {
  select =$module
  write_rtlil -selected $out/$module.blackbox.il
  select -clear
  set file [open $out/$module.blackbox.il]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
      setparam -unset $name t:$module
    }
  }
  close $file
}

# Synchronizer stages are no scan flops. The hierarchy is uniquified, so each
# module name carries its instance path, which prefixes the flop names below.
set exclude [open $out/1_synth.scan_exclude w]
foreach module [tee -q -s result.string select -list-mod =A:*] {
  if {[regexp "^(reset_synchronizer|synchronizer)\\\$$design\\.(.*)\$" $module -> type path]} {
    puts $exclude $path
  }
}
close $exclude

# Generic synthesis
synth -top $design -flatten -noabc
chformal -remove
delete t:\$print t:\$scopeinfo

# Register names for equivalence
splitnets -driver
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

# Flops, one plain flop with QN that has a scan twin
set seq_lib [lindex [corner_libs SS L] end]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay. The target is 65% of the clock period, because
# abc counts neither the flops nor the wires: at the full period it relaxed
# every path to about 920 ps of gates, which placement then missed by 270 ps.
# The rest of the period goes to clock to output, setup, uncertainty, the 5%
# derate and the wires and buffers of placement (a fifth of a placed path).
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set target [expr {round(0.65 * $::env(CLOCK_PERIOD_PS))}]
set script [open $out/abc.script w]
puts $script "strash; dch; map -D $target -B 0.9; topo; stime -c"
puts $script "buffer -c; upsize -c -D $target; dnsize -c -D $target; stime -c"
close $script
abc -script $out/abc.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports and netlist
tee -o $out/1_synth.stat stat {*}$lib_args -liberty $memory_lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
