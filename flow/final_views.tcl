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

  # The layout tool's own timing settings, where it needs any to time as the
  # sign-off timer does
  if {[info exists ::env(HANDOFF_TOOL_TCL)] && $::env(HANDOFF_TOOL_TCL) ne ""} {
    source $::env(HANDOFF_TOOL_TCL)
  }

  # ----------------------------------------------------------------------------
  # Liberty
  # ----------------------------------------------------------------------------
  # The model is edited afterwards by liberty_arcs.py, which derates its delay
  # arcs and adds the arcs timed below.
  set model $::env(HANDOFF_MODEL_OUT)
  write_timing_model -library_name $::env(DESIGN_NAME)_${mode}_$corner $model
  if {![file exists $model] || [file size $model] == 0} {
    puts "FAIL  no timing model written to $model"
    exit 1
  }

  # ----------------------------------------------------------------------------
  # Forwarded clocks
  # ----------------------------------------------------------------------------
  # A clock that the block forwards to an output port is a clock source in the
  # constraints, so the model gives that port no arc. Its arc from the clock
  # port at the root of its masters is timed here with the derates on, over
  # the slews of the model's other arcs from that port and over loads that
  # double up to the pin's limit.
  set source [open $view_sdc]
  set lines [split [read $source] "\n"]
  close $source
  set clock_port [dict create]
  set generated [dict create]
  foreach line $lines {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> clock port]} {
      dict set clock_port $clock $port
    } elseif {[regexp {^create_generated_clock -name (\S+) } $line -> clock]} {
      if {![regexp {\[get_(ports|pins) \{([^\}]+)\}\]\s*$} $line -> kind target]
          || ![regexp { -source \[get_(ports|pins) \{([^\}]+)\}\]} $line -> origin_kind origin]} {
        puts "FAIL  unparsed clock definition: $line"
        exit 1
      }
      set master ""
      regexp { -master_clock \[get_clocks \{([^\}]+)\}\]} $line -> master
      dict set generated $clock [list $kind $target $origin_kind $origin $master]
    }
  }

  proc root_port {clock} {
    if {[dict exists $::clock_port $clock]} {
      return [dict get $::clock_port $clock]
    }
    lassign [dict get $::generated $clock] kind target origin_kind origin master
    if {$origin_kind eq "ports"} {
      return $origin
    }
    if {$master eq "" || ![dict exists $::generated $master] && ![dict exists $::clock_port $master]} {
      puts "FAIL  no clock port found at the root of $clock"
      exit 1
    }
    return [root_port $master]
  }

  set source [open $model]
  set model_text [read $source]
  close $source
  set arcs [open $::env(HANDOFF_ARCS_OUT) w]
  puts $arcs "# Forwarded clock arcs of the $mode mode at $corner, timed on the routed layout"
  puts $arcs "# pin, related pin, timing type, group, table, slew (ps), total load (fF), value (ps)"
  set timed 0
  dict for {clock definition} $generated {
    lassign $definition kind port
    if {$kind ne "ports" || [get_property [get_ports $port] direction] ne "output"} continue
    set root [root_port $clock]

    # Slews of the model's arcs from the root port, and the pin's own load
    set pattern "related_pin : \"$root\";\\s*timing_type : rising_edge;\\s*(?:sdf_cond : \[^;\]*;\\s*)?cell_rise\\((\\w+)\\)"
    if {![regexp $pattern $model_text -> template]
        || ![regexp "lu_table_template\\($template\\) \\{\\s*variable_1 : input_net_transition;\[^\\}\]*?index_1\\(\"(\[^\"\]+)\"\\)" \
               $model_text -> slews]} {
      puts "FAIL  no rising-edge arc from $root in the model to take slews from"
      exit 1
    }
    if {![regexp "pin\\(\"$port\"\\) \\{(\[^\\}\]*)" $model_text -> pin_text]
        || ![regexp {\n\s*capacitance : ([0-9.]+);} $pin_text -> pin_load]
        || ![regexp {\n\s*max_capacitance : ([0-9.]+);} $pin_text -> max_load]} {
      puts "FAIL  no capacitance or load limit of $port in the model"
      exit 1
    }
    set loads [list $pin_load]
    foreach step {64 32 16 8 4 2 1} {
      set load [expr {$max_load / $step}]
      if {$load > $pin_load} {
        lappend loads [format %.4f $load]
      }
    }

    # Edge times of the forwarded clock, which its arrivals count from
    lassign [[get_clocks $clock] waveform] rise_edge fall_edge
    set rise_edge [sta::time_sta_ui $rise_edge]
    set fall_edge [sta::time_sta_ui $fall_edge]

    foreach slew [split $slews ,] {
      set_input_transition $slew [get_ports $root]
      foreach load $loads {
        set_load [expr {$load - $pin_load}] [get_ports $port]
        with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
        if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> rise_early rise_late]
            || ![regexp "\\($clock v\\) r \\S+ f (\[0-9.\]+):(\[0-9.\]+)" $text -> fall_early fall_late]} {
          puts "FAIL  no rising and falling arrival of $clock at $port: $text"
          exit 1
        }
        set figures [dict create \
          early,cell_rise [expr {$rise_early - $rise_edge}] late,cell_rise [expr {$rise_late - $rise_edge}] \
          early,cell_fall [expr {$fall_early - $fall_edge}] late,cell_fall [expr {$fall_late - $fall_edge}]]
        foreach side {early late} limit {min max} {
          dict set figures $side,rise_transition [get_property [get_ports $port] slew_${limit}_rise]
          dict set figures $side,fall_transition [get_property [get_ports $port] slew_${limit}_fall]
        }
        dict for {key value} $figures {
          lassign [split $key ,] side table
          puts $arcs [join [list $port $root rising_edge $side $table $slew $load [format %.3f $value]] "\t"]
        }
      }
    }
    puts [format "Forwarded clock %s: arc from %s at %d slews and %d loads" $clock $root \
      [llength [split $slews ,]] [llength $loads]]
    incr timed
  }
  close $arcs
  puts "PASS  $model, $timed forwarded clock arcs timed"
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
