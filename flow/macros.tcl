# Macro placement by master and instance name

# Hooks run inside a procedure, so the values that place_at reads are made global.
global block dbu core_x0 core_y0 core_x1 core_y1 grid_x grid_y halo_x halo_y flip_offset_y
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Macro origins go on the site grid in x and on a 2.16 um grid in y, the common multiple of
# the row height (0.27) and the M4 pitch (0.048), so that every pin of an unflipped macro lies on
# an M4 track.
set grid_x 0.054
set grid_y 2.16
set flip_offset_y 0.024

proc place_at {inst x y orient} {
  global core_x0 core_y0 core_x1 core_y1 grid_x grid_y halo_x halo_y dbu flip_offset_y
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $grid_x) * $grid_x}]
  set y [expr {round($y / $grid_y) * $grid_y}]
  # Flipped about the horizontal axis, the pins fall half an M4 pitch off the tracks.
  if {$orient eq "MX"} {
    set y [expr {$y + $flip_offset_y}]
  }
  while {$x + $width > $core_x1 + 1e-6} { set x [expr {$x - $grid_x}] }
  while {$y + $height > $core_y1 + 1e-6} { set y [expr {$y - $grid_y}] }
  while {$x < $core_x0 - 1e-6} { set x [expr {$x + $grid_x}] }
  while {$y < $core_y0 - 1e-6} { set y [expr {$y + $grid_y}] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set hx [expr {round($halo_x * $dbu)}]
  set hy [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $hx $hy $hx $hy
  utl::report [format "Macro %-45s %-16s %4s at %8.3f %8.3f" [$inst getName] \
    [$master getName] $orient $x $y]
}

# Macros by role
set history {}
set reference {}
set carrier ""
set tracker ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_64x256" && [string match u_history* $name]} {
    if {![regexp {g_group\\?\[(\d+)\\?\].*g_slice\\?\[(\d+)\\?\]} $name -> group slice]} {
      utl::error FLW 921 "Macros: cannot read bank group and slice from $name."
    }
    dict set history $group,$slice $inst
  } elseif {$master eq "fakeram7_64x256" && [string match u_ahb* $name]} {
    lappend reference $inst
  } elseif {$master eq "fakeram7_128x64" && [string match u_input* $name]} {
    set carrier $inst
  } elseif {$master eq "fakeram7_128x64" && [string match u_tracker* $name]} {
    set tracker $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 922 "Macros: $name ($master) has no place in the floorplan."
  }
}
if {[dict size $history] != 15 || [llength $reference] != 2 || $carrier eq "" || $tracker eq ""} {
  utl::error FLW 923 "Macros: expected 15 history, 2 reference, 1 carrier and 1 tracker macro."
}
set reference [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reference]

set bank [[dict get $history 0,0] getMaster]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set bank_height [expr {[$bank getHeight] / double($dbu)}]
set small [$carrier getMaster]
set small_width [expr {[$small getWidth] / double($dbu)}]
set small_height [expr {[$small getHeight] / double($dbu)}]

# Bands
# West strip for the input stage, a pin channel west of every history macro, the east strip,
# and the north band for the AHB slave, the reference macros and the tracker macro. The bands
# and the gaps between history rows are layout settings (pnr.mk).
set west_strip $::env(MACRO_WEST_STRIP)
set pin_channel $::env(MACRO_PIN_CHANNEL)
set north_band $::env(MACRO_NORTH_BAND)
set south_gap $::env(MACRO_SOUTH_GAP)
set row_orient $::env(MACRO_ROW_ORIENT)
if {[llength $row_orient] != 3 || [llength [lsearch -all -not -inline -regexp $row_orient {^(R0|MX)$}]] > 0} {
  utl::error FLW 926 "Macros: MACRO_ROW_ORIENT must name R0 or MX for each of the three rows."
}
set row_end [expr {$core_x0 + $west_strip + 5 * ($pin_channel + $bank_width)}]
set east_strip [expr {$core_x1 - $row_end}]
# Three gaps share the height that the rows and the north band leave: above each row, or, with a
# south gap, below each row.
set row_gap [expr {($core_y1 - $core_y0 - $north_band - 3 * $bank_height) / 3.0}]
if {$east_strip < 20.0 || $row_gap < 2.0 + 2 * $halo_y} {
  utl::error FLW 924 [format "Macros: core too small for the plan (east strip %.1f um,\
    row gap %.1f um)." $east_strip $row_gap]
}
utl::report [format "Macros: west strip %.2f um, pin channels %.2f um, east strip %.2f um,\
  row gap %.2f um, south gap %s, rows %s" $west_strip $pin_channel $east_strip $row_gap \
  $south_gap $row_orient]

