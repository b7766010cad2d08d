R6: whole sign-off run with the two-level clock tree
====================================================

Run R6 took branch ``next`` (the unit clock gates of branch ``unit-gates``
merged with main, the own trunk and balancing of run E6) from a fresh clone
and an empty build folder through ``make signoff FLOW_CORES=12
SIGNOFF_ARGS=--record``. It started at commit 64f9006. The clone was moved
forward three times while the run was under way, each time before the stage
that reads the changed files:

* to 3b47cad (delay-buffer guess of 27 ps, trial T8) during global placement,
  before the tree step,
* to df6443f (taps taken out after the tree, six balancing passes, trial T9)
  after a first tree step and most of a global route (R6a below), which were
  deleted so that the run restarted at the tree step,
* to 57d6016 (port nets renamed before the final database) during detailed
  routing, before the final report.

The three commits change only the balancing script and one setting of the
final report, which synthesis, floorplan and placement do not read, so the
run is the build of commit 57d6016. Its RTL differs from the frozen RTL
(5519c1c) by the unit gates, whose reason is R5's idle power (24.7 % of full
load against 15 %, ``scripts/power_ratio.py`` on R5's final netlist).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 4 min
     - 0.5 GB
     - 100,521 cells, 15,032 registers
   * - global placement
     - 20 min
     - 1.6 GB
     - 53.82 % at the floorplan
   * - tree step and repair
     - 15 min
     - 2.4 GB
     - 531 delay buffers in five passes (target 349.3 ps), 5 at the ring
       clock's root, 26 chain-port buffers, 2,461 functional and 17 shift
       hold buffers; setup +19.6 ps and hold +4.07 ps (flow estimate)
   * - global routing and repair
     - 27 min
     - 4.6 GB
     - no overflow, 1,211,077 um, 94 hold buffers, 0 antenna violations
   * - detailed routing, one pass
     - 86 min
     - 40.9 GB
     - 44,057 violations
   * - fill, final report and GDS
     - 10 min
     - 4.4 GB
     - 995,722 um of routed wire

The first tree step of this run (R6a, commit 3b47cad, taps kept) added 713
delay buffers to a target of 364.5 ps and reached global routing with no
overflow (1,215,747 um), which answers R4's overflow of 39 with the unit
gates. It was stopped there for the taps' change.

The router's one pass left the same mix of violations as R5's::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    717      0    818      0    136      0     48      0
   EOL                  0   1878      0    292      0    432      0     80      0     17      0      1
   Metal Spacing      596    723      0   1841      0   1274      0    593      0     84      0      2
   Recheck             29   5850      0   4080      0   1608      0    534      0     98      0     13
   Short                0   1696     75    573     29   1131    112    676     20    202     13     28
   eolKeepOut           0  14043      0   1044      0   2035      0    546      0     87      0      3

Clock tree after the tree step
------------------------------

``scripts/clock_tree.sh`` on the tree step's database (placement estimates):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - core_clk
     - 308.2 to 352.4
     - 44.2
     - 214.2 to 253.2
     - 39.0
   * - ring_clk
     - 198.9 to 219.9
     - 21.0
     - 124.2 to 138.8
     - 14.6

Power ratios at global routing
------------------------------

``scripts/power_ratio.py`` on the global-route netlist with placement
estimates (the port nets renamed first, as the final report now does; the
netlist as written failed Verilator on ten chain inputs):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells (mW)
     - Share of full load
   * - full load
     - 12.598
     -
   * - partial load
     - 5.357
     - 42.5 % (limit 45 %)
   * - idle
     - 2.071
     - 16.4 % (limit 15 %)

R5 read 24.7 % and 47.9 % on its final netlist. At idle the clock cells take
1.632 mW of the 2.071. Per group (``report_power -instances``, idle): the 536
core delay buffers 0.368 mW, of which 156 toggle at idle, being ahead of the
unit gates or on the root branches; the trunk's two buffers 0.059 mW; the 287
clock gates 0.071 mW. The delay ahead of a unit gate could go behind it,
where it stops at idle; that was not tried.

Verdict
-------

