rtl/demap_deint.v
rtl/demap_deint_write.v
rtl/demap_deint_read.v
rtl/demap_deint_output.v
rtl/demap_sram_64x64.v
rtl/demap_sync.v
rtl/demap_clock_gate.v
tb/macros/fakeregfile_64x64.v
tests/unit/deint/tb_demap_deint.sv
