# Netlist of the loaded design as plain lines, for eco/patch.py

proc write_netlist_dump {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $file "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $file "inst [$inst getName] [[$inst getMaster] getName] $x $y"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $file "pin [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
      }
    }
  }
  close $file
}

# Run alone, it reads a synthesized netlist and writes its dump
if {[info exists ::env(DUMP_VERILOG)]} {
  source flow/lib/platform.tcl
  source flow/$::env(LEVEL)/setup.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $memory_lef]] {
    read_lef $lef
  }
  read_verilog $::env(DUMP_VERILOG)
  link_design $design
  write_netlist_dump $::env(DUMP_OUT)
}
