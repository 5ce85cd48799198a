# Checks of the hand-off views of one revision

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh check_views.tcl VIEWS_FOLDER"
  exit 2
}
set folder [lindex $argv 0]
set corners {SS TT FF}
set failures {}

proc fail {message} {
  lappend ::failures $message
}

proc words_of {line} {
  return [regexp -all -inline {\S+} $line]
}

# Files
set names {demod.odb demod.gds demod.def demod.lef demod.v func.sdc shift.sdc}
foreach corner $corners {
  lappend names demod_$corner.lib demod_$corner.spef ports_$corner.txt
}
foreach name $names {
  set path [file join $folder $name]
  if {![file isfile $path]} {
    fail "$name is missing"
  } elseif {[file size $path] == 0} {
    fail "$name is empty"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts [format "%-16s %12s" file bytes]
foreach name $names {
  puts [format "%-16s %12d" $name [file size [file join $folder $name]]]
}

# GDS
set channel [open [file join $folder demod.gds] rb]
binary scan [read $channel 4] H8 header
close $channel
if {$header ne "00060002"} {
  fail "demod.gds does not begin with a GDSII header record"
}

# Ports of the netlist
set netlist_ports [dict create]
set channel [open [file join $folder demod.v]]
set modules 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  }
  if {![regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*);\s*$} $line -> direction range high low declared]} {
    continue
  }
  foreach name [split $declared ,] {
    set name [string trim $name]
    if {$range eq ""} {
      dict set netlist_ports $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  }
}
close $channel
if {$modules != 1} {
  fail "demod.v holds $modules modules, expected one flat module"
}

