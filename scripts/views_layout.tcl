# Abstract, DEF and netlist of the routed block

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
set out $::env(VIEW_DIR)

write_abstract_lef -bloat_occupied_layers $out/demod.lef
write_def $out/demod.def

# Fill, decap and tap cells have no timing view, and are left out of the netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![llength [get_lib_cells -quiet */$name]]} {
      lappend physical_only $name
    }
  }
}
puts "netlist leaves out [llength $physical_only] masters: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $out/demod.v
