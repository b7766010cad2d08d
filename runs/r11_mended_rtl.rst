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

Resumed at commit a815bdb
-------------------------

R11's build folder was kept, and ``make signoff
FLOW_CORES=15 SIGNOFF_ARGS=--record`` ran in R11's checkout, updated to
commit a815bdb, whose flow files are those of 821a31e. The flow found every stage
up to the ECO step's database done, so the run (12:10 to 13:05 UTC) made
the ECO step's GDS, the whole ``signoff run`` (26 min), the hand-off views
and the own checks::

  OPEN  slack        33 of 36 items passed, 673 s
  SIGNOFF OPEN polar_decoder (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
  OWN CHECKS PASS
  make signoff exit status 0

The slack misses were those of the partial run above, and every other group
passed, among them DRC, LVS, IR, power, gate-level simulation and mutants.
The slack row of ``signoff/pending`` (written for R9) turned the misses into
an open item, and the command exits 0 on SIGNOFF OPEN, so ``make signoff``
exited 0 for a block that is not signed off. Since commit 7516f78 the target
reads the verdict from the report (``scripts/verdict.py``) and exits 1
unless it is SIGNOFF PASS.

The own checks on this database:

.. list-table::
   :header-rows: 1

   * - Check
     - R11
     - R9
   * - core clock insertion at SS (``scripts/clock_tree.sh``)
     - 287.0 to 343.0 ps, skew 56.0 ps
     - 273.7 to 333.6 ps, skew 59.9 ps
   * - core clock insertion at FF
     - 200.5 to 245.6 ps
     - 191.9 to 242.2 ps
   * - ring clock insertion at SS
     - 285.7 to 301.4 ps, skew 15.7 ps
     - 297.2 to 330.2 ps, skew 33.0 ps
   * - idle power / full load (estimate)
     - 14.5 % (1.886 of 13.036 mW)
     - 17.8 %
   * - partial load / full load (estimate)
     - 41.2 %
     - 43.4 %
   * - SLVT share
     - 4.8 % of 105,521 cells
     - 5.1 %
   * - scan shift, reset paths, four-state reset, utilization, gated flops
     - pass
     - pass

Idle power is within 15 % for the first time; R11 is the first run with a
power figure since the twelve unit gates (R10 was not routed). The ring
clock's latest sink came 28.8 ps earlier than R9's, whose top nets detoured
round the table macro; R11's ring clock nets were not read. The core clock's
latest sink is 7 ps under the 350 ps limit.

ECO step and verdict at commit eded2ba
--------------------------------------

Commit 378a76f lets the ECO step repair by threshold-voltage swaps
(``flow/scripts/eco_vt.tcl``), since its router cannot run on this machine
(R8). A trial on a copy of R11's routed database gave the same nine swaps as
the run below. Its first attempt stopped in the fill (``[ERROR DPL-0050] No
fillers found for RVTN``): the filler placer fills beside each cell with fill
of its own threshold voltage, so the fill list keeps the RVT fill.

``make signoff FLOW_CORES=15 SIGNOFF_ARGS=--record`` then ran again in R11's
checkout at commit eded2ba, from 13:28 UTC. The content of the ECO step's
inputs had changed, so it ran from the ECO step on the same routed database
(11 min), then the final report and GDS (8 min), the whole ``signoff run``
(27 min), the hand-off views and the own checks. The step's log
(``6_0_eco.log``)::

  [INFO FLW-0983] ECO setup, func mode: u_core.u_sums/_33453_ NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_SL, worst slack -3.44 to 2.24 ps.
  [INFO FLW-0983] ECO hold, func mode: u_core.u_sums/u_psum/hold26023 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, worst slack -6.56 to -3.46 ps.
  [INFO FLW-0983] ECO hold, func mode: place21907 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, worst slack -3.46 to -3.29 ps.
  [INFO FLW-0983] ECO hold, func mode: u_core.u_controller/hold27188 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, worst slack -3.29 to 0.83 ps.
  ...
  [WARNING FLW-0982] ECO hold, func mode: no threshold-voltage swap on the worst path raises its slack of 1.59 ps.
  [INFO FLW-0986] ECO: 9 threshold-voltage swaps in all.
  [INFO FLW-0990] ECO: 0 cells new, resized or moved, 9 swapped in threshold voltage only; wires of 0 of 0 touched nets removed.

Five of the eight hold swaps each raised the worst slack by 0.1 to 0.3 ps
on paths that were already met. The last worst path, from
``u_core.u_controller/macro_write_address[0]`` straight to the register
file's ``wmask_in[59]``, has no cell between register and macro, so hold
stays at +1.59 ps, under the step's 2 ps margin. The shift mode found
nothing to swap.

.. list-table:: Sign-off on R11, before and after the ECO step
   :header-rows: 1

   * - Figure
     - Before (a815bdb)
     - After (eded2ba)
   * - setup, func, SS
     - -3.442 ps (1 endpoint)
     - +2.243 ps
   * - hold, func and shift, FF
     - -6.561 ps (2 endpoints)
     - +1.590 ps
   * - hold, func and shift, SS and TT
     - +4.036 and +5.892 ps
     - +4.036 and +5.892 ps
   * - slack check
     - 33 of 36 items
     - 36 of 36 items
   * - verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF PASS, 28 passed

The run's lines::

  PASS  slack        36 of 36 items passed, 549 s
  PASS  lvs          7 of 7 items passed, 412 s
  PASS  drc          3 of 3 items passed, 935 s
  PASS  routing      6 of 6 items passed, 1532 s
  SIGNOFF PASS polar_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  verdict: SIGNOFF PASS in build/signoff/full/report.json

Clock skew 50.1 ps, port skew 22.5 ps, clock slew 59.0 ps (limit 60 ps),
signal slew at most 0.3008 ns (limit 0.32 ns), static drop 1.31 % on VDD and
1.18 % on VSS (estimate, stated macro powers), full-load power 62.77 mW at TT
with 49.71 mW of stated macro power (estimate). The swapped cells keep their
wires, and sign-off's LVS and its GDS comparison found nothing missing.

Again at commit 5e20a11
-----------------------

Commit 5e20a11 moved comments in the ECO step's scripts, which changed the
content of its inputs, so ``make signoff FLOW_CORES=15
SIGNOFF_ARGS=--record`` ran once more in R11's checkout (14:43 to 15:41 UTC):
ECO step 10 min, final report and GDS 5 min, ``signoff run`` 23 min, hand-off
views and own checks 20 min. The step made the same nine swaps, and every
figure of sign-off's report and of the own checks came out as at eded2ba
(only the RTL simulation's run time differs)::

  SIGNOFF PASS polar_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  verdict: SIGNOFF PASS in build/signoff/full/report.json
  OWN CHECKS PASS
  make signoff exit status 0

``make handoff-check`` on the hand-off views of this pass read HANDOFF CHECK
PASS, with the same arcs as before.

Not run: a single ``make signoff`` from a clean clone of the final files.
R11's tree stage was restarted once and its ECO step and sign-off ran in
three passes of the same checkout, so the run-time target has no measured
figure.
