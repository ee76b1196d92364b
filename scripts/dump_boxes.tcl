# Instance boxes of a database, for the layout picture

set odb $::env(PICTURE_ODB)
set out $::env(PICTURE_BOXES)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set file [open $out w]

# Write the die, then one line per placed instance
set die [$block getDieArea]
puts $file "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "*tap*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $file "[$inst getName] [$master getType] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $file
puts "dump_boxes: wrote $out"
