R1: first full pass to GDS
==========================

Run R1 took the RTL of commit 5519c1c from an empty build folder through
synthesis, floorplan, placement and the clock tree at eight threads (flow
settings of that commit), then global routing at eight threads and detailed
routing and the final stage at twelve, with the clock-layer setting of commit
f22ea7e. Only that setting changed between the two parts, and it acts from
global routing on.

Clock tree
----------

The tree of trial T3 (run E3) was built on the new placement. The macro hook
gave each of the nine macro clock pins its own buffer::

   [INFO FLW-0945] Macro clock pin u_channel/u_chan_hi/u_macro/clk: own buffer clkbuf_macro_0 fed from the input net clknet_2_0_0_core_clk_regs of leaf buffer clkbuf_4_0_0_core_clk_regs, 73.5 um away.
   [INFO RSZ-0046] Found 9307 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 15242 hold buffers.
   worst slack max -2.92
   worst slack min -26.29

The project's clock-tree script read the tree with placement estimates
(the late arrival, with the 5 % derate):

.. list-table:: Core clock after the tree, placement estimates
   :header-rows: 1

   * - Corner
     - Insertion, min to max (ps)
     - Skew (ps)
     - Latest sinks
   * - SS
     - 289.7 to 382.0
     - 92.2
     - macro clock pins, 351 to 382 ps
   * - FF
     - 184.9 to 254.1
     - 69.2
     -

The macros still arrive last: their own buffers hang on branches 23 to 92 um
away, and that wire adds 25 to 35 ps over the register median. The hold
misses left after the tree were scan paths between registers on different
branches (``crc_expect[0]`` SI, -26 ps, with 68 ps between the two clocks at
FF) and write-data pins of ``u_table``.

Global routing
--------------

The first global route set clock nets to M5 and up. It overflowed at every
leaf cluster, with the leaf nets as the only sources::

   violation type: Horizontal congestion
       srcs: net:clknet_0_u_core.u_stages\/g_stage\[5\].g_chunk\[1\].g_pair\[0\].pair_clk
       comment: capacity:13 usage:200 overflow:187

We stopped it after 21 of 30 overflow iterations and set clock nets to M4
and up (the platform's own range), again in a hook before global routing.
The second global route had no overflow::

   Total          5551468       1749037           31.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1228638 um

Repair on global-route parasitics then took setup from -23.6 ps to +0.1 ps
(296 resized cells, 8 buffers) and left every hold endpoint at 8 ps or more,
the flow's margin, with 771 more hold buffers. Antenna check: 0 net and 0 pin
violations.

Detailed routing
----------------

Detailed routing at twelve threads took 70 minutes for its first pass and
peaked at 39.8 GB, and the pass ended far from clean::

   [INFO DRT-0199]   Number of violations = 65537.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4
   Short                0      2   6218    262   1840     52   1210     75
   eolKeepOut           0      0  21141      0   3388      0   2563      0
   Metal Spacing      536      0   1693      0   3716      0   1255      0

The second pass ran at about 7.7 minutes per tenth, so the route would not
have ended within the time set for this run, and we stopped it 10 % into that pass. No
final database, GDS or sign-off run came of R1.

Diagnosis. Two thirds of the markers sit on M2 and most of the rest on M3,
the pin and first routing layers. The global route had used the platform's
adjustment of 0.25 on every layer (resource reductions of 28 % on M2 and 26 %
on M3, blockages included) and reached 31.5 % of the derated capacity, so it
saw room on M2 and M3 next to the pins that the detailed router could not
use.

Fix for the next run. The hook before global routing raises the adjustment
to 0.60 on M2 and 0.45 on M3, keeps 0.25 on M4 and lowers M5 to M7 to 0.15,
and a hook after it connects the supplies of the buffers that repair adds
there (1,572 pins were left open, which the floorplan check found on R1's
global-route database). A trial global route with these settings on R1's
tree database is in the next section.

Own checks on the global-route database
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 2,544 of 114,776 cells, 2.2 %
   * - Gated-flop share
     - 14,843 of 15,018 flops, 98.8 %
   * - Insertion and skew, SS
     - 289.7 to 382.0 ps, skew 92.2 ps (fail)
   * - Insertion and skew, FF
     - 184.9 to 254.1 ps, skew 69.2 ps
   * - Floorplan check
     - 54.6 % at the floorplan, 57.5 % placed; 1,572 supply pins open (fail)
   * - Scan shift at 100 MHz
     - 16 of 16 chains pass, 938 to 939 flops, through tree and hold buffers
   * - Idle power / full load
     - 24.8 % (fail, limit 15 %)
   * - Partial-load power / full load
     - 48.1 % (fail, limit 45 %)

These read placement estimates; no parasitics were extracted. Standard-cell
power at TT was 11.40 mW at full load, 5.48 mW at partial load and 2.83 mW at
idle, with activity on 99.3 % of 424,370 pins (macros, 21.6 mW, subtracted;
estimates). On the placed netlist without a tree the ratios had read 7.5 %
and 36.0 %. The cells added since placement cost about 2.2 mW at idle,
and most of them are the clock tree, which runs at idle above the group
gates. That is the power the architecture's unit gates were meant to save,
so building them is the first fix for both ratios. The power of each part of
the tree was not read separately.

Global-route trial
------------------

The same tree database (``4_1_cts.odb``) was routed globally in a separate
session with the new adjustments, as a trial for the next run:

.. list-table:: Global-route demand by layer
   :header-rows: 1

   * - Layer
     - R1 (0.25 everywhere)
     - Trial
   * - M2
     - 422,742 (47.6 %)
     - 236,850 (54.2 %)
   * - M3
     - 524,057 (42.7 %)
     - 402,232 (48.1 %)
   * - M4
     - 348,547 (36.9 %)
     - 434,511 (46.0 %)
   * - M5 to M7
     - 453,691
     - 694,277
   * - Overflow
     - 0
     - 0
   * - Wire length (um)
     - 1,228,638
     - 1,245,226

M2 demand falls by 44 % and M3 by 23 %, for 1.3 % more wire, with no
overflow. Whether detailed routing then converges is for the next run; the
trial session did no repair and no detailed routing.
