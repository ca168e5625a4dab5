// ============================================================================
// noc.f
// NoC master testbench sources
// ============================================================================
--timescale 1ns/1ps
sync_cell_model.sv
../../../rtl/sre_clock_gate.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../../rtl/sre_reset_sync.sv
../../../rtl/sre_async_fifo_control.sv
../../../rtl/sre_async_fifo.sv
../../../rtl/sre_skid_in.sv
../../../rtl/sre_skid_out.sv
../../../rtl/sre_noc_master_core.sv
../../../rtl/sre_noc_master_axi.sv
../../../rtl/sre_noc_master.sv
tb_noc_master.sv
