# Constraints of one mode as they apply to the routed block

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Port budgets are taken from the built tree, so the written file names its reference registers
# and needs none of the procedures that the mode file sources.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -digits 4 $::env(VIEW_OUTPUT)
