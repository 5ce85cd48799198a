# Carrier-loop change on the synthesized netlist that the routed revisions came from
# The same cone edits as on the routed layouts, on the netlist before layout, so that the changed
# revisions have a synthesized netlist of their own that keeps every register and gate of the
# released one outside the changed cone.

foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  break
}
read_db $::env(NETLIST_START)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] sweep.tcl]

set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] [[$inst getMaster] getName]
}
set dead_before [unloaded_names $block]

source $::env(ECO_CONE)

set failures {}
set added 0
set unconnected 0
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} continue
  incr added
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "Unconnected input [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {!$added} {
  lappend failures "the cone edits added no cell"
}
if {$unconnected} {
  lappend failures "$unconnected inputs of the new cone are unconnected"
}

set swept [sweep_dead_cells $block $dead_before]
set left [left_unloaded $block $dead_before]
foreach inst $left {
  puts "Unloaded after the sweep: [$inst getName] ([[$inst getMaster] getName])"
}
if {[llength $left]} {
  lappend failures "[llength $left] cells left unloaded by the edits"
}
set cells [llength [$block getInsts]]
puts [format "Netlist edit: %d cells before, %d added, %d dead cells swept, %d after" \
  [dict size $start_names] $added [count_total $swept] $cells]
dict for {master count} $swept {
  puts [format "  swept %-26s %5d" $master $count]
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] netlist edit checks failed"
}
write_verilog $::env(NETLIST_OUT)
puts "Netlist edit written: $::env(NETLIST_OUT)"

# Copy for the equivalence check
# The scan outputs are taken off this copy, because the reference leaves them out.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_EQUIV_OUT)
