--timescale 1ps/1ps
rtl/sre_pkg.sv
rtl/sre_clock_mux.sv
rtl/sre_clock_buffer.sv
rtl/sre_clock_gate.sv
rtl/sre_sync_cell.sv
rtl/sre_reset_sync.sv
rtl/sre_clock_reset.sv
rtl/sre_control_register.sv
rtl/sre_control_regs.sv
tests/models/AO22x1_ASAP7_75t_R.sv
tests/models/INVx1_ASAP7_75t_R.sv
tests/models/BUFx4_ASAP7_75t_R.sv
tests/models/ICGx1_ASAP7_75t_R.sv
tests/unit/control/tb_control_regs.sv
