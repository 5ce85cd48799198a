# Settings of the place-and-route tool's own, sourced by every layout step where it reads its design

# Wire estimates
# The estimates follow the extraction rules that sign-off extracts with, in place of the
# platform's correlation values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)

# Hold repair
# By default repair pads endpoints that already meet the hold margin narrowly, on top of the
# margin. The margin is set from the measured gap to sign-off, so only endpoints that miss it
# are repaired. The ECO script passes the same options to its own repair.
set ::hold_repair_options {-hold_missed_only}
if {[info commands repair_timing_helper] ne "" && [info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
