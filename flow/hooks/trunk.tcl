# Clock trunks and leaf buffers

# Trunk cells are ztrunk_*, leaf buffers zleaf_*. Every path from a clock port
# to a register or SRAM clock pin passes the same levels, so the tree is
# balanced by construction. On core_clk these are a root (r) at the west pin,
# a step (m) at the west quarter point, a feed (f) in the middle of the strip,
# a split (q) and spines (s) at the quarter points, drops (d) in each column,
# then the leaf buffers and clock gate copies. Root, step, feed and spine are
# clkinv_16 or clkinv_8, so every path inverts four times and the gates' CLK
# pins see the true clock. Splits, drops and leaves are buffers.
#
# An inverter's 38 fF input allows at most two of them at the far end of a
# hop of about 1,250 um, so one root drives both steps, each step at most two
# feeds, and each feed a few clkbuf_16 splits, whose 7.5 fF inputs cost the
# hop little. The fan-out to the spines happens on the splits' short nets.
set ::zae_block [ord::get_db_block]
set ::zae_dbu [$::zae_block getDbUnitsPerMicron]
set ::zae_db [ord::get_db]
set ::zae_leaf_master [$::zae_db findMaster sky130_fd_sc_hd__clkbuf_8]
set ::zae_gate_master [$::zae_db findMaster sky130_fd_sc_hd__sdlclkp_4]

# Trunk cells, with input capacitance at ss in fF
# The small cell takes a net whose load is under the given figure, so that
# light nets of a level come out about as slow as heavy ones. The figures are
# the ss Liberty's delays at 0.3 ns input transition (clkinv_16 at 300 fF and
# clkinv_8 at 150 fF both near 0.37 ns, clkbuf_16 at 190 fF and clkbuf_8 at
# 100 fF near 0.5 ns).
set ::zae_masters [dict create \
  inverter [list [$::zae_db findMaster sky130_fd_sc_hd__clkinv_16] 38.3 [$::zae_db findMaster sky130_fd_sc_hd__clkinv_8] 20.4 150.0] \
  buffer [list [$::zae_db findMaster sky130_fd_sc_hd__clkbuf_16] 7.5 [$::zae_db findMaster sky130_fd_sc_hd__clkbuf_8] 3.9 100.0]]

# Load limits in fF, by kind of net: cell kind, fanout, limit, hard limit
# A hop holds a clkinv_16 under about 0.37 ns of output transition at ss up
# to 330 fF. The root and the steps may carry two inverters, up to 370 fF,
# where the kit's table reaches 0.40 ns at a 0.3 ns input, since a second
# root would load the port and a third step the root. The root's estimate
# (about 358 fF) leaves little room, so the routed check decides.
# Splits are clkbuf_16 cells at a quarter point that each drive a few spines
# there. The channel tree's root is local to its spines.
set ::zae_kinds [dict create \
  hop   {inverter 30 300.0 330.0} \
  root  {inverter 2 370.0 370.0} \
  local {inverter 8 280.0 280.0} \
  split {buffer 8 220.0 220.0} \
  drop  {buffer 10 190.0 240.0}]

# Wire in fF per um
# Fitted to the ss extraction of run r14's routed trunk nets (probe i0):
# 0.20 to 0.21 fF per um on met3, met4 and double-width met5 alike, with
# routed lengths about 6% over the straight distance.
set ::zae_wire_cap 0.22

# Wire in um that each trunk cell's input adds to its net
# Cells placed at one point spread when legalized, and spine nets of run i1
# came out about 60 fF over their estimates at 13 drops each.
set ::zae_seat_wire 20.0
set ::zae_leaf_input 3.9
set ::zae_gate_input 4.0
set ::zae_register_input 2.4
set ::zae_macro_input 6.9
set ::zae_leaf_limit 60.0
set ::zae_leaf_fanout 15
set ::zae_gate_limit 30.0
set ::zae_gate_fanout 9
set ::zae_clone_count 0

