R8: a whole run without the access-hostile cells
================================================

R8 is ``make signoff FLOW_CORES=15`` from a clean clone and an empty build
folder, started at 17:33 UTC. It is the third attempt at the run time (after
the cell padding of T11c and the layer adjustments of R7): synthesis and
repair leave out ``AO221``, ``AO32``, ``OA211``, ``OA222``, ``AO222`` and
``OA33`` (run E10). It runs at 15 threads, not R7's 12, with nothing else
beside its router.

The clone was at commit a1c971e. Before its tree stage began, its checkout
was brought to commit 81af49f (the balancing places delay chains where there
is room, run E11), and during its global routing to commit 0d56465 (the ECO
step's margins, threshold-voltage swaps and separate routing process, run
R7c). The stages that had run by then read none of the files that changed,
so every stage ran on the files of the commit it started under.

Beside R8's stages before the router ran R7c's ECO step (12 threads, until
18:35), trial T19 of run E11 (3 threads) and the ECO trials of run R7c
(1 to 2 threads). The second ECO trial (one thread, about 9 GB) also ran
beside the router's first 30 minutes; after 20:10 nothing ran beside the
router but reads of its log.

Stages before the router
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - R7 (commit 93974a1, 12 threads)
   * - synthesis
     - 5 min 25 s: 100,928 cells, 23,688.6 um2 with the macros
     - 4 min 43 s: 100,529 cells, 23,182.1 um2
   * - floorplan
     - 1 min 50 s
     - 1 min 23 s
   * - placement
     - 29 min 10 s (global placement 23 min 15 s)
     - 24 min 01 s (19 min 28 s)
   * - tree
     - 34 min 36 s
     - 45 min 14 s
   * - global routing
     - 41 min 06 s
     - 44 min 44 s
   * - to the router's start
     - 1 h 58 min
     - 2 h 0 min

Tree (placement estimates, SS): the latest branch, below
``u_output/u_unit_gate``, set a balancing target of 355.5 ps (R7: 373.1 ps
below ``g_control[2]``); 297 delay buffers in four passes, legalized at most
2.1 um from their points; the ring clock's latest sink at 302.3 ps with 8
delay buffers. Hold repair added 618 buffers in func mode and 595 in shift
mode (R7: 3,292 and 591). After the tree stage's legalization: setup
+16.2 ps, hold -2.2 ps.

Global routing: no overflow, 1,345,414 um. Repair: 73 slew violations, 130
buffers in 62 nets and 28 resized cells; setup +21.6 ps with 14 endpoints
inside the 25 ps margin; 425 hold buffers, hold +8.0 ps; 105,289 cells.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Peak memory
     - Violations after it
     - R7 (12 threads)
   * - pin access
     - 2 min 42 s
     - 1.8 GB
     -
     - 2 min 58 s
   * - first
     - 56 min 24 s
     - 41.3 GB
     - 28,829
     - 60 min 30 s, 38,387
   * - second
     - 75 min 52 s
     - 45.4 GB
     - 2,651
     - 85 min 25 s, 4,881
   * - third
     - 48 min 47 s
     - 45.4 GB (peak of the run)
     - 1,406
     - stopped in this pass (R7b: 68 min 08 s, 3,455)
   * - fourth
     - 23 min 29 s
     - 37.8 GB
     - 27
     - R7b: 34 min 25 s, 53
   * - fifth to eighth (guide tiles)
     - 4 min 23 s, 11 s, 7 s and 4 s
     - 37.8 GB
     - 16, 6, 5 and 5
     - R7b: 19 min 00 s and 21 s, 8 and 8
   * - ninth (stubborn tiles)
     - 3 min 29 s
     - 37.8 GB
     - 0
     - R7b: 5 min 27 s, 0

**Detailed routing converged with no violation** in 3 h 32 min 57 s at 15
threads (47 h 57 min of CPU; the routing stage 3 h 37 min 51 s with its
reads and writes), against R7b's 4 h 52 min 17 s at 12 threads with trials
beside its first two passes. The process peaked at 46.4 GB. Wire 1,112,733 um,
1,313,823 vias (R7b: 1,082,233 um, 1,318,158 vias). The routed database
(``5_2_route.odb``) was written at 23:03:43 UTC, 5 h 30 min after the run's
start.

After the first pass, M2 end-of-line keep-outs fell from R7b's 12,042 to
4,608 and M2 end-of-line spacing from 1,269 to 479; the other classes stayed
near R7b's (M2 rechecks 4,993 against 5,264, M3 rechecks 3,791 against
3,996, shorts and spacing alike). After the second pass: 2,651, of them 333
M2 and 217 M4 end-of-line keep-outs, 405 M2 and 226 M3 rechecks, 377 M3
spacing.

