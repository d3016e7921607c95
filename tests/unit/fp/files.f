../../../rtl/cgt_fp_lzc.sv
../../../rtl/cgt_fp_round.sv
../../../rtl/cgt_fma.sv
../../../rtl/cgt_fp_add.sv
tb_cgt_fp.sv
