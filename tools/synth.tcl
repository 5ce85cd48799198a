# Synthesis of demod at the slow corner

set options [dict create top demod bins 5 threads 4 vt LVT sdc constraints/flow.sdc]
set sources {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    dict set options $key $value
  } else {
    lappend sources $word
  }
}
set out [dict get $options out]
set top [dict get $options top]
file mkdir $out

# Libraries
# The first file sets the units (ps, fF). The macros' Liberty is in ns, so it is read last. The RVT
# buffers are read only because the constraints name BUFx4_ASAP7_75t_R as the port driver.
set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
foreach vt [split [dict get $options vt] ,] {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    set found [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {[llength $found] != 1} {
      error "expected one $group $vt SS library, found: $found"
    }
    read_liberty $found
  }
}
read_liberty [glob [file join $lib_dir asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]]
read_liberty [file join $lib_dir fakeram7_64x256.lib]
read_liberty [file join $lib_dir fakeram7_128x64.lib]

read_lef -tech [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt [split [dict get $options vt] ,] {
  set tag [string map {LVT L SLVT SL RVT R} $vt]
  read_lef -library [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
read_lef -library [file join $platform lef fakeram7_64x256.lef]
read_lef -library [file join $platform lef fakeram7_128x64.lef]
flow_source [file join $platform setRC.tcl]

# Cells
# DFFHQx4 has no scan twin, and the flow swaps every flop for SDFHx1, so only DFFHQN flops are
# allowed. The rest of the list is the platform's own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
# Every register of the RTL keeps its name and polarity, so that sign-off's register check and the
# equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count [dict get $options threads]

# Design
read_rtl -top $top -parameter NUM_BINS=[dict get $options bins] {*}$sources
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Clock gates
# The RTL places every clock gate, and an always-open one would be dropped without this.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The speed build keeps the correlator's carry-save rows and the tracker's products fast enough
# for placement without SLVT; the balanced build left them 80 to 190 ps short after placement. The
# speed goal also builds balanced and keeps it where its own estimate rates it better, so the
# trade-off of the speed goal is named alone.
# like=FILE builds the operators as the run that wrote FILE did, for a netlist that is to be proved
# against an earlier one.
set like {}
if {[dict exists $options like]} {
  set like [list -like [dict get $options like]]
}
synthesize -tradeoff 3 -stages [file join $out stages] {*}$like

# Reports
report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 -format end > [file join $out worst_ends.txt]
report_checks > [file join $out worst_path.txt]
report_cell_usage > [file join $out cells.txt]
report_choices > [file join $out choices.txt]

# Vt mix
set total 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {[string match fakeram* $name]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set summary [open [file join $out summary.txt] w]
puts $summary "cells $total"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0}]]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary

write_netlist [file join $out $top.v]
