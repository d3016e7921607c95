../../../macros/fakeregfile_64x64.sv
../../../rtl/cgt_halo_ram.sv
../../../rtl/cgt_halo_port.sv
../../../rtl/cgt_halo.sv
tb_cgt_halo.sv