set ::zae_trunk_nets {}
set ::zae_leaf_count 0
set ::zae_macro_pins 0

proc zae_um { value } {
  return [expr { round($value * $::zae_dbu) }]
}

proc zae_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc zae_net { name } {
  set net [odb::dbNet_create $::zae_block ${name}_net]
  if { $net == "NULL" } {
    utl::error FLW 920 "Clock net $name exists already."
  }
  $net setSigType CLOCK
  return $net
}

proc zae_cell { master name x y } {
  set inst [odb::dbInst_create $::zae_block $master $name]
  if { $inst == "NULL" } {
    utl::error FLW 921 "Clock cell $name exists already."
  }
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc zae_centroid { items } {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr { $sum_x + [lindex $item 1] }]
    set sum_y [expr { $sum_y + [lindex $item 2] }]
  }
  set n [llength $items]
  return [list [expr { $sum_x / $n }] [expr { $sum_y / $n }]]
}

# Estimate a net's load in fF from its loads {iterm x y cap} and its driver
# The wire is a straight trunk through the median with a stub to each pin,
# taken in whichever direction is shorter.
proc zae_load { items x y } {
  set pins 0.0
  set xs [list $x]
  set ys [list $y]
  foreach item $items {
    set pins [expr { $pins + [lindex $item 3] }]
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set median_x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
  set median_y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  set upright [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set across [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  foreach px $xs py $ys {
    set upright [expr { $upright + abs($px - $median_x) }]
    set across [expr { $across + abs($py - $median_y) }]
  }
  set wire [expr { min($upright, $across) / double($::zae_dbu) }]
  return [expr { $pins + $wire * $::zae_wire_cap }]
}

# Split loads in two along the longer side, by count
proc zae_halves { items } {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set cut [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $cut - 1 }]] [lrange $sorted $cut end]]
}

# Cut loads into groups within a fanout and a load limit
# A group's driver stands at x y, or at the group's centroid where x is empty.
proc zae_groups { items fanout limit hard x y } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  if { $x == "" } {
    lassign [zae_centroid $items] driver_x driver_y
  } else {
    set driver_x $x
    set driver_y $y
  }
  if { [llength $items] <= $fanout && [zae_load $items $driver_x $driver_y] <= $limit } {
    return [list $items]
  }

  # Loads that stand together far from a fixed driver share one wire, which
  # splitting cannot shorten, so they are cut until their pins fit the hard
  # limit beside that wire. A quarter hop of 1245 um is about 274 fF alone.
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set spread [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $x != "" && [llength $items] <= $fanout && $spread <= [zae_um 40] \
      && [zae_load $items $driver_x $driver_y] <= $hard } {
    return [list $items]
  }

  # Cut loads that stand together into the fewest equal groups that fit, since
  # halving left groups of five where six fit
  if { $x != "" && $spread <= [zae_um 40] } {
    set count [llength $items]
    for { set parts 2 } { $parts <= $count } { incr parts } {
      set groups {}
      set fits 1
      for { set part 0 } { $part < $parts } { incr part } {
        set group [lrange $items [expr { $count * $part / $parts }] [expr { $count * ($part + 1) / $parts - 1 }]]
        if { [llength $group] > $fanout || ([llength $group] > 1 && [zae_load $group $driver_x $driver_y] > $hard) } {
          set fits 0
          break
        }
        lappend groups $group
      }
      if { $fits } {
        return $groups
      }
    }
  }
  set result {}
  foreach half [zae_halves $items] {
    lappend result {*}[zae_groups $half $fanout $limit $hard $x $y]
  }
  return $result
}

# Hang sinks on leaf buffers and return the leaf buffer inputs
proc zae_leaves { sinks prefix } {
  set inputs {}
  if { [llength $sinks] == 0 } {
    return $inputs
  }
  set index 0
  foreach group [zae_groups $sinks $::zae_leaf_fanout $::zae_leaf_limit $::zae_leaf_limit "" ""] {
    lassign [zae_centroid $group] x y
    set name zleaf_${prefix}_$index
    set leaf [zae_cell $::zae_leaf_master $name $x $y]
    set net [zae_net $name]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$leaf findITerm X] connect $net
    lappend inputs [list [$leaf findITerm A] $x $y $::zae_leaf_input]
    incr index
    incr ::zae_leaf_count
  }
  return $inputs
}

