E7: placement, clock and ECO trials for closure
===============================================

Run R6 left detailed routing unconverged after one pass (86 min, 40.9 GB,
44,057 violations), SS insertion at 367.9 ps, idle power at 16.5 % of full
load, and hold misses in shift mode. E7 reads R6's reports for the causes and
tries the fixes on R6's synthesis and floorplan, one stage at a time, with
4 threads a trial (12 for detailed routing). T11a to T11c ran from commit
674b79c, with the two script fixes below from the tree step on; the other
trials ran at the commits named in their rows. Nothing here is a whole run or
a sign-off verdict.

Reading R6
----------

* **Router markers.** The router's report of R6 (``5_route_drc.rpt``) has
  markers over every area that holds cells, with no hot spot
  (``scripts/marker_picture.py``). The report stops at 10,000 markers a type,
  so the table undercounts end-of-line keep-outs and rechecks (the log counts
  17,758 and 12,212).

  ========  ==============  ========  ==============  =======
  Layer     EOL keep-out    Recheck   Metal spacing   Short
  ========  ==============  ========  ==============  =======
  M2        8,269           4,880     723             1,696
  M3        452             3,463     1,841           573
  M4        977             1,213     1,274           1,131
  M5 to M7  302             415       679             906
  ========  ==============  ========  ==============  =======

* **Cell density.** On a grid of 10 x 10 um the routed block holds 50 to
  60 % of standard-cell area where there are cells, up to 89 % in a few bins,
  while the south-east corner and the east edge stay empty. The placer packs
  to the target density of 0.60 and leaves the rest free.
* **Global routing.** No overflow. Usage was 51.7 % on M2, 48.3 % on M3,
  43.4 % on M4, and 28.4, 25.1 and 15.3 % on M5 to M7.
* **Clock slew.** The leaf of ``write_word_128`` that broke the clock slew
  limit (89.3 ps at TT) drives 20 registers spread over 19 x 39 um in three
  groups. The tree builder clusters by buffer load alone unless it is given
  a diameter.
* **Idle power.** 151 of R6's 531 delay buffers have no clock gate above
  them, so they toggle at idle: those ahead of the unit gates and group
  gates, and those on the register tap.
* **Shift hold.** R6's ring clock delay chain was sized with the tree's
  buffer step (30.7 ps), but a buffer of the chain at the port adds about
  17 ps, so the latest ring sink came out at 219.9 ps, 129 ps under the core
  target.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage reached
     - Result
   * - T11a
     - ``PLACE_DENSITY`` 0.56, one site of padding on each side in global
       and detailed placement
     - global routing
     - HPWL +10.9 % over R6 at the same placer iteration; balancing target
       373.9 ps (R6 349.3); no overflow, 1,311,326 um, M2 62.2 %, M3 57.4 %
   * - T11b
     - ``PLACE_DENSITY`` 0.50, no padding
     - tree step (stopped during hold repair to free memory for T11c's
       detailed routing)
     - HPWL +7.8 %; balancing target 389.8 ps
   * - T11c
     - ``PLACE_DENSITY`` 0.60, one site of padding on each side
     - detailed routing at the default iteration limit, stopped in the
       third pass (see below)
     - HPWL +8.2 %; target 349.9 ps; 1,531 functional and 1,181 shift hold
       buffers at the tree (shift repair with the enable free); global route
       with no overflow, 1,289,581 um, M2 59.5 %, M3 54.7 %, 206 hold buffers
   * - T12d
     - R6's placement; delay behind the clock gates, sink clusters of at
       most 20 within 25 um
     - tree step
     - delay buffers running at idle 151 to 49 (of 436); insertion 317.9 to
       351.7 ps at SS on placement estimates, skew 33.8 ps (R6 at the same
       point: 308.2 to 352.4 ps); 3,412 functional and 621 shift hold
       buffers (R6: 2,461 and 17, with the shift repair blind to gated
       registers); setup +20.2 ps, hold +5.2 ps (flow estimate)
   * - T12e
     - T12d with the ring delay in passes (commit c6b879b, the same change as d919c71)
     - tree step
     - ring sinks 133.1 to 296.9 ps with 10 buffers of 17.3 ps; shift hold
       before repair -52.7 ps (T12d -69.3 ps), 488 shift hold buffers;
       the branch that sets the target is
       ``u_core.u_sums/g_slot[1].u_gate_high.u_icg``
   * - T13f
     - T12e with the tap trees' root buffers beside the hub (commit 14a78ff)
     - tree step
     - the hub had driven long wires to both roots, so the unit gates saw
       141 ps of slew and 43 ps of wire delay; now 2,540 functional and 503
       shift hold buffers; insertion 318.3 to 351.3 ps at SS on placement
       estimates, skew 33.1 ps, target 347.4 ps; ring sinks up to 299.5 ps;
       72 delay buffers run at idle; setup +9.9 ps, hold +4.2 ps
   * - T13g
     - T13f with the unit gates moved back beside the hub after the tree
       (commit 276f6cb)
     - balancing in the tree step (stopped then, to free memory for T11c's
       detailed routing)
     - the tree builder had moved the six unit gates to their sinks' centers,
       up to 100 um from the hub, which drove 84 fF; target 343.4 ps
       (T13f 347.4 ps)
   * - ECO try
     - ``flow/scripts/eco.tcl`` on R6's final database
     - detailed routing's first pass, stopped
     - see below

