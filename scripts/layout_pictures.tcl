# Pictures of the placed layout: cells and macros, and the placement density

foreach name {LAYOUT_LEFS LAYOUT_DEF IMAGE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "layout_pictures: $name is not set"
    exit 1
  }
}

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps and their pins cover the whole core, so they are taken off this copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

# About 2000 pixels across the die, so that single cells show
set die [$block getDieArea]
set resolution [expr {[$die dx] / double([$block getDefUnits]) / 2000.0}]
file mkdir $::env(IMAGE_DIR)
set stage placed
if {[info exists ::env(IMAGE_STAGE)] && $::env(IMAGE_STAGE) ne ""} {
  set stage $::env(IMAGE_STAGE)
}
save_image -resolution $resolution [file join $::env(IMAGE_DIR) demod_$stage.png]
if {$stage eq "placed"} {
  save_image -resolution $resolution -display_option {{Heat Maps/Placement Density} true} \
    [file join $::env(IMAGE_DIR) demod_placement_density.png]
}

# A small copy for the README
save_image -resolution [expr {$resolution * 2000.0 / 640.0}] [file join $::env(IMAGE_DIR) demod_${stage}_small.png]