The router's peak, 45.4 GB in the second pass at 15 threads, is 1.7 GB over
R7b's at 12 and 2.9 GB under the machine's 48.3 GB.

Run time
--------

The run reached a routed database after 5 h 30 min. By R6's and R7c's
times the ECO step takes about 40 min without routing, and sign-off, the
hand-off views and the own checks about 1 h more, so ``make signoff`` stays
over its 6 h limit even if the ECO step needs no router; with the router it
needs about 1 h 15 min more again. This is the third attempt at the limit,
and it is missed.

The rest of the run
-------------------

The stop at the end of the first session ended the steps after the router.
``make signoff FLOW_CORES=15`` was started again in R8's checkout and build
folder at 00:09 UTC the next day, with the checkout at commit 7709034, whose
flow files are those of commit 0d56465. It went on from the fill step: the
final report, the GDS, then the ECO step.

ECO step
~~~~~~~~

The step read the routed block's own extraction (``6_0_eco.log``):

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - before repair, func mode
     - setup -6.28 ps, hold -38.76 ps, 101 slew violators
   * - design rules (slew margin 5 %)
     - 26 nets repaired, 8 buffers, 7 cells resized (68 s)
   * - hold, func mode
     - 71 endpoints, 73 buffers, worst +2.12 ps (160 s)
   * - hold, shift mode
     - before: hold -81.28 ps on 104 endpoints, setup -2,251.82 ps; 77 buffers,
       and ``u_ring/core_data_high[8]$_SDFF_PP0_/SI`` left at -81.28 ps
       (RSZ-0064)
   * - setup, threshold-voltage swaps only
     - 1 cell swapped, -6.28 to +11.03 ps (182 s)
   * - placement
     - 165 cells new, resized or moved (at most 29.0 um), the wires of 169
       of the 327 nets they touch removed (FLW-0990, FLW-0993)

The setup figure of -2,251.82 ps in the shift view gave the cause of the one
hold miss left: that view kept the functional 1,176 ps maximum delays
between the two clocks, against which a scan input at the shift budget of
3,000 ps into a ring register reads about -2,250 ps, and the repair, which
keeps setup, does not add delay to such a path. The flow's tree stage
(``post_cts.tcl``) built its shift view the same way. Both now remove those
maximum delays with the hold exceptions (commit 6b5b6ff).

The router then ran alone in its own process, at 15 threads
(``6_0_eco_route.log``): pin access 2 min 36 s, and in its first pass 10 %
after 5 min 45 s at 21.6 GB and 20 % after 11 min 58 s at 38.2 GB. The
kernel ended it for want of memory at 49.0 GB resident. The block's own
router, from global routes, stood at 23.3 GB at 20 % of its first pass and
peaked at 41.3 GB at that pass's end: on a routed block the router's first
pass grows about 1.6 times as fast, and would need more than the machine
has.

Trials of the ECO router on a copy of the step's database, with nothing
changed in the flow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Threads
     - Result
   * - guides kept only on the 586 nets without wires (the other 105,720
       lose theirs)
     - 8, beside sign-off
     - 10 % of the first pass after 17 min 08 s at 17.1 GB; stopped
   * - ``MALLOC_ARENA_MAX=2``
     - 11
     - pin access unfinished after 14 min at about 4 cores' load (2 min 36 s
       before); stopped
   * - jemalloc (``LD_PRELOAD``)
     - 11
     - 10 % after 5 min 45 s at 18.9 GB (21.6 GB at 15 threads without it);
       stopped
   * - guides kept only on the nets without wires, alone
     - 14
     - 10 % after 6 min 02 s at 19.5 GB, 32.7 GB after about 12 min; stopped

jemalloc lowered the memory at 10 % of the pass by an eighth only, and the
limited glibc arenas stalled the router's threads, so the growth is the
router's own data rather than the allocator's. The ECO step's router cannot finish on this
machine, and R8 has no ECO result.

Later ECO runs
~~~~~~~~~~~~~~

With its router out of reach, the step was changed to keep every wire, and
run again on R8's routed database each time (``make signoff`` in R8's
checkout):

