source flow/settings.tcl
set_thread_count [setting_from_env CHECK_THREADS 4]
set out_dir [setting_from_env BAD_DIR build/own_checks/bad]
file mkdir $out_dir

# PLAIN TREE
# A stock tree on the placed database, so that the clock tree check has a tree to measure.
read_libraries
read_db [setting_from_env BAD_SOURCE $layout_dir/4_place.odb]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis
detailed_placement
write_db $out_dir/clock_tree_plain.odb

# ONE LATE REGISTER
# Four buffers in front of one register's clock pin make that register far later than the rest.
set flop [lindex [get_cells -filter "ref_name =~ SDFH*" u_ingress.*] 0]
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [get_full_name $flop]/CLK] \
    -buffer_name clock_delay -net_name clock_delay
}
detailed_placement
puts "clock_tree_skewed: [get_full_name $flop] behind four buffers"
write_db $out_dir/clock_tree_skewed.odb
