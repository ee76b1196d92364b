# Net names

utl::set_metrics_stage "names__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Rename nets that share a cell's name
# odb allows a net and a cell of one name, but Verilog keeps wires and
# instances in one namespace, and the final netlist of run r2 did not read
# back. The tree and scan enable steps now name their nets NAME_net, so this
# is a guard that should rename nothing.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    if { [$block findNet ${name}_net] != "NULL" } {
      utl::error FLW 970 "Cannot rename net $name: ${name}_net exists already."
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "Names: renamed $renamed nets that shared a cell's name"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
