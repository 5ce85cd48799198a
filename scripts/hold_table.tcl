# Hold slack table of every endpoint

# One line per endpoint: its worst hold slack over the loaded corners and where that path starts
proc write_hold_table {path} {
  set out [open $path w]
  puts $out "endpoint\tslack_ps\tstartpoint"
  set count 0
  foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    if {![string is double -strict $slack]} {
      error "hold table: no slack at $endpoint"
    }
    puts $out [format "%s\t%.2f\t%s" $endpoint $slack [get_full_name [get_property $end startpoint]]]
    incr count
  }
  close $out
  if {$count < 1000} {
    error "hold table: only $count endpoints timed"
  }
  puts "hold table: $count endpoints written to $path"
}
