# Outline of demod from the synthesized netlist

# The floorplan step repairs timing before it reads the barred cells, so they are barred here.
set_dont_use $::env(DONT_USE_CELLS)

# The core is a 3:2 rectangle sized so that cells and macros fill OUTLINE_UTILIZATION percent of it.
# Every flop is counted at the size of the scan flop that replaces it after the floorplan, so the
# utilization holds once the scan swap has run.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set scan_master ""
set site ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {$scan_master eq "" && [string match SDFHx1_ASAP7_75t_* [$master getName]]} {
      set scan_master $master
    }
  }
  if {$site eq ""} {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site eq "NULL"} { set site "" }
  }
}
if {$scan_master eq "" || $site eq ""} {
  utl::error FLW 901 "Outline: no SDFHx1 master or no site $::env(PLACE_SITE) in the libraries."
}
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]

# Instance areas
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFF* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core and die
set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect $::env(OUTLINE_ASPECT)
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set margin $::env(OUTLINE_MARGIN)

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set planned [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "Outline: cells %.1f um2 (%d flops at %s), macros %.1f um2" \
  $cell_area $flop_count [$scan_master getName] $macro_area]
utl::report [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $die_width $die_height $planned]

set outline [open $::env(RESULTS_DIR)/2_outline.mk w]
puts $outline "export DIE_AREA = $::env(DIE_AREA)"
puts $outline "export CORE_AREA = $::env(CORE_AREA)"
close $outline
