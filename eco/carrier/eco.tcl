# Carrier-loop change on a routed layout of demod

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set failures {}

# Libraries and starting layout
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# Snapshots
# Fill and tap cells are left out of the counts, since fill is laid again and taps never change.
proc is_counted {inst} {
  expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_counted $inst]} {
      dict set cells [$inst getName] [cell_state $inst]
    }
  }
  return $cells
}

proc clock_snapshot {block} {
  set cells {}
  set sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        dict set cells [$inst getName] [cell_state $inst]
      }
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set sinks [$net getName] [lsort $pins]
  }
  list $cells $sinks
}

proc net_snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

set start_cells [cell_snapshot $block]
set start_count [dict size $start_cells]
set start_pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  dict set start_pins [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [clock_snapshot $block] start_clock_cells start_clock_sinks
if {![dict size $start_clock_cells]} {
  error "no clock net found in the starting layout"
}

# Timing under the revision's own constraints
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental

# Cone edits
# A cell whose outputs drive nothing before the edits is not the edits' to sweep.
source [file join [file dirname [file normalize [info script]]] sweep.tcl]

set dead_before [unloaded_names $block]
set edit_nets [net_snapshot $block]

# Registers and clock cells are kept from edits in a revision that an ECO has already closed, so
# their flags are lifted while the cone is rewired and set again after.
set kept_flags {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept_flags [$inst getName] 1
    $inst setDoNotTouch 0
  }
}

source $::env(ECO_CONE)

set cone_cells {}
set cone_names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [is_counted $inst]} {
    lappend cone_cells $inst
    lappend cone_names [$inst getName]
  }
}
set unconnected 0
foreach inst $cone_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "Unconnected input [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected inputs of the new cone are unconnected"
}

# Dead gates
# The old cone is swept from the pins that lost their loads, back towards the leaves. Registers,
# macros, clock cells and kept cells stay even when unloaded.
set keep [dict merge $dead_before $kept_flags]
dict for {name -} $start_clock_cells {
  dict set keep $name 1
}
set swept [sweep_dead_cells $block $keep]
set swept_count [count_total $swept]
set left_dead 0
foreach inst [left_unloaded $block $dead_before] {
  incr left_dead
  puts "Unloaded after the sweep: [$inst getName] ([[$inst getMaster] getName])"
}
puts "Cone cells added: [llength $cone_cells], dead cells swept: $swept_count, unloaded cells kept: $left_dead"

dict for {name -} $kept_flags {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# Placement of the new cells
# Each cell starts at the mean of the centres of its placed drivers and loads, once the cells that
# drive it are placed, and is then legalised and improved while every other cell is locked. Other
# loads of a leaf's net are left out, since they can lie anywhere on the die.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set unplaced $cone_cells
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set ready 1
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} continue
        if {![$neighbour isPlaced]} {
          if {[$iterm isInputSignal]} {
            set ready 0
          }
          continue
        }
        lappend points [centre $neighbour]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {!$ready || ![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x / [llength $points] - [$master getWidth] / 2}] \
      [expr {$y / [llength $points] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "[llength $waiting] new cells have no placed neighbour to start from"
  }
  set unplaced $waiting
}

proc lock_others {block movable} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $held
}

proc unlock {held} {
  dict for {inst status} $held {
    $inst setPlacementStatus $status
  }
}

set movable {}
foreach inst $cone_cells {
  dict set movable [$inst getName] 1
}
set locked [lock_others $block $movable]
detailed_placement
improve_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental

# Repair of the new cone
# The cone comes from synthesis unbuffered and at its smallest sizes, so it is repaired on global
# routes before the detailed route. Every other cell and net is held meanwhile, because on
# estimates the repair would also rework the closed rest of the layout. On placement estimates
# the rest read up to 3 ps short and drew the repair away from the cone.
set cone_nets {}
foreach inst $cone_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set cone_nets [$net getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held_cells $inst
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $cone_nets [$net getName]] && ![$net isDoNotTouch]} {
    lappend held_nets $net
    $net setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin 20 -skip_last_gasp
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "Cone repaired on global routes:"
report_worst_slack -max -digits 1
detailed_placement
improve_placement
unlock $locked

# Routing of the edits
# Every net whose pins changed loses its detailed wires, so the router takes it up again.
proc destroy_changed_wires {block before extra} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [dict exists $extra $name]
    if {!$changed} {
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]}]
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

