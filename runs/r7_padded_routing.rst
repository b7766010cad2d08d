R7: whole run with padding, new layer adjustments and the full router
=====================================================================

R7 is one ``make signoff`` from a clean clone of commit 5bd04d1 into an empty
build folder, at 12 threads (``FLOW_CORES=12``), started at 05:32. The one
change of commit 93974a1, to ``flow/scripts/pre_grt.tcl``, was put into its
checkout before the global-route step began, and no earlier step reads that
file, so every step ran on 93974a1's files. It is the first run with one site
of cell padding in placement, the layer adjustments of 0.70, 0.55 and 0.35 on
M2 to M4, and the detailed router at its default iteration limit. It was
stopped in the router's third pass; the figures below are the flow's own, on
placement or global-route estimates, and the router's counts, not
sign-off's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - synthesis
     - 4 min 23 s
     - same RTL as R6
   * - floorplan
     - 1 min
     -
   * - global placement
     - 19 min 28 s
     - legalized HPWL 790,689 um after detailed placement, 95,569 cells
   * - tree
     - 45 min 14 s
     - balancing target 373.1 ps, set by the branch of
       ``u_core.u_controller/g_control[2].u_gate``; 3,292 functional and
       591 shift-mode hold buffers (the functional repair took 34 min);
       setup +8.8 ps, hold -36.2 ps after the last legalization
   * - global route
     - 44 min 44 s
     - no overflow, 1,308,432 um; M2 63.2 %, M3 58.6 %, M4 55.2 % of the
       adjusted capacity; setup repair took 32 min and ended at +14.4 ps,
       hold +8.0 ps after 17 more hold buffers
   * - detailed route
     - stopped in the third pass
     - see below

From the clean clone to the router took 2 h 0 min, against 1 h 25 min for
R6. The tree and global-route steps took 45 min each, most of it in hold and
setup repair.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Peak memory
     - Violations
     - T11c (E7)
   * - pin access
     - 2 min 58 s
     - 1.8 GB
     -
     - 3 min 21 s
   * - first, at 50 %
     - 14 min 50 s
     - 30.8 GB
     - 9,187 so far
     - 10,149 at 16 min 37 s
   * - first, at 90 %
     - 50 min 26 s
     - 36.7 GB
     - 22,388 so far
     - 24,988 at 50 min 56 s
   * - first
     - 60 min 30 s
     - 39.0 GB
     - 38,387
     - 41,427 in 61 min 02 s, 40.0 GB
   * - second
     - 85 min 25 s
     - 43.7 GB
     - 4,881
     - 6,323 in 84 min 37 s, 45.5 GB

After the first pass the mix is T11c's, with fewer on M2 and more on M5:

========  ============  =====  =======  =======  =====  =====
Layer     EOL keep-out  EOL    Spacing  Recheck  Short  Cut
========  ============  =====  =======  =======  =====  =====
M1        0             0      518      15       0      0
M2        12,042        1,269  465      5,264    1,020  41
M3        611           157    1,292    3,996    325    586
M4        1,435         288    882      1,909    727    1,207
M5        709           100    827      651      983    209
M6, M7    135           25     161      154      307    77
========  ============  =====  =======  =======  =====  =====

The cut column adds the cut-spacing and cut-short counts of the via layer
above each metal (V2 under M2's row, and so on). The router's wire after the
first pass is 1,085,022 um, with 117,343 um on M2 (T11c: 149,712 um).

After the second pass M2's end-of-line keep-outs are still the largest
type, and M3 spacing the second:

========  ============  =====  =======  =======  =====  =====
Layer     EOL keep-out  EOL    Spacing  Recheck  Short  Cut
========  ============  =====  =======  =======  =====  =====
M1        0             0      245      9        0      0
M2        1,812         351    90       265      132    0
M3        122           27     481      189      56     168
M4        276           66     120      21       40     176
M5        84            17     55       0        14     36
M6        6             1      6        0        3      13
========  ============  =====  =======  =======  =====  =====

R7 was stopped in the router's third pass, when the time set aside for it
ran out, so it has no routed database, ECO step, sign-off run or own checks.
Two passes took 2 h 26 min, as in T11c, with 23 % fewer violations left.

The tree
--------

The target of 373.1 ps is 23 ps over T11c's 349.9 ps on R6's synthesis, and
trial T15c of run E8 found the same target on R7's placement with T11c's
scripts, so the placement, not the later scripts, moved it. Three unit gates
stayed behind a repeater that the tree builder's wire repair had put on the
hub's net. Trial T16 (run E8) fed the gate tap's root from the trunk's port
buffer instead of the hub and reached 342.8 ps on the same placement; that
change came after R7 started and is not in it, so R7's insertion will miss
350 ps at SS (``runs/e8_router_and_tree.rst``).

Not done
--------

* The router's third and later passes, the ECO step, the sign-off run, the
  hand-off views and the own checks did not run.
