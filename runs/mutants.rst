Mutant survivors
================

The sign-off command's mutant check passes its bars (26 of 30 over all
modules, 14 of 20 in control logic). The latest run with eleven bench runs
caught 29 of 30 over all modules and 18 of 20 in control logic, with three
equivalent mutants over all modules and two in control logic proved and
redrawn, and one control mutant set aside by the RAM rule.

The saturation condition of END_LOST in the judge (``st_end_lost != 8'hFF``
stuck at 1) used to survive, because no run dropped more than 255 frame-end
records. The saturation run now holds defect_tready low while 259 frames of
16 lines pass, which drops 257 of them, and catches it: END_LOST wraps to 0
where 255 is expected. On a copy of the judge with the condition removed, the
run stops with ``END_LOST reads 0 after 255``.

The three survivors below remain at 15 shifts. A better test was looked for
in each case. Each survivor was traced in the mutated netlist and found to
change no output for any input at this size, so no test can catch it. A
monitor run through the ten bench runs of the time confirmed the three
conditions below. The saturation run adds nothing to them, since it runs
clean frames of the same shifts.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input shows it
   * - rtl/warp.v: ``clamp_x = 5'd0`` with bit 2 inverted, in the copy for a
       step of -4 pixels
     - The displacement stays within -16 to +16 eighths, since the peaks are
       within two pixels and the filters and blend weights average them. The
       warp uses steps -2 to +3 only. The same change on the step -2 copy is
       caught by the edges run's third frame, added for this.
   * - rtl/normalizer.v: ``row_best_last`` inverted
     - With 15 shifts rows 5 and 6 of a tile's totals carry no scored shift,
       so the peak loaded one row early is the same. It would show at 25
       shifts, which the bench cannot set.
   * - rtl/accumulator.v: ``half_valid`` stuck at 1
     - When idle, the row sequencer rests on row 7, which the normalizer
       neither scores nor takes as a tile's first or last row.

A fourth survivor
-----------------

The sign-off runs of release 1.1 (the ECO's whole run with ``--record``, and
1.0's release run from a clean checkout at commit 826e65d) draw a fourth
survivor, in both benches:

.. code-block:: text

   survivor 32 (all): rtl/line_control.v:142: bit 1 of a constant inverted in
   'tol_ahead >= 4'sd1', in the logic of u_line_control.tol_ok

The constant enters the mutation tool two bits wide, so the mutant is
``tol_ahead >= -1``: a judged line may start up to two lines before its
tolerance line is complete. A copy with ``tol_ahead >= 3`` instead stops every
run at frame 0 (no judged line starts), so the check itself is live. The
surviving form shows only when a judged line has to wait for its tolerance
line, and no run of either bench makes it wait: the reference stream always
delivers the tolerance lines ahead of need (test=numerics reports no stall).

The better test is a reference stream that holds back the tolerance packets
of a frame's last lines, so that the 1.0 and 1.1 RTL hold the judged line (and
with it img_tready) while the mutant judges with stale tolerances. It has not
been written yet, so this survivor stays open. Both mutant checks pass their
bars with it.

Release 1.2 adds this test to the numerics run, in a third frame with
tolerance lines of its own. Line 4 has tighter bounds than line 2 at pixel 40
and looser ones at pixel 300, where the image differs from the template by
+20 and -40. The reference stream holds line 4's tolerance packet back until
two line periods after image line 19 starts, so judged line 4 and image line
20 have to wait for it, and the bench checks that they start 6 cycles after
the packet's last beat is taken. On 1.2's sources the run passes with 788
image stall cycles. On a copy with the survivor (``tol_ahead >= 2'sb11``)
judged line 4 starts on time against line 2's bounds, and the run fails on
the first record of frame 2, which is pixel 300's run instead of pixel 40's:

.. code-block:: text

   BENCH FAIL frame 2: defect record 40125800, expected 40105000

``tests/tolerance_mutant.py`` runs both and passes only on that kind of
failure. The benches of 1.0 and 1.1 are locked and still let the mutant
through. The recorded sign-off run of 1.2 drew the same mutant (mutant 32)
and its bench caught it in test=numerics, so 1.2's run has the three
survivors above and no fourth.

Release 2.0
-----------

The recorded sign-off run of release 2.0 (signoff/nootka_gtc-2.0.toml, run
at commit d56cc26 after the routed lead ECO) drew its mutants from 2.0's RTL
and passed the check. Over all modules 28 of 30 mutants were caught and two
survived, with three proved equivalent and redrawn. In control logic 17 of
20 were caught and three survived, with two proved equivalent and one set
aside by the RAM rule. The first record run, at commit 83c49bc, left the same
five survivors, with 27 of 30 caught over all modules and one that hung the
bench.
Five mutants survived in all. Three are the survivors above, drawn again at the same lines of
2.0's files (warp.v ``clamp_x``, normalizer.v ``row_best_last``, accumulator.v
``half_valid``), and the reasons above still hold. Two are new:

