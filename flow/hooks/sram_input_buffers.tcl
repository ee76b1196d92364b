# Buffers next to the SRAM input pins

# The SRAM views carry no antenna gate area, so the run-time views give each
# input 0.06 um2, and a long wire into such a pin broke the antenna rule.
# Repair then put up to 57 diodes on one net, about 12,000 in all (run r4),
# and the same pins saw up to 1.25 ns of transition at ss. A buffer just
# outside the halo leaves each pin a stub of about 15 um.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set standoff [expr { $::env(ZAE_MACRO_HALO) + 5.0 }]

set buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::env(ZAE_SRAM_MASTERS) } {
    continue
  }
  set macro [$inst getBBox]
  set macro_name [string map {\\ "" / _ . _} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { ![regexp {^(din0|addr0|addr1|wmask0|csb0|csb1|web0)(\[([0-9]+)\])?$} $pin_name -> port - bit] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] < 2 } {
      continue
    }

    # Step out of the halo on the nearest side to the pin
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 / $dbu }]
    set to_top [expr { [$macro yMax] - [$pin yMax] }]
    set to_bottom [expr { [$pin yMin] - [$macro yMin] }]
    set to_left [expr { [$pin xMin] - [$macro xMin] }]
    set to_right [expr { [$macro xMax] - [$pin xMax] }]
    set nearest [tcl::mathfunc::min $to_top $to_bottom $to_left $to_right]
    if { $nearest == $to_top } {
      set y [expr { [$macro yMax] / double($dbu) + $standoff }]
    } elseif { $nearest == $to_bottom } {
      set y [expr { [$macro yMin] / double($dbu) - $standoff }]
    } elseif { $nearest == $to_left } {
      set x [expr { [$macro xMin] / double($dbu) - $standoff }]
    } else {
      set x [expr { [$macro xMax] / double($dbu) + $standoff }]
    }

    set suffix [expr { $bit eq "" ? $port : "${port}_$bit" }]
    set name "${macro_name}_in_buf_$suffix"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins [$inst getName]/$pin_name] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set_dont_touch [get_cells $name]
    incr buffers
  }
}
puts "SRAM inputs: inserted $buffers buffers"
global_connect
