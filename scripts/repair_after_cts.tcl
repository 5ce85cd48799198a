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

# Feeds are tried from the nearest on, with both buffers and the wire in place. A feed is judged at
# both corners, because a long feed wire is slow at the fast corner against the cells of the
# register tree. The target is a fraction of the median flop arrival, the same at the late slow
# arrival and at the early fast one. No feed may bring the slow edge more than 5 ps ahead of its
# target, which would eat into the skew limit. The search stops at the first feed within 5 ps at
# both corners.
proc hang_at {repeater input ranked macro_pin fraction late_median early_median} {
  set late_target [expr {$fraction * $late_median}]
  set early_target [expr {$fraction * $early_median}]
  set best ""
  foreach candidate $ranked {
    lassign $candidate distance net driver
    hang_repeater $repeater $input $net $driver
    set late [get_property $macro_pin arrival_max_rise]
    set early [get_property $macro_pin arrival_min_rise]
    set error [expr {max(abs($late - $late_target), abs($early - $early_target))}]
    if {$late < $late_target - 5} {
      set error [expr {1000 + $late_target - $late}]
    }
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error {*}$candidate]
    }
    if {$error <= 5} {
      return
    }
  }
  lassign $best error distance net driver
  hang_repeater $repeater $input $net $driver
}

proc worst_input_setup {macro} {
  set worst ""
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set slack [get_property [get_pins [$macro getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# The macros are clocked up to MACRO_CLOCK_LEAD ahead of the median flop. The flops that launch
# into a macro then see its edge early, which keeps the 50 ps macro hold, under the doubled
# derate of its typical-only view, without buffers on every input. A macro gives up no more of the
# lead than the write side can pay for, so each one is first hung at the median and its input
# setup slack read there.
set lead $::env(MACRO_CLOCK_LEAD)
set macro_index 0
set hung {}
foreach clock_net [lsort -unique [dict values $::macro_clock_nets]] {
  set late_arrivals {}
  set early_arrivals {}
  foreach clock [all_clocks] {
    if {[get_full_name [lindex [get_property $clock sources] 0]] ne $clock_net} {
      continue
    }
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_name $clock]] {
      lappend late_arrivals [get_property $pin arrival_max_rise]
      lappend early_arrivals [get_property $pin arrival_min_rise]
    }
  }
  if {![llength $late_arrivals]} {
    error "no registers on the clock of $clock_net"
  }
  set middle [expr {[llength $late_arrivals] / 2}]
  set late_median [lindex [lsort -real $late_arrivals] $middle]
  set early_median [lindex [lsort -real $early_arrivals] $middle]
  set earliest_target [expr {$late_median - $lead}]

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
    if {[get_property $driver_pin arrival_max_rise] < $earliest_target} {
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

    hang_at $repeater $repeater_input $ranked $macro_pin 1.0 $late_median $early_median
    lappend hung [list $macro $repeater $repeater_input $ranked $macro_pin $late_median $early_median]
    incr macro_index
  }
}

# Lead
foreach entry $hung {
  lassign $entry macro repeater repeater_input ranked macro_pin late_median early_median
  set slack [worst_input_setup $macro]
  if {$slack eq ""} {
    error "[$macro getName] has no timed input"
  }
  set macro_lead [expr {min($lead, max(0.0, $slack))}]
  if {$macro_lead > 0} {
    hang_at $repeater $repeater_input $ranked $macro_pin [expr {1.0 - $macro_lead / $late_median}] \
      $late_median $early_median
  }
  puts [format "%s clk fed from %s, lead %.1f ps (input setup slack %.1f ps at the median):\
    %.1f ps against the median flop at %.1f ps, early %.1f ps against %.1f ps" \
    [$macro getName] [[$repeater_input getNet] getName] $macro_lead $slack \
    [expr {[get_property $macro_pin arrival_max_rise] - $late_median}] $late_median \
    [expr {[get_property $macro_pin arrival_min_rise] - $early_median}] $early_median]
}

# Scan links by leaf
source [file join [file dirname [info script]] .. flow scan_leaves.tcl]

# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before the repair. The hold slack before repair is kept for the run records.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] hold_table.tcl]
write_hold_table $::env(REPORTS_DIR)/hold_before_repair.tsv
repair_timing_helper

detailed_placement
check_placement -verbose
