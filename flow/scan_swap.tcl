# ==============================================================================
# scan_swap.tcl
# Plain flip-flops swapped for scan flip-flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# DFFHQN and DFFLQN become SDFHx1 and SDFLx1 of the same threshold. These have
# other pins, so each flip-flop is rebuilt under its own name rather than
# swapped in place. Both keep the stored value and drive QN, its complement.
# The reset synchronizers use flip-flops with an asynchronous reset, which
# have no scan twin, and stay as they are.
set swapped  0
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} [$master getName] -> edge vt]} {
    dict incr left_out [$master getName]
    continue
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x1_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# scan_en stays unbuffered until the chains are stitched, when its tree is
# built by place
$scan_enable setDoNotTouch 1

puts "Scan swap: $swapped flip-flops now scan flip-flops"
dict for {cell count} $left_out {
  puts "Scan swap: $count $cell left as they are"
}
