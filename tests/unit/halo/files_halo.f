../../../macros/fakeregfile_64x64.sv
../../../rtl/cgt_halo_ram.sv
../../../rtl/cgt_halo_port.sv
../../../rtl/cgt_halo.sv
../../../rtl/cgt_halo_fetch.sv
tb_cgt_halo.sv