# Drive loads from trunk cells at x y, one net per group; return their inputs
proc zae_drive { loads name x y kind } {
  lassign [dict get $::zae_kinds $kind] cell_kind fanout limit hard
  lassign [dict get $::zae_masters $cell_kind] strong strong_input weak weak_input weak_limit
  set inputs {}
  set index 0
  foreach group [zae_groups $loads $fanout $limit $hard $x $y] {
    set load [zae_load $group $x $y]
    set master $strong
    set input $strong_input
    if { $load < $weak_limit } {
      set master $weak
      set input $weak_input
    }
    set cell [zae_cell $master ${name}_$index $x $y]
    set net [zae_net ${name}_$index]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    [$cell findITerm [lindex [zae_pins $master] 1]] connect $net
    lappend ::zae_trunk_nets $net
    puts [format "Trunk: %s (%s) drives %d loads, about %.0f fF" ${name}_$index \
      [string range [$master getName] 16 end] [llength $group] $load]
    if { $load > $hard && [llength $group] > 1 } {
      utl::error FLW 925 "Trunk net ${name}_$index has about [format %.0f $load] fF, over $hard fF."
    }
    lappend inputs [list [$cell findITerm [lindex [zae_pins $master] 0]] $x $y \
      [expr { $input + $::zae_seat_wire * $::zae_wire_cap }]]
    incr index
  }
  return $inputs
}

# Input and output pin names of a trunk master
proc zae_pins { master } {
  if { [string match *clkinv* [$master getName]] } {
    return {A Y}
  }
  return {A X}
}

# Take the sinks off a clock port net and sort them into gates and the rest
proc zae_take_sinks { clock } {
  set net [[$::zae_block findBTerm $clock] getNet]
  set gates {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [zae_center $iterm] x y
    if { [string match *sdlclkp* [[$inst getMaster] getName]] } {
      lappend gates [list $inst $x $y]
    } elseif { [[$inst getMaster] getType] == "BLOCK" } {
      lappend sinks [list $iterm $x $y $::zae_macro_input]
    } else {
      lappend sinks [list $iterm $x $y $::zae_register_input]
    }
  }
  foreach item $sinks {
    [lindex $item 0] disconnect
  }
  foreach item $gates {
    [[lindex $item 0] findITerm CLK] disconnect
  }
  puts "Trunk: $clock has [llength $sinks] sinks and [llength $gates] clock gates"
  return [list $net $gates $sinks]
}

# Clone each clock gate for each group of its registers; return the clock
# inputs of the gates and their copies
# A gate or copy stands in for a leaf buffer: it sits at the centre of at most
# 9 registers and about 30 fF, and hangs on a drop, so that a gated register
# sees the same six levels as an ungated one and the enable is checked
# against a clock only one stage ahead of the registers. Each copy takes the
# gate's enable and test enable. Gates at the drop level left the enable
# paths 1.3 ns of clock to make up (run r2).
proc zae_gate_leaves { clock gates } {
  set inputs {}
  set index 0
  foreach item $gates {
    set gate [lindex $item 0]
    $gate swapMaster $::zae_gate_master
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set gated {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [zae_center $iterm] x y
        lappend gated [list $iterm $x $y $::zae_register_input]
      }
    }
    set part 0
    foreach group [zae_groups $gated $::zae_gate_fanout $::zae_gate_limit $::zae_gate_limit "" ""] {
      lassign [zae_centroid $group] x y
      set name zleaf_${clock}_g${index}_$part
      if { $part == 0 } {
        set cell $gate
        $cell setLocation [expr { $x - [$::zae_gate_master getWidth] / 2 }] \
          [expr { $y - [$::zae_gate_master getHeight] / 2 }]
        $cell setPlacementStatus PLACED
        set net $gated_net
        $net rename ${name}_net
        $net setSigType CLOCK
      } else {
        set cell [zae_cell $::zae_gate_master [$gate getName]_zc$part $x $y]
        [$cell findITerm GATE] connect $enable
        [$cell findITerm SCE] connect $test_enable
        set net [zae_net $name]
        [$cell findITerm GCLK] connect $net
        incr ::zae_clone_count
      }
      foreach register $group {
        set iterm [lindex $register 0]
        $iterm disconnect
        $iterm connect $net
      }
      lappend inputs [list [$cell findITerm CLK] $x $y $::zae_gate_input]
      incr part
    }
    incr index
  }
  return $inputs
}

