# Diode-only antenna rounds with signal guides off met5 (probe g2)
# Usage: as POST_DETAIL_ROUTE_TCL, with MAX_REPAIR_ANTENNAS_ITER_DRT empty, on a
# global-route database that scripts/signal_guide_probe.tcl has lowered
proc g2_lower {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set met3 [$tech findLayer met3]; set met4 [$tech findLayer met4]
  set clock_nets {}
  foreach port {core_clk ch_clk} { set b [$block findBTerm $port]; if {$b != "NULL" && [$b getNet] != "NULL"} { dict set clock_nets [[$b getNet] getName] 1 } }
  set nets 0; set guides 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [string match ztrunk_* [$net getName]] || [dict exists $clock_nets [$net getName]]} continue
    set moved 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ne "met5"} continue
      set box [$guide getBox]; set via [$guide getViaLayer]
      set via [expr {$via != "NULL" && [$via getName] eq "met4" ? $met4 : $met3}]
      set lowered [odb::dbGuide_create $net $met3 $via [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
      if {[$guide isConnectedToTerm]} { $lowered setIsConnectedToTerm 1 }
      odb::dbGuide_destroy $guide
      incr guides; set moved 1
    }
    incr nets $moved
  }
  puts "g2: $nets signal nets, $guides met5 guides moved to met3"
}
set g2_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt] $::env(DETAILED_ROUTE_ARGS)]
for {set g2_round 1} {$g2_round <= 5} {incr g2_round} {
  set g2_count [check_antennas]
  puts "g2: round $g2_round, check_antennas $g2_count"
  if {!$g2_count} break
  repair_antennas -diode_only
  g2_lower
  detailed_route {*}$g2_args
}
source $::env(ZAE_FLOW_DIR)/hooks/post_detail_route.tcl
