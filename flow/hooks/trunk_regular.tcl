# Drawn clock trunks back to routed wiring

# The drawn trunk nets stay special through global and detailed routing, so
# that neither router takes them up (hooks/trunk_draw.tcl). Extraction reads
# only routed wiring, so each is given back as a routed wire of the same
# shapes once the detailed route is done.
set ztr_tech [ord::get_db_tech]
set ztr_ndr [[ord::get_db_block] findNonDefaultRule zae_trunk]
foreach name {li1 met1 met2 met3 met4 met5} {
  set ::ztd_layer($name) [$ztr_tech findLayer $name]
}
foreach name {L1M1_PR M1M2_PR M2M3_PR M3M4_PR M4M5_PR} {
  set ::ztd_via($name) [$ztr_tech findVia $name]
}
set ::ztd_rule4 [$ztr_ndr getLayerRule $::ztd_layer(met4)]
set ::ztd_rule5 [$ztr_ndr getLayerRule $::ztd_layer(met5)]

# Turn a drawn net back into routed wiring, so that extraction sees it
# Each rect becomes a path along its centre line, whose ends the wire's
# default extension of half a width brings back to the drawn box.
proc ztd_make_regular { net } {
  set items {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        lassign [$box getViaXY] x y
        lappend items [list via [[$box getTechVia] getName] $x $y]
      } else {
        lappend items [list rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    if { [lindex $item 0] eq "via" } {
      lassign $item kind name x y
      $encoder newPath [$::ztd_via($name) getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $::ztd_via($name)
      continue
    }
    lassign $item kind layer x1 y1 x2 y2
    set rule NULL
    if { $layer eq "met4" && $x2 - $x1 == 600 } {
      set rule $::ztd_rule4
    } elseif { $layer eq "met5" && $y2 - $y1 == 3200 } {
      set rule $::ztd_rule5
    }
    if { $rule == "NULL" } {
      $encoder newPath $::ztd_layer($layer) ROUTED
    } else {
      $encoder newPath $::ztd_layer($layer) ROUTED $rule
    }
    if { $x2 - $x1 >= $y2 - $y1 } {
      set half [expr { ($y2 - $y1) / 2 }]
      $encoder addPoint [expr { $x1 + $half }] [expr { $y1 + $half }]
      $encoder addPoint [expr { $x2 - $half }] [expr { $y1 + $half }]
    } else {
      set half [expr { ($x2 - $x1) / 2 }]
      $encoder addPoint [expr { $x1 + $half }] [expr { $y1 + $half }]
      $encoder addPoint [expr { $x1 + $half }] [expr { $y2 - $half }]
    }
  }
  $encoder end
}

set ztr_count 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] && [string match ztrunk_* [$net getName]] } {
    ztd_make_regular $net
    incr ztr_count
  }
}
puts "Trunk drawing: $ztr_count drawn trunk nets given back as routed wiring"
