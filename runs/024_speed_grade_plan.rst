=====================================================
Plan of the 1.25 GHz grade: release 2.0 at 800 ps
=====================================================

This run measured the release 2.0 layout under the constraints of the 1.25 GHz grade and
tried the flow of release 2.0 on its RTL synthesized for 800 ps, before the plan in section
12 of the Block Specification was committed. None of its layouts is release 3.0. They were
built in the working checkout from commit 353af98 and the changes that the plan commit
then took in (the scan_en stitching step and the timing of the reset paths to the
AXI4-Lite outputs), with build folders of their own.

Release 2.0 under the new constraints
=====================================

``make releases`` rebuilt release 2.0 from commit 0b296f1, equal to run 023 in all three
files, and the sign-off command's slack and clock checks of the 1.25 GHz configuration
timed it (``-D layout=`` and ``-D synth=`` on the release tree). Setup failed at SS in
functional mode only::

    fail setup/func/SS: -0.10256 ns (at least 0), u_frame_sequencer.job_restore_bits[1]$_DFF_P_/QN
         to u_frame_sequencer.job_image_beats[17]$_DFF_P_/D; 142 of 35270 endpoints miss, by 3.966 ns in all

``make path-breakdown`` on that layout and extraction gave the classes and register
groups of section 12.2. Its fault case, the count with the core class left out, failed as
it must: ``FAIL  139 setup endpoints below zero belong to no class``. An earlier run of
the same checks with the reset paths to the AXI4-Lite outputs under release 2.0's bound
gave ``output_setup/func/SS: -0.11668 ns, rst_core_n to csr_wready``.

Trials
======

Each trial ran from synthesis to GDS with 4 threads, then the sign-off command's timing
checks on its layout.

======================== ============ ============ ============ ============
Figure                   Trial a      Trial b      Trial c      Release 2.0
======================== ============ ============ ============ ============
Synthesized cells        47,397       47,397       47,397       47,147
Placement WNS, ps        -33.1        -34.3        -34.3        n/a
Setup at SS, ps          +66.0        n/a          +47.2        -102.6
Hold at FF, ps           +11.7        n/a          +10.5        +10.0
Slew misses              45           45           0            0
SLVT share               5.10%        n/a          3.99%        2.62%
Hold cells, area share   2.94%        n/a          3.50%        3.23%
Cell area, um2           9,976.3      n/a          10,048.5     9,891.5
======================== ============ ============ ============ ============

Trial a is the flow of release 2.0. Its 45 slew misses were clock gate test enables at
377 ps, behind four buffers that timing-driven placement had put on scan_en before the
scan_en tree was built. Trial b held the tree's nets as well, which could not help, since
the buffers came first. Trial c takes such buffers out in the stitching step, and passed
the slack, electrical and clock checks (48, 13 and 19 items). The release 2.0 column is
run 023 at 941 ps, but for its setup slack, which is the 800 ps figure above.

Power at 800 ps
===============

The power and IR checks failed with an error on release 2.0 and on trials a and b::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL: 1 errors,
    after: ERROR 32.0 ns clock: clk_ctl_out rose on clk_core edge 2 after the core reset release

The bench releases its resets 30.0 ns after its clocks start, which at 800 ps is the 38th
rising edge of clk_core. The power run's own binary was run again at other periods:
799.99 and 800.01 ps (the same picosecond) failed, 799, 801, 790 and 810 ps passed. The
bench passes at 800 ps on the RTL, and the sign-off's gate-level runs of release 2.0 at
800 ps passed all 48 runs on each netlist. The power and IR checks at 799 ps on trial b
passed: 35.39 mW (macros 20.14, sequential 7.86, clock 4.72, combinational 2.67) and an IR
drop of 1.53% (10.7 mV).

Reset paths to the AXI4-Lite outputs
====================================

After the review (row G1), the paths from rst_core_n were first timed as a clocked input
of clk_core, so that the capture counted the latency of clk_ctl_out to its pin. The
sign-off command's sdc and constrained checks refused that on trial c::

    fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_core_n
    fail input_delay/func: rst_core_n: no [[timing.port]] gives input_ns

The constraints now bound them by one clk_core period and 200 ps, less 48 ps, with clock
latency ignored, and the clock report holds the early arrival of clk_ctl_out at its pin to
200 ps. On the release 2.0 layout OpenROAD with the sign-off extraction gave 219.2, 280.4
and 385.9 ps for that arrival at FF, TT and SS, and slacks of +96.4, +75.1 and +35.3 ps on
rst_core_n to csr_wready, with +673.6 ps at SS from rst_ctl_n to csr_bvalid. The trials
were built under an earlier, looser bound, under which repair had let the rst_core_n path
grow to about 670 ps, so their reset path figures do not count.

Review
======

The plan was reviewed before its commit (design review rows G1 to G6). The serious
findings changed the timing of the reset paths from rst_core_n (G1) and put an AXI4-Lite
capture defect on the open list (G2). The reviewer's proposal to run the bench at 799 ps
in the sign-off was not taken (G5).

Not run
=======

The hold, drc, lvs and function groups were not run on the trials. The bench at 941.176
ps passed on the RTL of release 2.0 (``make bench-1062``), and ``make unit`` passed 1,573
checks on it.
