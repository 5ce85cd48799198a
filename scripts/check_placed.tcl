# Checks of the placed design, run after the placement stage

set out $::env(CHECK_DIR)
file mkdir $out
set failures {}

# Libraries and design
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Constraints
# Every name in a query must match, so that a constraint naming a missing object stops the flow.
# The queries are checked a pattern at a time, since a list stays non-empty while one of its names is lost.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::sta::plain_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [plain_COMMAND {*}$args]
    if {"-quiet" in $args || [lindex $args end-1] in {-filter -of_objects -hsc}} {
      return $found
    }
    foreach pattern [lindex $args end] {
      if {![llength [plain_COMMAND {*}[lrange $args 0 end-1] -quiet [list $pattern]]]} {
        error "COMMAND $pattern matches nothing"
      }
    }
    return $found
  }]
  catch {rename ::$command ""}
  interp alias {} ::$command {} ::sta::$command
}
if {[catch {read_sdc $::env(FLOW_SDC_FILE)} message]} {
  lappend failures "constraints: $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set file [open $out/check_setup.txt w]
puts -nonewline $file $setup_report
close $file
foreach line [split $setup_report \n] {
  if {[string match Warning* $line]} {
    lappend failures "check_setup: $line"
  }
}
if {[string trim $setup_report] ne "" && ![string match *Warning* $setup_report]} {
  lappend failures "check_setup: unexpected report, see check_setup.txt"
}

# Cell placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient], across its pin layer"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 19} {
  lappend failures "expected 19 macros, found [llength $macros]"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Placed design for early sign-off
write_def $out/placed.def

# Netlist for the equivalence check
# The scan outputs are taken off this copy, because the RTL ties them low.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/placed_equivalence.v

# Verdict
set file [open $out/failures.txt w]
puts $file [join $failures \n]
close $file
if {[llength $failures]} {
  puts [join [lrange $failures 0 49] \n]
  error "[llength $failures] placement checks failed, listed in $out/failures.txt"
}
puts "placement checks passed"
