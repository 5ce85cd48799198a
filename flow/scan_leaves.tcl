# Scan chains ordered by clock leaf, once the tree is built

# The chains keep the flops that the stitch after global placement gave them, and their first
# and last flops, so the scan ports and the balance stay. Between those ends, the flops of one
# leaf net and one half of the chain follow each other, so that a link crosses leaves only where
# one group ends. Groups run in the order of their mean place in the placement's chain.
set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

set chains [dict create]
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    error "scan leaves: unreadable line '$line' in $chain_file"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan leaves: $name of chain $chain is not in the design"
  }
  dict lappend chains $chain $inst
}
close $channel
if {[dict size $chains] != 8} {
  error "scan leaves: [dict size $chains] chains in $chain_file"
}

proc leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan leaves: [$inst getName] has no clock"
  }
  return [$net getName]
}

proc qn_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "scan leaves: [$inst getName] drives no net"
  }
  return $net
}

# Reorder
set orders [dict create]
set crossings_before 0
set crossings_after 0
dict for {chain flops} $chains {
  set count [llength $flops]
  set inner [lrange $flops 1 end-1]
  set groups [dict create]
  set index 1
  foreach inst $inner {
    set half [expr {$index < $count / 2 ? 0 : 1}]
    dict lappend groups [list $half [leaf_net $inst]] [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [lindex $key 0] [expr {double($sum) / [llength $members]}] \
      [lmap member $members {lindex $member 1}]]
  }
  set order [list [lindex $flops 0]]
  foreach group [lsort -real -index 1 $keyed] {
    lappend order {*}[lindex $group 2]
  }
  lappend order [lindex $flops end]
  if {[llength $order] != $count} {
    error "scan leaves: chain $chain lost flops"
  }
  foreach {list name} [list $flops crossings_before $order crossings_after] {
    for {set link 1} {$link < $count} {incr link} {
      if {[leaf_net [lindex $list [expr {$link - 1}]]] ne [leaf_net [lindex $list $link]]} {
        incr $name
      }
    }
  }
  dict set orders $chain $order
}

# Restitch
# Every inner link is rewired from the launching flop's own QN net. Cells that repair put on the
# old links and that now drive nothing are taken out.
set old_nets {}
dict for {chain order} $orders {
  for {set link 1} {$link < [llength $order]} {incr link} {
    set previous [lindex $order [expr {$link - 1}]]
    set iterm [[lindex $order $link] findITerm SI]
    set old [$iterm getNet]
    set new [qn_net $previous]
    if {$old ne $new} {
      lappend old_nets $old
      $iterm disconnect
      $iterm connect $new
    }
  }
}
set removed 0
while {[llength $old_nets]} {
  set nets [lsort -unique $old_nets]
  set old_nets {}
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}

set channel [open $chain_file w]
dict for {chain order} $orders {
  foreach inst $order {
    puts $channel "$chain [$inst getName]"
  }
}
close $channel
utl::report "Scan leaves: links across leaves $crossings_before before, $crossings_after after;\
  $removed unloaded repair cells removed"
