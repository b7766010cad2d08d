E12: clock leaves, lighter group gates, and a global-route stage that reads its own database
============================================================================================

Run R8's routed block missed clock slew (169.65 ps at TT against 60 ps),
insertion and skew, hold at FF (-38.8 ps) and signal slew (101 pins at SS).
Run E12 reads their causes on R8's databases and tries the fixes on R8's
placement (``3_place.odb``, whose inputs no fix touches) through the tree
stage and the global-route stage (trials T22 to T24). Nothing here has been
detailed-routed.

Readings on R8
--------------

All on R8's own databases, with the flow's ``layer_rc.tcl``.

Global-route parasitics against extraction. With the global routes that
the database keeps (``estimate_parasitics -global_routing`` on
``5_1_grt.odb`` or ``6_final.odb``), the estimate came close to sign-off's
extraction of the routed block:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global-route estimate
     - Extracted (sign-off's SPEF)
   * - func hold at FF, worst (table macro ``we_in``)
     - -43.3 ps, 47 endpoints negative
     - -38.8 ps, 51 endpoints negative
   * - func setup at SS, worst
     - -1.7 ps
     - -6.3 ps
   * - signal slew at SS, worst (``u_table_port.u_table/hold25913/A``)
     - 404.8 ps
     - 446 ps
   * - clock slew at TT, register clock pins over 60 ps
     - 128, worst 162.9 ps
     - 114, worst 169.65 ps

So the misses were already in the database that the global-route stage
wrote, while that stage's repair had reported hold at +8.0 ps and 73 slew
violations repaired. After its repair the stage legalizes (largest move
26.5 um in R8) and routes the moved nets again, and hold buffers load nets
that the slew repair had left; the database was not read again. A hold
repair run once more on R8's ``5_1_grt.odb`` found 63 endpoints and took
hold from -43.3 ps to -6.8 ps with 164 buffers. (Trial T21's figures, 76
pins and 85.6 ps, came from a new global route of the tree database in the
trial tool, not from the stage's own routes, and read low.)

The slow clock pins, by leaf (TT, extracted). Of the leaves with a sink over
55 ps, by the bounds of the new leaf step (below):

* leaves whose sinks lie on both sides of a macro or spread over more than
  55 um (width plus height), for instance 11 registers of
  ``g_control[1].u_gate`` on both sides of the table macro, 32 x 28 um,
  170 um of wire up to M7, 4.4 kohm and 31 fF, 169.7 ps;
* leaves of clock gates: an ICGx4DC clock pin takes 6.38 fF against 0.49 fF
  for a register, and a BUFx16f leaf of 17 pair gates below
  ``g_choice[0].u_gate`` took 110.5 fF, 67 ps at its own output;
* leaves whose buffer the legalizer had left 25 to 50 um from its sinks;
* the delay chains behind the unit gates, whose last BUFx2 stood beside the
  gate at the hub and drove the wire to its tree's root 55 to 73 um away
  (``clkdelay_156``, ``clkdelay_183``: 68 and 74 ps), and the trunk's port
  buffer, which drives 95 um to the hub (99.3 ps at the hub's input).

Idle power by clock cell (TT, R8's idle dump and extraction, estimate; the
standard cells take 2.401 mW at idle):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Idle power (mW)
   * - register tap tree (to the 147 ungated registers and the macro clock buffers)
     - 31
     - 0.431
   * - gate tap tree (to the 65 group gates on the root clock)
     - 15
     - 0.420
   * - trees below the gates (leakage of SLVT buffers)
     - 2,116
     - 0.322
   * - group and pair gates (ICGx4DC)
     - 281
     - 0.282
   * - macro clock buffers
     - 9
     - 0.167
   * - delay buffers
     - 297
     - 0.112
   * - trunk, and the builder's two long-wire repeaters
     - 4
     - 0.112
   * - ring tree and chain
     - 16
     - 0.036
   * - unit gates
     - 6
     - 0.012

Changes
-------

* ``flow/scripts/clock_leaves.tcl`` (new, first in ``post_cts.tcl``): a
  leaf net is split, by cloning its buffer on the same input net, until each
  part spans at most 55 um, carries at most 45 fF of pin load and holds no
  macro inside its sinks' box; each buffer goes to the sink nearest its part's
  center, and a leaf buffer more than 8 um from its sinks moves there. The
  trunk's two nets take the tree's non-default rule.
* ``clock_balance.tcl``: a chain behind a clock gate stands in the room
  nearest the gate's loads, so that the gate drives the long wire; no chain
  goes to a bin across a macro from its branch.
* ``clock_trunk.tcl``: the group and pair gates take the SLVT ICGx4 (2.35 fF
  clock pin, same function and drive) instead of the ICGx4DC; a gate whose
  registers' center lies over a macro goes to the register nearest it.
* ``post_grt.tcl`` (new, the global-route stage's last hook): the stage's
  database is read again with fresh global-route parasitics, and setup (if
  negative), hold and slew are repaired again, each pass ending with
  legalization and incremental global routing, until nothing is left or three
  passes have run.

Trials
------

Each trial is the flow's tree stage (``do-4_1_cts``) on a copy of R8's
placement, then its global-route stage (``do-5_1_grt``), at 6 or 7 threads,
two at a time. The clock figures after the tree are ``scripts/clock_tree.sh``
on placement estimates; after global routing they are read with the stage's
own routes.

.. list-table:: After the tree stage (SS unless named)
   :header-rows: 1

   * - Trial
     - Changes
     - Balancing target, delay buffers
     - Core insertion and skew (placement estimates)
     - Tree stage's setup repair
     - Setup, hold after the stage
   * - R8
     - none of these
     - 355.5 ps, 297
     - not read at this stage
     - 1,200 s at 15 threads
     - +16.2, -2.2 ps
   * - T22
     - leaves, trunk rule, chains beside the loads, ``post_grt.tcl``
     - 342.4 ps, 423; 156 leaves split (81 by span, 15 by load, 60 by a macro) with 202 buffers, 22 moved
     - 286.1 to 343.2 ps, 57.1 ps (TT 48.9, FF 49.6)
     - 4,576 s at 7 threads
     - +11.2, -1.8 ps
   * - T23
     - T22 and ICGx4 group gates
     - 319.2 ps, 290; 139 split (80, 0, 59) with 174 buffers, 24 moved
     - 287.6 to 336.5 ps, 48.9 ps (TT 37.0, FF 38.3); the table macro's clock latest
     - 774 s at 7 threads
     - +14.7, -10.2 ps
   * - T24
     - T23, no chain across a macro, gates off macros, the hook's slew repair last
     - 319.2 ps, 289
     - 287.6 to 336.7 ps, 49.2 ps (TT 36.7, FF 38.1)
     - 729 s at 6 threads
     - +14.7, -10.3 ps
   * - T25
     - T24, clock cells held in place after the balancing (2,478 cells)
     - 319.2 ps, 289
     - 287.6 to 322.8 ps, 35.2 ps (TT 35.6, FF 38.0); the table macro's clock no longer latest
     - 583 s at 6 threads
     - +14.7, +5.0 ps

.. list-table:: At global routing (the stage's own routes)
   :header-rows: 1

   * - Trial
     - Stage's setup repair
     - The hook (``post_grt.tcl``)
     - Register clock pins over 60 ps at TT
     - FF hold
   * - R8
     - from -35.9 ps
     - (none; database read afterwards: setup -1.7 ps, hold -43.3 ps at FF, 78 slew violations)
     - 128, worst 162.9 ps
     - -43.3 ps
   * - T22
     - from -74.2 ps (``u_core.u_sums/prepared[28]``), 1,374 s
     - as left: setup +16.3, hold -9.7 ps, 32 slew violations; after three passes +16.3, +8.1 ps, 3
     - 5, worst 65.3 ps
     - +8.1 ps
   * - T23
     - from -129.3 ps on the same endpoint, still -14.6 ps after 1,190 iterations; stopped for T24
     -
     -
     -
   * - T24
     - from -113.7 ps (``u_core.u_stages`` candidates), stuck near -21 ps from iteration 200 to 1,210 (-20.8 ps); stopped
     -
     -
     -
   * - T25
     - from -147.6 ps (``u_core.u_sums/prepared[28]``), then 263 hold buffers; the stage took 47 min 02 s at 8 threads (peak 4.7 GB)
     - as left: setup +16.3 ps, hold +7.9 ps, 0 slew and 0 capacitance violations, so no pass ran
     - 0, worst 59.3 ps
     - +7.95 ps

T23's tree on its own global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A global route of T23's tree database in the trial tool
(``flow/trials/grt_clock_layers.tcl`` with the slow corner, 2 threads),
then arrivals at SS on those routes: no register clock pin over 60 ps
(worst 54.5 ps), the core registers mostly at 310 to 350 ps, and three late
groups that the placement estimates had not shown:

* the table macro's clock at 463.4 ps (336.5 ps on placement estimates): its
  two delay buffers, added in two passes of the balancing, stood on both sides
  of the macro, at (150.6, 171.4) and (174.9, 187.4) um, and each BUFx2
  drove 19 to 22 fF over it with 109 and 128 ps of slew. Fixed in T24 (no
  chain across a macro);
* ``u_output``'s registers at about 409 ps: its control gate stood in the
  channel west of the table macro while its registers lie east of it, and the
  gate's tree root drove 49.1 fF to the split leaves; the root of
  ``u_output``'s payload tree, which the unit gate at the hub feeds over about
  150 um, took 76.7 ps. The gate placement is fixed in T24; the long branch
  from the hub is not;
* ``u_registers/saved_data_high`` at about 395 ps, near the table macro and
  the ring ports. Not fixed.

The worst setup path there, from ``u_core.u_controller/update_info_sums`` to
``u_core.u_sums/prepared[28]`` (-129.3 ps), is launched at 363.2 ps through
the gate tap's leaf ``clkbuf_3_6_0`` (75.2 ps in that stage) and captured at
289.4 ps: 74 ps of skew against setup, between two branches of the gate
tap's tree that the balancing, on placement estimates, had made equal.

T24's tree on its own global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same reading on T24's tree database (4 threads): no register clock pin
over 60 ps (worst 53.7 ps); 18 of 15,033 clock pins over 380 ps at SS
instead of 72, ``u_output`` no longer among them, and
``u_registers/saved_data_high`` at 385 to 388 ps. The table macro's clock
still came at 458.0 ps: the balancing had put its two delay buffers within
3.9 um of their points, west of the macro, but the tree stage's last
legalization, after the hold repair had filled the channel, moved
``clkdelay_207`` to (174.9, 187.4) um, east of it. The tree stage now
legalizes the clock cells once more after the balancing and then holds them
in place (``FIRM``), so that later legalization moves the repair's buffers
instead (``post_cts.tcl``, trial T25).

T25's tree on its own global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same reading on T25's tree database (5 threads): 3 register clock pins
over 60 ps (worst 61.7 ps, ``u_core.u_memories/write_word_256[117]``), and
every register and macro clock pin at 291.0 to 356.5 ps at SS, against
278.5 to 458.0 ps for T24 and 267.8 to 463.4 ps for T23. Hold on those
routes before any repair of the global-route stage: -2.65 ps (T24: -88.6 ps).

Setup on the same routes, before that stage's repair, read -176.6 ps, from
``u_core.u_list/g_copy[0].parent_copy[17]`` to the candidate registers of
``u_core.u_stages`` (400 endpoints under -50 ps, as in T24). The launch clock
came at 333.5 ps through the list unit's decision gate and the capture clock
at 262.2 ps through a pair gate of the stage memory: 71 ps of skew against
setup between two branches that the balancing had made equal on placement
estimates, on top of a 1,179 ps data path through a 38 fF net that one
``AND2x2`` drives in 221.5 ps.

Trial T26: balancing on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T25 with the balancing reading arrivals on global routes (4 threads): the block routed
once before the first pass (the global-route stage's layer settings), and
the nets that each pass changed routed again incrementally. The target on
those routes was 331.2 ps (319.2 ps on placement estimates); the first pass
added 196 delay buffers and the second 172, and the incremental routing
after the second pass stopped the tool with ``GRT-0183`` (heap underflow
during 3D maze routing, on ``u_core.u_decisions/g_slot[7].g_group[2].group_clk``).
The change is not in the flow.

Trial T27 ran the same balancing with a whole new global route after each
pass instead of the incremental one (T25's files otherwise, 5 threads). It
finished: target 331.2 ps, 333 delay buffers in four passes, setup +17.5 ps
and hold +6.7 ps after the stage, but the stage took 53 min 54 s against
T25's 19 min 33 s. On a new global route of its tree database (trial tool,
12 threads) no register clock pin was over 60 ps (worst 55.1 ps), but the
clock pins came at 292.8 to 418.4 ps at SS, later than T25's 290 to 356.5 ps
on its stage's routes, with setup -126.1 ps before any repair. It is not in
the flow either.

T25's global-route database
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the stage's own routes at SS every register and macro clock pin of the
core clock came at 290 to 356.5 ps (the latest ``u_output``'s output
registers), none over 380 ps, against a tail to 380.8 ps for T22 and to
431.2 ps for R8 once extracted. With the clock cells held in place, the
stage's setup repair, which in T24 had stalled near -21 ps, reached the
stage's margin less 9 ps (+16.3 ps), and the hook found the database clean.
T25's files are those of commit 41da766 and 5f35dc2 (with comments changed
since).