.. code-block:: text

   survivor 19 (all): rtl/line_control.v:198: u_line_control.stats_ahead[1] inverted
   survivor 103 (control): rtl/smoother.v:374: u_smoother.job_tail stuck at 1 in
       'store_write && job_tail', in the logic of u_smoother.job_ax

Survivor 103 lies in logic that 2.0 moved behind a gate. In 1.2 the job
registers ran on the free clock, and the tail branch also set ``job_wait``, so
the mutant started a spurious column-63 job and the bench caught it. In 2.0
``job_wait`` has a block of its own on the free clock, and the job block is
clocked only on a peak or on the tail's own store write. The mutated branch
changes the seven job registers (``job_tail``, ``job_col``, ``job_ax``,
``job_bx``, ``job_ay``, ``job_by``, ``job_low_b``) only in a cycle where the
gate is open, a store write is on and ``job_tail`` is low. For a peak of
column 1 to 63 the peak branch reloads all seven in the same cycle. For a peak
of column 0 the condition does occur (the tail job's store write lands on the
next row's column-0 peak, seven cycles after the column-63 peak), but no job
reads the changed registers before a later peak reloads them.

``make smoother-mutant-2.0`` (tests/formal, among 2.0's own checks, not in
CI) proves this with an open prover on the accumulator, normalizer and
smoother chain, with the chain's inputs free apart from three limits of the
specification: the run starts in reset, judged lines start at least 528
cycles apart, and peaks come in column order. The last two are assumed, not
proved from line control and the correlator.

.. list-table::
   :header-rows: 1

   * - Task
     - Expected
     - Result (this commit's run)
   * - chain: peaks at least 7 cycles apart, stale job registers never read
       (``test_mode`` free)
     - pass
     - PASS, 4 s
   * - reach: three cover points, each replayed in the simulator
     - reached
     - reached at steps 23, 27 and 27
   * - chain with totals that bypass the accumulator (bad input)
     - fail
     - FAIL on ``stale_unread``
   * - pair: 2.0's smoother and the mutant's copy, equal at every port
       (induction of depth 4, ``test_mode`` low)
     - pass
     - PASS, 565 s
   * - pair with ``job_wait`` reset to 1 as well (bad input)
     - fail
     - FAIL on ``ports_equal``

The pair task with ``test_mode`` free passed once in 1,189 s and runs only on
request. The equivalence checker, given the paced smoother, gave no answer in
562 s, which is why this proof uses the open prover. On the smoother alone
with a pacer, the invariant fails with peaks 4 cycles apart and holds from 5.
The survivor therefore changes no output under those limits and stays a
survivor of the sign-off's draw, with this proof beside it.

Survivor 19 inverts bit 1 of the count of statistics rows ahead, which line
control reads to let an image line 7 start only with its statistics row in
hand. The mutant lets such a line start with no row ahead, which no run of the
bench arranges. The bench's reference controller has no statistics hold, and
with a monitor in line control the statistics row led the image line that
needs it by 1,266 cycles or more in all twelve runs. The logic is 1.2's, now
behind the count gate, and the same mutant would survive 1.2's bench. The
equivalence checker finds line control and the mutant's copy not equivalent
at ``img_go`` in 35 s.

``make stats-mutant-2.0`` (tests/stats_hold, in CI and in 2.0's own checks)
kills it with a copy of 1.2's bench that holds statistics row 1 of frame 1 of
the numerics run until 700 cycles after image line 14 starts. The mutant is
written as the mutation tool draws it, bit 1 inverted at the register's
output. On 2.0's and 1.2's sources the run passes and image line 15 waits 729
cycles past the row's release. With the mutant, line 15 starts before the
release and the run fails on a record:

.. code-block:: text

   2.0-mutant: STATS HOLD frame 1: statistics row 1 released at cycle 24643, image line 15 started at cycle 24471
   BENCH FAIL frame 1: defect record 40130634, expected 40130635 (at 239695.1 ns)
   2.0-mutant: numerics failed with 10 record mismatches

The sign-off's mutant check runs the locked bench, so it still counts
survivor 19 as a survivor. The held bench covers one row of one run.
