source flow/settings.tcl

# ROUTED DATABASE
# The ECO's DEF with the changed nets' new wiring spliced in becomes the routed database, which the
# base flow's finish stage takes on.
foreach lef $lef_files { read_lef $lef }
read_def $layout_dir/6_2_route.def
set block [ord::get_db_block]

# A DEF holds no global connection rules: the fillers of the finish stage need them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
if {$unrouted > 0} { error "route_import: $unrouted nets without wires" }
puts "route_import: [llength [$block getNets]] nets, all with two or more pins routed"
write_db $layout_dir/6_2_route.odb
