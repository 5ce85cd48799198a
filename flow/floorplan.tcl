# Frozen outline of demod, and the utilization that the netlist starts at

# The floorplan step repairs timing before it reads the barred cells, so they are barred here.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Core and die
set margin $::env(OUTLINE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set site ""
set scan_master ""
foreach lib [[ord::get_db] getLibs] {
  if {$site eq ""} {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site eq "NULL"} { set site "" }
  }
  foreach master [$lib getMasters] {
    if {$scan_master eq "" && [string match SDFHx1_ASAP7_75t_* [$master getName]]} {
      set scan_master $master
    }
  }
}
if {$site eq "" || $scan_master eq ""} {
  utl::error FLW 901 "Outline: no site $::env(PLACE_SITE) or no SDFHx1 master in the libraries."
}

# The core must hold whole sites and rows, or the rows stop short of its edges.
set sites [expr {$core_width * $dbu / [$site getWidth]}]
set rows [expr {$core_height * $dbu / [$site getHeight]}]
if {abs($sites - round($sites)) > 1e-3 || abs($rows - round($rows)) > 1e-3} {
  utl::error FLW 902 [format "Outline: core %.3f x %.3f um is %.3f sites by %.3f rows." \
    $core_width $core_height $sites $rows]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Starting utilization
# Every flop is counted at the size of the scan flop that replaces it after the floorplan, so the
# figure holds once the scan swap has run.
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  if {[string match DFF* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

utl::report [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%d sites, %d rows)" \
  $die_width $die_height $core_width $core_height [expr {round($sites)}] [expr {round($rows)}]]
utl::report [format "Outline: %d cells %.1f um2 (%d flops at %s), macros %.1f um2" \
  $cell_count $cell_area $flop_count [$scan_master getName] $macro_area]
utl::report [format "Outline: starting utilization %.2f%% (48%% for the netlist of the RTL freeze)" \
  $utilization]
