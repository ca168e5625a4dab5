--timescale 1ps/1ps
rtl/sre_clock_mux.sv
rtl/sre_clock_buffer.sv
rtl/sre_sync_cell.sv
rtl/sre_reset_sync.sv
rtl/sre_clock_reset.sv
tests/models/AO22x1_ASAP7_75t_R.sv
tests/models/INVx1_ASAP7_75t_R.sv
tests/models/BUFx4_ASAP7_75t_R.sv
tests/unit/control/tb_clock_reset.sv
