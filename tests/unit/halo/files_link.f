../../../rtl/cgt_halo_link.sv
tb_cgt_halo_link.sv
