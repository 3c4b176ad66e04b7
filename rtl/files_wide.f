+define+DEMAP_MACRO_CLOCK_GATE
+define+DEMAP_CHAN_STORE_WIDE
rtl/demap_sync.v
rtl/demap_clock_gate.v
rtl/demap_macro_clock_gate.v
rtl/demap_sram_256x64.v
rtl/demap_sram_128x64.v
rtl/demap_sram_64x64.v
rtl/demap_ingress.v
rtl/demap_chan_store.v
rtl/demap_mrc_lane.v
rtl/demap_pair_buf.v
rtl/demap_joint.v
rtl/demap_deint_write.v
rtl/demap_deint_read.v
rtl/demap_deint_output.v
rtl/demap_deint.v
rtl/demap.v
rtl/demap_macro_gate_check.sv
