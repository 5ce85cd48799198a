# Netlist walks shared by the scan swap and the stitch

# Cells that pass a signal on unchanged or inverted
proc is_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Flops whose D pin a net reaches through repeaters alone
proc flops_behind {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match DFF* [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      } elseif {[is_repeater $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $flops
}

# Clock port that reaches a net through clock gates and repeaters, or "" if there is none
proc clock_port {net} {
  global clock_port_of
  set path {}
  set port ""
  while {$net ne "NULL"} {
    if {[info exists clock_port_of($net)]} {
      set port $clock_port_of($net)
      break
    }
    lappend path $net
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm ne ""} {
      set port [$bterm getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      break
    }
  }
  foreach visited $path {
    set clock_port_of($visited) $port
  }
  return $port
}
