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

# Clock period, the latest arrival and the setup slack at each net's
# driver, and the latest clock arrival on each clock net, in ps, for the
# patch to select late inputs last, to load nets that have slack and to
# clock new registers late
proc write_timing_dump {file_name} {
  set file [open $file_name w]
  set periods {}
  foreach clock [all_clocks] {
    lappend periods [get_property $clock period]
  }
  puts $file "period [lindex [lsort -real $periods] 0]"
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set latest ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
          set pin [get_pins -quiet "[[$iterm getInst] getName]/CLK"]
          if {$pin ne ""} {
            set arrival [get_property $pin arrival_max_rise]
            if {$latest eq "" || $arrival > $latest} {
              set latest $arrival
            }
          }
        }
      }
      if {$latest ne ""} {
        puts $file [format "clock %s %.1f" [$net getName] $latest]
      }
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
          set slack [expr {min([get_property $pin slack_max_rise], [get_property $pin slack_max_fall])}]
          puts $file [format "net %s %.1f %.1f" [$net getName] $arrival $slack]
        }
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