puts "Nets to route again after the edits: [destroy_changed_wires $block $edit_nets {}]"
global_route -end_incremental
detailed_route -output_drc $reports/6_0_carrier_edit_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_carrier_edit.spef
read_spef $results/6_0_carrier_edit.spef
puts "Before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Timing repair
# Registers, macros and the clock tree stay as built.
set untouched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $start_clock_cells [$inst getName]]} {
    lappend untouched [$inst getName]
  }
}
set_dont_touch [get_cells $untouched]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}

set repair_cells [cell_snapshot $block]
set repair_nets [net_snapshot $block]
global_route -start_incremental
repair_timing -setup -skip_last_gasp -skip_gate_cloning -setup_margin 5
set setup_cells [cell_snapshot $block]
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options

# Hold endpoints that the repair left
# The repair can give up on a few endpoints (RSZ-0064); each gets one more buffer of the kind
# that the repair used, in front of its pin alone.
set hold_masters {}
foreach inst [$block getInsts] {
  if {![dict exists $setup_cells [$inst getName]] && [is_counted $inst]} {
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
set delay_cell BUFx2_ASAP7_75t_L
set most 0
dict for {master count} $hold_masters {
  if {$count > $most} {
    set delay_cell $master
    set most $count
  }
}
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} continue
  insert_buffer -buffer_cell [get_lib_cells */$delay_cell] -load_pins $pin \
    -buffer_name carrier_hold_$mended -net_name carrier_hold_net_$mended
  incr mended
}
puts "Hold endpoints mended after the repair: $mended"

set hold_added 0
set hold_by_type {}
foreach inst [$block getInsts] {
  if {![dict exists $setup_cells [$inst getName]] && [is_counted $inst]} {
    incr hold_added
    dict incr hold_by_type [[$inst getMaster] getName]
  }
}

# Placement and routing of the repair's cells
set movable {}
set resized_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_counted $inst]} continue
  if {![dict exists $repair_cells $name]} {
    dict set movable $name 1
  } elseif {[lindex [dict get $repair_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set resized_nets [$net getName] 1
      }
    }
  }
}
set locked [lock_others $block $movable]
detailed_placement
unlock $locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $movable $name] && [dict exists $repair_cells $name] \
    && [lrange [dict get $repair_cells $name] 1 end] ne [lrange [cell_state $inst] 1 end]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set resized_nets [$net getName] 1
      }
    }
  }
}
puts "Nets to route again after the repair: [destroy_changed_wires $block $repair_nets $resized_nets]"
global_route -end_incremental
detailed_route -output_drc $reports/6_0_carrier_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_carrier.spef
read_spef $results/6_0_carrier.spef
puts "After repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "ECO worst slack: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0} {
  lappend failures [format "setup misses by %.1f ps" [expr {-$setup_slack}]]
}
if {$hold_slack < 0} {
  lappend failures [format "hold misses by %.1f ps" [expr {-$hold_slack}]]
}

set cone_left {}
foreach name $cone_names {
  if {[$block findInst $name] ne "NULL"} {
    lappend cone_left $name
  }
}
set cone_outputs [get_pins -of_objects [get_cells $cone_left] -filter "direction == output"]
puts "Worst paths through the new cone:"
report_checks -path_delay max -through $cone_outputs -format full_clock_expanded -digits 1
report_checks -path_delay min -through $cone_outputs -digits 1

# Changes against the starting layout
set added {}
set moved {}
set resized {}
set removed {}
set flops_changed 0
set counted {}
foreach inst [$block getInsts] {
  if {![is_counted $inst]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set counted $name 1
  if {![dict exists $start_cells $name]} {
    dict incr added $master
    if {[[$inst getMaster] isSequential]} {
      incr flops_changed
    }
    continue
  }
  set before [dict get $start_cells $name]
  set after [cell_state $inst]
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    dict incr moved $master
    puts "Moved $name: $before -> $after"
  } elseif {[lindex $before 0] ne $master} {
    dict incr resized $master
  }
  if {[[$inst getMaster] isSequential] && $before ne $after} {
    incr flops_changed
  }
}
dict for {name state} $start_cells {
  if {![dict exists $counted $name]} {
    dict incr removed [lindex $state 0]
  }
}

