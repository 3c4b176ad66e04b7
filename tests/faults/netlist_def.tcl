source flow/settings.tcl

# The synthesized netlist, linked and written as DEF without a floorplan, stands in for the
# routed layout wherever a check reads only the netlist's structure.
read_libraries
read_verilog $netlist
link_design $top

foreach path [split [setting_from_env FAULT_DEFS $layout_dir/6_final.def]] {
  file mkdir [file dirname $path]
  write_def $path
  puts "netlist_def: $netlist written to $path"
}
