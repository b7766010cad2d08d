E11: the table macro's late clock, and delay chains placed where there is room
==============================================================================

Run R7b's sign-off before the ECO step (``runs/r7b_router_restart.rst``)
missed hold by up to -100.5 ps at SS on 55 to 64 inputs of
``u_table_port.u_table/u_macro``. Run E11 reads why, and tries a change of
the balancing (``flow/scripts/clock_balance.tcl``) on R7's placement.

The late clock
--------------

The worst hold path of R7b's sign-off report (func, SS, extracted
parasitics) starts at ``u_registers/saved_data_low[1]``, whose clock pin
sees 305.2 ps, and ends at the macro's ``wd_in[1]``, whose clock pin sees
569.2 ps: the capture clock comes 264 ps after the launch clock. On the way to
the macro the clock passes ``clkdelay_12``, ``clkdelay_13`` and
``clkdelay_275``, three delay buffers of the balancing (``BUFx2`` SLVT),
which drive 22.9, 19.2 and 10.3 fF with 0.133, 0.113 and 0.063 ns of slew,
ahead of the macro's own clock buffer ``clkbuf_macro_8``.

In R7b's routed database these cells sit at:

.. list-table::
   :header-rows: 1

   * - Cell
     - x, y (um)
   * - ``clkbuf_2_2_0_clkbuf_tap_registers_net`` (branch driver)
     - 171.0, 131.0
   * - ``clkdelay_12``
     - 182.1, 191.7
   * - ``clkdelay_13``
     - 150.3, 169.3
   * - ``clkdelay_275``
     - 182.1, 191.4
   * - ``clkbuf_macro_8``
     - 154.0, 190.9
   * - ``u_table_port.u_table/u_macro``
     - 156.8 to 173.6, 150.0 to 192.0

The balancing put the delay buffers in steps of 1.5 um beside the branch they delay,
here ``clkbuf_macro_8`` in the packed channel at the macro's north-west
corner, and measured the arrivals there. The tree stage legalized the block
only after the balancing and the hold repair (R7's tree log: largest move
25.9 um), and the chain ended on both sides of the macro, 30 um apart. On R7's
tree database (``4_cts.odb``, placement estimates, SS) the table macro's clock
already came at 429.7 ps, against a balancing target of 373.1 ps and 353.9 to
370.7 ps at the other seven macros, and it was the latest clock sink of the
block.

The change (commit 81af49f)
---------------------------

* Each delay chain goes to the center of the nearest 5 um bin that cells
  fill to less than 80 % (with a site of padding a side; bins over a macro
  or its halo count as full), within 30 um of the branch, weighting the
  wire that the weak delay buffer drives twice as much as the wire from the
  branch's driver. For ``clkbuf_macro_8`` on R7's tree database that is
  (152.5, 162.5) um, 28.6 um south of it in the same channel (use 0.99 at the
  buffer itself).
* Each balancing pass is legalized before the next pass measures, so that
  the arrivals of later passes are those of legal places.
* The step logs how far the legalizer moved the delay buffers from the points
  chosen (FLW-0976).

Trial T19
---------

R7's synthesis, floorplan and placement (commit 93974a1) were taken through
the flow's tree stage with ``flow/trials/balance_only.tcl`` as its
post-tree hook (``TRIAL_SCRIPTS`` at commit 81af49f's scripts, 3 threads): the
macro clock buffers and the balancing, then the arrivals at the slow corner
on placement estimates, then stop.

* Target 342.8 ps (the gate tap fed from the trunk's port buffer, commit
  1de4ba6), set by ``u_core.u_controller/g_control[2].u_gate.u_icg`` as in
  trial T16 of run E8.
* Passes: 284, 96, 16, 1 and 0 delay buffers, 397 in all. The legalizations
  after the passes moved cells by at most 4.4, 2.8, 1.2 and 0.7 um, and the
  delay buffers ended at most 2.9 um from their points.
* Macro clock pins: 323.8 to 338.4 ps; the table macro 334.9 ps (R7: 429.7
  ps).
* Latest register clock pin 344.6 ps (``u_core.u_memories/write_word_256[103]``),
  1.8 ps over the target.
* Ring clock: latest sink 292.6 ps with 10 delay buffers at its root.

The same trial with the tool as committed gave the same figures.

Not done
--------

* T19 stopped after the balancing: no hold repair, global routing,
  detailed routing or extraction. R7 read 15 to 18 ps more insertion on
  extracted parasitics than on placement estimates (run R6), so 344.6 ps
  here is not yet a margin against 350 ps.
* The earliest register clock pin printed by the tool (273.3 ps) is a ring
  register on the ring clock; core skew was not read.
* Run R8 (commit 81af49f from its tree stage on) is the first whole run with
  the change.
