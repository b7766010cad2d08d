E6: two-level tree with an own trunk
====================================

Run R4 put the unit gates of branch ``unit-gates`` on layout and came out
100 ps late. We read its tree (``4_cts.odb``, SS, late derate, placement
estimates) sink by sink:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - SS latency (ps)
     - Tree builder's delay buffers above them
   * - behind a unit gate and a group gate
     - 11,110
     - 383.6 to 475.6
     - 1.3
   * - behind a group gate on the root clock
     - 3,587
     - 406 to 496
     - 8.25
   * - ungated registers
     - 147
     - 469 to 514
     - 13
   * - macro clock pins (8 of 9 read)
     - 8
     - 493 to 528
     - 13

The tree builder delayed the one-gate and ungated branches well past the
two-gate branches, which were the earliest. The unit gates also stayed by
their enable flops (the stage unit's gate at 113, 119 um, its loads centred
near 71, 104 um), so the trunk took 188 ps to reach them. The port's driver
took 85 ps over 73 um of wire to the first buffer, and single tree buffers fed
clusters of up to four group gates spread over 94 um.

Fix under trial (branch ``next``, commit 43f8e48, not merged). A hook before
the tree places a BUFx24 at the port and a hub at the core centre, moves the
six unit gates beside the hub (ICGx8DC), moves every group gate to the centre
of its registers, and feeds the root-clock group gates and the ungated
registers from two taps. The tree builder then builds each tap and gated net
alone (``-clk_nets``). A second script adds BUFx12f delay buffers ahead of
early branches until they meet the latest.

Each trial ran the tree step only, on R4's placed database, at four threads,
measured by ``scripts/clock_tree.sh`` on placement estimates, before timing
repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
     - Delay buffers
   * - R4
     - as run
     - 383.6 to 527.6
     - 144.0
     - 240.0 to 349.0
     - 108.9
     - 104
   * - T1
     - trunk, taps, ``-clk_nets``
     - 248.5 to 394.7
     - 146.2
     - 177.3 to 297.1
     - 119.9
     - 3
   * - T3
     - T1, ICGx8DC unit gates, SLVT group gates at their registers, macro clusters of two
     - 233.2 to 364.0
     - 130.8
     - not read
     - not read
     - not counted
   * - T4
     - T3 and balancing
     - 327.3 to 362.5
     - 35.3
     - 232.7 to 264.2
     - 31.5
     - 774
   * - T5
     - T4 and a repeater halfway up the trunk
     - 356.6 to 391.2
     - 34.6
     - 251.5 to 282.2
     - 30.7
     - 1,073
   * - T6
     - T4 with the taps fed ahead of the hub (commit 43f8e48)
     - 339.3 to 369.7
     - 30.4
     - 241.3 to 279.3
     - 38.0
     - 1,030

T4 meets skew at both corners and FF insertion, and misses SS insertion by
12.5 ps. The latest branches are root-clock group gates in ``u_sums`` and
``u_controller``, which pass the trunk (91 ps), the tap and a redundant root
buffer beside it (about 50 ps) and a four-level tap tree with 50 um of wire
to the gate. A buffer after each unit gate (T2) failed, because the tree
builder moves the driver of a listed net to the centre of its sinks. T6 fed
the taps ahead of the hub to save one stage (25 to 30 ps), but came out 7 ps
later than T4. Its balancing target crept up with each pass, since the delay
buffers load the branches they are added to::

   [INFO FLW-0971] Clock balance pass 0: target 357.1 ps, 568 delay buffers added.
   [INFO FLW-0971] Clock balance pass 1: target 361.8 ps, 326 delay buffers added.
   [INFO FLW-0971] Clock balance pass 2: target 367.2 ps, 136 delay buffers added.

The balancing should therefore aim at a fixed target under the budget and
size or move the late branches' drivers, rather than follow the latest sink.

Not run: timing repair and its hold buffers, global routing, the power ratios,
the SLVT share with SLVT gates, and the enable timing of the moved gates. The
774 delay buffers sit above gates that run at idle and will cost idle power.
The committed hook holds T6, and the balancing script is not yet sourced after
the tree; the trials sourced it from a hook of their own after the macro
clock buffers.

Trials with the whole hook after the tree
-----------------------------------------

Trials T7 and T8 (branch ``next``, commits 64f9006 and 3b47cad) ran the tree
step on R4's placed database at four threads with the committed hooks before
and after the tree: the trunk of T4, balancing to a target fixed at the
latest sink of the first pass, delay at the ring clock's root, the scan
re-stitch with buffers on the chain ports, functional repair (setup margin
25 ps, hold margin 8 ps), a shift-mode hold repair and detailed placement.
Figures are on placement estimates.

T7 guessed 18 ps for a BUFx2 SLVT delay buffer. Its first pass added 398
buffers, whose mean delay was then measured at 26.9 ps, so the early branches
were given up to half their gap too much, which no later pass can remove. It
was stopped during repair and not measured.

T8 guessed 27 ps::

   [INFO FLW-0971] Clock balance pass 0: target 364.0 ps, 347 delay buffers added.
   [INFO FLW-0972] Clock balance: a delay buffer adds 28.0 ps on average.
   [INFO FLW-0971] Clock balance pass 1: target 364.0 ps, 216 delay buffers added.
   [INFO FLW-0971] Clock balance pass 2: target 364.0 ps, 153 delay buffers added.
   [INFO FLW-0973] Ring clock: latest sink 133.8 ps, 6 delay buffers at its root (198 sinks).
   [INFO RSZ-0032] Inserted 2681 hold buffers.
   Shift mode before hold repair:
   worst slack min -82.64
   [INFO RSZ-0032] Inserted 18 hold buffers.
   Shift mode after hold repair:
   worst slack min 8.80

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - core_clk
     - 332.3 to 365.2
     - 33.0
     - 221.5 to 259.9
     - 38.4
   * - ring_clk
     - 216.1 to 237.4
     - 21.3
     - 134.5 to 149.5
     - 15.0

After detailed placement the flow's estimate was +13.88 ps setup and +4.50 ps
hold. Skew meets at both corners; SS insertion misses by 15.2 ps, on the
partial-sum registers behind root-clock group gates (the gate tap's branch,
which set the target). The balancing had not settled after three passes (153
buffers in the last); why the later passes still found early branches was not
traced. The six ring delay buffers added 103.6 ps, less than the 28 ps each
measured on the core's delay buffers, and left the shift-mode hold misses at
two endpoints, which the shift repair fixed with 18 buffers. T8's hooks went
into run R6.

The figures per branch of T8's tree (``4_1_cts.odb`` after repair, SS) showed
the gate tap's branch latest (365.2 ps, no delay ahead) and the stage unit
gate's next (360.1 ps). Both taps sat ahead of a first tree buffer of their
own size beside them, so T9 (commit df6443f) takes the taps out after the tree
and feeds those buffers from the hub, and runs the balancing up to six
passes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Target (ps)
     - Delay buffers
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - T8
     - 364.0
     - 716 in three passes
     - 332.3 to 365.2
     - 33.0
     - 221.5 to 259.9
     - 38.4
   * - T9 (three passes)
     - 348.6
     - 539 in three passes, still adding
     - 303.4 to 350.3
     - 46.8
     - 208.8 to 250.6
     - 41.9

T9's skew grew because its third pass still left branches early; the six
passes of commit df6443f were first run in run R6, where the balancing
settled in its fifth pass. Trial T10 also took out the first tree buffer
below each unit gate; its target stayed at 348.6 ps, since the gate tap's
branch still set it, so it was stopped before repair and not kept.
