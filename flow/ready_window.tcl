# ==============================================================================
# ready_window.tcl
# AXI4-Lite readies and captures at a reset, through the clears
# ==============================================================================

# Settings come from the environment:
#   READY_SETTINGS                 the flow's settings in Tcl
#   READY_CORNER, READY_SDC        corner and the functional constraints
#   READY_DEF, READY_SPEF          final layout and its parasitics
#   READY_CORE_RESET               optional: the port taken as rst_core_n, for
#                                  the fault case
# The script exits 1 when a path from rst_core_n reaches an AXI4-Lite output or
# a capture flag, when a ready pin or a capture flag takes any register but its
# ready register and the rst_ctl_n synchronizer, when the fall of rst_ctl_n
# misses its bound at an AXI4-Lite output, or when a figure cannot be measured.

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

set ::clock_tree_built 1
source $::env(READY_SDC)
read_spef $::env(READY_SPEF)
set_propagated_clock [all_clocks]

# The timer skips clear arcs unless told. Each reset synchronizer's scan
# multiplexer also passes its reset port on an arc that scan_mode = 0 makes
# false, so a bound is judged only on the path through the clear.
sta::set_preset_clr_arcs_enabled 1

proc single_register {name} {
  set found {}
  foreach cell [get_cells -quiet $name*] {
    if {[llength [get_pins -of_objects $cell -filter "is_clock"]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    fail "no single register $name"
  }
  return $found
}

proc register_pin {cell name} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
  if {[llength $pin] != 1} {
    fail "register [get_full_name $cell] has no pin $name"
  }
  return $pin
}

set core_reset rst_core_n
if {[info exists ::env(READY_CORE_RESET)]} {
  set core_reset $::env(READY_CORE_RESET)
}
set ctl_sync [single_register u_clock_reset.u_ctl_reset_sync.stage2]
set ctl_sync_out [get_pins -of_objects $ctl_sync -filter "direction == output"]
set outputs [get_ports -filter "direction == output" csr_*]
if {[llength $outputs] != 42} {
  fail "expected 42 AXI4-Lite output bits, found [llength $outputs]"
}

set channels {
  csr_awready u_control_regs.awready_q u_control_regs.write_address_valid
  csr_wready  u_control_regs.wready_q  u_control_regs.write_data_valid
  csr_arready u_control_regs.arready_q u_control_regs.read_address_valid
}

puts [format "Corner %s, clk_core %.3f ps, clk_ctl %.3f ps" $corner \
  [get_property [get_clocks clk_core] period] [get_property [get_clocks clk_ctl] period]]
puts ""

set failed 0

# ------------------------------------------------------------------------------
# No path from the core reset
# ------------------------------------------------------------------------------
# The core reset may reach the slave only through the clk_ctl register that
# samples the core's synchronized reset, so no path from rst_core_n, through a
# clear or not, may end at an AXI4-Lite output or at any other clk_ctl register.
set ends $outputs
set flags {}
foreach {port ready flag} $channels {
  set cell [single_register $flag]
  lappend flags $cell
  lappend ends [register_pin $cell D]
}
set sampler [single_register u_control_regs.core_ready_q]
set sampler_data [register_pin $sampler D]
foreach pin [all_registers -clock clk_ctl -data_pins] {
  if {$pin ne $sampler_data} {
    lappend ends $pin
  }
}
set_max_delay 100000 -ignore_clock_latency -from [get_ports $core_reset] -to $ends
set paths [find_timing_paths -from [get_ports $core_reset] -to $ends -path_delay max \
  -unconstrained -group_path_count 1000 -endpoint_path_count 1]
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "FAIL  path from %s to %s, %.1f ps" $core_reset $end $arrival]
  set failed 1
}
puts [format "%-52s %d" "clk_ctl data pins and outputs, core_ready_q aside" [llength $ends]]
puts [format "%-52s %d" "paths from $core_reset to them" [llength $paths]]

# ------------------------------------------------------------------------------
# Registers of each ready pin and capture flag
# ------------------------------------------------------------------------------
# A pin takes its ready register and the rst_ctl_n synchronizer. A capture flag
# takes its ready register and no reset synchronizer, so that it changes only
# on the edge at which the master sees the same ready.
proc start_registers {pin} {
  set cells {}
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      continue
    }
    lappend cells [get_full_name [get_cells -of_objects $start]]
  }
  lsort -unique $cells
}