puts "ECO instances by cell type (added, moved, resized, removed):"
foreach master [lsort -unique [concat [dict keys $added] [dict keys $moved] [dict keys $resized] [dict keys $removed]]] {
  set row {}
  foreach counts [list $added $moved $resized $removed] {
    lappend row [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  }
  puts [format "  %-26s %6d %6d %6d %6d" $master {*}$row]
}
set added_count [count_total $added]
set moved_count [count_total $moved]
set limit_pct $::env(ECO_LIMIT_PCT)
set bound [expr {int($start_count * $limit_pct / 100.0)}]
set share [expr {100.0 * ($added_count + $moved_count) / $start_count}]
puts [format "ECO instances: %d added, %d moved, %d in all, %.2f%% of %d starting instances (bound %g%%, %d)" \
  $added_count $moved_count [expr {$added_count + $moved_count}] $share $start_count $limit_pct $bound]
puts [format "ECO instances resized in place: %d, removed: %d (dead cells swept: %d)" \
  [count_total $resized] [count_total $removed] $swept_count]
puts "ECO hold buffers added: $hold_added ([join [lmap {master count} $hold_by_type {list $master $count}] {, }])"
if {$added_count + $moved_count > $bound} {
  lappend failures "[expr {$added_count + $moved_count}] instances added or moved, over the bound of $bound"
}
puts "ECO flops added, moved or resized: $flops_changed"
if {$flops_changed} {
  lappend failures "$flops_changed flops added, moved or resized"
}

set pins_moved 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[dict get $start_pins [$bterm getName]] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr pins_moved
  }
}
puts "ECO pins moved: $pins_moved"
if {$pins_moved} {
  lappend failures "$pins_moved pins moved"
}

# Clock tree against the start
lassign [clock_snapshot $block] clock_cells clock_sinks
set clock_report [open $reports/6_0_carrier_clock_tree.txt w]
set clock_changes 0
set clock_net_changes 0
foreach name [lsort -unique [concat [dict keys $start_clock_cells] [dict keys $clock_cells]]] {
  set before [expr {[dict exists $start_clock_cells $name] ? [dict get $start_clock_cells $name] : "absent"}]
  set after [expr {[dict exists $clock_cells $name] ? [dict get $clock_cells $name] : "absent"}]
  if {$before ne $after} {
    incr clock_changes
    puts $clock_report "changed $name: $before -> $after"
  } else {
    puts $clock_report "same $name: $after"
  }
}
foreach net [lsort -unique [concat [dict keys $start_clock_sinks] [dict keys $clock_sinks]]] {
  set before [expr {[dict exists $start_clock_sinks $net] ? [dict get $start_clock_sinks $net] : "absent"}]
  set after [expr {[dict exists $clock_sinks $net] ? [dict get $clock_sinks $net] : "absent"}]
  if {$before ne $after} {
    incr clock_net_changes
    puts $clock_report "changed net $net: [llength $before] -> [llength $after] pins"
  }
}
close $clock_report
puts [format "ECO clock-net instances changed: %d of %d, clock nets with other pins: %d of %d" \
  $clock_changes [dict size $start_clock_cells] $clock_net_changes [dict size $start_clock_sinks]]
if {$clock_changes || $clock_net_changes} {
  lappend failures "the clock tree differs from the start, see 6_0_carrier_clock_tree.txt"
}

# Router results of both rounds
set violations 0
foreach report {6_0_carrier_edit_drc.rpt 6_0_carrier_drc.rpt} {
  set drc_file [open $reports/$report]
  incr violations [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
}
puts "ECO router violations: $violations"
if {$violations} {
  lappend failures "$violations router violations"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" \
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO nets left unrouted: $unrouted"
if {$unrouted} {
  lappend failures "$unrouted nets left unrouted"
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] ECO checks failed"
}

# Results for the final report and the GDS
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
file copy -force $::env(ECO_START)/scan_chains.txt $results/scan_chains.txt

# Netlist for the equivalence check
# The scan outputs are taken off this copy, because the RTL ties them low.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_carrier_equivalence.v
puts "ECO checks passed"
