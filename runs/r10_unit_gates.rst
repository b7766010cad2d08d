R10: twelve unit gates, two hubs and the shift-mode repair at global routing
===========================================================================

R10 is ``make signoff FLOW_CORES=15 SIGNOFF_ARGS=--record`` from a clean
clone of commit bd72fd9 and an empty build folder, started at 20:49 UTC on
26 December. It is the first whole run of the six further unit gates of
commit 7bc88b6 and of bd72fd9's tree and global-route changes: the tap roots
at their places beside the hub, two hub buffers for the twelve unit gates,
and the global-route stage's shift-mode hold repair. Its checkout was not
changed while it ran.

Beside it ran, niced, the end of trial T30's tree stage (four threads), R9's
hand-off views and own checks, R9's power summary, and a ``signoff run
--only drc,clocks,electrical,slack`` on R9's database (eight threads), all
before R10's router started.

Stages before the router
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - R9
   * - synthesis
     - 5 min 06 s
     - 5 min 36 s
   * - floorplan
     - 1 min 51 s
     - 1 min 40 s
   * - placement
     - 35 min 17 s (global placement 28 min 44 s)
     - 23 min 23 s (18 min 49 s)
   * - tree
     - 49 min 56 s (setup and hold repair 38 min)
     - 19 min 37 s (9 min)
   * - global routing
     - 1 h 07 min (global route 17 min, repair 27 min, the stage's hook
       15 min)
     - 40 min 27 s
   * - to the router's start
     - 2 h 40 min (23:29 UTC)
     - 1 h 31 min

Global placement shared the cores with T30's tree stage and R9's own checks,
which accounts for part of its 10 extra minutes. R10's placed database is
byte for byte that of trials T28 to T30 (same MD5 sum), which placed the
same files at four threads, and its tree stage gave T30's figures.

Tree (placement estimates, SS): 12 unit gates at the two hubs (6 north, 6
south), 8 group gates and 153 registers on the taps; 1,340 leaves read and
150 split with 190 buffers. The latest branch, below
``u_core.u_stages/g_stage1[0]``, set a balancing target of 329.5 ps (R9:
319.2 ps); 278 delay buffers in four passes. The ring clock's latest sink
came at 286.2 ps with 8 delay buffers, and its chain stands at (177.5,
182.5) um, east of the table macro beside the port. Before the repair the
tree stage found 6,860 setup endpoints under its 25 ps margin, and the
repair took 2,278 s against R9's 521 s. Hold repair added 2,757 buffers in
func mode and 392 in shift mode (shift hold before it -43.8 ps), and left
setup +13.2 ps, hold +7.7 ps.

Global routing: no overflow after extra iterations, 1,357,022 um (R9:
1,354,320 um). Repair: 129 slew violations (230 buffers in 119 nets, 50
resized cells), setup from 3,986 endpoints (975 resized cells, 884 of them
threshold-voltage swaps) and 494 hold buffers. The stage's hook then read its
database again and, for the first time, the shift view::

  [INFO FLW-0990] Global-route database as the stage left it: setup 12.0 ps, hold 7.9 ps, 21 slew and 0 capacitance violations.
  [INFO FLW-0990] Global-route database after pass 1: setup 12.0 ps, hold 7.9 ps, 62 slew and 0 capacitance violations.
  [INFO FLW-0990] Global-route database after pass 2: setup 12.0 ps, hold 7.9 ps, 0 slew and 0 capacitance violations.
  [INFO FLW-0985] Global-route database, shift mode before hold repair: hold 0.9 ps.
  [INFO FLW-0985] Global-route database, shift mode after hold repair: hold 8.1 ps.
  [INFO FLW-0990] Global-route database after the shift-mode hold repair: setup 12.0 ps, hold 8.1 ps, 0 slew and 0 capacitance violations.

Two hold buffers took shift-mode hold from +0.9 to +8.1 ps on the global
routes. Whether that covers the extraction, where R9's one shift-mode
endpoint read -27.0 ps, only the routed block can tell.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
     - R9
   * - pin access
     - 2 min 26 s
     -
     - 2 min 15 s
   * - first
     - 49 min 25 s, peak 39.9 GB
     - 31,336
     - 49 min 25 s, 41.1 GB, 30,827

The first pass's violations by type: 11,983 recheck, 7,609 end-of-line
keep-outs (4,539 on M2), 4,630 metal spacing, 3,684 shorts, 2,259 cut-spacing
table, 1,168 end-of-line. The session ended in the second pass, at about
00:30 UTC, which ends the router, so R10 has no routed database.
Its build folder keeps every stage up to global routing (``5_1_grt.odb``),
from which ``make signoff FLOW_CORES=15 SIGNOFF_ARGS=--record`` in the same
checkout resumes with the router.
