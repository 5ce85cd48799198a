# Insertion delay and skew of the clock trees at the slow corner

proc setting {names {default ""}} {
  foreach name $names {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      return $::env($name)
    }
  }
  if {$default eq ""} {
    error "clock report: none of $names is set"
  }
  return $default
}

# Libraries and design
set libraries [setting {CLOCK_LIBS SLOW_LIB_FILES LIB_FILES}]
foreach library $libraries {
  read_liberty $library
}
set database [setting CLOCK_DB]
read_db $database
read_sdc [setting CLOCK_SDC "[file rootname $database].sdc"]
set_propagated_clock [all_clocks]

# Parasitics
set spef [setting CLOCK_SPEF none]
if {$spef ne "none"} {
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  source [setting SET_RC_TCL]
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# Port registers
# A port register reaches its port through buffers and inverters alone. Clock and test
# ports are left out, since the ends of a scan chain are not port registers.
proc is_repeater {master} {
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc registers_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found [$inst getName]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc register_ahead {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return [list [$driver getName]]
    }
    if {![is_repeater $master]} {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports
      || [regexp {^(scan_|test_mode)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_behind $net]
  } else {
    set registers [register_ahead $net]
  }
  foreach register $registers {
    dict set port_registers $register 1
  }
}

# Arrivals
# Each clock pin gets its late rising arrival, minus that of the clock's own port, so the
# figures include the constraints' derates but no source latency.
set max_insertion [setting CLOCK_MAX_INSERTION_PS]
set max_skew [setting CLOCK_MAX_SKEW_PS]
set to_ps [expr {1e12 * [sta::time_ui_sta 1.0]}]
set report_lines {}
set failures {}
set macro_pins 0
set flop_clock [dict create]
foreach clock_name [setting CLOCK_NAMES] {
  set clock [get_clocks $clock_name]
  set source [lindex [get_property $clock sources] 0]
  set origin [get_property $source arrival_max_rise]
  set groups [dict create flops {} "port registers" {} "macro clock pins" {}]
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend failures "[get_full_name $pin] has no arrival from $clock_name"
      continue
    }
    set delay [expr {($arrival - $origin) * $to_ps}]
    if {[dict exists $flop_clock $name]} {
      lappend failures "$name is clocked by both [dict get $flop_clock $name] and $clock_name"
    }
    dict set flop_clock $name $clock_name
    if {![info exists latest($clock_name)] || $delay > [lindex $latest($clock_name) 1]} {
      set latest($clock_name) [list $name $delay]
    }
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups "macro clock pins" $delay
      incr macro_pins
      continue
    }
    dict lappend groups flops $delay
    if {[dict exists $port_registers $name]} {
      dict lappend groups "port registers" $delay
    }
  }

  dict for {group delays} $groups {
    if {![llength $delays]} {
      if {$group ne "macro clock pins"} {
        lappend failures "$clock_name has no $group"
      }
      continue
    }
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    lappend report_lines [format "%-9s %-18s %7d %9.1f %9.1f %8.1f" $clock_name $group \
      [llength $delays] $low $high [expr {$high - $low}]]
  }
  set all [concat [dict get $groups flops] [dict get $groups "macro clock pins"]]
  if {![llength $all]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  set verdict PASS
  if {$high > $max_insertion} {
    set verdict FAIL
    lappend failures [format "%s insertion delay %.1f ps is over %s ps" $clock_name $high $max_insertion]
  }
  if {$skew > $max_skew} {
    set verdict FAIL
    lappend failures [format "%s skew %.1f ps is over %s ps" $clock_name $skew $max_skew]
  }
  lappend report_lines [format "%-9s %-18s %7d %9.1f %9.1f %8.1f  %s" $clock_name "all sinks" \
    [llength $all] $low $high $skew $verdict]
  lappend report_lines [format "%-9s latest sink %s" $clock_name [lindex $latest($clock_name) 0]]
}

# Every register must hang on one of the named clocks
set registers [llength [all_registers -edge_triggered -clock_pins]]
if {$registers != [dict size $flop_clock]} {
  lappend failures "[expr {$registers - [dict size $flop_clock]}] registers are on none of\
    the clocks [setting CLOCK_NAMES]"
}
set expected_macros [setting CLOCK_MACROS]
if {$macro_pins != $expected_macros} {
  lappend failures "found $macro_pins macro clock pins, expected $expected_macros"
}

# Report
set report [list "Clock trees of [file tail $database] at the slow corner, with $parasitics" \
  [format "%-9s %-18s %7s %9s %9s %8s" clock sinks count min_ps max_ps skew_ps] \
  {*}$report_lines \
  "limits: insertion delay $max_insertion ps, skew $max_skew ps"]
foreach failure $failures {
  lappend report "FAIL: $failure"
}
if {![llength $failures]} {
  lappend report PASS
}
puts [join $report \n]
set output [setting CLOCK_REPORT none]
if {$output ne "none"} {
  set channel [open $output w]
  puts $channel [join $report \n]
  close $channel
}
if {[llength $failures]} {
  exit 1
}