# History rows
# Slice s is row s from the south, bank group g is column g from the west. Every bank keeps its
# pins on the west edge, so bit j of a slice lies at one height along the whole row.
set row_base [expr {$south_gap ? $core_y0 + $row_gap : $core_y0}]
for {set slice 0} {$slice < 3} {incr slice} {
  set y [expr {$row_base + $slice * ($bank_height + $row_gap)}]
  for {set group 0} {$group < 5} {incr group} {
    set x [expr {$core_x0 + $west_strip + $pin_channel + $group * ($pin_channel + $bank_width)}]
    place_at [dict get $history $group,$slice] $x $y [lindex $row_orient $slice]
  }
}

# Row gaps
# Soft blockages keep the placer out of the gaps between history rows, and out of the south gap.
# Below M5 the horizontal wires can cross a row of macros only there, and filled with cells the
# gaps doubled the global routing overflow at the pin channel mouths.
set gaps {}
for {set slice 0} {$slice < 2} {incr slice} {
  set below [[dict get $history 0,$slice] getBBox]
  set above [[dict get $history 0,[expr {$slice + 1}]] getBBox]
  lappend gaps [list [expr {[$below yMax] / double($dbu)}] [expr {[$above yMin] / double($dbu)}]]
}
if {$south_gap} {
  lappend gaps [list $core_y0 [expr {[[[dict get $history 0,0] getBBox] yMin] / double($dbu)}]]
}
foreach gap $gaps {
  lassign $gap gap_low gap_high
  create_blockage -region [list [expr {$core_x0 + $west_strip}] $gap_low $row_end $gap_high] -soft
}

# Reference macros
# The pair sits at the north edge above the last history column and faces one shared channel,
# which holds the read select and the write data fanout.
# The tracker macro in the north-east corner faces the east reference macro across its own pin
# channel of 8 um, so the pair moves west of the last history column when the east strip is narrower.
set tracker_channel 8.0
set reference_east_x [expr {min($row_end, $core_x1 - $small_width - $tracker_channel) - $bank_width}]
set reference_west_x [expr {$reference_east_x - 2 * $pin_channel - $bank_width}]
set reference_y [expr {$core_y1 - $bank_height}]
place_at [lindex $reference 0] $reference_west_x $reference_y MY
place_at [lindex $reference 1] $reference_east_x $reference_y R0

# Tracker macro, north-east corner, pins west
place_at $tracker [expr {$core_x1 - $small_width}] [expr {$core_y1 - $small_height}] R0

# Carrier macro, west edge just below mid-height, pins east
place_at $carrier $core_x0 [expr {($core_y0 + $core_y1) / 2.0 - $small_height}] MY

# Packer region
# The packer's flops are kept to the south-east corner, so that the link can move from the east
# edge to the south edge without moving a flop. The other units are left to the placer, which
# keeps each slice's reduction in its own row. Held to their bands of the plan as well, they cost
# up to 0.5 ns of setup slack at placement.
set packer_box [list [expr {$row_end + $halo_x}] $core_y0 $core_x1 [expr {$core_y0 + 24.0}]]
set region [odb::dbRegion_create $block packer]
$region setRegionType INCLUSIVE
lassign [lmap value $packer_box {expr {round($value * $dbu)}}] x0 y0 x1 y1
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region packer]
foreach inst [$block getInsts] {
  if {[string match u_packer.* [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  utl::error FLW 925 "Macros: no u_packer instance for the packer region."
}
utl::report "Region packer: $packer_box um, [llength [$group getInsts]] instances"
