rtl/sre_pkg.sv
rtl/sre_sync_cell.sv
rtl/sre_clock_gate.sv
rtl/sre_sram_256x32.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/models/fakeram7_256x32.sv
rtl/sre_cut_sequencer.sv
rtl/sre_frame_desc_queue.sv
rtl/sre_frame_write_track.sv
rtl/sre_frame_sequencer.sv
tests/unit/sequencer/tb_frame_sequencer.sv
