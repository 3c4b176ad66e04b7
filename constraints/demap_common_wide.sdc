# The common constraints of the compact derivative with the wide channel store: the block's common
# constraints (demap_common.sdc) with the doubled derate of typical-only views given to the
# variant's own three macro masters, since the released list names fakeram7_256x32, which the
# variant does not load, and misses fakeram_256x64. `make constraints-wide-check` holds every other
# line to the released file.
# CLOCKS
create_clock -name demap_clk -period $demap_period [get_ports demap_clk]
create_clock -name dec_clk -period $dec_period [get_ports dec_clk]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# scan_en is held at the mode's value: 0 keeps every scan mux and clock-gate
# test pin out of the functional paths, 1 times the shift paths alone.
set_case_analysis $scan_enable [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl
set demap_outside [at_mean_arrival demap_clk]
set dec_outside [at_mean_arrival dec_clk]

# TONE BUS
set tone_inputs [get_ports {tone_valid tone_kind[*] tone_last tone_data[*]}]
set_input_delay {*}$demap_outside -max $tone_input_budget $tone_inputs
set_input_delay {*}$demap_outside -min 0.0 $tone_inputs
set_output_delay {*}$demap_outside -max $tone_output_budget [get_ports tone_ready]
set_output_delay {*}$demap_outside -min 0.0 [get_ports tone_ready]

# LLR BUS
set_input_delay {*}$dec_outside -max $llr_input_budget [get_ports llr_ready]
set_input_delay {*}$dec_outside -min 0.0 [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_first llr_last llr_data[*]}]
set_output_delay {*}$dec_outside -max $llr_output_budget $llr_outputs
set_output_delay {*}$dec_outside -min 0.0 $llr_outputs

# SCAN CHAINS
set demap_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set demap_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$demap_outside -max [expr {$scan_budget_share * $demap_period}] $demap_scan_in
set_input_delay {*}$demap_outside -min 0.0 $demap_scan_in
set_output_delay {*}$demap_outside -max [expr {$scan_budget_share * $demap_period}] $demap_scan_out
set_output_delay {*}$demap_outside -min 0.0 $demap_scan_out

set_input_delay {*}$dec_outside -max [expr {$scan_budget_share * $dec_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$dec_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$dec_outside -max [expr {$scan_budget_share * $dec_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$dec_outside -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# Each mode's file sets crossing_bound: one demap period of the functional
# clock bounds every asynchronous path in both modes. It keeps the skew between
# the bits of a Gray pointer under one sampling period.

# RESETS
# The reset pins are asynchronous and go straight into the first stage of
# their synchronizers in both domains. Their input delay of 0 only starts the
# path, which the maximum delay below then bounds.
set reset_pins [get_ports {demap_rst_n dec_rst_n}]
set reset_stages [get_pins {u_sync_*_rst_*.u_first/D}]
set_input_delay -clock demap_clk 0.0 $reset_pins
set_input_delay -clock dec_clk -add_delay 0.0 $reset_pins

# Asynchronous reset pin: bounded, not timed against a clock.
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_pins -to $reset_stages
# Asynchronous reset pin: no hold check.
set_false_path -hold -from $reset_pins -to $reset_stages

# POINTER CROSSINGS
set write_pointer [get_pins {u_deint.u_write.write_gray*/CLK}]
set write_stages [get_pins {u_deint.g_pointer_sync*.u_write_sync.u_first/D}]
set read_pointer [get_pins {u_deint.u_read.read_gray*/CLK}]
set read_stages [get_pins {u_deint.g_pointer_sync*.u_read_sync.u_first/D}]

# Gray write pointer into the decoder domain: bounded, not timed against dec_clk.
set_max_delay -ignore_clock_latency $crossing_bound -from $write_pointer -to $write_stages
# Gray write pointer into the decoder domain: no hold check.
set_false_path -hold -from $write_pointer -to $write_stages

# Gray read pointer into the demap domain: bounded, not timed against demap_clk.
set_max_delay -ignore_clock_latency $crossing_bound -from $read_pointer -to $read_stages
# Gray read pointer into the demap domain: no hold check.
set_false_path -hold -from $read_pointer -to $read_stages

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have typical views only, so they carry twice the derate: the wide channel store's
# 256x64 macros beside the pair buffer's and the banks'.
set typical_macros [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_macros
set_timing_derate -late -cell_delay 1.10 $typical_macros
