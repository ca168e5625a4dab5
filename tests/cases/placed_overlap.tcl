# ============================================================================
# placed_overlap.tcl
# Writes a placed DEF with a macro moved onto another
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(SOURCE_DEF)

# Staging SRAM a1 onto a0, and the VDD straps on M5 removed
set block [ord::get_db_block]
set target [$block findInst u_staging_banks.u_stage_a0.u_ram]
set moved  [$block findInst u_staging_banks.u_stage_a1.u_ram]
lassign [$target getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 4000}] $y

foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $sbox
    }
  }
}

set case_def build/cases/placed_overlap.def
if {[info exists ::env(CASE_DEF)]} {
  set case_def $::env(CASE_DEF)
}
file mkdir [file dirname $case_def]
write_def $case_def
