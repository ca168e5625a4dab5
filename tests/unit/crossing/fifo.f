// ============================================================================
// fifo.f
// Asynchronous FIFO testbench sources
// ============================================================================
--timescale 1ns/1ps
sync_cell_model.sv
../../../rtl/sre_clock_gate.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../../rtl/sre_async_fifo_control.sv
../../../rtl/sre_async_fifo.sv
fifo_case.sv
tb_async_fifo.sv
