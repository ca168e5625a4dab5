# ==============================================================================
# handoff_load.tcl
# Routed layout and parasitics at one corner
# ==============================================================================

foreach name {HANDOFF_SETTINGS HANDOFF_DEF HANDOFF_SPEF HANDOFF_CORNER HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach name {HANDOFF_SETTINGS HANDOFF_DEF HANDOFF_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FAIL  $name: $::env($name) is not a readable file"
    exit 1
  }
}
source $::env(HANDOFF_SETTINGS)

set corner $::env(HANDOFF_CORNER)
set corner_libs [dict get {SS SLOW_LIB_FILES TT TYPICAL_LIB_FILES FF FAST_LIB_FILES} $corner]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1, so
# in shift mode every register behind a gate would go untimed. Each sequential
# library is read from a run-time copy without the gate's when condition.
if {[file exists $::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
file mkdir $::env(HANDOFF_WORK)
foreach lib $::env($corner_libs) {
  if {![string match *_SEQ_* [file tail $lib]]} {
    read_liberty $lib
    continue
  }
  set copy [file join $::env(HANDOFF_WORK) [file rootname [file tail $lib]].[pid].lib]
  set text [exec gzip -dcf $lib]
  if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "\n" text]} {
    puts "FAIL  no clock gate condition found in $lib"
    exit 1
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  read_liberty $copy
  file delete $copy
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

read_spef $::env(HANDOFF_SPEF)
