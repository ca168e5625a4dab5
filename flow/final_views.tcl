# ==============================================================================
# final_views.tcl
# Timing view of one mode and corner, and the abstract
# ==============================================================================

# Each view is written in a session of its own, with only its corner's
# libraries read, because with several corners loaded the fast view takes the
# slow clock-to-output delays.
source [file join [file dirname [info script]] handoff_load.tcl]

set mode $::env(HANDOFF_MODE)

# The abstract is written in a session of its own too.
set abstract_only [expr {[info exists ::env(HANDOFF_LEF_OUT)] && $::env(HANDOFF_LEF_OUT) ne ""}]

if {!$abstract_only} {
  # ----------------------------------------------------------------------------
  # Constraints
  # ----------------------------------------------------------------------------
  # The input drivers are left out, because the model would count the driving
  # cell into every arc from an input, the clock ports' included, and the top
  # level adds its own.
  set view_sdc [file join $::env(HANDOFF_WORK) view_${mode}_$corner.sdc]
  set source [open $::env(HANDOFF_SDC)]
  set target [open $view_sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if {[string match set_driving_cell* $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$dropped} {
    puts "FAIL  $::env(HANDOFF_SDC) sets no driving cell to leave out"
    exit 1
  }
  read_sdc $view_sdc

  # ----------------------------------------------------------------------------
  # Liberty
  # ----------------------------------------------------------------------------
  set view_lib $::env(HANDOFF_LIB_OUT)
  write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner $view_lib
  if {![file exists $view_lib] || [file size $view_lib] == 0} {
    puts "FAIL  no timing model written to $view_lib"
    exit 1
  }
  puts "PASS  $view_lib"
  exit 0
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x2 [expr {double([$die xMax]) / $micron}]
set die_y2 [expr {double([$die yMax]) / $micron}]

# eFuse keep-out, from the floorplan's placement blockage, the only one
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $micron}
  }]
}
if {[llength $keepout] != 1} {
  puts "FAIL  [llength $keepout] placement blockages, where the eFuse keep-out is the only one"
  exit 1
}
lassign [lindex $keepout 0] keep_x1 keep_y1 keep_x2 keep_y2

# The signal layers stay whole obstructions, written as the die less the
# keep-out plus the keep-out, so that the keep-out can be read back. M9 holds
# only the supply pins, so it carries no obstruction, and the top level can
# lay its own straps on them.
set abstract [file join $::env(HANDOFF_WORK) abstract.lef]
write_abstract_lef -bloat_occupied_layers $abstract

set source [open $abstract]
set lines [split [read $source] "\n"]
close $source

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set rects [list \
  [list 0 0 $die_x2 $keep_y1] \
  [list 0 $keep_y1 $keep_x1 $die_y2] \
  [list $keep_x1 $keep_y1 $keep_x2 $keep_y2]]

set target [open $::env(HANDOFF_LEF_OUT) w]
set in_obs 0
set skip 0
set seen {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer eq "M9" || $layer in $signal_layers}]
    if {$layer in $signal_layers} {
      lappend seen $layer
      puts $target $line
      foreach rect $rects {
        puts $target [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
      }
    }
    if {$skip} continue
  } elseif {$in_obs && $skip} {
    continue
  }
  puts $target $line
}
close $target

if {[lsort $seen] ne [lsort $signal_layers]} {
  puts "FAIL  the abstract obstructs [lsort $seen], not every layer of M1 to M7"
  exit 1
}
puts "PASS  $::env(HANDOFF_LEF_OUT)"
