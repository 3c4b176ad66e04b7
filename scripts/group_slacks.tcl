source flow/settings.tcl

# Worst setup slack at SS of the paths that a floorplan decides, on a placed, clock-tree or routed
# database (GROUP_SLACKS_DB, a file of LAYOUT_DIR), with placement parasitics before routing and
# the routed wires' extraction on the final database: the channel read (from the channel-store
# macros), the channel write (into them), the pair read and write, the bank writes and reads, and
# the ports. One line a group, for the run record's comparison of floorplans and variants.
set stage_db [setting_from_env GROUP_SLACKS_DB 4_place.odb]
if {$stage_db ne "4_place.odb"} { set ::clock_tree_built 1 }
read_corner_stage $stage_db
if {$stage_db eq "6_final.odb"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}[timing_extraction_options]
} else {
  estimate_parasitics -placement
}

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -scenes $::setup_corner -sort_by_slack -group_path_count 1 {*}$args]
  if {$paths eq {}} { error "group_slacks: no path for $label" }
  set path [lindex $paths 0]
  puts [format "group_slacks: %-14s %7.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set chan [get_cells -hierarchical u_chan_store.u_sram*.u_macro]
set pair [get_cells -hierarchical u_pair_buf.u_sram_*.u_macro]
set banks [get_cells -hierarchical u_deint.g_bank*.u_bank.u_macro]
if {[llength $chan] == 0 || [llength $pair] != 2 || [llength $banks] != 8} {
  error "group_slacks: [llength $chan] channel, [llength $pair] pair and [llength $banks] bank macros"
}
worst "channel read" -from $chan
worst "channel write" -to $chan
worst "pair read" -from $pair
worst "pair write" -to $pair
worst "bank write" -to $banks
worst "bank read" -from $banks
worst "inputs" -from [all_inputs]
worst "outputs" -to [all_outputs]
worst "all" 
