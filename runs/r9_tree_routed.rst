R9: the tree and global-route fixes, routed to one sign-off miss
================================================================

R9 is ``make signoff FLOW_CORES=15`` from a clean clone of commit dcafd16
and an empty build folder, started at 12:44 UTC on 26 December and resumed
after the router in the next session. It is the first whole run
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

   * - sixth (guide tiles)
     - 11 min 29 s
     - 16
     - 11 s, 16
   * - seventh (stubborn tiles)
     - 3 min 25 s
     - 0
     -

The router converged with no violation in 4 h 16 min (the stage 4 h 21 min,
R8: 3 h 33 min). Its own peak was 46,045.64 MB, and the stage's peak
resident memory was 47,150,736 KB, close to the machine's 48.3 GB. The
guide-tile passes used about 1.6 cores on average (the fifth: 28 min 15 s of
CPU in 18 min 05 s) where R8's took 4 min 23 s and 11 s. The routed database
came 5 h 53 min after the run's start (R8: 5 h 30 min).

The router wrote its database at 18:37 UTC, a minute before the session's
stop, which ended the run in the fill step. ``make signoff`` was started
again in the same checkout and build folder at 19:21 and, to write the
figures into ``runs/signoff.csv``, once more at 19:24 with
``SIGNOFF_ARGS=--record``; it went on from the fill step. Times of the steps
after the router, from those starts:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - fill, final report (with extraction) and GDS
     - 11 min 13 s for the report, under a minute for the rest
   * - ECO step (reporting only), its fill, extraction and GDS
     - 25 min
   * - ``signoff run`` (15 threads)
     - 35 min
   * - hand-off views and own checks
     - about 35 min

A whole run without the stop would therefore have taken about 7 h 40 min,
so the run-time target stays missed.

ECO step
--------

The step reads the final report's extraction and, with ``ECO_ADD_CELLS``
unset, reports and refills only (``6_0_eco.log``)::

  ECO before repair, func mode
  worst slack max 2.53
  worst slack min 0.45
  ECO slew violators 0, capacitance violators 0
  ECO shift mode before hold repair
  worst slack max 1133.64
  worst slack min -21.18
  ECO slew violators 0, capacitance violators 0
  [INFO FLW-0992] ECO: no cell new, resized or moved; the routing stays as it is.

Sign-off
--------

``make signoff``'s own ``signoff run`` (with ``--record``) on the ECO step's
database read::

  SIGNOFF FAIL polar_decoder (not signed off): 24 passed; failed: drc, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three failures are of one kind: each check passed all its items but one,
