# Probe g3: global route with the clock range held to met3 and met4
# Usage, as the global-route stage's post hook on a copy of a tree-stage
# database, with a pre hook that is flow/hooks/global_route.tcl with
# "-clock met3-met4" in place of "-clock met4-met5":
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<folder> NUM_CORES=1 \
#     PRE_GLOBAL_ROUTE_TCL=<pre hook> POST_GLOBAL_ROUTE_TCL=$PWD/scripts/clock_range_probe.tcl do-5_1_grt
# It gives the horizontal trunks their met5 guides as the flow does, counts
# the nets with met5 guides, writes g3_grt.odb into ZAE_PROBE_OUT (or the
# results folder) and ends the stage. No antenna repair runs. Probe g3 ran
# these commands with its database written to a scratch folder.
source $::env(ZAE_FLOW_DIR)/hooks/trunk_guides.tcl
source $::env(ZAE_FLOW_DIR)/hooks/signal_guides.tcl
set block [ord::get_db_block]

# Count signal nets with met5 guides
set nets 0
foreach net [zae_signal_nets $block] {
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] eq "met5" } {
      incr nets
      break
    }
  }
}
puts "probe_g3: $nets nets of the signal layers with met5 guides"

# Count trunk nets with met5 guides
set trunks 0
set trunks_met5 0
foreach net [$block getNets] {
  if { ![string match ztrunk_* [$net getName]] } {
    continue
  }
  incr trunks
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] eq "met5" } {
      incr trunks_met5
      break
    }
  }
}
puts "probe_g3: $trunks_met5 of $trunks trunk nets with met5 guides"

set out [expr { [info exists ::env(ZAE_PROBE_OUT)] ? $::env(ZAE_PROBE_OUT) : $::env(RESULTS_DIR) }]
write_db $out/g3_grt.odb
exit
