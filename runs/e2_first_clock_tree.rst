E2: first clock tree, stock settings
====================================

To see what the next milestone faces, we took the placed design of P2 through
ORFS's tree step and the project's post-tree hook (SDC read again with the tree
built, then repair). Nothing of the plan's tree structure was applied yet: the
macros' clock pins stayed on the tree builder's macro net, and no wire layer
or buffer was chosen for the trunk.

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 286 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 141 sinks.
   [INFO CTS-0037] Total number of delay buffers: 68
   [INFO RSZ-0046] Found 10577 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11524 hold buffers.
   Took 3347 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
   worst slack max -0.09
   worst slack min -50.15

Diagnosis. Setup repair with SLVT closed the -525 ps of P2 to -0.09 ps, so
setup after the tree is not the risk. Hold is: the tree builder counted the
clock gates and macros as macro sinks, balanced them apart from the
registers, and left 10,577 hold endpoints, many of them scan-in pins fed
straight from the neighbouring flop's output (the worst is
``u_core.u_sums/saved_load`` SI). Repair took 56 minutes and 11,524 buffers
and still missed by 50 ps.

What follows for the first full pass:

* Disconnect the macros' clock pins before the tree and join them to the
  register tree afterwards, as the plan says.
* Wire the tree on M5 and M6 with the plan's buffer class, and check
  insertion and skew against 350 ps and 80 ps at every corner.
* Stitch the chains so that consecutive flops share a leaf where possible,
  and repair shift-mode hold with the chains in place.

Insertion delay and skew were not measured on this run.
