# Chain lengths for the scan shift test, as plusargs, from the stitching step's chain list

proc fail {message} {
  puts stderr "FAIL: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: tclsh chain_lengths.tcl CHAIN_LIST NETLIST OUTPUT"
}
lassign $argv chain_file netlist_file output_file
foreach file [list $chain_file $netlist_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Scan flops of the netlist
# The netlist escapes a name with a backslash in front, the chain list escapes each
# bracket, so both are compared with every backslash taken out.
set scan_flops [dict create]
set channel [open $netlist_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(SDF\w+)\s+(\S+)\s*\(} $line -> master name]} {
    dict set scan_flops [string map {\\ {}} $name] $master
  }
}
close $channel
if {[dict size $scan_flops] == 0} {
  fail "$netlist_file holds no scan flops"
}

# Chain list
# Every scan flop of the netlist must stand in exactly one of the eight chains.
set lengths [lrepeat 8 0]
set listed [dict create]
set channel [open $chain_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*([0-7])\s+(\S+)\s*$} $line -> chain name]} {
    fail "$chain_file:$line_number: cannot read '$line'"
  }
  set name [string map {\\ {}} $name]
  if {![dict exists $scan_flops $name]} {
    fail "$chain_file:$line_number: $name is not a scan flop of the netlist"
  }
  if {[dict exists $listed $name]} {
    fail "$chain_file:$line_number: $name is already in chain [dict get $listed $name]"
  }
  dict set listed $name $chain
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
}
close $channel

set missing [dict size [dict remove $scan_flops {*}[dict keys $listed]]]
if {$missing} {
  fail "$missing scan flops of the netlist are in no chain"
}
for {set chain 0} {$chain < 8} {incr chain} {
  if {[lindex $lengths $chain] == 0} {
    fail "chain $chain is empty"
  }
}

set output [open $output_file w]
for {set chain 0} {$chain < 8} {incr chain} {
  puts $output "+chain_length_$chain=[lindex $lengths $chain]"
}
close $output
puts "chain lengths: [join $lengths {, }] ([dict size $scan_flops] scan flops)"