Both new placements first stopped in the tree step on two script faults that
R6's placement did not expose. The re-stitch removed a chain's start net where
two buffers led from ``scan_in`` to the first flop (ODB-0440), and the
balancing stopped at a dummy load of the tree builder, a buffer without an
output net. Both are fixed (commit 40c5421 and d919c71) and T11a to T11c were
run again from the tree step.

Spreading the cells costs clock insertion. At 0.56 and 0.50 the tree's
latest branch before balancing came out 25 and 40 ps later than R6's, over
the 350 ps target before any extraction, so only the padding at R6's density
(T11c) went on to detailed routing.

Detailed routing of T11c
------------------------

Pin access took 3 min 21 s at 12 threads against R6's 10 min 39 s: with a
site free on each side of every cell the router finds access points without
its neighbours. The router ran at its default iteration limit and was stopped
during the third pass, when the session had to end.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Peak memory
     - Violations
     - R6 (one pass)
   * - pin access
     - 3 min 21 s
     - 1.8 GB
     -
     - 10 min 39 s
   * - first
     - 61 min
     - 40.0 GB
     - 41,427
     - 72 min 44 s, 39.9 GB, 44,057
   * - second
     - 85 min
     - 45.5 GB
     - 6,323
     - not run
   * - third, stopped at 60 %
     - 40 min
     - 42.7 GB
     - 5,309 counted so far
     - not run

The mix after the first pass is R6's: M2 end-of-line keep-outs (13,107 of
41,427), then rechecks, spacing and shorts on M2 to M4. After the second pass
the M2 keep-outs are still the largest group:

========  ============  =====  =======  =======  =====  =====
Layer     EOL keep-out  EOL    Spacing  Recheck  Short  Cut
========  ============  =====  =======  =======  =====  =====
M1        0             0      232      15       0      0
M2        2,271         449    109      438      198    3
M3        178           46     715      258      97     198
M4        413           101    184      16       82     129
M5, M6    76            20     49       0        17     29
========  ============  =====  =======  =======  =====  =====

The second pass came within 2.5 GB of the machine's 48 GB, so the next run
routes at fewer threads or with nothing beside it. At 146 min for two passes,
detailed routing does not yet fit a 6 hour ``make signoff`` with the rest of
the flow (about 3 h 40 min without it).

ECO try
-------

``flow/scripts/eco.tcl`` ran on R6's final database at 4 threads. Its
extraction read setup +4.11 ps, hold -5.31 ps and 39 slew violators, against
sign-off's +4.1 ps, -4.6 ps and 39 at FF. Repair added 26 buffers for slew,
44 functional and 237 shift-mode hold buffers, and setup repair took 826 s.
Legalization moved, resized or added 380 cells, and the wires of 570 nets were
removed. Pin access then took 25 min, and the first pass had used 21.8 GB
after 25 min with no progress line when it was stopped: on R6's unconverged
database the router works over the whole block, so an ECO costs about a full
pass until the routing is clean. The variant's final report and GDS ran
separately on R6's database in 8 min.

Where the insertion goes
------------------------

On T13f's placement estimates the latest sinks hang below group gates on the
root clock (``u_core.u_sums/g_slot[*]``). Their path is the trunk (91 ps to the
hub's output), four levels of the gate tap's tree to reach the 65 group gates
spread over the block (about 100 ps), the gate (36 ps), the balancing delay
and the gate's own tree. The gate tap's tree is the next place to take delay
out; the unit gates and tap roots beside the hub took 6 ps together.

Not done
--------

* No whole run used these changes. The insertion delay on extracted
  parasitics, the clock slew of the new leaves and the idle power with the
  delay behind the gates are not measured.
* T12d and T12e needed about 950 more functional hold buffers than R6. With
  the tap trees' roots beside the hub (T13f) the count came back to R6's, which
  points at the hub's slew, but this was not traced path by path.
* The ECO step has not routed to the end.
