# Dead gates of a netlist edit, shared by the netlist edit and the layout ECO

# Cells whose every output drives nothing: no port and no other pin on the net.
proc unloaded_drivers {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$driver ne "" && !$loaded} {
      dict set found $driver 1
    }
  }
  set dead {}
  dict for {inst -} $found {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        set used 1
      }
    }
    if {!$used} {
      lappend dead $inst
    }
  }
  return $dead
}

# Names of the cells that drive nothing, before an edit
proc unloaded_names {block} {
  set names {}
  foreach inst [unloaded_drivers $block] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Removes the cells that an edit left unloaded, from the pins that lost their loads back towards
# the leaves. Registers, macros, fill and taps stay even when unloaded, and so does every cell
# named in keep (a dict), such as the cells that were unloaded before the edit. Returns the count
# of removed cells by master.
proc sweep_dead_cells {block keep} {
  set sweepable {}
  foreach inst [unloaded_drivers $block] {
    dict set sweepable [$inst getName] 1
  }
  set swept {}
  while {[dict size $sweepable]} {
    set next {}
    dict for {name -} $sweepable {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[dict exists $keep $name] || [$master isSequential] || [$master isBlock] \
        || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
      }
      set nets {}
      set used 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend nets $net
        if {[$iterm isOutputSignal] && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
          set used 1
        }
      }
      if {$used} continue
      dict incr swept [$master getName]
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
          dict set next [[$driver getInst] getName] 1
        }
      }
    }
    set sweepable $next
  }
  return $swept
}

# Cells that an edit left unloaded and the sweep kept, other than those unloaded before it
proc left_unloaded {block before} {
  set left {}
  foreach inst [unloaded_drivers $block] {
    if {![dict exists $before [$inst getName]]} {
      lappend left $inst
    }
  }
  return $left
}

proc count_total {counts} {
  set sum 0
  dict for {- count} $counts {
    incr sum $count
  }
  return $sum
}
