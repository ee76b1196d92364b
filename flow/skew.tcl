# Clock skew stage

# Settings
set ::zskew_cap [zeco_env ZAE_SKEW_CAP 3.9]
set ::zskew_tolerance [zeco_env ZAE_SKEW_TOLERANCE 0.15]
set ::zskew_headroom [zeco_env ZAE_SKEW_HEADROOM 0.20]
set ::zskew_trunk_slew [zeco_env ZAE_SKEW_TRUNK_SLEW 0.40]
set ::zskew_leaf_slew [zeco_env ZAE_SKEW_LEAF_SLEW 0.22]
set ::zskew_masters {}
foreach name [zeco_env ZAE_SKEW_CELLS "clkbuf_2 clkbuf_1 clkbuf_4 clkdlybuf4s18_2 clkdlybuf4s15_1\
    clkdlybuf4s15_2 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s50_1 clkdlybuf4s50_2"] {
  lappend ::zskew_masters sky130_fd_sc_hd__$name
}
set ::zskew_slew_rejects 0
set ::zskew_figures {}
set ::zskew_kinds {}
set ::zskew_leaves {}
set ::zskew_chains {}
set ::zskew_latest {}
set ::zskew_count 0

# Sort a master into buffer, inverter, gate or other
proc zskew_kind { master } {
  if { [dict exists $::zskew_kinds $master] } {
    return [dict get $::zskew_kinds $master]
  }
  set kind other
  if { [string match *dlclkp* $master] } {
    set kind gate
  } elseif { ![string match *__diode_* $master] } {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if { $cell ne "" } {
      if { [get_property $cell is_inverter] } {
        set kind inverter
      } elseif { [get_property $cell is_buffer] } {
        set kind buffer
      }
    }
  }
  dict set ::zskew_kinds $master $kind
  return $kind
}

proc zskew_pin { iterm } {
  return [get_pins [zeco_pattern [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

# The clock input of a leaf-level cell: CLK of a gate, the one input of a buffer
proc zskew_clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ([zskew_kind [[$inst getMaster] getName]] ne "gate"
         || [[$iterm getMTerm] getName] eq "CLK") } {
      return $iterm
    }
  }
  return NULL
}

# Take buffers only, so that no delay cell turns a clock edge over
foreach master $::zskew_masters {
  if { [zskew_kind $master] ne "buffer" } {
    utl::error FLW 984 "$master in ZAE_SKEW_CELLS is not a buffer of the loaded libraries."
  }
}

# Stop on clock nets that the extraction left out
# An unannotated drop net looks fast, and its leaves would be delayed for it.
proc zskew_check_annotation { tree } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    if { [regexp {^\s+(\S+)$} $line -> name] } {
      dict set unannotated $name 1
    }
  }
  set missing {}
  foreach {iterm kind} $tree {
    if { $kind eq "output" } {
      set name [get_full_name [zskew_pin $iterm]]
      if { [dict exists $unannotated $name] } {
        lappend missing $name
      }
    }
  }
  if { [llength $missing] } {
    utl::error FLW 985 "[llength $missing] clock tree drivers have no extracted parasitics:\
      [join [lrange $missing 0 9] { }]"
  }
}

# Walk one clock tree from its port
# Returns the tree pins as {iterm kind} and the sinks as {iterm polarity
# driver}, where polarity counts the inverters passed and driver is the cell
# that drives the sink's net (NULL at the port). Drivers whose nets also feed
# tree cells are kept in ::zskew_branches.
proc zskew_walk { port } {
  set tree {}
  set sinks {}
  set ::zskew_branches {}
  set todo [list [list [[$::zeco_block findBTerm $port] getNet] 0 NULL]]
  set seen {}
  while { [llength $todo] } {
    set todo [lassign $todo item]
    lassign $item net polarity driver
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        if { $driver != "NULL" } {
          lappend tree $iterm output
        }
        continue
      }
      set kind [zskew_kind [[$inst getMaster] getName]]
      if { $kind in {buffer inverter gate} } {
        lappend tree $iterm $kind
        if { $driver != "NULL" } {
          dict set ::zskew_branches [$driver getName] 1
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend todo [list [$output getNet] [expr { ($polarity + ($kind eq "inverter")) % 2 }] $inst]
          }
        }
      } elseif { $kind eq "other" && [get_property [zskew_pin $iterm] is_register_clock] } {
        lappend sinks [list $iterm $polarity $driver]
      }
    }
  }
  return [list $tree $sinks]
}

