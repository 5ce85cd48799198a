# Scan flop swap, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_procs.tcl]

# Reset synchronizer
# Its two stages stay plain flops. They are found from rst_core_n forward, so that the
# synthesized names do not matter.
set reset_net [[$block findBTerm rst_core_n] getNet]
set first_stages [flops_behind $reset_net]
set reset_flops $first_stages
foreach flop $first_stages {
  set output [[$flop findITerm QN] getNet]
  lappend reset_flops {*}[flops_behind $output]
}
if {[llength $reset_flops] != 2} {
  utl::error FLW 911 "Scan swap: expected the two reset synchronizer flops behind rst_core_n,\
    found [llength $reset_flops]."
}
set keep_names {}
foreach flop $reset_flops {
  lappend keep_names [$flop getName]
}

# Swap
# SDFHx1 has more pins than the plain flops, so each flop is rebuilt under its own name and
# its D, CLK and QN nets are connected again. SI stays open until the chains are stitched.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[lsearch -exact $keep_names $name] >= 0} {
    continue
  }
  if {![regsub {^DFFHQNx[0-9]+_} $master_name SDFHx1_ scan_name]} {
    utl::error FLW 912 "Scan swap: no scan flop for $name ($master_name)."
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 913 "Scan swap: master $scan_name is not loaded."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

# Utilization after the swap
set dbu [$block getDefUnits]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
utl::report "Scan swap: $swapped flops swapped to SDFHx1, kept plain: [join $keep_names {, }]"
utl::report [format "Floorplan utilization: %.2f%% (cells and macros %.1f um2 over core %.1f um2)" \
  [expr {100.0 * $instance_area / $core_area}] [expr {$instance_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}]]

# The check of the layout reads the starting utilization from this view.
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