# Cut sinks into drop columns by x, split each at the spine, and drive each half-drop
# SRAM clock pins get a leaf buffer each, since they stand apart from the registers.
proc zae_drops { clock sinks columns spine_y gate_inputs } {
  set sorted [lsort -integer -index 1 $sinks]
  set count [llength $sorted]
  set inputs {}
  for { set column 0 } { $column < $columns } { incr column } {
    set first [expr { $count * $column / $columns }]
    set last [expr { $count * ($column + 1) / $columns - 1 }]
    set members [lrange $sorted $first $last]
    set drop_x [lindex [zae_centroid $members] 0]

    # Take the gates that stand between this column's neighbours
    set low -1e12
    set high 1e12
    if { $column > 0 } {
      set low [expr { ([lindex $sorted [expr { $first - 1 }] 1] + [lindex $sorted $first 1]) / 2.0 }]
    }
    if { $column < $columns - 1 } {
      set high [expr { ([lindex $sorted $last 1] + [lindex $sorted [expr { $last + 1 }] 1]) / 2.0 }]
    }
    foreach side {n s} {
      set registers {}
      set leaves {}
      foreach item $gate_inputs {
        if { [lindex $item 1] >= $low && [lindex $item 1] < $high \
            && ($side == "n") == ([lindex $item 2] >= $spine_y) } {
          lappend leaves $item
        }
      }
      foreach item $members {
        if { ($side == "n") != ([lindex $item 2] >= $spine_y) } {
          continue
        }
        if { [[[[lindex $item 0] getInst] getMaster] getType] == "BLOCK" } {
          lappend leaves {*}[zae_leaves [list $item] ${clock}_m[incr ::zae_macro_pins]]
        } else {
          lappend registers $item
        }
      }
      lappend leaves {*}[zae_leaves $registers ${clock}_d${column}${side}]
      if { [llength $leaves] == 0 } {
        continue
      }
      set offset [expr { $side == "n" ? [zae_um 3] : -[zae_um 3] }]
      lappend inputs {*}[zae_drive $leaves ztrunk_${clock}_d${column}${side} \
        $drop_x [expr { $spine_y + $offset }] drop]
    }
  }
  return $inputs
}

# Set the spine height and the quarter points of the core
set core [$::zae_block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set spine_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set middle_x [expr { ($core_left + $core_right) / 2 }]
set west_x [expr { ($core_left + $middle_x) / 2 }]
set east_x [expr { ($middle_x + $core_right) / 2 }]

# Build the core leaves, gates and drops
lassign [zae_take_sinks core_clk] core_net core_gates core_sinks
set core_loads [zae_drops core $core_sinks 15 $spine_y [zae_gate_leaves core $core_gates]]

# Drive each spine quarter from the centre of its half
set quarters [dict create wo {} wi {} ei {} eo {}]
foreach item $core_loads {
  set x [lindex $item 1]
  if { $x < $west_x } {
    dict lappend quarters wo $item
  } elseif { $x < $middle_x } {
    dict lappend quarters wi $item
  } elseif { $x < $east_x } {
    dict lappend quarters ei $item
  } else {
    dict lappend quarters eo $item
  }
}
set west_spines {}
set east_spines {}
foreach quarter {wo wi ei eo} {
  set loads [dict get $quarters $quarter]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [string index $quarter 0] == "w" } {
    lappend west_spines {*}[zae_drive $loads ztrunk_core_s$quarter $west_x $spine_y hop]
  } else {
    lappend east_spines {*}[zae_drive $loads ztrunk_core_s$quarter $east_x $spine_y hop]
  }
}

