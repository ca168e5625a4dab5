# ==============================================================================
# view_timing.tcl
# laypnr settings for writing the timing views
# ==============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together and adds a delay for it to the gate's arcs, where the sign-off
# timer takes them one by one. With laypnr's default, the view's arc from
# rst_ctl_n to csr_bvalid read 4 ps slower than flat timing at SS, through an
# OA222 with one net on two of its inputs.
set_joint_inputs 0