.. list-table::
   :header-rows: 1

   * - Commit
     - Step
     - Result
   * - 8cbd38c
     - repairs that add cells left out; setup by threshold-voltage swap
     - one swap (``u_core.u_memories/_3381_``, AND2x2 L to SL), setup
       +11.03 ps on the step's own extraction, no router; sign-off's LVS then
       found 6 wires missing from the GDS and 3 nets open, and the run was
       stopped
   * - ef07400
     - the final report's SPEF read instead of an extraction before the
       database is written
     - the written database still had no wires on the 3 nets of the swapped
       cell; stopped before sign-off
   * - dfe3930
     - no incremental global routing around the swap
     - the first swap ended the tool with signal 11 in the global router's
       dirty-net callback (``grt::GlobalRouter::addDirtyNet`` from
       ``dbInst::swapMaster``)
   * - 969e8f4
     - no repair unless ``ECO_ADD_CELLS=1``: the violators are reported and
       the block refilled
     - no cell changed and every wire kept (0 nets with changed wires against
       the routed database); ``make signoff``'s own ``signoff run`` on the
       step's database in 43 min 48 s: ``SIGNOFF FAIL polar_decoder (not signed
       off): 24 passed; failed: record; open: drc, slack, clocks,
       electrical``, with LVS passing and the same figures as below; the
       hand-off views and own checks after it were ended by the session's
       stop
   * - 091a388
     - the same database; ``signoff run signoff/polar_decoder.toml -j 7
       --record`` in R8's checkout, to write R8's figures into
       ``runs/signoff.csv``
     - ``SIGNOFF OPEN polar_decoder (not signed off): 24 passed; open: drc,
       slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
       levels, faults, record`` in about 85 min beside trials (the record item
       reads "20 figures were written to runs/signoff.csv, not compared");
       every other figure as below

The first change had two faults, found by comparing the databases. The
extraction rewrote the wires of 20,379 nets in its own order (one shape more
each), seen also when the extraction alone ran on R8's routed database and
wrote it out, and the global router's incremental mode took the wires off
every net of the swapped cell. On R8's routed database a plain master swap
kept the wires and the same swap inside ``-start_incremental`` and
``-end_incremental`` removed them. The kit's LEF gives both threshold-voltage
variants of the cell the same pins. The setup miss of -6.3 ps therefore
stays, with the hold and slew misses, for the runs to repair before routing.

