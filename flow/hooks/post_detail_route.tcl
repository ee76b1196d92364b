# After detailed routing: the trunk nets get their routed wires back

# The pre-route hook froze each trunk net's wire behind a FIXED zero-length
# segment for the second pass (flow/hooks/detail_route.tcl); the copy with
# that segment is dropped and the routed wire attached again.
if { ![info exists ::zdr_frozen] } {
  utl::error FLW 972 "The pre-route hook left no list of frozen trunk nets."
}
foreach {net wire} $::zdr_frozen {
  odb::dbWire_destroy [$net getWire]
  $wire attach $net
}
puts "post_detail_route: [expr { [llength $::zdr_frozen] / 2 }] trunk nets thawed"
set ::zdr_frozen {}
