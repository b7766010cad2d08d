R2: full pass from a clean checkout
===================================

Run R2 took commit 73361c3 (RTL of the freeze, 5519c1c, on the freeze
outline, with the global-route layer adjustments of M2 0.60, M3 0.45, M4 0.25
and M5 to M7 0.15) from a fresh clone and an empty build folder through
``make grt`` at eight threads, then ``make route`` at ten and again at
twelve. Nothing in the clone changed between them.

Synthesis and placement
-----------------------

Synthesis gave 101,450 cells with the macros. The floorplan placed 54.0 % of
the core, and timing repair before the tree left setup at +0.066 ps.

Clock tree
----------

The tree step ended as in R1. Hold repair ran out at -25.5 ps with 14,943
buffers, nearly all of them on scan links between clock gates (run E4)::

   [INFO RSZ-0046] Found 8888 endpoints with hold violations.
       final |       0 |   14943 |            0 |    +4.4% | -25.515 | -479.413 | u_loader/entry_enable[4]$_SDFF_PP0_/SI

Global routing
--------------

No overflow, with M2 at 53.8 % and M3 at 47.2 % of their derated capacity
(R1: 0.25 on every layer)::

   M2              444257        238993           53.80%             0 /  0 /  0
   M3              848811        400682           47.21%             0 /  0 /  0
   Total          5108374       1770776           34.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1247484 um

Repair on global-route parasitics fixed 971 setup endpoints (WNS +0.578 ps,
TNS 0) and closed hold at the 8 ps margin with 765 more buffers. The antenna
check found 0 net and 0 pin violations. The own checks on the global-route
database (placement estimates):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 2,589 of 115,818 cells, 2.2 %
   * - Flops behind a clock gate
     - 14,843 of 15,018, 98.8 %
   * - Core insertion at SS
     - 283.8 to 387.6 ps, skew 103.8 ps (macro clock pins last, 367 to 388 ps)
   * - Core insertion at FF
     - 179.6 to 260.0 ps, skew 80.4 ps

Detailed routing
----------------

The first attempt ran at ten threads with the platform's 64 iterations. Its
first pass took 68 minutes and ended with 45,547 violations (R1: 65,537),
most of them end-of-line keep-outs on M2, with a peak of 40.2 GB::

   [INFO DRT-0199]   Number of violations = 45547.
   Short                0      1   1716     69    611     42   1286    104    728     18    190      7     21
   eolKeepOut           0      0  14349      0   1103      0   2191      0    566      0    147      0      6

Iteration 1 then reached 10 % in 26 minutes, which put a full route past the
time left for the sign-off run, so it was stopped. Routing was repeated at
twelve threads with ``DETAILED_ROUTE_END_ITERATION=1`` on the command line
(``FLOW_ARGS``, not committed) to reach a layout,
dirty but complete, for a first verdict. The first pass repeated exactly
(45,547 violations, 61 minutes), but the router then started iteration 1 as
well: the end iteration counts from 0 and includes the last. Iteration 1 had
reached 30 % after 29 minutes (34,730 violations so far) when work stopped.
The next such cap must be 0.

Sign-off
--------

Not reached: R2 left no routed database, so there is no GDS, no final
netlist and no ``signoff run`` verdict. The figures above are the flow's own
and rest on placement or global-route parasitics.