# Pins of the abstract
set lef_pins [dict create]
set channel [open [file join $folder demod.lef]]
set macro ""
set pin ""
while {[gets $channel line] >= 0} {
  set words [words_of $line]
  switch -- [lindex $words 0] {
    MACRO { set macro [lindex $words 1] }
    PIN {
      set pin [lindex $words 1]
      dict set lef_pins $pin {}
    }
    DIRECTION {
      if {$pin ne ""} {
        dict set lef_pins $pin [string tolower [lindex $words 1]]
      }
    }
    USE {
      if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
        dict unset lef_pins $pin
      }
    }
    END {
      if {$pin ne "" && [lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $channel
if {$macro ne "demod"} {
  fail "demod.lef holds macro '$macro', expected demod"
}

# Timing models
# Each model gives per pin its direction and, per output and clock, the clock-to-output delays
# at the first entry of each table (least input slew and load), and per clock input its clock
# tree latencies.
proc read_model {path} {
  set model [dict create voltage "" pins {}]
  set channel [open $path]
  set pin ""
  set related ""
  set type ""
  set table ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> voltage]} {
      dict set model voltage $voltage
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      dict set model pins $pin [dict create direction "" arcs {}]
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
      dict set model pins $pin direction $direction
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^\s*values\("\s*(-?[0-9.eE+-]+)} $line -> first]} {
      if {$type in {rising_edge falling_edge}} {
        set key [list clock_to_output $related]
      } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        set key [list $type]
      } else {
        set key [list other $type $related]
      }
      set arcs [dict get $model pins $pin arcs]
      dict lappend arcs $key $first
      dict set model pins $pin arcs $arcs
      set table ""
    }
  }
  close $channel
  return $model
}

proc pin_direction {model pin} {
  return [dict get $model pins $pin direction]
}

set nominal {SS 0.63 TT 0.7 FF 0.77}
foreach corner $corners {
  set model($corner) [read_model [file join $folder demod_$corner.lib]]
  set voltage [dict get $model($corner) voltage]
  if {$voltage eq "" || abs($voltage - [dict get $nominal $corner]) > 1e-6} {
    fail "demod_$corner.lib has a nominal voltage of '$voltage' V, expected [dict get $nominal $corner] V"
  }
}

# Ports of every view
set views [dict create demod.v $netlist_ports demod.lef $lef_pins]
foreach corner $corners {
  set ports [dict create]
  dict for {pin data} [dict get $model($corner) pins] {
    dict set ports $pin [dict get $data direction]
  }
  dict set views demod_$corner.lib $ports
}
set reference [dict get $views demod.v]
if {[dict size $reference] == 0} {
  fail "demod.v declares no ports"
}
dict for {view ports} $views {
  foreach name [dict keys $reference] {
    if {![dict exists $ports $name]} {
      fail "$view lacks port $name"
    } elseif {[dict get $ports $name] ne [dict get $reference $name]} {
      fail "$view has $name as [dict get $ports $name], the netlist as [dict get $reference $name]"
    }
  }
  foreach name [dict keys $ports] {
    if {![dict exists $reference $name]} {
      fail "$view has port $name, which the netlist lacks"
    }
  }
}
puts "ports: [dict size $reference] in the netlist, the abstract and the three models"

# Clock to output
# The fast corner must be faster than the typical and the typical than the slow, early and
# late, on every output that has an arc in all three models. The table gives each port or bus at
# the first entry of its tables (least clock slew and load).
puts [format "%-9s %-10s %6s %11s %11s" clock output corner "early (ps)" "late (ps)"]
foreach clock {clk_core hclk} {
  set key [list clock_to_output $clock]
  set outputs {}
  foreach {pin data} [dict get $model(SS) pins] {
    if {[dict exists $data arcs $key]} {
      lappend outputs $pin
    }
  }
  if {![llength $outputs]} {
    fail "demod_SS.lib has no clock-to-output arc from $clock"
    continue
  }
  set groups [lsort -unique [lmap pin $outputs {regsub {\[\d+\]$} $pin ""}]]
  foreach corner $corners {
    set early($corner) {}
    set late($corner) {}
    foreach pin $outputs {
      if {![dict exists $model($corner) pins $pin arcs $key]} {
        fail "demod_$corner.lib has no clock-to-output arc from $clock to $pin"
        continue
      }
      set values [dict get $model($corner) pins $pin arcs $key]
      dict set early($corner) $pin [tcl::mathfunc::min {*}$values]
      dict set late($corner) $pin [tcl::mathfunc::max {*}$values]
    }
  }
  foreach group $groups {
    foreach corner $corners {
      set low {}
      set high {}
      dict for {pin value} $early($corner) {
        if {[regsub {\[\d+\]$} $pin ""] eq $group} {
          lappend low $value
          lappend high [dict get $late($corner) $pin]
        }
      }
      if {[llength $low]} {
        puts [format "%-9s %-10s %6s %11.1f %11.1f" $clock $group $corner \
          [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
      }
    }
  }
  foreach pin $outputs {
    foreach {faster slower} {FF TT TT SS} {
      foreach side {early late} {
        set fast_times [set ${side}($faster)]
        set slow_times [set ${side}($slower)]
        if {![dict exists $fast_times $pin] || ![dict exists $slow_times $pin]} {
          continue
        }
        set fast [dict get $fast_times $pin]
        set slow [dict get $slow_times $pin]
        if {$fast >= $slow} {
          fail "$clock to $pin, $side: $faster gives $fast ps, not less than $slower with $slow ps"
        }
      }
    }
  }
}

# Clock latency
puts [format "%-9s %6s %17s %17s" clock corner "min tree (ps)" "max tree (ps)"]
foreach clock {clk_core hclk} {
  foreach corner $corners {
    set arcs [dict get $model($corner) pins $clock arcs]
    if {![dict exists $arcs min_clock_tree_path] || ![dict exists $arcs max_clock_tree_path]} {
      fail "demod_$corner.lib gives no clock tree latency for $clock"
      continue
    }
    set low [tcl::mathfunc::min {*}[dict get $arcs min_clock_tree_path]]
    set high [tcl::mathfunc::max {*}[dict get $arcs max_clock_tree_path]]
    puts [format "%-9s %6s %17.1f %17.1f" $clock $corner $low $high]
  }
}

# Parasitics
# The kit has one set of extraction rules, so the corners are expected to carry the same RC. The
# extraction numbers the nodes of a net differently from run to run, so the totals of the nets
# are compared.
proc net_totals {path} {
  set channel [open $path]
  set design ""
  set totals [dict create]
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      lassign [words_of $line] keyword net total
      dict set totals $net $total
    } elseif {[regexp {^\*DESIGN "([^"]*)"} $line -> design]} {
    }
  }
  close $channel
  return [list $design $totals]
}

foreach corner $corners {
  lassign [net_totals [file join $folder demod_$corner.spef]] design totals($corner)
  if {$design ne "demod"} {
    fail "demod_$corner.spef is not a SPEF of demod"
  }
  if {[dict size $totals($corner)] == 0} {
    fail "demod_$corner.spef holds no nets"
  }
}
set total 0.0
foreach value [dict values $totals(SS)] {
  set total [expr {$total + $value}]
}
puts [format "parasitics: %d nets, %.1f pF in all at SS" [dict size $totals(SS)] $total]
foreach corner {TT FF} {
  if {$totals($corner) eq $totals(SS)} {
    puts "parasitics: $corner holds the same net totals as SS"
  } else {
    puts "parasitics: $corner holds net totals that differ from those at SS"
  }
}

# Port slack
# The figures are only shown, since the port budgets are judged at sign-off.
puts [format "%-12s %6s %10s %10s" interface corner setup_ps hold_ps]
set interfaces {channelizer out_ready link ahb_in ahb_out}
foreach corner $corners {
  set found {}
  set channel [open [file join $folder ports_$corner.txt]]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> interface setup hold]} {
      fail "ports_$corner.txt: cannot read '$line'"
      continue
    }
    dict set found $interface [list $setup $hold]
  }
  close $channel
  foreach interface $interfaces {
    if {![dict exists $found $interface]} {
      fail "ports_$corner.txt has no line for $interface"
      continue
    }
    puts [format "%-12s %6s %10.1f %10.1f" $interface $corner {*}[dict get $found $interface]]
  }
}

# Mode constraints
foreach mode {func shift} period {941 10000} {
  set channel [open [file join $folder $mode.sdc]]
  set text [read $channel]
  close $channel
  foreach clock {clk_core hclk} {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> found]} {
      fail "$mode.sdc creates no clock $clock"
    } elseif {$clock eq "clk_core" && abs($found - $period) > 1e-3} {
      fail "$mode.sdc gives clk_core a period of $found ps, expected $period"
    }
  }
  if {[regexp -line {^\s*source\s} $text]} {
    fail "$mode.sdc sources another file"
  }
  foreach {port command} {in_valid set_input_delay out_valid set_output_delay} {
    if {[regexp "$command (\[0-9.\]+) \[^\n\]*-max\[^\n\]*\\\[get_ports \\{$port\\}\\\]" $text -> delay]} {
      puts "$mode: $command -max on $port is $delay ps"
    } else {
      fail "$mode.sdc has no $command -max on $port"
    }
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "views of [file tail [file normalize $folder]]: PASS"
