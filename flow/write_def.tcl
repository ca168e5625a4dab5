# ==============================================================================
# write_def.tcl
# DEF copy of one stage's database
# ==============================================================================

set stage $::env(DEF_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
