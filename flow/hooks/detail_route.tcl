# Detailed routing set-up: the clock trunks first, then every other net

# The router takes one layer range for all nets. With met5 open to it for the
# trunks, run r6 left 282 signal nets with met5 wire, and several trunk nets
# ran for hundreds of um on met3 beside signal wires that had taken the met4
# and met5 tracks of their guides. So the trunk nets (clock nets named
# ztrunk_* or with the double-width rule, which includes the clock ports'
# nets) are routed first, alone, on met1 to met5, with antenna
# rounds of their own. Their wires are then frozen and every other net is
# routed on met1 to met4 around them.
#
# Freezing: the router neither rips up nor rewrites a net whose wire starts
# with a FIXED path. Each trunk net's wire therefore gets one FIXED
# zero-length segment at one of its own points ahead of a copy of its routed
# wire, and the post-route hook puts the routed wire back. Nets left out of the
# first pass have their cell pins disconnected for it (ports stay, since the
# router's reader stops on a port without a net), with their guides kept
# aside, and are joined again after. Marking them special instead stopped the router's
# writer (DRT-0300, preferred access point not found), and it reads a special
# net's guides all the same (DRT-0218).

set ::zdr_block [ord::get_db_block]
set ::zdr_frozen {}
set ::zdr_args [concat [list -output_drc $::env(REPORTS_DIR)/5_2_trunk_drc.rpt] \
  [expr { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) \
  : {-droute_end_iter 64 -verbose 1} }]]

proc zdr_is_trunk { net } {
  return [expr { [$net getSigType] == "CLOCK" \
    && ([string match ztrunk_* [$net getName]] || [$net getNonDefaultRule] != "NULL") }]
}

proc zdr_trunk_nets { } {
  set nets {}
  foreach net [$::zdr_block getNets] {
    if { ![$net isSpecial] && [zdr_is_trunk $net] } {
      lappend nets $net
    }
  }
  return $nets
}

# The nets that a check report names
proc zdr_report_nets { file } {
  set nets {}
  if { [file exists $file] } {
    set stream [open $file]
    while { [gets $stream line] >= 0 } {
      if { [regexp {^Net: (\S+)} $line -> name] } {
        lappend nets $name
      }
    }
    close $stream
  }
  return [lsort -unique $nets]
}

# Pass 1: the trunk nets alone
set zdr_trunks [zdr_trunk_nets]
if { [llength $zdr_trunks] == 0 } {
  utl::error FLW 970 "No clock trunk nets (ztrunk_*) to route first."
}
set zdr_hidden {}
set zdr_touch {}
foreach net [$::zdr_block getNets] {
  set type [$net getSigType]
  if { [$net isSpecial] || $type == "POWER" || $type == "GROUND" || [zdr_is_trunk $net] } {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set iterms [$net getITerms]
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend zdr_touch $net
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend zdr_touch $inst
    }
    $iterm disconnect
  }
  $net clearGuides
  lappend zdr_hidden $net $iterms $guides
}
puts "detail_route: pass 1 routes [llength $zdr_trunks] trunk nets on met1 to met5,\
  [expr { [llength $zdr_hidden] / 3 }] other nets held back"
set_routing_layers -signal met1-met5 -clock met4-met5
log_cmd detailed_route {*}$::zdr_args

# Antenna rounds for the trunk nets only, while the rest are still held back
set zdr_round 0
while { 1 } {
  set file $::env(REPORTS_DIR)/5_2_trunk_antennas_$zdr_round.log
  check_antennas -report_file $file
  set nets [zdr_report_nets $file]
  puts "detail_route: trunk antenna round $zdr_round, [llength $nets] nets break the rule"
  if { ![llength $nets] || $zdr_round >= 3 } {
    break
  }
  incr zdr_round
  if { ![repair_antennas -diode_only] } {
    break
  }
  log_cmd detailed_route {*}$::zdr_args
}

# Put the other nets back, with any met5 guide moved to met3
# The global router gave 484 signal nets of r6 a met5 guide, which the second
# pass cannot use (DRT-0155, guide outside the routing range).
set zdr_met3 [[ord::get_db_tech] findLayer met3]
set zdr_guides 0
set zdr_lowered 0
foreach {net iterms guides} $zdr_hidden {
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach item $guides {
    lassign $item layer via_layer box congested term jumper
    if { [$layer getName] == "met5" } {
      set layer $zdr_met3
      set via_layer $zdr_met3
      incr zdr_lowered
    }
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    if { $term } {
      $guide setIsConnectedToTerm 1
    }
    if { $jumper } {
      $guide setIsJumper 1
    }
    incr zdr_guides
  }
}
foreach object [lsort -unique $zdr_touch] {
  $object setDoNotTouch 1
}
puts "detail_route: [expr { [llength $zdr_hidden] / 3 }] nets and $zdr_guides guides back for pass 2,\
  $zdr_lowered met5 guides moved to met3"

# Freeze the routed trunk wires
set zdr_open {}
foreach net $zdr_trunks {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    lappend zdr_open [$net getName]
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set point {}
  while { 1 } {
    set op [$decoder next]
    if { $op == 12 } {
      break
    } elseif { $op == 0 && $layer == "NULL" } {
      set layer [$decoder getLayer]
    } elseif { $op == 4 && $layer != "NULL" } {
      set point [$decoder getPoint]
      break
    } elseif { $op == 5 && $layer != "NULL" } {
      set point [lrange [$decoder getPoint_ext] 0 1]
      break
    }
  }
  if { $layer == "NULL" || [llength $point] != 2 } {
    lappend zdr_open [$net getName]
    continue
  }
  $wire detach
  set fixed [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $fixed
  $encoder newPath $layer FIXED
  $encoder addPoint {*}$point
  $encoder addPoint {*}$point
  $encoder end
  odb::dbWire_append $fixed $wire
  lappend ::zdr_frozen $net $wire

  # Drop the trunk's guides, since the router checks them against its range
  # (DRT-0155) even for a frozen net
  $net clearGuides
}
if { [llength $zdr_open] } {
  utl::error FLW 971 "Trunk nets without a routed wire after the first pass: [join $zdr_open { }]"
}
puts "detail_route: [expr { [llength $::zdr_frozen] / 2 }] trunk nets frozen; pass 2 routes the rest on met1 to met4"

# Pass 2 is the flow's own detailed route and antenna rounds
set_routing_layers -signal met1-met4
