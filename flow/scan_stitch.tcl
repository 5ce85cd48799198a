# Scan chains by location, after the first global placement

global block dbu
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source [file join [file dirname [info script]] scan_procs.tcl]

# Scan flops by clock
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch $clock {
    clk_core { lappend core_flops $inst }
    hclk { lappend bus_flops $inst }
    default { utl::error FLW 941 "Scan stitch: [$inst getName] is clocked from '$clock'." }
  }
}
if {[llength $core_flops] < 7 || [llength $bus_flops] == 0} {
  utl::error FLW 942 "Scan stitch: [llength $core_flops] flops on clk_core,\
    [llength $bus_flops] on hclk."
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in bands of band_height, alternately west to east and east to west
proc serpentine {flops band_height north_first} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list [expr {int($y / $band_height)}] $x $inst]
  }
  set order {}
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$north_first} {
    set bands [lreverse $bands]
  }
  set east 1
  foreach band $bands {
    set members [lsearch -all -inline -index 0 $keyed $band]
    set members [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set east [expr {!$east}]
  }
  return $order
}

# A chain runs south through the west half of its flops and back north through the east half,
# so that both of its ends lie near the scan pins on the north edge.
proc chain_order {flops band_height} {
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $flops]
  set half [expr {[llength $by_x] / 2}]
  return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $by_x $half end] $band_height 0]]
}

# Chains
# Chains 0 to 6 take the clk_core flops in seven strips of equal count from west to east,
# chain 7 takes the hclk flops.
set band_height [expr {4 * $dbu}]
set core_flops [lsort -command {apply {{a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [chain_order [lrange $core_flops $first $last] $band_height]
}
lappend chains [chain_order $bus_flops $band_height]

# No chain may end on the first stage of a synchronizer, because that stage would then also drive
# a scan port and fail the crossing check. The synchronizer modules name that flop first_stage.
set first_stage_count 0
foreach inst [concat $core_flops $bus_flops] {
  if {[string match *first_stage* [$inst getName]]} {
    incr first_stage_count
  }
}
if {$first_stage_count == 0} {
  utl::error FLW 943 "Scan stitch: no synchronizer first stage found by name."
}
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [string match *first_stage* [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 944 "Scan stitch: chain $chain holds only synchronizer first stages."
  }
  set tail [lindex $order $index]
  lset chains $chain [concat [lreplace $order $index $index] [list $tail]]
}

# Stitch
proc driven_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set ties {}
set chain_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_report [format "%-6s %-9s %6s %10s  %s" chain clock flops wire_um "first / last flop"]
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 945 "Scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]."
  }

  set previous [$scan_in getNet]
  set wire 0
  set last_position ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [driven_net $inst QN]
    set position [centre $inst]
    if {$last_position ne ""} {
      incr wire [expr {abs([lindex $position 0] - [lindex $last_position 0]) \
        + abs([lindex $position 1] - [lindex $last_position 1])}]
    }
    set last_position $position
    puts $chain_list "$chain [$inst getName]"
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$old getBTerms]] == 0} {
    lappend ties $old
  }

  set clock [expr {$chain == 7 ? "hclk" : "clk_core"}]
  puts $chain_report [format "%-6d %-9s %6d %10.1f  %s / %s" $chain $clock [llength $order] \
    [expr {$wire / double($dbu)}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report
close $chain_list

# The RTL ties the scan outputs low. Those ties now drive nothing.
foreach net [lsort -unique $ties] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      set iterms {}
    }
  }
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

# Scan enable tree
# Every load of scan_en is fed through a tree of buffers clustered by location, at most
# fanout loads each, up to one root buffer behind the port. The buffers are dont_touch,
# because timing-driven placement removes the buffers that it finds before it starts.
set fanout 24
set buffer_master [[ord::get_db] findMaster [regsub {^SDFHx1} \
  [[[lindex $core_flops 0] getMaster] getName] BUFx4f]]

proc clusters {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap item $loads {lindex $item 1}]
  set ys [lmap item $loads {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [clusters [lrange $sorted $half end] $fanout]]
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
  }
}
set level 0
set tree {}
while {[llength $loads] > 1} {
  set next_loads {}
  set index 0
  foreach group [clusters $loads $fanout] {
    # Buffer and net get different names, since an extracted netlist that gives both one name
    # loses the net's parasitics.
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en_net
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} {
      set iterm [$buffer findITerm $supply]
      $iterm connect [$block findNet $supply]
      $iterm setSpecial
    }
    lappend next_loads [list [$buffer findITerm A] $x $y]
    lappend tree $buffer
    incr index
  }
  set loads $next_loads
  incr level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

utl::report "Scan stitch: 8 chains, [llength $core_flops] flops on clk_core, [llength $bus_flops]\
  on hclk, scan_en tree of [llength $tree] buffers in $level levels"
