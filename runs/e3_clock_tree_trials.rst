E3: clock tree trials on one placement
======================================

The first tree of the full pass (commit 7d562e4, macros disconnected before
the tree and joined to the nearest register leaf after it) started hold
repair at -221 ps and was stopped after 400 iterations:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 277 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 141 sinks.
   [INFO CTS-0036]  inserted 38 delay buffers
   [INFO RSZ-0046] Found 9675 endpoints with hold violations.
       400 |       0 |    1487 |   ...  | -220.914 | -151921.344 | u_core.u_sums/saved_load$_SDFF_PP0_/SI

We then built the tree alone on a copy of that placed database in three
trials, each followed by the macro hook and a latency dump at every core
register and macro clock pin (SS, placement parasitics, estimates).

Diagnosis. The tree builder puts the 277 clock gates on one tree and the 141
ungated register clusters on another, and balances the second with a chain of
eight BUFx8 delay buffers from the root. That part works: 98 % of the
registers land within 60 ps. The late outliers were the macros. All nine macro
clock pins sit on the ungated tree, whose leaves are sparse, and the nearest
leaf (by driver) took five of them on 60 to 100 um of wire, which made that
leaf and its registers (``saved_load``) 180 ps late. The tree's level is also
high: the gated registers sit five buffers, the gate and two more buffers
below the port, about 385 ps with LVT buffers.

.. list-table:: Core-clock latency at SS (ps), placement estimates
   :header-rows: 1

   * - Trial
     - Change
     - Registers, 1 % to 99 %
     - Macros
     - Latest
     - Hold WNS
   * - T0
     - as in the run
     - 352 to 415
     - 428 to 593
     - 593
     - -231
   * - T2
     - own buffer for each macro, fed from the branch above the nearest leaf
     - 352 to 415
     - 407 to 438
     - 438
     - -80
   * - T3
     - T2 and SLVT tree buffers (BUFx8, BUFx12f)
     - 293 to 354
     - 348 to 376
     - 376
     - -75

Fix. Each macro clock pin now gets a buffer of its own beside it
(flow/scripts/macro_clocks.tcl), and the tree uses SLVT buffers
(``CTS_BUF_LIST``). ``-balance_levels`` changed nothing. The latest sinks
are still the macros, about 30 ps after the register median, so T3 misses the
350 ps insertion target by about 26 ps at SS on estimates; the routed figure
decides. The trial scripts ran outside the repository and are not kept.
