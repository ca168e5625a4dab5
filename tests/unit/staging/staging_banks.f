../../../rtl/sre_staging_banks.sv
../../../rtl/sre_staging_pair.sv
../../../rtl/sre_return_queue.sv
../../../rtl/sre_clock_gate.sv
../../../rtl/sre_sram_256x128.sv
../../models/fakeram_256x128.sv
../../models/ICGx1_ASAP7_75t_R.sv
tb_staging_banks.sv
