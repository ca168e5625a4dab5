# ==============================================================================
# floorplan.tcl
# eFuse keep-out and SRAM placement
# ==============================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set tech   [$db getTech]
set micron [$block getDbUnitsPerMicron]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x2  [expr {double([$die xMax]) / $micron}]
set die_y2  [expr {double([$die yMax]) / $micron}]
set core_x1 [expr {double([$core xMin]) / $micron}]
set core_y1 [expr {double([$core yMin]) / $micron}]
set core_y2 [expr {double([$core yMax]) / $micron}]

# ------------------------------------------------------------------------------
# Clock cells of the wrappers
# ------------------------------------------------------------------------------
# The divider's clock buffers carry generated clocks and the multiplexers
# select the scan clock. Placement's buffer removal would take them out, so
# they are marked dont_touch.
foreach inst [$block getInsts] {
  if {[regexp {\.(u_buffer|u_mux|u_select_inv)$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ------------------------------------------------------------------------------
# eFuse keep-out
# ------------------------------------------------------------------------------
set keepout_side 30.0
set keepout_x1 [expr {$die_x2 - $keepout_side}]
set keepout_y1 [expr {$die_y2 - $keepout_side}]
set keepout    [list $keepout_x1 $keepout_y1 $die_x2 $die_y2]
set keepout_db [lmap value $keepout { expr {round($value * $micron)} }]

create_blockage -region $keepout

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_db
}

# Rows are cut back to the keep-out, so that no rail follows them into it
set row_index 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_db 1] || [$box xMax] <= [lindex $keepout_db 0]} continue
  set site   [$row getSite]
  set origin [$row getOrigin]
  set sites  [expr {([lindex $keepout_db 0] - [lindex $origin 0]) / [$row getSpacing]}]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block KEEPOUT_ROW_$row_index $site {*}$origin $orient HORIZONTAL $sites $spacing
    incr row_index
  }
}

# ------------------------------------------------------------------------------
# SRAM sizes and spacing
# ------------------------------------------------------------------------------
set bank_master  [$db findMaster fakeram_256x128]
set table_master [$db findMaster fakeram7_256x32]
set bank_width   [expr {double([$bank_master getWidth]) / $micron}]
set bank_height  [expr {double([$bank_master getHeight]) / $micron}]
set table_height [expr {double([$table_master getHeight]) / $micron}]

set halo        2.0
set channel    12.0
set band        8.0
set west_strip 22.0

# Rows repeat every 0.27 um and M4 tracks every 0.048 um, so a macro origin on
# a multiple of 2.16 um puts the pins of every SRAM on track.
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------
# Two rows of facing pairs with a band between them. The north and south
# strips share what is left of the core height.
set strip   [expr {($core_y2 - $core_y1 - 2 * $bank_height - $band) / 2}]
set south_y [snap [expr {$core_y1 + $strip}] 2.16]
set north_y [snap [expr {$south_y + $bank_height + $band}] 2.16]

# The staging banks end at the keep-out, less one halo. Within a bank the two
# pairs stand back to back.
set bank_span [expr {4 * $bank_width + 2 * $channel}]
set bank_x    [snap [expr {$keepout_x1 - $halo - $bank_span}] 0.054]
set pair_x    [list $bank_x [expr {$bank_x + 2 * $bank_width + $channel}]]

set mask_x  [snap [expr {$core_x1 + $west_strip}] 0.054]
set table_x $mask_x
set table_y [snap [expr {$south_y + $bank_height - $table_height}] 2.16]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each SRAM has its pins on its west edge. In a facing pair the west macro is
# mirrored (MY), so both face the pin channel between them.
set pair_offset [expr {$bank_width + $channel}]
set plan [list \
  fakeram_256x128 u_mask0    $mask_x                                   $north_y MY \
  fakeram_256x128 u_mask1    [expr {$mask_x + $pair_offset}]                $north_y R0 \
  fakeram_256x128 u_stage_a0 [lindex $pair_x 0]                        $north_y MY \
  fakeram_256x128 u_stage_a1 [expr {[lindex $pair_x 0] + $pair_offset}]    $north_y R0 \
  fakeram_256x128 u_stage_a2 [lindex $pair_x 1]                        $north_y MY \
  fakeram_256x128 u_stage_a3 [expr {[lindex $pair_x 1] + $pair_offset}]    $north_y R0 \
  fakeram_256x128 u_stage_b0 [lindex $pair_x 0]                        $south_y MY \
  fakeram_256x128 u_stage_b1 [expr {[lindex $pair_x 0] + $pair_offset}]    $south_y R0 \
  fakeram_256x128 u_stage_b2 [lindex $pair_x 1]                        $south_y MY \
  fakeram_256x128 u_stage_b3 [expr {[lindex $pair_x 1] + $pair_offset}]    $south_y R0 \
  fakeram7_256x32 u_table    $table_x                                  $table_y MY \
]

foreach {master instance x y orient} $plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\\.)${instance}(\\.|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Floorplan: $master $instance matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  # Halo on every side
  set margin [expr {round($halo * $micron)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  puts [format "Floorplan: %-40s %-16s %8.3f %8.3f %s" [$inst getName] $master $x $y $orient]
}
