R5: first whole sign-off run
============================

Run R5 took commit be7ff21 (frozen RTL 5519c1c, scan chains stitched again
after the tree, detailed routing capped at one pass) from a fresh clone and an
empty build folder through ``make signoff FLOW_CORES=12
SIGNOFF_ARGS=--record``. The whole target took 3 h 12 min: the flow to GDS
2 h 22 min, the ``signoff run`` 43 min and the own checks the rest. It is the
first run with a routed database, a GDS and a verdict.

Flow
----

Up to global routing the run repeated R3 exactly, which was built from R2's
placement with the same scripts at eight threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 4 min
     - 0.5 GB
     - 101,442 cells
   * - global placement
     - 22 min
     - 1.6 GB
     - 54.0 % at the floorplan
   * - clock tree and repair
     - 8 min
     - 2.3 GB
     - 1,808 hold endpoints, 5,980 hold buffers, setup +0.01 ps, hold +7.13 ps
   * - global routing and repair
     - 22 min
     - 4.3 GB
     - no overflow, 1,253,148 um, 50 hold buffers, 0 antenna violations
   * - detailed routing, one pass
     - 69 min
     - 39.6 GB
     - 44,999 violations
   * - final report and GDS
     - 10 min
     - 4.2 GB
     - 106,160 cells, 1,031,630 um of wire

The router's one pass left these violations, spread over the whole core
rather than in a few hot spots (counts on a 20 um grid rarely exceed 1,000)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    722      0    825      0    171      0     45      0
   EOL                  0   1895      0    279      0    463      0    105      0     16      0      3
   Metal Spacing      538    663      0   1930      0   1443      0    686      0     96      0      6
   Recheck             29   6096      0   4337      0   1566      0    457      0     86      0     10
   Short                0   1719     46    615     36   1210     91    763     26    248      7     32
   eolKeepOut           0  13698      0   1017      0   2219      0    682      0    114      0      9

Verdict
-------

::

   SIGNOFF FAIL polar_decoder (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure,
   crossings, placement, macros, grid, antenna, power, ir, corners, parasitics, record; open: routing,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Each of the 14 failed checks failed on one item only: its row in
``signoff/pending`` (written before a routed database existed) had nothing
left to fail. Every other item of those checks passed, among them
equivalence, gate-level simulation, crossings, IR drop (1.31 %), power and the
grid. The pending list now holds only what is still missed. A second
``signoff run`` (eight jobs, 52 min) on the same database with the pending
list of commit d120658 and the recorded figures read::

   SIGNOFF OPEN polar_decoder (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 22 recorded figures and passed. The misses, all
in the open checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause, as far as read
   * - routing
     - 29,954 router violations, 13,599 of them M2 end-of-line keep-outs
     - detailed routing stopped after one pass
   * - drc
     - 1,327 markers in 15 rules (100 of 500 windows), mostly M4 spacing and bends
     - the router's violations; the first three V6 markers lie over 0.5 um from any grid via
   * - lvs
     - 1,543 traced shorts
     - the router's shorts
   * - slack
     - setup -35.2 ps at SS (134 endpoints, -1.011 ns), hold -0.3 ps at FF (func);
       hold -119.5 ps at SS in shift mode (76 endpoints)
     - extracted wires against global-route estimates; in shift mode the ring-to-core
       data paths are timed as one clock, ring_clk arrives 165 to 195 ps before
       core_clk, and the flow repairs with the func SDC only
   * - clocks
     - clock slew 91.8 ps at TT on 11 pins (limit 60), the core reset synchronizers
     - an ungated branch with long wire
   * - electrical
     - 36 pins over 0.32 ns at SS (worst 0.369 ns), 39 at FF; 9 scan ports without a buffer
     - slew repaired on estimates only; the scan ports are added after the flow's port buffering

Sign-off's own figures: power 61.74 mW at full load, of which 49.70 mW is the
macros' stated power (estimate), clock latency 291 ps at SS, clock skew
82.3 ps, port skew 30 ps, utilization 55.9 %.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset paths
     - pass
   * - scan shift, final netlist
     - pass, 16 of 16 chains at 100 MHz
   * - four-state reset
     - pass
   * - utilization and floorplan
     - pass, 54.02 % at the floorplan, 55.53 % placed
   * - insertion and skew, extracted
     - fail: SS 274.3 to 361.8 ps, skew 87.5 ps; FF 173.4 to 243.9 ps, skew 70.5 ps
   * - SLVT share
     - pass, 2,434 of 106,160 cells, 2.3 %
   * - gated flops
     - pass, 14,843 of 15,018, 98.8 %
   * - idle and partial-load power
     - fail: idle 24.7 %, partial load 47.9 % of full load (standard cells 2.964, 5.759 and 12.018 mW at TT, estimates)

In the run itself the insertion and power checks failed without measuring,
because the Makefile named the parasitics ``slow.spef``, ``fast.spef`` and
``typical.spef`` where sign-off writes ``SS.spef``, ``FF.spef`` and
``TT.spef``. The names were corrected in the next commit and the own checks
were run again on R5's build; the table shows that second run.

Next
----

- Detailed routing to convergence, or few enough violations for ECO passes.
- A scripted ECO stage on the routed database for the setup, slew and hold misses.
- Shift-mode hold on the ring-to-core paths, and buffers on the scan ports.
- The slew on the reset synchronizers' branch.
