# ==============================================================================
# handoff_sdc.tcl
# Standalone constraints of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] handoff_load.tcl]

set mode   $::env(HANDOFF_MODE)
set target $::env(HANDOFF_SDC_OUT)

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set written [file join $::env(HANDOFF_WORK) written_${mode}_$corner.sdc]
write_sdc -digits 6 $written

# ------------------------------------------------------------------------------
# Reference slacks
# ------------------------------------------------------------------------------
# The worst path to every endpoint of a port path, with the constraints as
# sign-off reads them. The read-back times the standalone file and must find
# the same figures.
set worst [dict create]
foreach {label selection} [list from [list -from [all_inputs -no_clocks]] to [list -to [all_outputs]]] {
  foreach side {max min} {
    foreach path [find_timing_paths {*}$selection -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set key [list $side $label [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
}
set slack_file [open [file join $::env(HANDOFF_WORK) reference.slack] w]
dict for {key slack} $worst {
  puts $slack_file [format "%s\t%.3f" [join $key "\t"] $slack]
}
close $slack_file

# ------------------------------------------------------------------------------
# Port delays against the clock ports
# ------------------------------------------------------------------------------
# A budget that counts from a register's clock arrival becomes a delay against
# the clock port: the late arrival for -max, the early one for -min, which is
# how the timer reads a reference pin. The arrival adds to an input delay and
# comes off an output delay, since an output's budget is taken before the edge.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    puts "FAIL  no rising $clock arrival at $pin"
    exit 1
  }
  list $early $late
}

set delay_pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*)$}
set source [open $written]
set lines [split [read $source] "\n"]
close $source

set out [open $target w]
puts $out "# [string repeat = 78]"
puts $out "# [file tail $target]"
puts $out "# $mode mode at $corner, written by handoff_sdc.tcl"
puts $out "# [string repeat = 78]"
puts $out ""
puts $out "# Times in ps, capacitances in fF. Port budgets count from the mean register"
puts $out "# arrival of their clock in the routed layout, resolved at the corner above."
puts $out "set_units -time ps -capacitance fF"

set references {}
set resolved 0
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {![regexp $delay_pattern $line -> command value clock side options pin ports]} {
    if {[string match *reference_pin* $line]} {
      puts "FAIL  unresolved line: $line"
      exit 1
    }
    if {[regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\]} $line -> clock]
        && ![dict exists $references $clock]} {
      dict set references $clock {}
      puts $out "# $clock budgets at the clock's own port"
    }
    puts $out $line
    continue
  }
  if {![dict exists $references $clock,$pin]} {
    lassign [clock_arrival $pin $clock] early late
    dict set references $clock,$pin [list $early $late]
    puts $out [format "# %s budgets from %s, early %.1f ps, late %.1f ps" $clock $pin $early $late]
  }
  lassign [dict get $references $clock,$pin] early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  if {$command eq "set_output_delay"} {
    set arrival [expr {-$arrival}]
  }
  puts $out [format "%s %.3f -clock \[get_clocks {%s}\] -%s %s%s" \
    $command [expr {$value + $arrival}] $clock $side $options $ports]
  incr resolved
}
close $out

if {!$resolved} {
  puts "FAIL  no port delay with a reference pin in the $mode constraints"
  exit 1
}
puts "PASS  $target: $resolved port delays resolved"
