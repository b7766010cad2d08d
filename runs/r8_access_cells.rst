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

State at the end of the session
-------------------------------

The steps after the router (fill, the flow's final report, the GDS, then the
ECO step) were running when the session's landing time came, and the stop
ended them. The routed database
and the steps before it are kept in R8's build folder, so that
``make signoff FLOW_CORES=15`` in R8's checkout goes on from the report
step. R8 has no ECO step, verdict, hand-off or own checks yet.
