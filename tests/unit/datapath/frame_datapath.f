../../../rtl/sre_pkg.sv
../../../rtl/sre_datapath_pkg.sv
../../../rtl/sre_clock_gate.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../../rtl/sre_pipe_register.sv
../../../rtl/sre_secded_encode.sv
../../../rtl/sre_secded_check.sv
../../../rtl/sre_prefix_popcount.sv
../../../rtl/sre_compress_network.sv
../../../rtl/sre_expand_network.sv
../../../rtl/sre_pack_accumulator.sv
../../../rtl/sre_unpack_buffer.sv
../../../rtl/sre_write_buffer.sv
../../../rtl/sre_mask_return_queue.sv
../../../rtl/sre_frame_datapath.sv
tb_frame_datapath.sv
