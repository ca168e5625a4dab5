// ============================================================================
// frame.f
// Frame port testbench sources
// ============================================================================
--timescale 1ns/1ps
../../../rtl/sre_pkg.sv
sync_cell_model.sv
../../../rtl/sre_clock_gate.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../../rtl/sre_reset_sync.sv
../../../rtl/sre_async_fifo_control.sv
../../../rtl/sre_async_fifo.sv
../../../rtl/sre_skid_in.sv
../../../rtl/sre_skid_out.sv
../../../rtl/sre_frame_port_core.sv
../../../rtl/sre_frame_port_cfg.sv
../../../rtl/sre_frame_port.sv
tb_frame_port.sv
