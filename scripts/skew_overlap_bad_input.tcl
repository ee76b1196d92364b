# The skew stage's overlap check on a database known to hold overlaps
# Usage, from the project's root (the flow's run target gives it the kit's Liberty):
#   ZAE_PROBE_DB=<odb> make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/flow run RUN_SCRIPT=$PWD/scripts/skew_overlap_bad_input.tcl
# Probe k1's 5_3_skew_unrouted.odb (fitted after its only legalization) is
# such a database: zskew_865 and zskew_1556 overlap their leaves there.
proc zeco_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
proc zeco_say { text } {
  puts "eco: $text"
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ZAE_PROBE_DB)
set ::zeco_block [ord::get_db_block]
source $::env(ZAE_FLOW_DIR)/skew.tcl
if { [catch { zskew_check_overlaps } message] } {
  puts "skew_overlap_bad_input: the check stopped: $message"
} else {
  puts "skew_overlap_bad_input: the check passed"
}
