set libraries [lassign $argv file_list sdc_file out_dir threads]
if {![llength $libraries]} {
    error "usage: gatesyn tools/synth.tcl FILE_LIST SDC OUT_DIR THREADS LIBERTY..."
}
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
# The first file sets the units, ps and fF on ASAP7.
read_liberty $libraries

# CELLS
# The platform's weak cells stay out, as in layout. Flops are limited to the
# rising-edge DFFHQN sizes that have an SDFH twin for the scan swap, so no
# DFFHQx4, no set or reset flop and no latch.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*]

# RTL
# A file list holds file names and +define+NAME lines; the speed grade's list
# selects its pipeline by a define.
set sources {}
set defines {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line]} continue
    if {[regexp {^\+define\+([A-Za-z_][A-Za-z0-9_]*)$} $line -> name]} {
        lappend defines -define $name=1
        continue
    }
    if {[string match {[-+]*} $line]} {
        error "$file_list: only file names and +define+NAME are understood, not $line"
    }
    lappend sources $line
}
close $channel
read_rtl -top demap {*}$defines $sources

# REGISTERS
# Registers keep their names, polarity and number until the outline is frozen,
# so that the register-level RTL check can follow every flop; left free,
# synthesis joins registers that are equal or constant from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# High effort gave 4% fewer cells and 15% SLVT against 24% at the default,
# for 20 s more.
synthesize -effort high -stages $out_dir/1_synth_stages
write_netlist $out_dir/1_synth.v
report_cell_usage > $out_dir/1_synth.cells
report_results > $out_dir/1_synth.results
report_estimate > $out_dir/1_synth.estimate

# FIGURES
set instances [get_cells *]
set total [llength $instances]
set macros 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell $instances {
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}

set figures [open $out_dir/1_synth.figures w]
puts $figures [format "instances %d" $total]
puts $figures [format "macros %d" $macros]
puts $figures [format "registers %d" [expr {[llength [all_registers -edge_triggered]] - $macros}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "slvt_instances %d" $slvt]
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / $total}]]
proc worst_slack_of {pins} {
    set worst 1e30
    foreach pin $pins { set worst [expr {min($worst, [get_property $pin slack_max])}] }
    return $worst
}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    puts $figures [format "wns_%s_ps %.1f" $name [worst_slack_of [all_registers -clock $name -data_pins]]]
}
puts $figures [format "wns_outputs_ps %.1f" [worst_slack_of [all_outputs]]]
close $figures
