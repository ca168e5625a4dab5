# ==============================================================================
# ready_window.tcl
# AXI4-Lite readies and captures at a core reset
# ==============================================================================

# Settings come from the environment:
#   READY_SETTINGS                 the flow's settings in Tcl
#   READY_CORNER, READY_SDC        corner and the functional constraints
#   READY_DEF, READY_SPEF          final layout and its parasitics
#   READY_PIN_DELAY                optional: ps added to every pin arrival, to
#                                  see the capture verdict turn (the bound is
#                                  then not judged)
# Times count from the clk_core edge at the clk_core port that launches a
# clk_ctl rising edge, and t is the fall of rst_core_n at its port. The script
# exits 1 when the functional path misses the constraints' bound from rst_core_n
# to a ready, when the slave can take a request on an edge at which the ready is
# low at its pin, or when a figure cannot be measured.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Design and corner
# ------------------------------------------------------------------------------
set corner $::env(READY_CORNER)

foreach name {READY_SETTINGS READY_DEF READY_SPEF READY_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name does not name a readable file"
  }
}
source $::env(READY_SETTINGS)

if {[info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(READY_DEF)

# The constraints take hold off the reset ports, and the early fall of
# rst_core_n is what the captures race, so that one line is left out here.
set ::clock_tree_built 1
set handle [open $::env(READY_SDC)]
set kept {}
set dropped 0
foreach line [split [read $handle] "\n"] {
  if {[string match "set_false_path -hold -from *rst_core_n*" $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $handle
if {$dropped != 1} {
  fail "expected one hold exception on rst_core_n in the constraints, found $dropped"
}
eval [join $kept "\n"]
read_spef $::env(READY_SPEF)
set_propagated_clock [all_clocks]

# The readies and the captures fall through the asynchronous clears of the
# core reset synchronizer and of core_live's synchronizer. The timer skips clear
# arcs unless told, and each synchronizer's scan multiplexer also has an arc from
# rst_core_n that scan_mode = 0 makes false, so every path must pass both clears.
sta::set_preset_clr_arcs_enabled 1
set through {}
foreach register {u_clock_reset.u_core_reset_sync.stage2 u_control_regs.u_core_live_sync.stage2} {
  set cell {}
  foreach candidate [get_cells $register*] {
    if {[llength [get_pins -of_objects $candidate -filter "is_clock"]]} {
      lappend cell $candidate
    }
  }
  if {[llength $cell] != 1} {
    fail "no single synchronizer register $register"
  }
  lappend through [get_pins -of_objects $cell -filter "direction == output"]
}

set pin_delay 0.0
if {[info exists ::env(READY_PIN_DELAY)]} {
  set pin_delay $::env(READY_PIN_DELAY)
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Checks of known bounds on the paths from rst_core_n give the arrival at each
# end, and the captures' setup and hold times as the gap to the bound.
set bound 2000.0
set rst [get_ports rst_core_n]
set captures {
  csr_awready u_control_regs.write_address_valid
  csr_wready  u_control_regs.write_data_valid
  csr_arready u_control_regs.read_address_valid
}

proc fall_arrival {from to delay} {
  set ends [find_timing_paths -fall_from $from -through [lindex $::through 0] \
    -through [lindex $::through 1] -fall_to $to -path_delay $delay]
  if {[llength $ends] != 1} {
    fail "no $delay path from a fall of rst_core_n to a fall of [get_full_name $to]"
  }
  set end [lindex $ends 0]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  set slack [get_property $end slack]
  if {$delay eq "max"} {
    return [list $arrival [expr {$arrival + $slack}] $slack]
  }
  list $arrival [expr {$arrival - $slack}] $slack
}

set ctl_out [sta::get_port_pin [lindex [get_ports clk_ctl_out] 0]]
set pin_late  [get_property $ctl_out arrival_max_rise]
set pin_early [get_property $ctl_out arrival_min_rise]

puts [format "Corner %s, clk_core %.3f ps, ps from the clk_core edge that launches the clk_ctl rising edge" \
  $corner [get_property [get_clocks clk_core] period]]
puts ""
puts [format "%-12s %15s %8s %15s %15s %6s %5s %15s %8s %8s" ready "pin fall" "bound" \
  "capture D fall" "capture clock" setup hold "clk_ctl_out" "lose >" "twice <"]

set failed 0
set windows {}
foreach {port register} $captures {
  set cell [get_cells $register*]
  if {[llength $cell] != 1 || ![llength [get_pins -of_objects $cell -filter "is_clock"]]} {
    fail "no single capture register $register"
  }
  set data  [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set clock [get_pins -of_objects $cell -filter "is_clock"]
  set ready [get_ports $port]

  # The ready keeps the constraints' bound, whose slack is reported
  set_max_delay $bound -ignore_clock_latency -fall_from $rst -to $data
  set_min_delay 0      -ignore_clock_latency -fall_from $rst -to [list $data $ready]

  lassign [fall_arrival $rst $data max] data_late required_late
  lassign [fall_arrival $rst $data min] data_early required_early
  lassign [fall_arrival $rst $ready max] ready_late - bound_slack
  lassign [fall_arrival $rst $ready min] ready_early -
  set ready_late  [expr {$ready_late + $pin_delay}]
  set ready_early [expr {$ready_early + $pin_delay}]
  set setup [expr {$bound - $required_late}]
  set hold  $required_early
  if {$setup <= 0 || $setup > 200 || $hold < -100 || $hold > 100} {
    fail "$register: setup $setup ps and hold $hold ps from the bounds are not credible"
  }
  set capture_late  [get_property $clock arrival_max_rise]
  set capture_early [get_property $clock arrival_min_rise]

  # A master that samples the pin m ps before its clk_ctl_out edge (its input
  # delay, up to the 750 ps budget) can see a ready high that the capture saw
  # low when m is over the first figure, and a ready low that the capture saw
  # high when m is under the second.
  set lose  [expr {$pin_early - $ready_late - $capture_late - $hold + $data_early}]
  set twice [expr {$pin_late - $ready_early - $capture_early + $setup + $data_late}]

  puts [format "%-12s %7.1f %7.1f %8.1f %7.1f %7.1f %7.1f %7.1f %6.1f %5.1f %7.1f %7.1f %8.1f %8.1f" \
    $port $ready_early $ready_late $bound_slack $data_early $data_late $capture_early $capture_late \
    $setup $hold $pin_early $pin_late $lose $twice]

  if {$bound_slack < 0 && !$pin_delay} {
    set failed 1
    lappend windows [format "%s misses the bound from rst_core_n by %.1f ps" $port [expr {-$bound_slack}]]
  }

  # At the pin itself (m = 0) a capture of a ready that is already low there
  if {$twice > 0} {
    set failed 1
    lappend windows [format "%s low at its pin while the capture takes, for t from %.1f to %.1f ps" \
      $port [expr {$capture_early - $setup - $data_late}] [expr {$pin_late - $ready_early}]]
  }
}

puts ""
foreach line $windows {
  puts "      $line"
}
if {$failed} {
  puts "FAIL  AXI4-Lite readies at a core reset, at the $corner corner"
  exit 1
}
if {$pin_delay} {
  puts "PASS  no capture takes a ready that is low at its pin, with pin falls $pin_delay ps later, at the $corner corner"
} else {
  puts "PASS  every ready meets its bound and no capture takes a ready that is low at its pin, at the $corner corner"
}