# Measure the late arrival of the active edge at every sink of one clock
# Kit cells that clock on the falling edge name the pin with _N, and an odd
# number of inverters turns the port's falling edge into the active one.
proc zskew_measure { port } {
  lassign [zskew_walk $port] tree sinks
  zskew_check_annotation $tree
  set fall_time [sta::time_sta_ui [lindex [[get_clocks $port] waveform] 1]]
  set latencies {}
  set by_driver {}
  set sink_slew 0.0
  set sink_over 0
  foreach sink $sinks {
    lassign $sink iterm polarity driver
    set pin [zskew_pin $iterm]
    set edge [expr { [string match *_N [[$iterm getMTerm] getName]] ? "fall" : "rise" }]
    set source_fall [expr { ($edge eq "fall") != $polarity }]
    set arrival [get_property $pin arrival_max_$edge]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      utl::error FLW 980 "No arrival at [get_full_name $pin] on $port."
    }
    set latency [expr { $arrival - ($source_fall ? $fall_time : 0.0) }]
    lappend latencies [list $latency [get_full_name $pin]]
    set slew [get_property $pin slew_max]
    set sink_slew [expr { max($sink_slew, $slew) }]
    if { $slew > $::zskew_leaf_slew } {
      incr sink_over
    }
    if { $driver != "NULL" } {
      dict lappend by_driver [$driver getName] $latency
    }
  }
  if { ![llength $latencies] } {
    utl::error FLW 981 "No register or SRAM clock pin found on $port."
  }
  set tree_slew 0.0
  set tree_over 0
  foreach {iterm kind} $tree {
    set slew [get_property [zskew_pin $iterm] slew_max]
    set tree_slew [expr { max($tree_slew, $slew) }]
    if { $slew > $::zskew_trunk_slew } {
      incr tree_over
    }
  }
  set sorted [lsort -real -index 0 $latencies]
  return [dict create sinks [llength $latencies] latencies $sorted by_driver $by_driver \
    earliest [lindex $sorted 0 0] latest [lindex $sorted end 0] latest_pin [lindex $sorted end 1] earliest_pin [lindex $sorted 0 1] \
    tree_slew $tree_slew tree_over $tree_over sink_slew $sink_slew sink_over $sink_over]
}

