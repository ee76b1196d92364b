# Signal nets off met5
#
# The global router gives nets of the signal range met5 guides once the clock
# range reaches met5 (380 nets right after global_route on r11's tree-stage
# database, 484 in r11's 5_1_grt.odb), and the detailed router, whose one
# layer range must reach met5 for the trunk guides, then puts such nets on
# met5. Probe g1 moved the met5 guides of the nets not marked as clock nets to
# met3 after global routing and cut the signal nets with met5 wire after
# detailed routing from 278 to 54; run r13, with leaf clock nets lowered too,
# left 44 after its route stage.
#
# zae_lower_signal_guides moves every met5 guide of the nets that it is given
# to met3, the horizontal layer below; a guide whose via reaches met4 keeps
# met4 as its via layer. It returns the number of nets and of guides moved.
# zae_met5_wire tells whether a net's wire has a segment or via on met5.
# zae_signal_nets lists the nets that the plan keeps on met1 to met4, as
# scripts/check_layers.py counts them: every net but the supplies, the clock
# trunks (ztrunk_*) and the clock ports' nets, so leaf clock nets too.

proc zae_signal_nets { block } {
  set ports {}
  foreach port {core_clk ch_clk} {
    set bterm [$block findBTerm $port]
    if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
      dict set ports [[$bterm getNet] getName] 1
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND}
         || [string match ztrunk_* [$net getName]] || [dict exists $ports [$net getName]] } {
      continue
    }
    lappend nets $net
  }
  return $nets
}

proc zae_lower_signal_guides { nets } {
  set tech [ord::get_db_tech]
  set met3 [$tech findLayer met3]
  set met4 [$tech findLayer met4]
  set moved_nets 0
  set moved_guides 0
  foreach net $nets {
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
      incr moved_guides
      set moved 1
    }
    incr moved_nets $moved
  }
  return [list $moved_nets $moved_guides]
}

proc zae_met5_wire { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set met5 [[ord::get_db_tech] findLayer met5]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    if { $op == 12 } {
      return 0
    }
    if { (($op == 0 || $op == 1) && [$decoder getLayer] == $met5)
         || ($op == 7 && [[$decoder getTechVia] getTopLayer] == $met5)
         || ($op == 6 && [[$decoder getVia] getTopLayer] == $met5) } {
      return 1
    }
  }
}

# Met5 blockages for detailed routing
# The detailed router takes one layer range for every net, and it must reach
# met5 for the trunks, so it also gave met5 to a few signal nets (r14: 8 after
# the route stage). zae_block_met5 covers met5 over the die with routing
# obstructions except along the trunks' met5 guides (held aside in the
# repair stage while the trunks are fenced), or along a trunk's own track
# where a net holds one in the property zae_met5_track. A track opening is the
# trunk's width plus the met5 spacing and 0.2 um on each side, too narrow for
# a signal wire beside the trunk. A guide opening is the guide's two rows, in
# which the trunks that share them leave little room. The supply straps are special nets,
# which the router leaves alone under the obstructions. zae_unblock_met5
# removes them again before the database is written, so no later stage and
# no view sees them.
#
# Given a list of met5 boxes {x1 y1 x2 y2} (in database units), the openings
# are those boxes widened by the met5 spacing (1.6 um) and 0.2 um on each
# side instead, and neither tracks nor guides open met5 (the repair stage's
# last round, at the trunks' own shapes).

proc zae_block_met5 { block { shapes {} } } {
  set met5 [[ord::get_db_tech] findLayer met5]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round((1.6 + 1.6 + 0.2) * $dbu) }]
  set die [$block getDieArea]

  # Open one met5 pitch past each end, so that the end via needs no met4 jog
  set pitch [expr { round(3.4 * $dbu) }]
  set openings {}
  set guide_nets 0
  if { [llength $shapes] } {
    set space [expr { round((1.6 + 0.2) * $dbu) }]
    foreach box $shapes {
      lassign $box x1 y1 x2 y2
      lappend openings [list [expr { max($x1 - $space, [$die xMin]) }] [expr { $y1 - $space }] \
        [expr { min($x2 + $space, [$die xMax]) }] [expr { $y2 + $space }]]
    }
  }
  foreach net [expr { [llength $shapes] ? {} : [$block getNets] }] {
    set property [odb::dbStringProperty_find $net zae_met5_track]
    if { $property == "NULL" } {
      continue
    }
    lassign [$property getValue] x_low x_high track
    lappend openings [list [expr { max($x_low - $pitch, [$die xMin]) }] [expr { $track - $reach }] \
      [expr { min($x_high + $pitch, [$die xMax]) }] [expr { $track + $reach }]]
  }

  # Open the met5 guides of the trunk nets without a track
  foreach net [expr { [llength $shapes] ? {} : [$block getNets] }] {
    set name [$net getName]
    if { ![string match ztrunk_* $name] || [odb::dbStringProperty_find $net zae_met5_track] != "NULL" } {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      if { [$guide getLayer] == $met5 } {
        set box [$guide getBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [info exists ::zeco_guides_aside] && [dict exists $::zeco_guides_aside $name] } {
      foreach kept [dict get $::zeco_guides_aside $name] {
        if { [lindex $kept 0] == $met5 } {
          lappend boxes [lindex $kept 2]
        }
      }
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      lappend openings [list [expr { max($x1 - $pitch, [$die xMin]) }] $y1 \
        [expr { min($x2 + $pitch, [$die xMax]) }] $y2]
    }
    incr guide_nets [expr { [llength $boxes] > 0 }]
  }
  set ::zae_met5_blockages {}
  if { ![llength $openings] } {
    utl::warn FLW 990 "No net holds a met5 track (zae_met5_track), so met5 is not blocked."
    return 0
  }

  # Cut the die into bands at the openings' edges
  set edges [list [$die yMin] [$die yMax]]
  foreach opening $openings {
    lassign $opening x1 y1 x2 y2
    lappend edges [expr { max($y1, [$die yMin]) }] [expr { min($y2, [$die yMax]) }]
  }
  set edges [lsort -integer -unique $edges]

  # Block each band but its openings
  foreach y_low [lrange $edges 0 end-1] y_high [lrange $edges 1 end] {
    set spans {}
    foreach opening $openings {
      lassign $opening x1 y1 x2 y2
      if { $y1 <= $y_low && $y2 >= $y_high } {
        lappend spans [list $x1 $x2]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x1 x2
      if { $x1 > $x } {
        lappend ::zae_met5_blockages [odb::dbObstruction_create $block $met5 $x $y_low $x1 $y_high]
      }
      set x [expr { max($x, $x2) }]
    }
    if { $x < [$die xMax] } {
      lappend ::zae_met5_blockages [odb::dbObstruction_create $block $met5 $x $y_low [$die xMax] $y_high]
    }
  }
  puts "zae_block_met5: met5 blocked by [llength $::zae_met5_blockages] obstructions,\
    open along [llength $openings] [expr { [llength $shapes] ? "trunk shapes" : "trunk tracks and guides" }],\
    the guides of $guide_nets trunk nets"
  return [llength $openings]
}

proc zae_unblock_met5 { } {
  if { ![info exists ::zae_met5_blockages] } {
    return
  }
  foreach obstruction $::zae_met5_blockages {
    odb::dbObstruction_destroy $obstruction
  }
  puts "zae_unblock_met5: [llength $::zae_met5_blockages] met5 obstructions removed"
  set ::zae_met5_blockages {}
}