# Fan out to the spines at each quarter point
set west_heads [zae_drive $west_spines ztrunk_core_qw $west_x $spine_y split]
set east_heads [zae_drive $east_spines ztrunk_core_qe $east_x $spine_y split]

# Feed the quarter points from the middle of the strip
set west_feed [zae_drive $west_heads ztrunk_core_fw $middle_x $spine_y hop]
set east_feed [zae_drive $east_heads ztrunk_core_fe $middle_x $spine_y hop]

# Step from the west quarter point to the middle
set west_step [zae_drive $west_feed ztrunk_core_mw $west_x $spine_y root]
set east_step [zae_drive $east_feed ztrunk_core_me $west_x $spine_y root]

# Run one root from the west pin to both steps
set pin_box [[$::zae_block findBTerm core_clk] getBBox]
set pin_x [expr { $core_left + [zae_um 6] }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set roots [zae_drive [concat $west_step $east_step] ztrunk_core_r $pin_x $pin_y root]
if { [llength $west_step] != 1 || [llength $east_step] != 1 || [llength $roots] != 1 } {
  utl::error FLW 927 "core_clk needs [llength $roots] roots and [llength $west_step] and [llength $east_step] steps, where one each keeps the port and the root to a single load."
}
foreach item $roots {
  [lindex $item 0] connect $core_net
}
lappend ::zae_trunk_nets $core_net

# Build the channel clock trunk from the east pin
# Spines and a root, both inverting, drive the drops.
lassign [zae_take_sinks ch_clk] channel_net channel_gates channel_sinks
set pin_box [[$::zae_block findBTerm ch_clk] getBBox]
set pin_x [expr { $core_right - [zae_um 6] }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set channel_loads [zae_drops ch $channel_sinks 4 $pin_y [zae_gate_leaves ch $channel_gates]]
set channel_spines [zae_drive $channel_loads ztrunk_ch_s $pin_x $pin_y hop]
set channel_roots [zae_drive $channel_spines ztrunk_ch_r $pin_x $pin_y local]
if { [llength $channel_roots] != 1 } {
  utl::error FLW 928 "ch_clk needs [llength $channel_roots] roots, one keeps the port to a single load."
}
foreach item $channel_roots {
  [lindex $item 0] connect $channel_net
}
lappend ::zae_trunk_nets $channel_net

# Seat each spine's drops on its met5 row
# Horizontal trunks that overlap along the strip take different met5 rows at
# global routing, up to about 130 um from the spine in run r15, and a drop
# left beside the spine hangs on a met4 riser of that length, which no
# estimate here counts. The rows are therefore chosen here by the rule of
# hooks/trunk_guides.tcl and kept in the net property zae_met5_row ("y_low
# y_high" in database units). The drops keep their x.
proc zae_seat_drops_on_rows { } {
  set die [$::zae_block getDieArea]
  set core [$::zae_block getCoreArea]

  # Count routing cells as the global router does
  # Its cells are 6.9 um (15 met2 pitches) from the die's lower left
  # corner, and the last row and column take the remainder.
  set gcell [zae_um 6.9]
  set last_row [expr { [$die dy] / $gcell - 1 }]
  set last_column [expr { [$die dx] / $gcell - 1 }]

  # Collect the horizontal trunk nets with their column spans
  set nets {}
  foreach net $::zae_trunk_nets {
    if { ![regexp {^ztrunk_(core|ch)_(r|m|f|s)[a-z]*_[0-9]+_net$} [$net getName]] } {
      continue
    }
    set columns {}
    set driver_row 0
    foreach iterm [$net getITerms] {
      lassign [zae_center $iterm] x y
      lappend columns [expr { min(($x - [$die xMin]) / $gcell, $last_column) }]
      if { [$iterm isOutputSignal] } {
        set driver_row [expr { min(($y - [$die yMin]) / $gcell, $last_row) }]
      }
    }
    set low [tcl::mathfunc::min {*}$columns]
    set high [tcl::mathfunc::max {*}$columns]
    lappend nets [list $net $driver_row $low $high [expr { $high - $low }]]
  }

  # Look up the trunk masters' input capacitance
  set inputs [dict create]
  dict for { kind entry } $::zae_masters {
    lassign $entry strong strong_input weak weak_input
    dict set inputs [$strong getName] $strong_input
    dict set inputs [$weak getName] $weak_input
  }

  # Give the longest runs their rows first, nearest the driver
  # A guide covers its row and the one above, and a neighbour may share the
  # row above, as at global routing.
  set taken {}
  set moved 0
  foreach item [lsort -integer -decreasing -index 4 $nets] {
    lassign $item net driver_row low high
    set chosen -1
    for { set step 0 } { $step < 80 && $chosen < 0 } { incr step } {
      set row [expr { $driver_row + (($step % 2) ? ($step + 1) / 2 : -$step / 2) }]
      if { $row < 0 || $row > $last_row } {
        continue
      }
      set free 1
      if { [dict exists $taken $row] } {
        foreach interval [dict get $taken $row] {
          if { $low <= [lindex $interval 1] + 1 && [lindex $interval 0] <= $high + 1 } {
            set free 0
            break
          }
        }
      }
      if { $free } {
        set chosen $row
      }
    }
    if { $chosen < 0 } {
      utl::error FLW 930 "No free met5 row for trunk net [$net getName]."
    }
    dict lappend taken $chosen [list $low $high]
    set row_low [expr { [$die yMin] + $chosen * $gcell }]
    set row_high [expr { $chosen == $last_row ? [$die yMax] : $row_low + $gcell }]
    odb::dbStringProperty_create $net zae_met5_row "$row_low $row_high"
    set name [string range [$net getName] 0 end-4]
    if { ![regexp {_s[a-z]*_[0-9]+$} $name] } {
      puts [format "Trunk: %s on met5 row %d (y %.1f to %.1f um)" $name $chosen \
        [expr { $row_low / double($::zae_dbu) }] [expr { $row_high / double($::zae_dbu) }]]
      continue
    }

    # Move the drops onto a placement row wholly inside the met5 row
    # The north drop takes the highest such row and the south drop the
    # lowest, nearer their own leaves.
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [$cell getMaster]
      lassign [zae_center $iterm] x y
      if { [$iterm isOutputSignal] } {
        set driver_x $x
        set driver_y $y
        continue
      }
      set height [$master getHeight]
      set first [expr { ($row_low - [$core yMin] + $height - 1) / $height }]
      set last [expr { ($row_high - [$core yMin]) / $height - 1 }]
      set seat [expr { [regexp {_d[0-9]+n_[0-9]+$} [$cell getName]] ? max($first, $last) : $first }]
      set seat_y [expr { [$core yMin] + $seat * $height }]
      lassign [$cell getLocation] cell_x cell_y
      set farthest [expr { max($farthest, abs($seat_y - $cell_y)) }]
      $cell setLocation $cell_x $seat_y
      lassign [zae_center $iterm] x y
      lappend loads [list $iterm $x $y \
        [expr { [dict get $inputs [$master getName]] + $::zae_seat_wire * $::zae_wire_cap }]]
      incr moved
    }
    puts [format "Trunk: %s on met5 row %d (y %.1f to %.1f um), %d drops moved up to %.0f um, about %.0f fF" \
      $name $chosen [expr { $row_low / double($::zae_dbu) }] [expr { $row_high / double($::zae_dbu) }] \
      [llength $loads] [expr { $farthest / double($::zae_dbu) }] [zae_load $loads $driver_x $driver_y]]
  }
  puts "Trunk: [llength $nets] horizontal trunk nets given met5 rows, $moved drops moved onto them"
}
if { !$::env(ZAE_TRUNK_DRAW) } {
  zae_seat_drops_on_rows
}

# Seat the trunk buffers between the met4 supply straps
# Each trunk buffer gets a row and a gap between two straps of its own, near
# where the tree put it, so that the drawn trunk's met4 columns rise from
# both of its pins clear of the straps and of each other (hooks/trunk_draw.tcl).
# A gap holds at most six buffers; the buffers are then fixed.
proc zae_seat_trunk_cells { } {
  set straps {}
  foreach net [$::zae_block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getDY] > [$box getDX] } {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set gaps {}
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    set low [expr { [lindex $left 1] + 360 }]
    set high [expr { [lindex $right 0] - 9043 }]
    if { $high >= $low } {
      lappend gaps [list $low $high]
    }
  }
  set fixed [dict create]
  foreach inst [$::zae_block getInsts] {
    if { [$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK" } {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set rows {}
  foreach row [$::zae_block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set master [$::zae_db findMaster sky130_fd_sc_hd__clkinv_16]
  set width [$master getWidth]
  set height [$master getHeight]
  set used {}
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::zae_block getInsts]] {
    if { ![string match ztrunk_* [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    set center_x [expr { $x + $width / 2 }]
    set center_y [expr { $y + $height / 2 }]
    set candidates {}
    foreach gap $gaps {
      lassign $gap low high
      if { abs(($low + $high) / 2 - $center_x) > 600000 } {
        continue
      }
      foreach row $rows {
        lassign $row row_y row_low row_high orient site
        if { abs($row_y + $height / 2 - $center_y) > 80000 || $low < $row_low || $high + $width > $row_high } {
          continue
        }
        lappend candidates [list $gap $row [expr { abs(($low + $high) / 2 - $center_x) + 3 * abs($row_y + $height / 2 - $center_y) }]]
      }
    }
    set seated 0
    foreach candidate [lsort -integer -index 2 $candidates] {
      lassign $candidate gap row
      lassign $gap low high
      lassign $row row_y row_low row_high orient site
      if { [dict exists $used $low] && [llength [dict get $used $low]] >= 6 } {
        continue
      }
      if { [dict exists $used $low] && $row_y in [dict get $used $low] } {
        continue
      }
      set start [expr { $row_low + (($low - $row_low + $site - 1) / $site) * $site }]
      for { set cell_x $start } { $cell_x <= $high } { incr cell_x $site } {
        set clear 1
        if { [dict exists $fixed $row_y] } {
          foreach item [dict get $fixed $row_y] {
            lassign $item fx1 fx2
            if { $fx1 < $cell_x + $width && $cell_x < $fx2 } {
              set clear 0
              break
            }
          }
        }
        if { $clear } {
          $inst setOrient $orient
          $inst setLocation $cell_x $row_y
          $inst setPlacementStatus FIRM
          dict lappend used $low $row_y
          incr count
          set seated 1
          break
        }
      }
      if { $seated } {
        break
      }
    }
    if { !$seated } {
      utl::error FLW 926 "No seat between the met4 straps for trunk buffer [$inst getName]."
    }
  }
  puts "Trunk: $count trunk buffers seated between the met4 straps, [llength $gaps] gaps"
}
if { $::env(ZAE_TRUNK_DRAW) } {
  zae_seat_trunk_cells
}

# Give trunk nets double width on met4 and met5
create_ndr -name zae_trunk -width {met4 0.6 met5 3.2}
foreach net $::zae_trunk_nets {
  assign_ndr -ndr zae_trunk -net [$net getName]
}

# Connect the supplies of the new cells
global_connect
puts "Trunk: [llength $::zae_trunk_nets] trunk nets, $::zae_leaf_count leaf buffers and $::zae_clone_count gate clones"
