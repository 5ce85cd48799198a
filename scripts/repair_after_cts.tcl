# Timing repair once the clock tree is built

# Macro clock pins
# Each SRAM clock pin that was taken off before the tree (flow/cts.tcl) gets two tree buffers: one
# beside the macro pin, which drives the pin's large load, and one beside the driver of the feed
# net, which drives the long wire between them. The feed net so gains a single input pin, and the
# flops below it keep the arrival that the tree builder gave them. Nets that reach registers, clock
# gates or macros are never used as feeds.
set block [ord::get_db_block]
if {![info exists ::macro_clock_nets] || ![dict size $::macro_clock_nets]} {
  error "no macro clock pins were taken off before the tree"
}
estimate_parasitics -placement
proc hang_repeater {repeater input net driver} {
  $input disconnect
  $input connect $net
  lassign [[$driver getInst] getLocation] x y
  $repeater setLocation [expr {$x + [[[$driver getInst] getMaster] getWidth]}] $y
  estimate_parasitics -placement
}

set macro_index 0
foreach clock_net [lsort -unique [dict values $::macro_clock_nets]] {
  set flop_arrivals {}
  foreach clock [all_clocks] {
    if {[get_full_name [lindex [get_property $clock sources] 0]] ne $clock_net} {
      continue
    }
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_name $clock]] {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $flop_arrivals]} {
    error "no registers on the clock of $clock_net"
  }
  set flop_arrivals [lsort -real $flop_arrivals]
  set target [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]

  # Feeding nets
  set feeds {}
  set nets [list [$block findNet $clock_net]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver ""
    set at_registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        set at_registers 1
        continue
      }
      set inputs 0
      set output ""
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch [$mterm getIoType] {
          INPUT { incr inputs }
          OUTPUT { set output [$inst findITerm [$mterm getName]] }
        }
      }
      if {$inputs == 1 && $output ne "" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    if {$driver eq "" || $at_registers} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[get_property $driver_pin arrival_max_rise] < $target} {
      lappend feeds [list $net $driver {*}[[$driver getInst] getLocation]]
    }
  }
  if {![llength $feeds]} {
    error "no net of the $clock_net tree carries the edge ahead of its flops"
  }

  # Macro buffers
  dict for {name macro_net} $::macro_clock_nets {
    if {$macro_net ne $clock_net} {
      continue
    }
    set macro [$block findInst $name]
    set pin [$macro findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach candidate $feeds {
      lassign $candidate net driver feed_x feed_y
      lappend ranked [list [expr {abs($feed_x - $x) + abs($feed_y - $y)}] {*}$candidate]
    }
    set ranked [lrange [lsort -integer -index 0 $ranked] 0 23]

    set master [[[lindex $ranked 0 2] getInst] getMaster]
    foreach mterm [$master getMTerms] {
      switch [$mterm getIoType] {
        INPUT { set input_name [$mterm getName] }
        OUTPUT { set output_name [$mterm getName] }
      }
    }
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_index]
    set buffer_net [odb::dbNet_create $block clknet_macro_$macro_index]
    set repeater [odb::dbInst_create $block $master clkbuf_macro_feed_$macro_index]
    set repeater_net [odb::dbNet_create $block clknet_macro_feed_$macro_index]
    $buffer_net setSigType CLOCK
    $repeater_net setSigType CLOCK
    [$buffer findITerm $output_name] connect $buffer_net
    [$buffer findITerm $input_name] connect $repeater_net
    [$repeater findITerm $output_name] connect $repeater_net
    set repeater_input [$repeater findITerm $input_name]
    $pin connect $buffer_net

    # The buffer goes 2 um outside the macro edge that holds the pin, and is legalized later.
    set macro_box [$macro getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set buffer_x [expr {[$macro_box xMin] - [$master getWidth] - 2000}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + 2000}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    $repeater setPlacementStatus PLACED
    set macro_pin [get_pins [$macro getName]/clk]

    # Feeds are tried from the nearest on, with both buffers and the wire in place, and the one
    # whose arrival at the macro pin comes closest to the median flop wins. The search stops at the
    # first feed within 5 ps of it, and after the 24th.
    set best ""
    foreach candidate $ranked {
      lassign $candidate distance net driver
      hang_repeater $repeater $repeater_input $net $driver
      set error [expr {abs([get_property $macro_pin arrival_max_rise] - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error {*}$candidate]
      }
      if {$error <= 5} {
        break
      }
    }
    if {$error > 5} {
      lassign $best error distance net driver
      hang_repeater $repeater $repeater_input $net $driver
    }
    puts [format "%s clk fed from %s over %.1f um, %.1f ps against the median flop at %.1f ps" \
      $name [$net getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}] \
      [expr {[get_property $macro_pin arrival_max_rise] - $target}] $target]
    incr macro_index
  }
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before the repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
