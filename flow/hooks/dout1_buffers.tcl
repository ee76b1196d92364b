# Buffers next to the SRAM dout1 pins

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
    if { ![regexp {^dout1\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] < 2 } {
      continue
    }

    # Step out of the halo on the side that carries the pin
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 / $dbu }]
    set to_top [expr { [$macro yMax] - [$pin yMax] }]
    set to_bottom [expr { [$pin yMin] - [$macro yMin] }]
    if { $to_top <= $to_bottom } {
      set y [expr { [$macro yMax] / double($dbu) + $standoff }]
    } else {
      set y [expr { [$macro yMin] / double($dbu) - $standoff }]
    }

    set name "${macro_name}_dout1_buf_$bit"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -location [list $x $y] -buffer_name $name
    set_dont_touch [get_cells $name]
    incr buffers
  }
}
puts "dout1: inserted $buffers buffers"

# Connect supplies of the port and dout1 buffers
global_connect
