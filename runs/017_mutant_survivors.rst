===================================
Mutant survivors 9, 12 and 96
===================================

Release 1.0 left three mutants of the sign-off draw uncaught. This run adds two bench
cases aimed at them, runs the bench, coverage and mutant checks of the sign-off command
with them, shows that each new case fails on an RTL fault that only it catches, and runs
the proofs in ``tests/proofs``. All of it ran on the files of the commit that added the
cases, with the RTL unchanged since commit 3f30fb8 and the mutant draw unchanged.

The survivors
=============

The sign-off command names the three survivors as follows.

====== ======================================= ==========================================
Mutant Place                                   Change
====== ======================================= ==========================================
9      pack accumulator, fill level at the pad  bit 6 of ``fill_q <= '0`` inverted, so the
                                               final pad leaves 64 where the RTL leaves 0
12     frame sequencer, release settle count   bit 1 of ``RELEASE_SETTLE`` inverted, so the
                                               wait after a core reset counts 64, not 66
96     frame datapath, state on reset or abort bit 1 of ``IDLE`` inverted, so the datapath
                                               goes to its flush state, not to idle
====== ======================================= ==========================================

New bench cases
===============

- The images run now ends 127 snapshots on the final pad at every level of the last beat,
  1 to 127 bits. Each table takes frames of four classes that select 128, 64, 8 and 1 bits,
  so that the image ends at the chosen level. Each image is checked bit for bit against
  the reference model, and its length in the status register against the level.
- The reset_cfg and reset_noc runs now lower the port's reset at each of 28 core cycles
  from the last frame read beat of a snapshot, so that the job ends anywhere from the tail
  of the table walk, through the datapath's flush, to the drain of the image. The next
  snapshot is triggered on the first clock enable that the release raises. Each step
  checks the aborted job's status code, the trigger-to-freeze latency of the next job,
  and its frames and image bit for bit.

The twelve bench runs passed, in 24.3 s of simulation together, and the bench figures are
unchanged (24.00 clk_cfg cycles per frame both ways, trigger to freeze in 3 core cycles).

Sign-off function checks
========================

::

   signoff run signoff/ocelot_sre.toml --only lock,design,bench,coverage,mutants -j 8
     --out build/signoff/mutants-017

   PASS  bench        18 of 18 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 228 s
           note: survivor 9 (all): rtl/sre_pack_accumulator.sv:66: bit 6 of a constant
           inverted in 'fill_q <= '0;'
           note: survivor 12 (all): rtl/sre_frame_sequencer.sv:461: bit 1 of a constant
           inverted in 'settle_count <= RELEASE_SETTLE;'
           note: survivor 96 (control): rtl/sre_frame_datapath.sv:639: bit 1 of a constant
           inverted in 'if (!rst_q || job_abort) begin'

Coverage stayed at 98.8% of lines and 98.3% of branches, and the mutant figures at 93.3%
(28 of 30) and 95% (19 of 20). The new cases catch none of the three survivors.

The new cases on faults
=======================

``make bench-faults`` builds the bench on one RTL line edited and passes a fault when the
named run fails and its first error comes after the note of the case that must catch it.

================ ========= ====================================== ===========================
Fault            Run       Edit                                   First error
================ ========= ====================================== ===========================
pad_127          images    the image length drops a pad of 127     in the final pad case
late_reset_done  reset_cfg a reset after the datapath ends as done in the mid-snapshot case
drain_done       reset_cfg the same, until the last write response in the mid-snapshot case
release_trigger  reset_noc a trigger waits for all regions released in the new reset case
================ ========= ====================================== ===========================

Two faults were written for the new reset case and were caught first by the mid-snapshot
reset case of release 1.0, so they stand under that case. A fault that ended a job as done
when the reset landed in its completing cycle passed every run: no step of the new case
lands in that cycle. The script failed its own line on each of these before the rows were
set to the case that catches them.

Proofs
======

``make proofs`` runs each case of ``tests/proofs/cases.txt`` with a limit of 600 s. Every
copy starts from zeros, with scan_en at 0 and the inputs of the scope free, which allows
every value that the rest of the block could give. The equal cases run the mutant on the
RTL's own registers, all but the mutated one, and prove by property-directed reachability
that no output and no next register value ever differs. The invariants that such a proof
leans on are proved in the same run. Each equal or holds case has a case beside it that
must fail, and did.

============== ========= ========================= ========== ========
Case           Expected  Scope                     Result     Time
============== ========= ========================= ========== ========
fill_pad       equal     frame sequencer, datapath equal      24 s
pad_rest       holds     frame sequencer, datapath holds      0.5 s
fill_clear     differ    frame datapath            differ
fill_shadow    diverges  frame sequencer, datapath diverges
pad_reflush    fails     frame sequencer, datapath fails
settle_short   equal     frame and cut sequencers  equal      173 s
release_settle holds     frame and cut sequencers  holds      86 s
settle_shadow  diverges  frame and cut sequencers  diverges
settle_long    fails     frame and cut sequencers  fails      50 s
state_abort    differ    frame datapath            differ
abort_flush    equal     job logic of core domain  undecided  600 s
abort_shadow   equal     job logic of core domain  undecided  600 s
============== ========= ========================= ========== ========

Times are those of the proof engine where it printed one. ``make proofs`` fails, because
abort_flush and abort_shadow ended undecided. abort_shadow keeps 18 registers of the
mutant apart from the RTL's: the datapath's state, end pulses and image length, the staging
banks' end and drain registers and free count, and the NoC master's bank, burst count and
room registers, which the end pulses reach before the next job start. One of them, the
NoC master's issued beat count, was added after the bounded search found it differing in
frame 16. The bounded search then found no difference in 49 frames, and the reachability
proof was still undecided after 3,000 s in a separate try.

Verdict on each survivor
========================

- Mutant 9 is equal to the RTL at the outputs of the frame sequencer and datapath under
  every input, in the functional mode. From the final pad to the next clear (a job start,
  an abort or a reset) the accumulator takes no beat and the datapath neither runs nor
  flushes, so nothing reads the fill level that the mutant leaves, and the clear sets it
  to zero. No bench case can catch it in that mode, and the final pad case does not. The sign-off command's own proof did not
  decide it within its time, so it stays a survivor in the command's count.
- Mutant 12 is equal to the RTL at the outputs of the frame and cut sequencers in the
  functional mode: region 63 is never released while the count still runs, so the release
  itself ends the wait. It stays a survivor in the command's count for the same reason.
- Mutant 96 stays undecided. The new reset case ran it at 28 steps on both ports, and it
  passed. Both proofs over the core domain's job logic, the miter and the shadow, ended
  undecided. The reason below is reasoning about the RTL and is not proved. The frame
  sequencer holds job_abort high from the failure to the end of the release wait, and the
  mutant's datapath stays in its flush state until then. In the next three cycles it
  passes its close and finish states and pulses its end-of-image outputs. The image
  length it takes is zero, because the abort has cleared the fill level and the beat
  count. The frame sequencer reads the flush pulse only while it walks a table, and the
  staging banks take the end pulse as an end with no beat. That end only sets registers
  that the next job start clears, and a next job starts no sooner than the four cycles of
  the freeze settle.

The proofs say nothing of shift mode, where scan_en opens the clock gates, nor of a start
that is not all zeros.
