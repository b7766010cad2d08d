R7c: the ECO step on R7b's routed block
=======================================

Run R7b (``runs/r7b_router_restart.rst``) left a routed block with no router
violation, and its ECO step was stopped when the session ended. R7c ran
``make eco FLOW_CORES=12`` in R7's checkout (commit 93974a1) and build
folder, from 17:33 UTC, so that the ECO step (``flow/scripts/eco.tcl`` of that
commit, the same as at commit 8c06db6) ran on R7b's ``6_final.odb``. The
stage before it only wrote the GDS again (30 s).

What the step did
-----------------

* Extraction of the routed block, then func mode at the three corners:
  setup +0.26 ps, hold -100.46 ps, 80 slew violators, no capacitance
  violator (the figures of sign-off's partial run on the same database).
* ``repair_design`` (slew margin 20 %, capacitance margin 10 %): 47 buffers
  in 49 nets and 17 resized cells, 107 s.
* Hold repair in func mode (margin 8 ps): 115 endpoints under the margin,
  the worst the table macro's ``wd_in[1]`` at -100.46 ps; the repair's log
  counts up to 190 buffers on the macro's inputs, then reports 4 hold
  buffers at its end, with the worst hold slack at +8.14 ps; 311 s.
* Shift mode before its hold repair: hold -9.08 ps; 4 endpoints repaired.
* Setup repair (margin 25 ps): 55 endpoints under the margin, 87 cells
  swapped to a lower threshold voltage, worst slack +27.2 ps; 719 s.
* Legalization: 400 cells new, resized or moved (largest move 41.1 um); the
  wires of 603 of the 899 nets on them were removed.
* Detailed routing: pin access 3 min 57 s, track assignment 53 s, then the
  router's first pass over the whole block. It reported 10 % and then 20 %
  of the block done with no violation, and its memory grew from 9.5 GB to
  41.6 GB by 18:31. At 18:35 the kernel ended it for want of memory at
  46.5 GB (the step ran with an OOM score of 1,000, so that run R8's tree
  step beside it at 2.6 GB was kept).

So the ECO step has no database, and R7b no whole verdict.

What it decides
---------------

* The router does not work on the touched nets alone: its first pass walks
  the whole routed block, at about the pace of a first pass from global
  routing, and needs more memory than the 47 GB machine has once the
  routed wires and the step's own timing data are loaded. An ECO that adds
  or moves cells cannot be routed on this machine in the way the step was
  written.
* 87 of the 400 changes were threshold-voltage swaps, which keep the cell's
  pins (the kit's variants differ only in the implant layers) and need no
  new wires; the step removed their nets' wires all the same.
* The hold misses that the step had to repair are those of the table
  macro's late clock (run E11), which the balancing now avoids before
  routing (commit 81af49f).

Changes that follow (flow/scripts/eco.tcl)
------------------------------------------

* The step reads the extraction that sign-off reads, so its margins are
  small: setup and hold 2 ps, slew and capacitance 5 %.
* Setup is repaired by threshold-voltage swaps only.
* A swap keeps the cell's wires; only new, resized or moved cells lose
  theirs.
* The router runs only when a cell is new, resized or moved; otherwise the
  routing stays as it was.
* When it runs, it runs in a process of its own (``eco_route.tcl``), from the
  database that the repair wrote with its global routes, as the flow's own
  routing step starts from the global-routing step's database; the fill and
  the extraction follow in a third process (``eco_finish.tcl``), since the
  router keeps its memory to its end (R7b's router: 37.6 GB after its last
  pass). The router alone peaked at 44.8 GB in R7b, so it fits the machine
  only with nothing else beside it. This path has not run yet.

Trial of the changed step
-------------------------

The changed repair (before the split into processes) was run on a copy of
R7b's routed database as a trial (FLOW_VARIANT ``eco_t``, 2 threads), with
the router replaced by a stop: slew and capacitance repair 5 buffers in 16
nets and 6 resized cells (87 s); func hold repair from -100.46 ps to +2.29 ps
(312 s); setup by one threshold-voltage swap (394 s); then 196 cells new,
resized or moved and 1 swapped in threshold voltage only, so the wires of
200 of 390 touched nets were removed. The step from its start to that point
took 37 min. The hold buffers are those of the table macro's late clock.

Hold and slew misses on the routed block still need buffers and so the
router. Sign-off's slews on R7b were two to three times the placement
estimates on the nets that miss (``u_ring/net21798``: 204 ps estimated,
409 ps extracted; ``config_data[37]``: 132 against 394 ps;
``config_data[36]``: 139 against 414 ps, SS), so the margins of the repairs
before routing do not cover them. Over the 3,357 input pins whose extracted
slew was 200 ps or more and whose estimate was 100 ps or more, the ratio was
1.24 at the median, 1.77 at the 90th percentile and 3.3 at most; 72 pins
were over 320 ps. These figures came from an earlier form of
``flow/trials/slew_compare.tcl`` run on R7b's ``6_final.odb`` and sign-off's
SS SPEF; the tool as committed has not been run yet.
