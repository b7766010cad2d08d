R11: mended RTL on the two-row core margin
==========================================

R11 is ``make signoff FLOW_CORES=15 SIGNOFF_ARGS=--record`` from a clean
clone of commit 3e766b7 and an empty build folder, started at 07:25 UTC on
27 December. It is the first run of the mended RTL (commit adccc34: every
N = 32 candidate rejected with code 5, a table write and its acknowledge
kept together across a core reset) and of the core that reaches two rows
from the die edge (commit 3e766b7). Two earlier starts were stopped and are
described below.

Starts that were stopped
------------------------

* The first start (06:09 UTC, commit adccc34, then 30932ae from global
  placement) floorplanned the mended RTL at 55.16 % of the frozen core, over
  the floorplan check's 54 +-1 %. Seven functionally equivalent forms of the
  mend gave 55.08 to 55.11 %, against 54.97 % for the RTL before it
  (synthesis and floorplan of scratch clones at 2 to 4 threads). The growth
  lies in modules that the mend does not touch (the element array's mapping
  moved by 61 um2 with the same RTL), so the core margin was cut from four
  rows to two inside the same die (commit 3e766b7). Its placed database gave
  the clip of run E13.
* R11's own tree stage (07:46 to 08:18 UTC) left all six unit gates of the
  north hub behind three buffers of the tree builder's wire repair, so the
  balancing hook did not bring them back beside the hub::

    [INFO FLW-0975] Unit gates placed beside the hubs: 6 (0 north, 6 south).
    [INFO FLW-0970] Clock balance: the latest branch, u_core.u_stages/u_unit_gate.u_icg, sets the target.
    [INFO FLW-0971] Clock balance pass 0: target 366.3 ps, 117 delay buffers added.

  The stage's repair then left setup at -10.1 ps (TNS -757.9 ps) and hold
  at +7.4 ps, with 2,788 and 412 hold buffers (R10 after its tree: +13.2 ps
  and +7.7 ps). Trial T31 ran the tree stage to the balancing on the same
  placement (4 threads, ``make cts`` with a hook that reports the hubs'
  loads and the latest register clock and stops): without the builder's
  wire repair, and with ``repair_clock_nets`` after the unit gates are back,
  all twelve gates stood beside the hubs, the target fell to 340.3 ps and
  the latest register clock pin to 345.8 ps (368.5 ps as the stage ran).
  That change is commit 821a31e. R11 was stopped in its global routing,
  pulled to 821a31e, and started again from the tree stage at 08:28 UTC on
  the same placement.

Stages before the router
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - R10
   * - synthesis
     - 2 min 32 s (101,599 cells)
     - 5 min 06 s
   * - floorplan
     - 1 min
     - 1 min 51 s
   * - placement
     - 17 min 23 s (global placement 14 min 05 s)
     - 35 min 17 s (28 min 44 s)
   * - tree (from 08:28 UTC)
     - 26 min 34 s (setup and hold repair 21 min)
     - 49 min 56 s (38 min)

Tree (placement estimates, SS): 12 unit gates beside the two hubs, 8 group
gates and 154 registers on the taps; 1,340 leaves read and 162 split with 194
buffers. The wire repair after the gates went back added one buffer. The
latest branch, below ``u_core.u_stages/g_stage1[1].u_gate.u_icg``, set a
balancing target of 340.3 ps (R10: 329.5 ps), met with 342 delay buffers in
three passes. The ring clock's latest sink came at 295.0 ps with 10 delay
buffers, its chain at (177.5, 182.5) um. The repair found 7,272 setup
endpoints under its 25 ps margin and 1,618 hold endpoints, added 2,832 hold
buffers in func mode and 317 in shift mode, and left::

  worst slack max -23.72
  worst slack min 6.26
  tns max -6218.68

Setup after the tree is thus 37 ps worse than R10's (+13.2 ps) and 14 ps
worse than R11's own first tree stage (-10.1 ps, TNS -757.9 ps), whose late
stage-register branch had given the paths into the stage registers about
26 ps of useful skew. The worst endpoints are stage registers, fed from the
element array, whose mapping moved by 61 um2 with the mended RTL (see above);
we have not traced which of the two causes the paths that R10 met.

Global routing (24 min 03 s; R10: 1 h 07 min): no overflow after extra
iterations, 1,353,918 um (R10: 1,357,022 um). Repair: 68 slew violations (103
buffers in 61 nets, 24 resized cells), setup from 5,962 endpoints (1,384
resized cells, 1,253 of them threshold-voltage swaps, 41 buffers) and 217 hold
buffers. The stage's hook then read its database again::

  [INFO FLW-0990] Global-route database as the stage left it: setup -0.1 ps, hold 4.8 ps, 0 slew and 0 capacitance violations.
  [INFO FLW-0990] Global-route database after pass 1: setup 6.0 ps, hold 4.8 ps, 0 slew and 0 capacitance violations.
  [INFO FLW-0985] Global-route database, shift mode before hold repair: hold 3.3 ps.
  [INFO FLW-0985] Global-route database, shift mode after hold repair: hold 8.0 ps.
  [INFO FLW-0990] Global-route database after the shift-mode hold repair: setup 6.0 ps, hold 8.0 ps, 0 slew and 0 capacitance violations.

