rtl/sre_pkg.sv
rtl/sre_sync_cell.sv
rtl/sre_cut_sequencer.sv
tests/unit/sequencer/tb_cut_sequencer.sv
