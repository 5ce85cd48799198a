# ECO revision of demod on the routed base layout

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set failures {}

# Libraries and base layout
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# Base snapshot
# Fill and tap cells are left out of the counts, since fill is laid again and taps never change.
proc is_counted {inst} {
  expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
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

set base_cells {}
foreach inst [$block getInsts] {
  if {[is_counted $inst]} {
    dict set base_cells [$inst getName] [cell_state $inst]
  }
}
set base_count [dict size $base_cells]
set base_pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  dict set base_pins [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [clock_snapshot $block] base_clock_cells base_clock_sinks
if {![dict size $base_clock_cells]} {
  error "no clock net found in the base layout"
}

# Timing under the ECO budgets
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Clock tree and flops stay as built
set untouched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $base_clock_cells [$inst getName]]} {
    lappend untouched [$inst getName]
  }
}
set_dont_touch [get_cells $untouched]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}

remove_fillers
global_route -start_incremental

# Link pins
# One pin every 12 M5 tracks, from the south-east corner westward, outside the core edge so that
# the M5 straps stay clear of them.
set pin_file [open $::env(ECO_PINS)]
set link_pins {}
foreach line [split [read $pin_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend link_pins $line
  }
}
close $pin_file
set link_ports {}
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]]} {
    lappend link_ports [$bterm getName]
  }
}
set link_ports [lsort $link_ports]
if {[lsort $link_pins] ne $link_ports} {
  error "the pin order file must name each of the [llength $link_ports] link ports once"
}

set die [$block getDieArea]
set pin_pitch 0.576
set pin_east [expr {[$die xMax] / double($dbu) - 3.0}]
set pin_x [expr {$pin_east - ([llength $link_pins] - 1) * $pin_pitch}]
set link_nets {}
foreach name $link_pins {
  set bterm [$block findBTerm $name]
  lappend link_nets [$bterm getNet]
  place_pin -pin_name $name -layer M5 -location [list $pin_x 0] -force_to_die_boundary
  set box [$bterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMin] != [$die yMin] || abs($centre - $pin_x) > 0.024} {
    lappend failures [format "pin %s is at (%.3f, %.3f), not on the south edge at x = %.3f" \
      $name $centre [expr {[$box yMin] / double($dbu)}] $pin_x]
  }
  set pin_x [expr {$pin_x + $pin_pitch}]
}

foreach net $link_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_0_eco_pins_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Timing repair
# The link is routed to its new pins first, so that the repair sees extracted wires on every net.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_eco_pins.spef
read_spef $results/6_0_eco_pins.spef
puts "Before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_route -start_incremental
# On the base of release 1.2 this extraction reads hold at most 7.7 ps better than sign-off's at
# the endpoints under 40 ps, so the repair aims at 8 ps and takes on only the endpoints that miss
# it. One endpoint of the base reads under 8 ps here, the head of chain 0 (6.4 ps).
repair_timing -setup -skip_last_gasp -skip_gate_cloning -setup_margin 5
repair_timing -hold -hold_margin 8 {*}$::hold_repair_options

# Only new and resized cells move
set changed_nets {}
set new_cells {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    if {[is_counted $inst]} {
      lappend new_cells $inst
    }
    continue
  }
  if {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
    continue
  }
  dict set held $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}

foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets $net 1
    }
  }
}
dict for {net -} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_0_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing after the ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_eco.spef
read_spef $results/6_0_eco.spef
puts "After repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -through [get_ports out_ready] -format end -group_path_count 5
report_checks -path_delay max -to [get_ports {out_valid out_data[*]}] -format end -group_path_count 3
report_checks -path_delay max -from [get_ports {in_valid in_chan[*] in_i[*] in_q[*]}] -format end -group_path_count 3

# Changes against the base
set added 0
set moved 0
set resized 0
set removed 0
set flops_changed 0
set counted {}
foreach inst [$block getInsts] {
  if {![is_counted $inst]} continue
  set name [$inst getName]
  dict set counted $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  set before [dict get $base_cells $name]
  set after [cell_state $inst]
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    incr moved
  } elseif {[lindex $before 0] ne [lindex $after 0]} {
    incr resized
  }
  if {[[$inst getMaster] isSequential] && $before ne $after} {
    incr flops_changed
  }
}
dict for {name -} $base_cells {
  if {![dict exists $counted $name]} {
    incr removed
  }
}
set limit_pct $::env(ECO_LIMIT_PCT)
set bound [expr {int($base_count * $limit_pct / 100.0)}]
set share [expr {100.0 * ($added + $moved) / $base_count}]
puts [format "ECO instances: %d added, %d moved, %d in all, %.2f%% of %d base instances (bound %g%%, %d)" \
  $added $moved [expr {$added + $moved}] $share $base_count $limit_pct $bound]
puts [format "ECO instances resized in place: %d, removed: %d" $resized $removed]
if {$added + $moved > $bound} {
  lappend failures "[expr {$added + $moved}] instances added or moved, over the bound of $bound"
}
puts "ECO flops moved or resized: $flops_changed"
if {$flops_changed} {
  lappend failures "$flops_changed flops moved or resized"
}

# Other pins
set pins_moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {$name ni $link_pins && [dict get $base_pins $name] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr pins_moved
  }
}
puts "ECO pins moved besides the link: $pins_moved"
if {$pins_moved} {
  lappend failures "$pins_moved pins other than the link's moved"
}

# Clock tree against the base
lassign [clock_snapshot $block] clock_cells clock_sinks
set clock_report [open $reports/6_0_eco_clock_tree.txt w]
set clock_changes 0
set clock_net_changes 0
foreach name [lsort -unique [concat [dict keys $base_clock_cells] [dict keys $clock_cells]]] {
  set before [expr {[dict exists $base_clock_cells $name] ? [dict get $base_clock_cells $name] : "absent"}]
  set after [expr {[dict exists $clock_cells $name] ? [dict get $clock_cells $name] : "absent"}]
  if {$before ne $after} {
    incr clock_changes
    puts $clock_report "changed $name: $before -> $after"
  } else {
    puts $clock_report "same $name: $after"
  }
}
foreach net [lsort -unique [concat [dict keys $base_clock_sinks] [dict keys $clock_sinks]]] {
  set before [expr {[dict exists $base_clock_sinks $net] ? [dict get $base_clock_sinks $net] : "absent"}]
  set after [expr {[dict exists $clock_sinks $net] ? [dict get $clock_sinks $net] : "absent"}]
  if {$before ne $after} {
    incr clock_net_changes
    puts $clock_report "changed net $net: [llength $before] -> [llength $after] pins"
  }
}
close $clock_report
puts [format "ECO clock-net instances changed: %d of %d, clock nets with other pins: %d of %d" \
  $clock_changes [dict size $base_clock_cells] $clock_net_changes [dict size $base_clock_sinks]]
if {$clock_changes || $clock_net_changes} {
  lappend failures "the clock tree differs from the base, see 6_0_eco_clock_tree.txt"
}

# Router result
set drc_file [open $reports/6_0_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "ECO router violations: $violations"
if {$violations} {
  lappend failures "$violations router violations"
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] ECO checks failed"
}

# Results for the final report and the GDS
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
file copy -force $::env(ECO_BASE)/scan_chains.txt $results/scan_chains.txt

# Netlist for the equivalence check
# The scan outputs are taken off this copy, because the RTL ties them low.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_eco_equivalence.v
puts "ECO checks passed"