The global-route stage's repair brought setup from -23.7 ps after the tree
to +6.0 ps on global routes (R10: +12.0 ps), with hold +8.0 ps in both
modes. The router started at 09:19 UTC, 51 min after the tree stage's start.
A clean run of these files would reach it after about 1 h 15 min (synthesis
to placement 21 min, tree 27 min, global routing 24 min, and the gaps between
stages), against R9's 1 h 31 min and R10's 2 h 40 min.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
     - R10
   * - pin access
     - 1 min 30 s
     -
     - 2 min 26 s
   * - first
     - 25 min 38 s (CPU 6 h 03 min), peak 40.1 GB
     - 31,668
     - 49 min 25 s, 39.9 GB, 31,336
   * - second
     - 37 min 52 s (CPU 8 h 59 min), peak 45.5 GB
     - 3,041
     - not finished
   * - third
     - 26 min 59 s (CPU 6 h 25 min)
     - 1,660
     - not finished
   * - fourth
     - 13 min 34 s
     - 33
     - not finished
   * - fifth and sixth
     - 1 min 15 s and under a second
     - 4 and 4
     - not finished
   * - seventh
     - 9 min 00 s
     - 0
     - not finished
   * - all passes
     - 1 h 54 min 24 s (CPU 26 h 45 min), peak 45.5 GB
     - 0
     - R9: 4 h 16 min, 47.2 GB (stage)

The first pass left as many violations as R10's and R9's, in half their
time. R10's CPU time was not recorded. With the same count of violations, the
shorter time points to a faster machine rather than to less work, and global
placement (14 min 05 s against R9's 18 min 49 s) points the same way.

The router converged with no violation after seven passes, at 11:14 UTC:
1,108,423 um of wire and 1,325,957 vias, no antenna violation. Counting the
tree stage from its restart, the routed database came 2 h 47 min after 08:28;
a clean run of these files would have it after about 3 h 10 min (R9: 5 h 53
min).

Sign-off on the routed database
-------------------------------

The session's time did not allow the whole ``make signoff``. Once the flow
had written ``base/6_final.odb`` (11:16 UTC), ``signoff run --only
parasitics,slack,clocks,electrical,routing -j 10`` ran on it, beside the ECO
step, with an uncommitted copy of the configuration whose ``odb`` and ``gds``
name ``base/6_final`` instead of the ECO step's ``eco/6_final``::

  PASS  electrical   13 of 13 items passed, 380 s
  PASS  parasitics   3 of 3 items passed, 384 s
  FAIL  slack        33 of 36 items passed, 384 s
        fail setup/func/SS: -0.003442 ns (at least 0), u_core.u_list/g_copy[1].parent_copy[17]$_DFF_P_/QN to u_core.u_sums/prepared[20]$_SDFF_PP0_/D; 1 of 31888 endpoints miss, by 0.003442 ns in all
        fail hold/func/FF: -0.006561 ns (at least 0), u_core.u_controller/saved_read_address[3]$_SDFF_PP0_/QN to u_core.u_sums/u_psum/u_macro/raddr_in[3]; 2 of 31883 endpoints miss, by 0.01002 ns in all
        fail hold/shift/FF: -0.006561 ns (at least 0), u_core.u_controller/saved_read_address[3]$_SDFF_PP0_/QN to u_core.u_sums/u_psum/u_macro/raddr_in[3]; 2 of 31886 endpoints miss, by 0.01002 ns in all

* Setup misses by 3.4 ps at SS on one endpoint of 31,888 (R9: +2.5 ps).
* Hold misses by 6.6 ps at FF on two address inputs of the partial-sum
  register file, in both modes; the same macro paths are the shift-mode
  misses. R9's shift-mode miss from ``scan_in[0]`` into the ring node
  (-27.0 ps) is gone.
* Slew and capacitance pass at every corner, and routing passes (6 of 6
  items, 793 s).
* The paths through the macros rest on their typical-only views and are
  estimates.

The clocks check passed (16 of 16 items, 1,017 s): clock skew 50.1 ps, port
skew 22.5 ps, clock slew 59.0 ps against its 60 ps limit. The other slack
figures: setup +192.8 ps at TT and +270.7 ps at FF, hold +4.0 ps at SS and
+5.9 ps at TT, shift setup +1,134.8 ps at SS. The run's line::

  SIGNOFF FAIL r11_base (not signed off): 4 passed; failed: slack; not run: lock, design, bench, ...

Not run or not finished in this session: the ECO step (started at 11:17
UTC, reporting only), the rest of the sign-off groups (function, DRC, LVS,
power, IR and the others), the hand-off views, the own checks (clock tree,
power ratios, scan shift and the rest), and so the exit status of ``make
signoff`` that the record is to state. The session's stop ends them.
