# ============================================================================
# floorplan_keepout.tcl
# Writes a floorplan DEF with two deliberate faults
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip ocelot_sre]
set micron [$tech getDbUnitsPerMicron]
$block setDefUnits $micron
proc dbu {value} { expr {int(round($value * $::micron))} }

# The Rect constructor with four corners is not reachable from Tcl here.
proc rect {x1 y1 x2 y2} {
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  return $box
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
set die_size 212
$block setDieArea [rect 0 0 [dbu $die_size] [dbu $die_size]]

set site       [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set site_count [expr {[dbu 208] / $site_width}]
for {set row 0} {$row < [dbu 208] / $row_height} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block ROW_$row $site [dbu 2] [expr {[dbu 2] + $row * $row_height}] \
    $orient HORIZONTAL $site_count $site_width
}

# ----------------------------------------------------------------------------
# eFuse keep-out
# ----------------------------------------------------------------------------
set keepout [list [dbu [expr {$die_size - 30}]] [dbu [expr {$die_size - 30}]] [dbu $die_size] [dbu $die_size]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
# M1 rails stop at the keep-out, and an M9 strap crosses it.
foreach {name type row} {VDD POWER 0 VSS GROUND 1} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set swire [odb::dbSWire_create $net ROUTED]
  set y [expr {[dbu 2] + $row * $row_height}]
  odb::dbSBox_create $swire [$tech findLayer M1] [dbu 2] [expr {$y - 9}] [dbu 180] [expr {$y + 9}] FOLLOWPIN
  set x [dbu [expr {190 + 10 * $row}]]
  odb::dbSBox_create $swire [$tech findLayer M9] $x [dbu 2] [expr {$x + [dbu 1.6]}] [dbu 210] STRIPE
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {
  u_mask_cache/u_mask0/u_ram       fakeram_256x128  28.00  102 MY
  u_mask_cache/u_mask1/u_ram       fakeram_256x128  56.72  102 R0
  u_staging_banks/u_stage_a0/u_ram fakeram_256x128  84.00  102 MY
  u_staging_banks/u_stage_a1/u_ram fakeram_256x128 112.72  102 R0
  u_staging_banks/u_stage_a2/u_ram fakeram_256x128 134.00  102 MY
  u_staging_banks/u_stage_a3/u_ram fakeram_256x128 162.72  102 R0
  u_staging_banks/u_stage_b0/u_ram fakeram_256x128  84.00   10 MY
  u_staging_banks/u_stage_b1/u_ram fakeram_256x128 112.72   10 R0
  u_staging_banks/u_stage_b2/u_ram fakeram_256x128 134.00   10 MY
  u_staging_banks/u_stage_b3/u_ram fakeram_256x128 162.72   10 R0
  u_frame_sequencer/u_table/u_ram  fakeram7_256x32 195.00  168 R0
}
# The table is placed inside the keep-out on purpose.
foreach {name master_name x y orient} $macros {
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# csr_irq on the east edge and scan_clk on the south edge are placed there
# on purpose, and the clock pins stand outside their windows.
set pins {
  frm_cmd_valid   OUTPUT west   60
  frm_rd_data[0]  INPUT  west   64
  clk_cfg         INPUT  west   68
  rst_cfg_n       INPUT  west   72
  noc_awvalid     OUTPUT east   60
  noc_rdata[0]    INPUT  east   64
  clk_noc         INPUT  east   68
  rst_noc_n       INPUT  east   72
  csr_awvalid     INPUT  north  90
  csr_rdata[0]    OUTPUT north  94
  clk_core        INPUT  north  98
  clk_ctl_out     OUTPUT north 102
  rst_ctl_n       INPUT  north 106
  csr_irq         OUTPUT east  120
  frz_clk_en[0]   OUTPUT south  60
  frz_ack[0]      INPUT  south  64
  dbg_trig        INPUT  south  68
  rst_core_n      INPUT  south  72
  scan_clk        INPUT  south  76
  scan_mode       INPUT  south  80
  scan_en         INPUT  south  84
  scan_in[0]      INPUT  south  88
  scan_out[0]     OUTPUT south  92
}
set depth 0.2
set width 0.024
foreach {name direction side offset} $pins {
  set bterm [odb::dbBTerm_create [odb::dbNet_create $block $name] $name]
  $bterm setIoType $direction
  set bpin [odb::dbBPin_create $bterm]
  switch $side {
    west  { set box [list 0 $offset $depth [expr {$offset + $width}]] }
    east  { set box [list [expr {$die_size - $depth}] $offset $die_size [expr {$offset + $width}]] }
    north { set box [list $offset [expr {$die_size - $depth}] [expr {$offset + $width}] $die_size] }
    south { set box [list $offset 0 [expr {$offset + $width}] $depth] }
  }
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value $box { dbu $value }]
  $bpin setPlacementStatus PLACED
}

set case_def build/cases/floorplan_keepout.def
if {[info exists ::env(CASE_DEF)]} {
  set case_def $::env(CASE_DEF)
}
file mkdir [file dirname $case_def]
write_def $case_def
