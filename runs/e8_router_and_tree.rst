E8: router run time and memory, layer adjustments, gate-tap tree
================================================================

E8 looks for the causes of the detailed router's run time and memory, tries
one layer-adjustment change at global route and two ways of shortening the
clock tree above the group gates, and reads the tree of run R7. Nothing here
is a whole run or a sign-off verdict. The router trials read trial T11c's
databases of run E7 (R6's synthesis, ``PLACE_DENSITY`` 0.60, one site of
padding) and were stopped early on purpose, except where a row says
otherwise; their counts are the router's own progress lines.

Router memory and threads
-------------------------

Each trial started ``detailed_route`` on T11c's global-route database
(``5_1_grt.odb``), with no other large job on the machine, and was stopped
during the first pass.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Pin access
     - First pass at 10 %
     - First pass at 20 %
   * - T11c (E7)
     - 12 threads (other trials ran beside it)
     - 3 min 21 s, 1.8 GB
     - 2 min 41 s, 12.4 GB
     - 5 min 02 s, 22.2 GB
   * - D1
     - 12 threads, ``MALLOC_ARENA_MAX=2``
     - not finished after 7 min, stopped
     -
     -
   * - D2
     - 12 threads, ``MALLOC_MMAP_THRESHOLD_`` and ``MALLOC_TRIM_THRESHOLD_``
       at 128 kB
     - 2 min 44 s, 0.9 GB
     - 2 min 08 s, 11.6 GB
     - 4 min 33 s, 21.2 GB
   * - D3
     - 15 threads
     - 2 min 55 s, 0.9 GB
     - 1 min 57 s, 12.3 GB
     - not reached (stopped at 7 min, 20.6 GB)

The router's memory grows with the share of the block that it has routed,
not with the thread count: at 10 % of the first pass it held 11.6 to 12.3 GB
at 12 and at 15 threads alike, and the allocator settings changed it by
about 5 %. Fewer threads therefore do not make room beside the router, and
15 threads gave about 9 % more speed for the same peak (the process used
10.3 cores). The flow keeps 12 threads and runs nothing large beside the
router.

The first pass works through the block from west to east. Its first half, the
macro columns, took 17 min of T11c's 61, and the second half, where the cells
are densest, 44 min.

Markers by place
----------------

R6's router report (one pass) was read against the power grid. M3 metal
spacing markers cluster in the 0.3 um band under each pair of M5 straps,
where the M2 to M5 via stacks land: 1,318 of 1,841 in that band, against
about 30 in any other band of the same width, and the M4 shorts show the
same band (556 of 1,131 in the band and the one beside it). These are about 2,500 of R6's 34,087 reported markers. The M2
end-of-line keep-outs, the largest type, are spread evenly over x and y and
involve two signal nets each (2,943 of 3,000 read); each is reported three
times (its box and its two long edges). Halving the straps was not tried,
since the static drop is sign-off's (R6: 1.31 % against 3 %) and the band
holds under a tenth of the markers.

Layer adjustments
-----------------

Trial A70 routed T11c's tree database (``4_cts.odb``, before the global-route
repair) globally with adjustments of 0.70, 0.55 and 0.35 on M2 to M4 and 0.15
above, in place of 0.60, 0.45, 0.25 and 0.15, and then ran the router's first
pass at 10 threads beside other jobs. The trial's own one-hour limit ended it
after 80 % of the pass.

.. list-table::
   :header-rows: 1

   * - Global route
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 to M7 demand
     - Wire
     - Overflow
   * - T11c (0.60, 0.45, 0.25)
     - 263,851
     - 464,228
     - 442,303
     - 681,506
     - 1,289,581 um
     - none
   * - A70 (0.70, 0.55, 0.35)
     - 194,055
     - 390,153
     - 422,784
     - 870,676
     - 1,308,417 um
     - none

.. list-table::
   :header-rows: 1

   * - First pass
     - at 30 %
     - at 60 %
     - at 80 %
   * - T11c
     - 10,149 (8 min 06 s)
     - 18,145 (23 min 39 s)
     - 24,988 (40 min 45 s)
   * - A70
     - 9,504 (8 min 07 s)
     - 15,879 (24 min 26 s)
     - 22,832 (43 min 19 s)