``pending/*``, which reads "nothing fails under the pending row ...: remove
the row". The rows for DRC, clock slew and electrical came from R8, and they
are taken out of ``signoff/pending`` with this record. The one open item is
slack, on one endpoint in shift mode. With the new pending file copied into
R9's checkout, ``signoff run signoff/polar_decoder.toml --only
drc,clocks,electrical,slack -j 8`` on the same database read::

  SIGNOFF PARTIAL polar_decoder (not signed off): 3 passed; open: slack; not run: lock, design, ...

with DRC 3 of 3, clocks 16 of 16 and electrical 13 of 13 items passed (about
38 min beside R10's tree stage). The whole verdict was not run again.

.. list-table::
   :header-rows: 1

   * - Check
     - R9 (extracted)
     - R8 (before its ECO step)
   * - setup, func
     - +2.5 ps at SS (``u_core.u_controller/sum_level[1]`` to a stage
       register), +193.7 ps at TT, +270.9 ps at FF
     - -6.3 ps at SS
   * - hold, func
     - +13.9 ps at SS, +10.0 ps at TT, +0.5 ps at FF
     - -10.6, -20.0, -38.8 ps
   * - setup, shift
     - +1,133.6 ps at SS
     - +1,128.7 ps
   * - hold, shift
     - -27.0 ps at SS, -20.6 ps at TT, -16.2 ps at FF, on one endpoint of
       31,866: ``scan_in[0]`` to the scan input of
       ``u_ring/core_data_high[8]``
     - -96.7 ps at SS (46 endpoints), -58.9 ps at FF (87)
   * - clock slew
     - 52.9 ps at TT, 0 of 15,025 pins over 60 ps
     - 169.65 ps, 114 pins over
   * - signal slew and capacitance
     - 0 pins over at any corner; worst 0.3056 ns at SS (a clock gate's
       scan enable pin in ``u_core.u_sums``), 18.58 of 23.04 fF
     - 101 pins over at SS, worst 0.4456 ns
   * - DRC
     - 0 markers judged on 100 of 500 windows (67,092 in the 17 rules
       that stock blocks also break)
     - one V1.S.2 marker
   * - routing, LVS
     - pass: 0 opens, shorts or router violations in 105,241 nets; LVS
       passes
     - pass
   * - sign-off's clock skew and port skew
     - 59.7 ps; port skew 20.0 ps at SS against 58.8 ps
     - 93.8 ps
   * - power and IR drop (estimates)
     - 62.67 mW, 49.71 mW of it the macros' stated power; 1.31 %
     - 63.30 mW; 1.31 %
   * - cells, area, wire
     - 100,920 at synthesis, 104,382 placed; 15,540.9 um2 of standard
       cells; 1,103,402 um of wire
     - 100,928, 105,289; 15,664.3 um2; 1,112,730 um

The shift-mode miss is a scan input timed at the core clock's mean arrival
(``at_mean_arrival core_clk``, 252.1 ps on the early path at SS) into a ring
register whose clock comes at 316.4 ps; the path is the port, one BUFx4 in
LVT and the wire (48.6 ps), against 75.6 ps needed. The tree stage repaired
shift-mode hold on placement estimates, where the ring tree's latest sink
was 272.8 ps, and no later stage timed shift mode: the global-route stage
repaired the functional view alone. On the routed block the ring tree's
latest sink came 57 ps later than its estimate (330.2 against 272.8 ps at
SS, by ``scripts/clock_tree.sh``), the core tree's 11 ps (333.6 against
322.8 ps). The ring tree's growth lies in its three top nets, which the
routers took round the table macro (``u_table_port.u_table``, 156.8 to
173.6 um by 150.0 to 192.0 um), at about three times their pins' half
perimeter (routed lengths read from the final database's wires):

.. list-table::
   :header-rows: 1

   * - Net
     - Half perimeter
     - Routed
     - Layers
     - Wire delay and slew at SS, estimate against extraction
   * - ``ring_clk`` (port to the chain)
     - 31.1 um
     - 107 um, tree rule
     - M5 86 um, M4 17 um
     - chain's first output 31.1 against 57.2 ps
   * - ``clkdelay_ring_drive_net`` (chain's tree buffer to the tree's root)
     - 46.5 um
     - 122 um, no rule
     - M7 53 um, M5 38 um, M4 16 um, M6 15 um
     - 2.1 against 8.6 ps; 17.4 against 35.8 ps
   * - ``clknet_0_ring_clk`` (the tree's root to its two branches)
     - 38.0 um
     - 119 um, tree rule
     - M5 89 um, M4 28 um
     - 4.9 against 20.7 ps; 20.6 against 65.3 ps

The port sits at (175.4, 193.0) um, east of the macro's top, and the tree's
root at (150.2, 171.2) um, west of it. The balancing chose the point for the
chain and its tree buffer at the centre of the root's loads, (163.8,
181.6) um, which lies over the macro: ``room_point`` skips every bin whose
straight line from that centre crosses a macro, which from a point over a
macro is every bin, and then keeps the centre, so the legalizer put the chain
at about (155, 182) um, west of the macro. Trial T30's tree stage put the
chain at (177.5, 182.5) um, east of it, on its own placement. The choice of
the point now leaves out the crossing test from a point over a macro: the
balancing's own procedures, loaded on R9's placed database and called with
R9's centre and the port, return (177.5, 187.5) um where they returned the
centre before; no tree stage has run the change. No
threshold-voltage swap takes the miss without the router: the buffer is
already in LVT, the slower of the two threshold voltages whose cells the
block's database holds. The regular-threshold cells have no LEF master there
(ORD-2056), and a what-if swap of the buffer to one ended the tool (signal
11, in ``dbInst::swapMaster``). Commit bd72fd9 makes
the global-route stage read the shift view and repair its hold on the
global routes; no run has used it yet.

Own checks
----------

On the same database, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - R9
     - R8
   * - core clock insertion and skew (``scripts/clock_tree.sh``)
     - SS 273.7 to 333.6 ps (skew 59.9 ps), TT 219.8 to 272.9 ps (53.1 ps),
       FF 191.9 to 242.2 ps (50.3 ps): pass at every corner
     - SS 310.1 to 431.2 ps (121.2 ps): fail
   * - ring clock
     - SS 297.2 to 330.2 ps (33.0 ps), TT 227.8 to 259.1 ps, FF 191.3 to
       221.6 ps
     -
   * - utilization
     - 54.94 % at the floorplan, 56.64 % placed: pass
     - 54.94 %, 56.92 %
   * - SLVT share
     - 5,305 of 104,382 cells, 5.1 %: pass
     - 4.6 %
   * - flops behind a clock gate
     - 14,843 of 15,024, 98.8 %: pass
     - 98.8 %
   * - scan shift, four-state reset, reset paths
     - pass
     - pass
   * - idle and partial-load power (estimates)
     - idle 17.8 % of full load (standard cells 2.307 against 12.938 mW
       at TT): fail; partial load 43.4 %: pass
     - 17.7 %, 43.4 %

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
or the unit gates beside it, whose number doubled.

A walk from the latest register back to the port (OpenSTA on the tree
stage's database, placement estimates at SS, one thread) read where it lay:

.. list-table::
   :header-rows: 1

   * - Point
     - R9
     - T28
     - T29
     - T30
   * - hub input (arrival, slew)
     - 55.5 ps, 70.4 ps
     - 75.6 ps, 131.1 ps
     - 54.8 ps, 68.2 ps
     - 58.5 ps, 79.2 ps
   * - hub output
     - 95.6 ps, 35.1 ps
     - 128.6 ps, 60.5 ps
     - 101.4 ps, 57.6 ps
     - 99.8 ps, 36.9 ps
   * - unit gate clock pin (``u_core.u_stages``)
     - 99.8 ps, 36.8 ps
     - 137.6 ps, 64.9 ps
     - 110.4 ps, 62.2 ps
     - 105.0 ps, 39.3 ps
   * - latest register
     - 322.8 ps
     - 372.4 ps
     - 341.5 ps
     - 335.0 ps
   * - balancing target
     - 319.2 ps
     - 364.5 ps
     - 336.4 ps
     - 329.5 ps

In T28 the port buffer's net reached, besides the hub, the gate tap's root
and the four delay buffers ahead of it at (83.6, 159.0) um, 60 um past the
hub: with only eight group gates left on the gate tap, all in the north-west,
the tree builder had moved the tap to their center, and the balancing put
the tap's root where the tap stood. T29 (commit bd72fd9's first change, the
same placement, four threads) puts the roots where ``clock_trunk.tcl`` placed
the taps, 6 um east and west of the hub, and brought the hub's input back to
R9's figures. The rest came from the hub driving twelve ICGx8DC clock pins
(71 fF) instead of six. T30 adds a second hub buffer one row below the first,
fed by the port buffer, each hub driving one row of six unit gates (commit
bd72fd9), and set the target at 329.5 ps, 10.3 ps over R9's. The port
buffer's net now has three loads beside the hub (79.2 ps of slew at the
hubs' inputs). Of the 12.2 ps between T30's and R9's latest registers,
5.2 ps come before the unit gate's clock pin and the rest below it. T30's tree stage took 58 min at
four threads beside R9's sign-off and left setup +13.2 ps and hold +7.7 ps on
placement estimates, with 2,757 hold buffers in func mode and 392 in shift
mode (R9: 2,047 and 464).