# Print the figures of one clock and a histogram of its arrivals in 0.1 ns bins
proc zskew_print { tag port figures } {
  dict with figures {
    puts [format "skew: %-6s %-8s %5d sinks, insertion %.3f ns, earliest %.3f ns, skew %.3f ns (latest %s, earliest %s)" \
      $tag $port $sinks $latest $earliest [expr { $latest - $earliest }] $latest_pin $earliest_pin]
    puts [format "skew: %-6s %-8s worst tree pin slew %.3f ns (%d over %.2f), worst sink slew %.3f ns (%d over %.2f)" \
      $tag $port $tree_slew $tree_over $::zskew_trunk_slew $sink_slew $sink_over $::zskew_leaf_slew]
    set bins {}
    foreach item $latencies {
      dict incr bins [expr { int(floor([lindex $item 0] * 10.0)) }]
    }
    set most [tcl::mathfunc::max {*}[dict values $bins]]
    for { set bin [expr { int(floor($earliest * 10.0)) }] } { $bin <= int(floor($latest * 10.0)) } { incr bin } {
      set count [expr { [dict exists $bins $bin] ? [dict get $bins $bin] : 0 }]
      puts [format "skew: %-6s %-8s %.1f-%.1f ns %6d %s" $tag $port [expr { $bin / 10.0 }] \
        [expr { ($bin + 1) / 10.0 }] $count [string repeat # [expr { int(ceil(50.0 * $count / $most)) }]]]
    }
  }
}

proc zskew_report { tag } {
  foreach port {core_clk ch_clk} {
    if { [$::zeco_block findBTerm $port] == "NULL" } {
      continue
    }
    set figures [zskew_measure $port]
    dict set ::zskew_figures $tag $port $figures
    zskew_print $tag $port $figures
  }
  if { $tag eq "after" } {
    zskew_table
  }
}

# Print the before-and-after table of core_clk
proc zskew_table { } {
  set masters {}
  set count 0
  dict for {name chain} $::zskew_chains {
    foreach cell $chain {
      dict incr masters [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]]
      incr count
    }
  }
  puts "skew: core_clk at ss, aged derate, $count cells inserted ahead of [dict size $::zskew_chains] leaf-level cells"
  puts [format "skew:   %-9s %9s %8s %6s %9s %9s" "" insertion earliest skew "tree slew" "sink slew"]
  foreach tag {before placed after} {
    if { ![dict exists $::zskew_figures $tag core_clk] } {
      continue
    }
    dict with ::zskew_figures $tag core_clk {
      puts [format "skew:   %-9s %9.3f %8.3f %6.3f %9.3f %9.3f" $tag $latest $earliest \
        [expr { $latest - $earliest }] $tree_slew $sink_slew]
    }
  }
  puts "skew:   cells by master: $masters"
}

# Reject the stage where it made core_clk worse after routing
# The insertion may stay over 4.0 ns where the tree had it so before, since
# the stage delays only early leaves. A later insertion or more skew (beyond
# 5 ps) than its input had rejects the stage, which then passes its input on
# (FLW-0987). Pins over a slew limit are reported.
proc zskew_judge { } {
  set before [dict get $::zskew_figures before core_clk]
  set after [dict get $::zskew_figures after core_clk]
  set skew_before [expr { [dict get $before latest] - [dict get $before earliest] }]
  set skew_after [expr { [dict get $after latest] - [dict get $after earliest] }]
  set limit [expr { max(4.0, [dict get $before latest]) + 0.01 }]
  foreach kind {tree_over sink_over} {
    if { [dict get $after $kind] > [dict get $before $kind] } {
      utl::warn FLW 986 "core_clk has [dict get $after $kind] $kind pins after the stage,\
        [dict get $before $kind] before it."
    }
  }
  set worse {}
  if { [dict get $after latest] > $limit } {
    lappend worse [format "insertion %.3f ns (%.3f before)" [dict get $after latest] [dict get $before latest]]
  }
  if { $skew_after > $skew_before + 0.005 } {
    lappend worse [format "skew %.3f ns (%.3f before)" $skew_after $skew_before]
  }
  if { [llength $worse] } {
    utl::warn FLW 987 "The skew stage made core_clk worse: [join $worse {, }]; its input passes on."
    return 0
  }
  zeco_say [format "core_clk insertion %.3f ns (%.3f before), skew %.3f ns (%.3f before)" \
    [dict get $after latest] [dict get $before latest] $skew_after $skew_before]
  return 1
}

# Latest and earliest arrival, and worst slew, at the sinks of one leaf-level cell
proc zskew_leaf_state { leaf } {
  return [zskew_pins_state [dict get $::zskew_leaf_pins [$leaf getName]]]
}

proc zskew_pins_state { pins } {
  set latest -1e9
  set earliest 1e9
  set slew 0.0
  foreach {pin edge offset} $pins {
    set arrival [expr { [get_property $pin arrival_max_$edge] - $offset }]
    set latest [expr { max($latest, $arrival) }]
    set earliest [expr { min($earliest, $arrival) }]
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return [list $latest $earliest $slew]
}

# The cell that a leaf's outermost inserted cell sits ahead of
proc zskew_anchor { name } {
  set chain [dict get $::zskew_chains $name]
  if { [llength $chain] > 1 } {
    return [lindex $chain end-1]
  }
  return [dict get $::zskew_leaves $name]
}

# Put a cell of the given master ahead of a leaf's clock input, or ahead of
# the cells already there
proc zskew_insert { name master } {
  set anchor [expr { [dict exists $::zskew_chains $name] \
    ? [lindex [dict get $::zskew_chains $name] end] : [dict get $::zskew_leaves $name] }]
  set input [zskew_clock_input $anchor]
  set drop [$input getNet]
  set index [incr ::zskew_count]
  set cell [odb::dbInst_create $::zeco_block [[ord::get_db] findMaster $master] zskew_$index]
  set net [odb::dbNet_create $::zeco_block zskew_${index}_net]
  if { $cell == "NULL" || $net == "NULL" } {
    utl::error FLW 982 "Cell or net zskew_$index exists already."
  }
  $net setSigType CLOCK
  $cell setLocation {*}[$anchor getLocation]
  $cell setOrient [$anchor getOrient]
  $cell setPlacementStatus PLACED
  $input disconnect
  foreach iterm [$cell getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $drop
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  $input connect $net
  dict set ::zeco_skew_nets [$drop getName] 1
  dict set ::zeco_skew_nets [$net getName] 1
  dict lappend ::zskew_chains $name $cell
  return $cell
}

# Stop if a new cell overlaps any other cell
# check_placement cannot serve: the routed input already fails its padding
# check where antenna diodes sit against tie cells (r4, r6).
proc zskew_check_overlaps { } {
  set rows {}
  foreach inst [$::zeco_block getInsts] {
    if { [$inst getPlacementStatus] eq "NONE" || ![string match CORE* [[$inst getMaster] getType]] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set overlaps {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set previous {}
    foreach cell $cells {
      if { [llength $previous] && [lindex $cell 0] < [lindex $previous 1]
           && ([string match zskew_* [lindex $cell 3]] || [string match zskew_* [lindex $previous 3]]) } {
        lappend overlaps "[lindex $previous 3]/[lindex $cell 3]"
      }
      if { ![llength $previous] || [lindex $cell 1] > [lindex $previous 1] } {
        set previous $cell
      }
    }
  }
  if { [llength $overlaps] } {
    utl::error FLW 992 "[llength $overlaps] new cells overlap other cells after placement:\
      [join [lrange $overlaps 0 9] { }]"
  }
  zeco_say "no new cell overlaps another"
}

# Take a leaf's outermost inserted cell out again
proc zskew_remove { name } {
  set cell [lindex [dict get $::zskew_chains $name] end]
  set input [zskew_clock_input [zskew_anchor $name]]
  set net [$input getNet]
  set drop [[zskew_clock_input $cell] getNet]
  odb::dbInst_destroy $cell
  $input disconnect
  $input connect $drop
  dict unset ::zeco_skew_nets [$net getName]
  odb::dbNet_destroy $net
  set chain [lrange [dict get $::zskew_chains $name] 0 end-1]
  if { [llength $chain] } {
    dict set ::zskew_chains $name $chain
  } else {
    dict unset ::zskew_chains $name
  }
}

# SPEF of the design with the new cells
# Each drop net keeps its extracted network, with the leaf's clock pin handed
# to the new cell beside it, since an estimate of a whole trunk net from its
# Steiner tree moves every leaf on it. Only the short new nets are estimated.
set ::zskew_spef_edit {
import re, sys
extracted, estimated, moves, out = sys.argv[1:5]
plain = lambda name: name.replace('\\', '')
move = {}
new_nets = set()
for line in open(moves):
    word = line.split()
    if word[0] == 'net':
        new_nets.add(word[1])
    else:
        leaf, leaf_pin, cell, cell_pin, master = word
        move[(plain(leaf), leaf_pin)] = (cell, cell_pin, master)
index = {}
swap = {}
ohms = {'OHM': 1.0, 'KOHM': 1000.0}
units = {}
token = re.compile(r'\*\d+:\w+')
def rename(match):
    word = match.group(0)
    return swap[word][0] if word in swap else word
with open(out, 'w') as merged:
    stage = 'header'
    for line in open(extracted):
        if stage == 'header':
            if line.startswith('*R_UNIT'):
                units['*R_UNIT'] = line.split()[2]
            if line.startswith('*NAME_MAP'):
                stage = 'map'
            merged.write(line)
            continue
        if stage == 'map':
            word = line.split()
            if len(word) == 2 and word[0][1:].isdigit():
                index[plain(word[1])] = int(word[0][1:])
                merged.write(line)
                continue
            if not word:
                continue
            top = max(index.values())
            for cell in sorted(set(value[0] for value in move.values())):
                top += 1
                index[cell] = top
                merged.write('*%d %s\n' % (top, cell))
            merged.write('\n')
            for (leaf, leaf_pin), (cell, cell_pin, master) in move.items():
                if leaf not in index:
                    sys.exit('leaf %s not in the name map' % leaf)
                swap['*%d:%s' % (index[leaf], leaf_pin)] = ('*%d:%s' % (index[cell], cell_pin), master)
            stage = 'nets'
        if ':' in line and swap:
            edited = token.sub(rename, line)
            if edited != line and line.startswith('*I '):
                word = token.search(line).group(0)
                edited = re.sub(r'\*D \S+', '*D ' + swap[word][1], edited)
            line = edited
        merged.write(line)
    scale = 1.0
    take = False
    section = None
    for line in open(estimated):
        if line.startswith('*R_UNIT'):
            scale = ohms[line.split()[2]] / ohms[units['*R_UNIT']]
        if line.startswith('*D_NET'):
            take = plain(line.split()[1]) in new_nets
            section = None
        if not take:
            continue
        if line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*END'):
            section = None
        elif section == 'res':
            word = line.split()
            if len(word) >= 4:
                line = '%s %s %s %.6g\n' % (word[0], word[1], word[2], float(word[3]) * scale)
        merged.write(line)
}
proc zskew_parasitics { tag } {
  set prefix $::env(RESULTS_DIR)/${::zeco_stem}_$tag
  set stream [open ${prefix}_moves.txt w]
  set nets 0
  dict for {name chain} $::zskew_chains {
    set leaf [dict get $::zskew_leaves $name]
    set input [zskew_clock_input $leaf]
    set head [lindex $chain 0]
    foreach cell $chain {
      set head $cell
      puts $stream "net [[[$cell findITerm X] getNet] getName]"
      incr nets
    }
    puts $stream "$name [[$input getMTerm] getName] [$head getName] A [[$head getMaster] getName]"
  }
  close $stream
  set renamed [zeco_rename_clashes $::zeco_block]
  estimate_parasitics -placement -spef_file ${prefix}_estimate.spef
  foreach corner $::zeco_corners {
    exec python3 -c $::zskew_spef_edit $::env(RESULTS_DIR)/${::zeco_stem}_before_$corner.spef \
      ${prefix}_estimate_$corner.spef ${prefix}_moves.txt ${prefix}_$corner.spef
    read_spef -corner $corner ${prefix}_$corner.spef
    file delete ${prefix}_estimate_$corner.spef ${prefix}_$corner.spef
  }
  foreach {net name} $renamed {
    $net rename $name
  }
  file delete ${prefix}_moves.txt
  puts "skew: $tag: drop nets from the extracted SPEF, $nets new nets estimated"
}

# Try the masters on a leaf's outermost inserted cell, the slowest first
# The masters are listed roughly by their delay at ss, and the cell keeps the
# last one in the list that leaves the leaf's latest sink at or below the
# target and within the slew limits.
proc zskew_fit { name target } {
  set leaf [dict get $::zskew_leaves $name]
  set input [zskew_clock_input [zskew_anchor $name]]
  set cell [lindex [dict get $::zskew_chains $name] end]
  set cell_object [get_cells [zeco_pattern [$cell getName]]]
  set in_time 0
  foreach master [lreverse $::zskew_masters] {
    replace_cell $cell_object [lindex [get_lib_cells */$master] 0]
    lassign [zskew_leaf_state $leaf] latest earliest slew
    set input_slew [get_property [zskew_pin $input] slew_max]
    set below_ceiling 1
    if { [dict exists $::zskew_fold_pins $name] } {
      lassign [zskew_pins_state [dict get $::zskew_fold_pins $name]] fold_latest fold_earliest fold_slew
      set below_ceiling [expr { $fold_latest <= $::zskew_ceiling }]
      set slew [expr { max($slew, $fold_slew) }]
    }
    if { $latest <= $target && $below_ceiling } {
      set in_time 1
      if { $slew <= $::zskew_leaf_slew && $input_slew <= $::zskew_trunk_slew } {
        return [list $master $latest $earliest]
      }
    }
  }
  if { $in_time } {
    incr ::zskew_slew_rejects
  }
  return {}
}

# Fit every outermost cell, and take out those that even the fastest master overshoots
proc zskew_fit_all { tag target } {
  set removed 0
  set ::zskew_slew_rejects 0
  set added {}
  foreach name [dict keys $::zskew_chains] {
    set fit [zskew_fit $name $target]
    if { [llength $fit] } {
      lassign $fit master latest
      dict set ::zskew_latest $name $latest
      dict lappend added $master [expr { $latest - [dict get $::zskew_start $name] }]
    } else {
      zskew_remove $name
      incr removed
    }
  }
  zeco_say "$tag: [dict size $::zskew_chains] leaves delayed, $removed outermost cells taken out\
    ([expr { $removed - $::zskew_slew_rejects }] overshoot the target with every master,\
    $::zskew_slew_rejects break a slew limit with every master in time)"
  foreach master $::zskew_masters {
    if { [dict exists $added $master] } {
      set delays [lsort -real [dict get $added $master]]
      puts [format "skew: %s: outermost %-32s %5d leaves, delayed %.3f to %.3f ns, median %.3f ns" $tag $master \
        [llength $delays] [lindex $delays 0] [lindex $delays end] [lindex $delays [expr { [llength $delays] / 2 }]]]
    }
  }
  return $removed
}

# Give the drop nets and the new nets guides around each leaf and its cells
# The incremental global route took every changed drop net again with its
# double-width rule on met3 and met4 only, and on r14's routed database it had
# not finished after 18 minutes on one thread. A drop net keeps the guides of the route stage
# instead, and the box of GCells that holds the leaf's clock pin and its new
# cells is added to it on met1 to met4 and to the new nets on met1 to met3.
proc zskew_guides { } {
  set grid [$::zeco_block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set tech [ord::get_db_tech]
  set layers {}
  foreach name {met1 met2 met3 met4} {
    lappend layers [$tech findLayer $name]
  }
  set count 0
  dict for {name chain} $::zskew_chains {
    set input [zskew_clock_input [dict get $::zskew_leaves $name]]
    set box [$input getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach cell $chain {
      set box [$cell getBBox]
      set x1 [expr { min($x1, [$box xMin]) }]
      set y1 [expr { min($y1, [$box yMin]) }]
      set x2 [expr { max($x2, [$box xMax]) }]
      set y2 [expr { max($y2, [$box yMax]) }]
    }
    set gx1 [lindex $xs 0]
    set gy1 [lindex $ys 0]
    set gx2 [lindex $xs end]
    set gy2 [lindex $ys end]
    foreach x $xs {
      if { $x <= $x1 } { set gx1 $x }
      if { $x >= $x2 && $x < $gx2 } { set gx2 $x }
    }
    foreach y $ys {
      if { $y <= $y1 } { set gy1 $y }
      if { $y >= $y2 && $y < $gy2 } { set gy2 $y }
    }
    set nets [list [[zskew_clock_input [lindex $chain end]] getNet]]
    foreach cell $chain {
      lappend nets [[$cell findITerm X] getNet]
    }
    foreach net $nets {
      set top [expr { $net eq [lindex $nets 0] ? 3 : 2 }]
      for { set level 0 } { $level <= $top } { incr level } {
        set via [lindex $layers [expr { min($level + 1, $top) }]]
        odb::dbGuide_create $net [lindex $layers $level] $via [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0
        incr count
      }
    }
  }
  zeco_say "$count guides added around [dict size $::zskew_chains] leaves"
}

proc zskew_balance { } {
  zeco_step "skew before" {
    zskew_report before
  }
  set before [dict get $::zskew_figures before core_clk]
  set latest [dict get $before latest]
  # Aim below the latest pin by the headroom, so that the delayed leaves land
  # inside the skew limit without being pushed to the latest arrival. Each
  # extra 0.1 ns of delay costs hold on the paths into the leaf and moves the
  # port registers' mean arrival.
  set ::zskew_ceiling [expr { min($latest, $::zskew_cap) }]
  set target [expr { $::zskew_ceiling - $::zskew_headroom }]
  zeco_say [format "target %.3f ns (latest %.3f ns, cap %.3f ns, headroom %.3f ns), tolerance %.3f ns" \
    $target $latest $::zskew_cap $::zskew_headroom $::zskew_tolerance]

  # Find the leaf-level cells whose sinks all arrive early
  # Each sink is timed against its own edge, so the pins of each leaf are kept
  # with the edge and the offset of their measurement. A cell whose net also
  # feeds tree cells is passed over, since a delay there would move every leaf
  # below it.
  lassign [zskew_walk core_clk] tree sinks
  set fall_time [sta::time_sta_ui [lindex [[get_clocks core_clk] waveform] 1]]
  set ::zskew_leaf_pins {}
  foreach sink $sinks {
    lassign $sink iterm polarity driver
    if { $driver == "NULL" } {
      continue
    }
    set edge [expr { [string match *_N [[$iterm getMTerm] getName]] ? "fall" : "rise" }]
    set offset [expr { ($edge eq "fall") != $polarity ? $fall_time : 0.0 }]
    dict lappend ::zskew_leaf_pins [$driver getName] [zskew_pin $iterm] $edge $offset
    dict set ::zskew_leaves [$driver getName] $driver
  }
  # Fold the port skew buffers below a leaf into that leaf
  # port_skew.tcl hangs a clock buffer for early port registers on a leaf's
  # net, which makes the leaf a branch. A cell ahead of the leaf delays both,
  # so the buffer is not delayed alone. The leaf's own pins are fitted to the
  # target, and the buffer's, which the tree stage already made later, only
  # to the latest pin.
  set ::zskew_fold_pins {}
  set parents {}
  set folded {}
  foreach name [dict keys $::zskew_branches] {
    if { ![dict exists $::zskew_leaves $name] } {
      continue
    }
    set children {}
    set foldable 1
    foreach output [[dict get $::zskew_leaves $name] getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isOutputSignal] || [zskew_kind [[$inst getMaster] getName]] eq "other" } {
          continue
        }
        if { ![string match zskew_* [$inst getName]] || ![dict exists $::zskew_leaves [$inst getName]]
             || [dict exists $::zskew_branches [$inst getName]] } {
          set foldable 0
        }
        lappend children [$inst getName]
      }
    }
    if { $foldable && [llength $children] } {
      dict set parents $name 1
      foreach child $children {
        dict set folded $child 1
        foreach {pin edge offset} [dict get $::zskew_leaf_pins $child] {
          dict lappend ::zskew_fold_pins $name $pin $edge $offset
        }
      }
    }
  }
  zeco_say "[dict size $folded] port skew buffers folded into [dict size $parents] leaves"

  set candidates {}
  set ::zskew_start {}
  set passed 0
  dict for {name leaf} $::zskew_leaves {
    if { [dict exists $folded $name] } {
      continue
    }
    if { [zskew_clock_input $leaf] == "NULL"
         || ([dict exists $::zskew_branches $name] && ![dict exists $parents $name]) } {
      incr passed
      continue
    }
    lassign [zskew_leaf_state $leaf] leaf_latest leaf_earliest
    dict set ::zskew_start $name $leaf_latest
    if { $target - $leaf_latest >= $::zskew_tolerance } {
      lappend candidates $name
    }
  }
  zeco_say "[dict size $::zskew_leaves] leaf-level cells, [llength $candidates] with every sink at least\
    $::zskew_tolerance ns before the target, $passed passed over (no clock input, or tree cells below)"

  # Insert the fastest master everywhere, then fit each leaf with the others in
  zeco_step "skew insert" {
    foreach name $candidates {
      zskew_insert $name [lindex $::zskew_masters 0]
    }
    global_connect
    zskew_parasitics trial
  }

  # Fit again with the drop nets as they stay
  zeco_step "skew fit" {
    zskew_fit_all trial $target
    zskew_parasitics fitted
    if { [zskew_fit_all fitted $target] } {
      zskew_parasitics refitted
    }
  }

  # Put a second cell ahead of the first where the gap to the target is still
  # over the tolerance, since the kit's delay cells leave steps of up to
  # 0.35 ns between them at ss (clkdlybuf4s25_2 to clkdlybuf4s50_1)
  zeco_step "skew second cells" {
    set second 0
    dict for {name chain} $::zskew_chains {
      if { [llength $chain] == 1 && $target - [dict get $::zskew_latest $name] >= $::zskew_tolerance } {
        zskew_insert $name [lindex $::zskew_masters 0]
        incr second
      }
    }
    zeco_say "$second second cells"
    if { $second } {
      global_connect
      zskew_parasitics second
      if { [zskew_fit_all second $target] } {
        zskew_parasitics resecond
      }
    }
  }

  # Place the new cells with every other cell locked, and fit them where they landed
  # A refit can swap a cell for a wider master in place, so the cells are
  # legalized again after it: probe k1 fitted after its only legalization,
  # and two wider cells then overlapped their own leaves, whose nets the
  # router left without wire (FLW-0962)
  zeco_step "skew place" {
    zeco_legalize skew
    zskew_parasitics placed
    if { [zskew_fit_all placed $target] } {
      zeco_legalize skew_refit
      zskew_parasitics replaced
    }
    zskew_check_overlaps
    zskew_report placed
  }
}