Sign-off on the routed block before the ECO step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` was run on the routed database before the ECO step
(``base/6_final.odb``, and its GDS written by the flow's GDS step in 29 s),
with a copy of ``signoff/polar_decoder.toml`` that names those two files,
at 15 threads, in 49 min 41 s. It is the whole verdict of every check:

``SIGNOFF FAIL r8_base (not signed off): 24 passed; failed: drc, slack,
clocks, electrical, record``

The ``record`` item failed only because the copy's name has no row in
``runs/signoff.csv``. In the verdict on the ECO step's database it failed
because ``runs/signoff.csv`` still holds R6's figures (cell area 15,664
against 14,863 um2, wire 1.1127e+06 against 9.9572e+05 um), since R8 was not
run with ``--record``; the other failures there are all on the pending list. The rest:

.. list-table::
   :header-rows: 1

   * - Check
     - R8 before the ECO step
   * - routing, LVS
     - pass (LVS 7 of 7 items)
   * - DRC
     - one ``V1.S.2`` marker (corner-to-corner spacing of two V1 vias with
       M2 end-caps) at (33.26, 64.97) um, on 100 of 500 windows: a V1 of the
       leaf clock net ``clknet_4_1__leaf_u_core.u_stages/g_choice[0].u_gate.clk``
       among three clock gates of ``u_core.u_stages``; R7b had one of the
       same rule at (89.48, 68.21) um
   * - setup
     - -6.3 ps at SS in func on 1 endpoint (``choice[121]`` to
       ``write_word_128[181]``)
   * - hold, func
     - -10.6 ps at SS (4 endpoints, ``scan_in[2]`` to a chain input),
       -20.0 ps at TT (12) and -38.8 ps at FF (50), worst from
       ``u_registers/table_write`` to the table macro's ``we_in``
   * - hold, shift
     - -96.7 ps at SS (46 endpoints), -66.0 ps at TT (50), -58.9 ps at FF
       (87), worst ``scan_in[0]`` to ``u_ring/core_data_high[8]`` (SI)
   * - clock slew
     - 169.65 ps at TT on 114 of 15,025 clock pins (limit 60 ps)
   * - signal slew
     - 101 pins at SS, 41 at TT, 22 at FF over 0.32 ns; worst 0.4456 ns
   * - other checks
     - lock, size, placement, structure, design, grid, bench (16 of 16),
       crossings, coverage, equiv, mutants, macros, parasitics, corners,
       gatesim (24 of 24), power (63.3 mW, 49.7 mW of it the macros' stated
       power, estimate), rtl, ir (1.31 %, estimate), exceptions,
       constrained, sdc and goals pass

The project's own checks on the same database (``make own-checks`` with
that database and sign-off's extraction): reset paths, scan shift (16 chains
of 938 to 939 flops), the four-state reset, utilization (54.94 % at the
floorplan, 56.92 % placed), SLVT share (4.6 %) and gated flops (98.8 %) pass.
The clock tree fails: core clock insertion 310.1 to 431.2 ps at SS (skew
121.2 ps), 257.8 to 356.7 ps at TT (98.8 ps) and 226.8 to 335.9 ps at FF
(109.0 ps), against 350 ps and 80 ps. Idle power fails at 17.7 % of full
load (estimate; standard cells 2.401 against 13.573 mW at TT); partial load
is 43.4 %.

What the readings show
~~~~~~~~~~~~~~~~~~~~~~

- The ring clock. The chain's last BUFx2 stood at the port and drove the
  ring tree's root 55 um away: 36 fF, 206 ps of slew, and 75 and 88 ps in it
  and the root, where the other stages take 16 to 25 ps. The ring's sinks
  came at 349 to 432 ps at SS (own clock check), not the 302 ps estimated
  after placement, and that
  sets the shift-mode hold misses. The loads now take a tree buffer beside
  them, with the chain before it (commit 6b5b6ff; trial T20 on R8's
  placement: 9 chain buffers, the latest ring sink at 311.4 ps on placement
  estimates; not routed yet).
- The clock leaves. The 114 slow clock pins lie on 13 leaf nets of
  ``u_core.u_controller``, ``u_core.u_memories``, ``u_output``,
  ``u_registers`` and ``u_ring``. The worst, below
  ``g_control[1].u_gate``, is a BUFx16f driving 11 loads over 32 x 28 um
  through 170 um of wire (64 um of M5, 45 um of M7, 30 um of M4, 26 um of
  M3) and 76 vias: 31 fF and 4.4 kohm. Its global route already reached M7
  (109 guide boxes from M1 to M7). Over the 1,588 clock nets that span more
  than 10 um, routed length is 1.41 times the half-perimeter at the median,
  1.85 times at the 90th percentile and up to 3.64 times; the worst lie in
  ``u_ring`` and ``u_registers`` near the ring ports and the table macro, and
  the ring chain's own output net took 170 um for 55.8 um. The same leaves
  hold the latest sinks, so they also set the insertion and skew misses.
  This is not fixed yet.
- Signal slew comes from weak drivers on long nets: a BUFx2 driving 13 pins
  over 32 x 26 um in ``u_ring`` (``place23052``), an INVx1 driving
  ``config_data[37]`` over 28 x 24 um, a scan flop driving 9 pins over
  28 x 9 um.
- Hold in func mode at FF is set by the path from
  ``u_registers/table_write`` to the table macro, which the flow repaired to
  its 8 ps margin on global-route estimates.

Trial T21: clock layers at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing of R8's tree database (``4_cts.odb``) with the flow's layer
adjustments, then clock slew and arrival at TT on global-route parasitics
(4 or 3 threads each, beside R8's steps):

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Global routing
     - Clock pins over 60 ps
     - Worst clock slew
     - Register clock arrival
   * - M4 to M7, as in R8
     - no overflow after 8 extra iterations, 1,341,461 um
     - 76
     - 85.6 ps
     - 234.9 to 319.3 ps
   * - M3 to M7
     - no overflow, 1,347,354 um
     - 71
     - 145.6 ps
     - 242.5 to 347.2 ps
   * - M5 to M7
     - overflow through 30 extra iterations and into a second round; stopped
     -
     -
     -
   * - the tree's non-default rule on all 1,728 clock nets without one
     - overflow, and the router began to drop the rules (GRT-0273); stopped
     -
     -
     -

On global-route parasitics the slow clock pins already show, at half their
extracted slew (85.6 against 169.65 ps). Neither the clock layer range nor a
wider rule is the remedy: the clock nets detour where M4 to M7 are full, so
the next attempt is on the placement side (the density near the ring ports
and the table macro) or the order in which nets are routed.

Run time
~~~~~~~~

The run reached its routed database after 5 h 30 min; the fill, the final
report and the GDS took about 15 min more, and the ECO step 29 min before
its router was ended. Sign-off took 50 min and the own checks about 30 min.
A whole ``make signoff`` of this block therefore takes more than 7 h here,
with no ECO routing at all: the 6 h limit is missed after its third attempt.
