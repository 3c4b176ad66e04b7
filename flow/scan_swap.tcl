source flow/settings.tcl

read_libraries
read_db $layout_dir/2_2_pdn.odb

# SCAN FLOPS
# The stock scan_replace fails on ASAP7, so each DFFHQN is rebuilt as the SDFH of its size and
# flavour, under its own name and on its own nets, with scan_en on SE. SI is wired when the chains
# are stitched; SDFH has only QN, as DFFHQN has.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { lappend plain_flops $inst }
}

set swapped 0
foreach inst $plain_flops {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> size flavour]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $layout_dir/2_floorplan.odb
