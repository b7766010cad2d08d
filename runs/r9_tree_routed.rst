R9: the tree and global-route fixes through the router
=======================================================

R9 is ``make signoff FLOW_CORES=15`` from a clean clone of commit dcafd16
and an empty build folder, started at 12:44 UTC. It is the first whole run
of the ring-chain and shift-view fixes (commit 6b5b6ff), the tree stage's
leaf split, trunk rule, ICGx4 group gates and held clock cells (commit
41da766) and the global-route stage's repeated repair (commit 5f35dc2). Its
checkout was not changed while it ran.

Beside it ran a bench and mutation run of the unit-gate change of commit
7bc88b6 (two cores, niced), and a floorplan, placement and tree trial of
that change (four threads, niced). The trial was ended by hand at 15:40 in
its tree stage, when the router stood at 44.0 GB, and its tree stage was run
again from its placement at 17:40, once the router's fourth pass had brought
it down to 38.4 GB.

Stages before the router
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - R8 (15 threads)
   * - synthesis
     - 5 min 36 s
     - 5 min 25 s
   * - floorplan
     - 1 min 40 s
     - 1 min 50 s
   * - placement
     - 23 min 23 s (global placement 18 min 49 s)
     - 29 min 10 s (23 min 15 s)
   * - tree
     - 19 min 37 s
     - 34 min 36 s
   * - global routing
     - 40 min 27 s
     - 41 min 06 s
   * - to the router's start
     - 1 h 31 min
     - 1 h 58 min

R9's placed database is byte for byte R8's (``3_place.odb``, same MD5 sum),
since no input of synthesis or placement changed. The tree and global-route
stages therefore give exactly the figures of trial T25 of run E12, which ran
the same files on a copy of R8's placement.

Tree (placement estimates, SS): 1,334 leaves read and 139 split (80 by span,
59 by a macro) with 174 buffers, 24 leaf buffers moved to their sinks. The
latest branch, below ``u_core.u_stages/g_stage[6].g_chunk[2].g_pair[3]``,
set a balancing target of 319.2 ps (R8: 355.5 ps); 289 delay buffers in
five passes, legalized at most 3.9 um from their points. The ring clock's
latest sink came at 272.8 ps with 6 delay buffers behind its tree buffer at
(163.8, 181.6) um. 2,478 clock cells were held in place. Hold repair added
2,047 buffers in func mode and 464 in shift mode, and left hold +8.0 ps,
setup +14.7 ps.

Global routing: no overflow, 1,354,320 um. Repair: 131 slew violations and
one capacitance violation (224 buffers in 116 nets, 41 resized cells), then
setup from 7,134 endpoints (74 buffers, 1,677 resized cells, 1,503 of them
threshold-voltage swaps) and 263 hold buffers. The stage's hook read its
database again and found nothing left to repair::

  [INFO FLW-0990] Global-route database as the stage left it: setup 16.3 ps, hold 7.9 ps, 0 slew and 0 capacitance violations.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
     - R8
   * - pin access
     - 2 min 15 s
     -
     - 2 min 42 s
   * - first
     - 49 min 25 s, peak 41.1 GB
     - 30,827
     - 56 min 24 s, 41.3 GB, 28,829
   * - second
     - 1 h 34 min 31 s, peak 46.0 GB
     - 2,800
     - 75 min 52 s, 45.4 GB, 2,651
   * - third
     - 49 min 55 s
     - 1,612
     - 48 min 47 s, 1,406
   * - fourth
     - 29 min 26 s, 38.4 GB
     - 59
     - 23 min 29 s, 37.8 GB, 27
   * - fifth (guide tiles)
     - 18 min 05 s
     - 16
     - 4 min 23 s, 16

The fifth pass used about 1.6 cores on average (28 min 15 s of CPU in
18 min 05 s), against R8's 4 min 23 s for the same pass, and the sixth was
at 50 % after about five minutes (R8: 11 s). The session's time ran out in
the sixth pass, before the router wrote its database, so R9 has no routed
database yet. Its build folder keeps every stage up to global routing
(``5_1_grt.odb``), from which ``make signoff`` in the same checkout resumes
with the router.

Tree trial of the unit-gate change
----------------------------------

Trial T28 took commit 7bc88b6's files (the six new unit gates) through
synthesis, floorplan, placement and the tree stage in a scratch clone at four
threads, beside R9's router. Synthesis, the parameter, four-state reset and
reset-path checks, ``make early`` and the floorplan check passed. The trunk
took the twelve unit gates::

  [INFO FLW-0962] Core clock trunk: 12 unit gates at the hub, 8 group gates and 153 registers on the taps.
  [INFO FLW-0970] Clock balance: the latest branch, u_core.u_stages/g_stage1\[0\].u_gate.u_icg, sets the target.
  [INFO FLW-0971] Clock balance pass 0: target 364.5 ps, 145 delay buffers added.

The balancing target rose from R9's 319.2 ps to 364.5 ps, over the 350 ps
insertion target, and the latest branch moved from a pair gate of stage 6 to
``g_stage1[0]`` of the stage registers. That gate's 56 registers spread over
84 x 35 um in both runs, and the unit gates' own trees have the same depth and
about the same wire as in R9. The gate tap's tree now reaches 8 gates (R9:
69). The register clock arrivals after the tree stage, on placement estimates
at SS (``report`` of arrival at every register clock pin, one thread), show
that the whole distribution moved, not one branch:

.. list-table::
   :header-rows: 1

   * - Tree stage database
     - Earliest
     - Latest
     - Bulk (10 ps bins over 1,000 pins)
   * - R9
     - 244.0 ps
     - 322.8 ps
     - 290 to 320 ps
   * - T28
     - 298.4 ps
     - 372.4 ps
     - 340 to 360 ps

The added delay therefore lies ahead of the branches, at the trunk, the hub
or the unit gates beside it, whose number doubled. The walk along the latest
path stopped on a name that the database lookup did not find, so no stage of
that path was read. The change stays on main, and the next whole run must not
start before the cause of the later tree is found and fixed.
