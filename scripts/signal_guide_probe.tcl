# Signal guides off met5 (probe)
# Usage: PROBE_IN=5_1_grt.odb PROBE_OUT=lowered.odb openroad -exit scripts/signal_guide_probe.tcl
read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]

# Name the clock port nets, which carry trunk guides of their own
set clock_nets {}
foreach port {core_clk ch_clk} {
  set bterm [$block findBTerm $port]
  if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
    dict set clock_nets [[$bterm getNet] getName] 1
  }
}

# Move every met5 guide of a signal net to met3, the horizontal layer below
set nets 0
set guides 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [string match ztrunk_* [$net getName]]
       || [dict exists $clock_nets [$net getName]] } {
    continue
  }
  set moved 0
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] ne "met5" } {
      continue
    }
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    set via_layer [expr { $via_layer != "NULL" && [$via_layer getName] eq "met4" ? $met4 : $met3 }]
    set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set lowered [odb::dbGuide_create $net $met3 $via_layer $rect [$guide isCongested]]
    if { [$guide isConnectedToTerm] } {
      $lowered setIsConnectedToTerm 1
    }
    odb::dbGuide_destroy $guide
    incr guides
    set moved 1
  }
  incr nets $moved
}
puts "signal_guide_probe: $nets signal nets, $guides met5 guides moved to met3"
if { $nets == 0 } {
  puts "signal_guide_probe: no signal net had a met5 guide"
}
write_db $::env(PROBE_OUT)
