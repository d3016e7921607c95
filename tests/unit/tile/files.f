../../../rtl/cgt_tile_pkg.sv
../../../rtl/cgt_fp_lzc.sv
../../../rtl/cgt_fp_round.sv
../../../rtl/cgt_fma.sv
../../../rtl/cgt_fp_add.sv
../../../rtl/cgt_clock_gate.sv
../../../macros/fakeram_256x64.sv
../../../macros/fakeregfile_64x64.sv
../../../macros/ICGx1_ASAP7_75t_R.sv
../../../rtl/cgt_plane_ram.sv
../../../rtl/cgt_line_buffer.sv
../../../rtl/cgt_halo_fetch.sv
../../../rtl/cgt_send_buffer.sv
../../../rtl/cgt_dot.sv
../../../rtl/cgt_stencil.sv
../../../rtl/cgt_update.sv
../../../rtl/cgt_sweep_ctrl.sv
../../../rtl/cgt_tile_if.sv
../../../rtl/cgt_halo_ram.sv
../../../rtl/cgt_halo_port.sv
../../../rtl/cgt_halo.sv
../../../rtl/cgt_tile.sv
