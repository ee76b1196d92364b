# Antenna probe c1: nets over the rule in the global route's estimate
# Usage, as the global-route stage's post hook on a copy of a tree-stage
# database (4_cts.odb and .sdc in the results folder of WORK_HOME):
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=<folder> \
#     NUM_CORES=4 POST_GLOBAL_ROUTE_TCL=$PWD/scripts/antenna_probe.tcl do-5_1_grt
# It counts the nets over the rule without a ratio margin, runs one diode-only
# repair round without margin, counts again and ends the stage unwritten.
# Probe c1 ran these commands with its reports in a scratch folder.
set zap_reports [expr { [info exists ::env(ZAE_PROBE_REPORTS)] ? $::env(ZAE_PROBE_REPORTS) : $::env(REPORTS_DIR) }]
set zap_before [check_antennas -report_file $zap_reports/antenna_probe_before.log]
puts "antenna_probe: nets over the rule before repair: $zap_before"
repair_antennas -diode_only -iterations 1 -ratio_margin 0
set zap_after [check_antennas -report_file $zap_reports/antenna_probe_after.log]
puts "antenna_probe: nets over the rule after one round without margin: $zap_after"
exit
