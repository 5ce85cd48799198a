# Timing repair once the clock tree is built

# Macro clock pins
# Each SRAM clock pin that was taken off before the tree (flow/cts.tcl) gets a tree buffer of its
# own beside it. The buffer is fed from the nearest tree net that carries the edge 20 to 60 ps ahead
# of the earliest flop, which is about what the buffer and its wire add. Nets that reach registers,
# clock gates or macros are never used, so that no flop's edge moves.
set block [ord::get_db_block]
if {![info exists ::macro_clock_nets] || ![dict size $::macro_clock_nets]} {
  error "no macro clock pins were taken off before the tree"
}
set macro_index 0
foreach clock_net [lsort -unique [dict values $::macro_clock_nets]] {
  set earliest ""
  foreach clock [all_clocks] {
    if {[get_full_name [lindex [get_property $clock sources] 0]] ne $clock_net} {
      continue
    }
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_name $clock]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq ""} {
    error "no registers on the clock of $clock_net"
  }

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
    set arrival [get_property $driver_pin arrival_max_rise]
    if {$arrival >= $earliest - 60 && $arrival <= $earliest - 20} {
      lappend feeds [list $net $driver {*}[[$driver getInst] getLocation]]
    }
  }
  if {![llength $feeds]} {
    error "no net of the $clock_net tree carries the edge 20 to 60 ps ahead of its flops"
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
    set feed ""
    foreach candidate $feeds {
      lassign $candidate net driver feed_x feed_y
      set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
      if {$feed eq "" || $distance < $feed_distance} {
        set feed $candidate
        set feed_distance $distance
      }
    }
    lassign $feed net driver

    set master [[$driver getInst] getMaster]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_index]
    set buffer_net [odb::dbNet_create $block clknet_macro_$macro_index]
    $buffer_net setSigType CLOCK
    foreach mterm [$master getMTerms] {
      switch [$mterm getIoType] {
        INPUT { [$buffer findITerm [$mterm getName]] connect $net }
        OUTPUT { [$buffer findITerm [$mterm getName]] connect $buffer_net }
      }
    }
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
    puts [format "%s clk fed from %s, %.1f um away" $name [$net getName] \
      [expr {double($feed_distance) / [$block getDbUnitsPerMicron]}]]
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
