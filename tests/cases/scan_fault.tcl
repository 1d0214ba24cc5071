# A placed database with one planted scan fault

read_db $::env(DATABASE)
set block [ord::get_db_block]
set fault $::env(FAULT)

# Flop that takes its scan input from a net, through buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L" && $pin eq "SI"} {
      return $inst
    }
    if {[string match "BUF*" [[$inst getMaster] getName]] && $pin eq "A"} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Flop at a position of a chain
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set stage 0} {$stage <= $position} {incr stage} {
    set flop [next_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Open scan input, scan inputs exchanged across two chains, or open scan enable
set first [chain_flop 3 100]
if {$fault eq "cut_link"} {
  [$first findITerm SI] disconnect
} elseif {$fault eq "swap_links"} {
  set second [chain_flop 5 100]
  set first_net [[$first findITerm SI] getNet]
  set second_net [[$second findITerm SI] getNet]
  [$first findITerm SI] connect $second_net
  [$second findITerm SI] connect $first_net
  puts "Fault: scan inputs of [$first getName] and [$second getName] exchanged"
} elseif {$fault eq "open_enable"} {
  [$first findITerm SE] disconnect
} else {
  error "unknown fault $fault"
}
puts "Fault $fault at [$first getName], chain 3"
write_db $::env(FAULTY)
