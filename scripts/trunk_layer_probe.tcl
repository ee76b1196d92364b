# Probe h2: horizontal trunk layers against their guides
# Usage: ZAE_PROBE_DB=<routed database> \
#   openroad -no_splash -no_init -threads 1 -exit scripts/trunk_layer_probe.tcl
# For every horizontal trunk net (the nets that trunk_guides.tcl guides) it
# prints the guide length and the routed wire length on each layer, in um,
# and totals them. The route stage's database keeps the global route's
# guides. It judges nothing.
foreach name {ZAE_PROBE_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "trunk_layer_probe: set $name to a database that exists"
    exit 1
  }
}

# Guide lengths of the horizontal trunks
set guide_lengths [dict create]
read_db $::env(ZAE_PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
foreach net [$block getNets] {
  if {![regexp {^ztrunk_(core|ch)_(r|m|f|s)[a-z]*_[0-9]+_net$} [$net getName]]} continue
  lappend names [$net getName]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr guide_lengths "[$net getName] [[$guide getLayer] getName]" \
      [expr {max([$box dx], [$box dy])}]
  }
}
# Routed lengths, path shapes only
set totals [dict create]
set layers {met1 met2 met3 met4 met5}
puts "trunk_layer_probe: net, then guide/wire um on [join $layers {, }]"
foreach name [lsort -dictionary $names] {
  set net [$block findNet $name]
  set wire_lengths [dict create]
  if {[$net getWire] ne "NULL"} {
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} continue
        dict incr wire_lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  set words {}
  foreach layer $layers {
    set guide 0
    if {[dict exists $guide_lengths "$name $layer"]} {
      set guide [dict get $guide_lengths "$name $layer"]
    }
    set wire 0
    if {[dict exists $wire_lengths $layer]} {
      set wire [dict get $wire_lengths $layer]
    }
    dict incr totals "guide $layer" $guide
    dict incr totals "wire $layer" $wire
    lappend words [format "%s %d/%d" $layer [expr {round($guide / double($dbu))}] [expr {round($wire / double($dbu))}]]
  }
  puts "  $name: [join $words {, }]"
}
set words {}
foreach layer $layers {
  lappend words [format "%s %d/%d" $layer [expr {round([dict get $totals "guide $layer"] / double($dbu))}] \
    [expr {round([dict get $totals "wire $layer"] / double($dbu))}]]
}
puts "trunk_layer_probe: [llength $names] nets, total [join $words {, }]"