The ``signoff run`` took 47 min at ``-j 12`` and read::

   SIGNOFF OPEN polar_decoder (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every open check failed only on items that its pending row names. Against R5:

.. list-table::
   :header-rows: 1

   * - Item
     - R5
     - R6
   * - setup at SS, func
     - -35.2 ps, 134 endpoints
     - +4.1 ps (met)
   * - hold, func
     - -0.3 ps at FF
     - -4.6 ps at SS, 2 endpoints, scan_in[1] to a chain input
   * - hold, shift
     - -119.5 ps at SS, 76 endpoints
     - -77.6 ps at SS, -87.5 ps at FF, 76 endpoints
   * - signal slew over 0.32 ns
     - 36 pins at SS, 39 at FF
     - 0 at SS, 5 at TT, 39 at FF
   * - clock slew over 60 ps at TT
     - 91.8 ps, 11 pins
     - 89.3 ps, 15 pins of one leaf of ``u_core.u_memories/write_word_128``
   * - chain ports without a buffer
     - 9
     - 0 (passes)
   * - clock latency, skew, port skew (sign-off)
     - 291 ps, 82.3 ps, 30 ps
     - 306.5 ps, 53.7 ps, 13.4 ps
   * - router violations
     - 29,954
     - 29,596
   * - DRC markers, LVS shorts
     - 1,327, 1,543
     - 1,426, 1,578
   * - power at full load (estimate)
     - 61.74 mW
     - 62.95 mW
   * - static IR drop (estimate)
     - 1.31 %
     - 1.31 %
   * - placed cells
     - 106,160
     - 101,420

The shift-mode hold misses stayed because the flow's shift-mode repair held
the scan enable at 1, as the shift SDC does. OpenSTA then passes no clock edge
through a clock gate, so the ring registers behind the ring node's gates were
untimed in the flow, which saw two misses, while sign-off times them. A probe
on R6's tree-step database with the shift SDC found no path to
``u_registers/saved_data_low[12]`` D with the enable held, and -73.05 ps (TNS
-4.8 ns) with it free. Commit a688a84 leaves the enable free for that repair;
no run has used it yet.

Own checks
----------

On the final netlist, with sign-off's extracted parasitics where they apply:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset paths
     - pass
   * - scan shift
     - pass: 16 of 16 chains, 938 to 939 flops
   * - four-state reset
     - pass
   * - utilization
     - pass: 53.82 % at the floorplan, 55.16 % placed
   * - insertion and skew, SS
     - fail: 308.9 to 367.9 ps, skew 59.0 ps; latest sinks on the
       ``write_word_128`` leaf that breaks the clock slew limit
   * - insertion and skew, FF
     - pass: 211.7 to 259.0 ps, skew 47.3 ps
   * - insertion and skew, TT
     - pass: 247.2 to 294.6 ps, skew 47.5 ps (read after the run with the
       typical corner that commit 6c0a38e adds to ``scripts/clock_tree.sh``,
       on R6's final database and TT parasitics)
   * - SLVT share
     - pass: 3,782 of 101,420 cells, 3.7 %
   * - gated-flop share
     - pass: 14,843 of 15,024 flops, 98.8 %
   * - power ratios
     - idle fail, partial pass: standard cells 13.229 mW at full load,
       5.635 mW at partial load (42.6 %, limit 45 %) and 2.188 mW at idle
       (16.5 %, limit 15 %), at TT with extracted parasitics (estimates)

The own summary read ``OWN CHECKS FAIL: clock-tree, power-ratio``. The whole
target ended at 21:05, 3 h 27 min after the restart at the tree step.

What R6 decided
---------------

* The two-level tree with the own trunk routes (no overflow), meets skew at
  both corners and insertion at FF, and misses SS insertion by 17.9 ps on
  one leaf whose clock slew also fails; that leaf is the first ECO target.
* The unit gates cut idle power from 24.7 % to 16.5 % and partial load from
  47.9 % to 42.6 %; the delay buffers ahead of the unit gates are the next
  cut.
* The repair margins closed setup and the SS slew limit on extracted
  parasitics.
* Shift-mode hold needs the repair with the scan enable free (commit
  a688a84).
* Detailed routing is unchanged: one pass leaves about 30,000 violations.

Not run: detailed routing past its first pass, an ECO stage on the routed
database, the flow with commit a688a84, and a second ``signoff run`` on this
database.

A second ``signoff run`` on R6's database with the pending list of commit
7484077 (``--only lock,design,routing,drc,lvs,slack,clocks,electrical,goals``)
read routing, DRC, LVS, slack, clocks and electrical OPEN, each failing only
on items that its new row names. Its goals check stopped with an error,
because the selection left out the bench, whose candidate cycles it reads;
that is a fault of the selection, not of the design.
