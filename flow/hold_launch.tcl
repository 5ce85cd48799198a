# Hold delay off the setup-critical paths, after the repair on global routes

# Hold repair puts its buffers in front of the endpoint, where they also delay the long paths into
# it. Where such a chain leaves a path less than HOLD_SETUP_GUARD of setup slack, it is taken out
# again and the delay goes on a pin of the short path that the long paths do not pass, the one
# with the most setup slack, nearest the launching flop where the slack is equal.
set guard $::env(HOLD_SETUP_GUARD)
set margin $::env(HOLD_SLACK_MARGIN)
set block [ord::get_db_block]
estimate_parasitics -global_routing

proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return ""
  }
  return [lindex $loads 0]
}

# Instance names keep their escapes in the database; a bus pin's bracket is escaped here
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[string map {\[ \\[ \] \\]} [[$iterm getMTerm] getName]]"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chains
# A chain starts at a hold buffer whose input net does not come from another hold buffer, and
# runs through single loads to a register's pin.
set chains {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set driver [[[input_of $inst] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
    continue
  }
  set members [list $inst]
  set end ""
  while {1} {
    set load [single_load [[output_of [lindex $members end]] getNet]]
    if {$load eq ""} {
      set end ""
      break
    }
    if {[string match hold* [[$load getInst] getName]]} {
      lappend members [$load getInst]
      continue
    }
    set end $load
    break
  }
  if {$end eq "" || ![[[$end getInst] getMaster] isSequential]} {
    continue
  }
  set slack [get_property [get_pins [pin_name [output_of [lindex $members end]]]] slack_max]
  if {[string is double -strict $slack] && $slack < $guard} {
    lappend chains [list $slack $end $members]
  }
}
utl::report "Hold launch: [llength $chains] hold chains leave under $guard ps of setup slack"

set moved 0
set kept 0
set index 0
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain slack end members
  set endpoint [pin_name $end]
  set master [[lindex $members 0] getMaster]
  set source_net [[input_of [lindex $members 0]] getNet]

  # Take the chain out
  $end disconnect
  $end connect $source_net
  foreach inst $members {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -global_routing

  # Delay on the short path
  set added 0
  while {1} {
    set hold [get_property [get_pins $endpoint] slack_min]
    if {![string is double -strict $hold] || $hold >= $margin} {
      break
    }
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min] 0]
    if {$path eq ""} {
      break
    }
    set best ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {$name eq $endpoint || [get_property $pin direction] ne "input" \
        || [get_property $pin is_register_clock]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {![string is double -strict $setup]} {
        continue
      }
      if {$best eq "" || $setup > [lindex $best 0]} {
        set best [list $setup $name]
      }
    }
    # A buffer costs up to 30 ps at the slow corner, and the pin must keep the guard after it.
    if {$best eq "" || [lindex $best 0] < $guard + 30} {
      break
    }
    insert_buffer -buffer_cell [get_lib_cells */[$master getName]] -load_pins [get_pins [lindex $best 1]] \
      -buffer_name hold_launch_$index -net_name hold_launch_net_$index
    incr index
    incr added
    estimate_parasitics -global_routing
  }
  set hold [get_property [get_pins $endpoint] slack_min]
  if {$added > 0 && [string is double -strict $hold] && $hold >= $margin} {
    incr moved
  } else {
    incr kept
  }
  utl::report [format "Hold launch: %s, setup %.1f ps, %d hold buffers taken out, %d put on the\
    short path, hold now %.1f ps" $endpoint $slack [llength $members] $added $hold]
}

# Endpoints that found no such pin go back to the ordinary repair.
if {$kept > 0} {
  repair_timing_helper -hold
}
utl::report "Hold launch: $moved endpoints moved to their short paths, $kept left to repair"

global_route -start_incremental
detailed_placement
global_route -end_incremental