puts ""
puts [format "%-12s %-40s %s" pin "ready register" "other registers (pin), with a clear (capture)"]
foreach {port ready flag} $channels {
  set ready_cell [get_full_name [single_register $ready]]
  set sync_cell  [get_full_name $ctl_sync]

  set pin_registers [start_registers [get_ports $port]]
  set others [lsearch -all -inline -not -exact \
    [lsearch -all -inline -not -exact $pin_registers $ready_cell] $sync_cell]
  puts [format "%-12s %-40s %s" $port $ready_cell [expr {[llength $others] ? $others : "none"}]]
  if {[lsearch -exact $pin_registers $ready_cell] < 0 || [llength $others]} {
    puts "FAIL  $port does not take exactly $ready_cell and $sync_cell"
    set failed 1
  }

  set flag_cell [single_register $flag]
  set flag_registers [start_registers [register_pin $flag_cell D]]
  set syncs {}
  foreach name $flag_registers {
    if {[llength [get_pins -quiet -of_objects [get_cells $name] -filter "lib_pin_name =~ *RESET* || lib_pin_name =~ *SET*"]]} {
      lappend syncs $name
    }
  }
  puts [format "%-12s %-40s %s" "  capture" [expr {[lsearch -exact $flag_registers $ready_cell] < 0 ? "missing" : $ready_cell}] \
    [expr {[llength $syncs] ? $syncs : "no register with a clear"}]]
  if {[lsearch -exact $flag_registers $ready_cell] < 0 || [llength $syncs]} {
    puts "FAIL  [get_full_name $flag_cell] does not take $ready_cell without a register with a clear"
    set failed 1
  }
}

# ------------------------------------------------------------------------------
# Fall of rst_ctl_n through the clear
# ------------------------------------------------------------------------------
# The constraints bound rst_ctl_n to the AXI4-Lite outputs, and the sign-off's
# timing meets that bound on the scan multiplexer's arc alone.
puts ""
puts [format "%-12s %12s %12s" output "arrival ps" "slack ps"]
set worst ""
set names {}
foreach output $outputs {
  lappend names [get_full_name $output]
}
foreach port [lsort $names] {
  set path [find_timing_paths -fall_from [get_ports rst_ctl_n] -through $ctl_sync_out \
    -to [get_ports $port] -path_delay max]
  if {[llength $path] != 1} {
    continue
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < [lindex $worst 2]} {
    set worst [list $port $arrival $slack]
  }
  if {$slack < 0} {
    puts [format "%-12s %12.1f %12.1f" $port $arrival $slack]
    set failed 1
  }
}
if {$worst eq ""} {
  fail "no path from a fall of rst_ctl_n through the clear of [get_full_name $ctl_sync] to an output"
}
puts [format "%-12s %12.1f %12.1f  worst" {*}$worst]

# ------------------------------------------------------------------------------
# Core reset into the slave
# ------------------------------------------------------------------------------
# core_ready_q samples the core's synchronized reset, which falls through the
# core reset synchronizer's clear at any time. Its loads resolve in what the
# clk_ctl period leaves them, given here for the record.
set core_sync [single_register u_clock_reset.u_core_reset_sync.stage2]
set path [find_timing_paths -fall_from [get_ports rst_core_n] \
  -through [get_pins -of_objects $core_sync -filter "direction == output"] \
  -to [register_pin $sampler D] -path_delay max -unconstrained]
if {[llength $path] != 1} {
  fail "no path from rst_core_n through the core reset synchronizer's clear to core_ready_q"
}
set arrival [get_property [lindex [get_property $path points] end] arrival]
set loads [find_timing_paths -from $sampler -path_delay max -group_path_count 1]
if {[llength $loads] != 1} {
  fail "no timed path from core_ready_q"
}
puts ""
puts [format "%-44s %.1f ps" "rst_core_n to core_ready_q, through the clear" $arrival]
puts [format "%-44s %.1f ps" "core_ready_q to its loads, setup slack" [get_property $loads slack]]

puts ""
if {$failed} {
  puts "FAIL  AXI4-Lite readies and captures at a reset, at the $corner corner"
  exit 1
}
puts "PASS  no path from rst_core_n, each ready and capture on its register, rst_ctl_n within its bound, at the $corner corner"