T11c's router ran on the database after the global-route repair (206 more
hold buffers), A70's before it. The counts fell by 6 to 12 %, as R1 to R2's
step from 0.25 to 0.60 and 0.45 had cut the first pass by 31 %. The change is
in the flow (commit 93974a1), and run R7 used it from its global-route step
on.

Gate-tap tree
-------------

The latest sinks hang below group gates on the root clock, and the gate
tap's tree above those 65 gates has four buffer levels (about 100 ps on
placement estimates). Trial T14 tried to shorten it, on T11c's placement,
at the tree step with the balancing's target as the measure (T11c: 349.9 ps).

* A separate tree-builder call for the gate tap's net, with leaves of up to
  18 and then 24 sinks within 120 um, built the same tree: its H-tree stops
  only when a region holds 15 sinks or fewer (``CTS-0032``), whatever the
  clustering limits, so 65 gates always give three levels below the root.
* Eight groups of eight or nine gates, made by cutting the set at the median
  of its longer side, each with a BUFx16f at its center, driven by the gate
  tap as a BUFx24: two levels. The target rose to 372.5 ps. One net from the
  hub to eight buffers up to 170 um away is slower than four buffered
  levels.
* k-means groups, from equal sectors around the hub or from the farthest
  gates, came out with 1 to 30 gates a group and were not timed.

None of these is in the flow.

Run R7's tree
-------------

Run R7 (a whole ``make signoff`` from a clean clone, still running when this
was written) was started at commit 5bd04d1. The one change of commit 93974a1,
to ``flow/scripts/pre_grt.tcl``, which the global-route step reads first, was
in its checkout before that step began, so every step ran on 93974a1's files.
R7 placed its own synthesis with the padding.
Its tree step read a balancing target of 373.1 ps, set by the branch of the
group gate ``u_core.u_controller/g_control[2].u_gate``, and only three of
the six unit gates were moved beside the hub.

* The other three (``u_core.u_decisions``, ``u_core.u_list``,
  ``u_output``) sat behind a repeater, ``wire22606`` (BUFx16f), that the
  tree builder's wire repair had put on the hub's net, 50 to 140 um from the
  hub where the builder had moved them. Trial T15 put them back on the hub's
  net and removed the repeater: the target rose to 378.6 ps, so the flow
  keeps the repeater, and the script's comment says so.
* Trial T15c ran the balancing on R7's placement with the tap roots and the
  unit gates left where the builder put them, that is with T11c's scripts:
  373.7 ps. The 23 ps between T11c and R7 therefore come from the placement,
  not from the scripts. R7's placement differs from T11c's (95,569 against
  95,895 cells after detailed placement, legalized HPWL 790,689 against
  799,712 um).
* On R7's tree database (placement estimates, SS), the latest sink below
  ``g_control[2]`` is reached 75.5 ps after the edge at the hub's output,
  96.4 ps later through the gate tap's four levels, 65.6 ps later at the
  gate's output (the last tap buffer drives eight gates on 57.4 fF, so most
  of that stage is wire), and 68.6 ps later at the register through the
  gate's own three levels. The gate's 85 registers spread over 101 x 66 um.
* Trial T16 ran the same balancing on R7's placement with the gate tap's
  root buffer fed by the trunk's port buffer, beside the hub, instead of by
  the hub: the gate tap's branch skips the hub's stage (46.9 ps on that path,
  the hub driving 19.6 fF). The target fell from 373.1 to 342.8 ps, still set
  by ``g_control[2]``, and the balancing ended in four passes (284, 107, 15
  and 2 delay buffers). This is in the flow (``clock_balance.tcl``). A whole
  tree step with it (trial T16b, 2 threads beside R7's router) built the
  same target and ring delay (292.6 ps at the ring's latest sink) and was
  stopped during its setup repair, at +5.6 ps, when R7's second router pass
  left under 3 GB free. No hold repair, extraction or routing has followed
  the change yet.
* The tree step added 3,292 functional hold buffers (T11c: 1,531) and 591 in
  shift mode; the functional repair took 34 min of the step's 57.

Not done
--------

* The router trials did not run to the end of a pass, and none ran a
  second pass; the first-pass count of A70 at 100 % is not known.
* R7's insertion on extracted parasitics, its router passes and everything
  after them are in R7's own record once it ends.
* The spread of ``g_control[2]``'s registers and the last tap stage's wire
  were not changed. R6 read 15 to 18 ps more on extracted parasitics than on
  placement estimates, so T16's 342.8 ps leaves no certain margin under
  350 ps.
