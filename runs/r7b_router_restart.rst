R7b: R7's router run again to its end
=====================================

R7 (``runs/r7_padded_routing.rst``) was stopped in its third router pass
when its session ended, and left its global-routed database. R7b is
``make signoff FLOW_CORES=12`` started again at 10:55 in R7's checkout
(commit 93974a1) and build folder, so that make went on from that database:
every step before the router is R7's, and the router, the ECO step and what
follows ran on 93974a1's files. The clock change of commit 1de4ba6 is not in
it. The figures are the router's own counts and, where named, sign-off's.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Peak memory
     - Violations after it
     - R7
   * - pin access
     - 3 min
     - 1.8 GB
     -
     - 2 min 58 s
   * - first
     - 64 min 07 s
     - 39.2 GB
     - 38,387
     - 60 min 30 s, 38,387
   * - second
     - 100 min 42 s
     - 43.7 GB
     - 4,881
     - 85 min 25 s, 4,881
   * - third
     - 68 min 08 s
     - 43.7 GB (peak of the run)
     - 3,455
     - stopped in this pass
   * - fourth (markers only)
     - 34 min 25 s
     - 41.4 GB
     - 53
     -
   * - fifth and sixth (guide tiles)
     - 19 min 00 s and 21 s
     - 39.7 GB
     - 8 and 8
     -
   * - seventh (stubborn tiles)
     - 5 min 27 s
     - 37.6 GB
     - 0
     -

**Detailed routing converged with no violation**, the first time in any
run: 4 h 52 min 17 s in all at 12 threads (52 h 53 min of CPU), peak
43.7 GB, 1,082,233 um of wire and 1,318,158 vias, and the router's antenna
check found no violation. The first three passes repeated R7's counts
exactly, as the router's result at a fixed thread count should, and ran
6, 18 and 0 % slower than R7's, because the clip trials of run E9 ran beside
them at 3 threads. The fifth pass spent most of its 19 min in one worker,
on one core. Without the trials the router would have taken about 4 h 25 min.

By R7's times to the router (2 h 0 min) and R7b's router, ``make signoff``
reaches a routed database after about 6 h 25 min, over the 6 h limit
before the ECO step, sign-off, hand-off and own checks.

After the router
----------------

The fill, final report and GDS followed (``6_final.odb`` of the ``base``
variant). The ECO step (``make eco``) then started; its extraction read
setup +0.26 ps and hold -100.46 ps in func mode with the scan enable free,
and 80 slew violators, and it was in its slew repair when the session's
time ran out, so R7b has no ECO database, whole verdict, hand-off or own
checks.

Sign-off was run on the routed database before the ECO step, in two partial
runs beside the ECO step (``signoff run`` on a copy of
``signoff/polar_decoder.toml`` whose ``odb`` and ``gds`` name
``base/6_final.*``, ``--only routing,antenna,drc,lvs`` and ``--only
parasitics,slack,clocks,electrical``, 6 cores each):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - PASS, 6 of 6 items (1,453 s): the technology LEF's rules hold and every
       net is routed with no open or short
   * - lvs
     - PASS, 7 of 7 items (370 s; the macros as black boxes, and the GDS's
       metal and vias traced to the cells' pins, as the kit has no deck)
   * - antenna
     - N/A, the kit has no antenna rules
   * - parasitics
     - PASS, 3 of 3 items
   * - slack
     - FAIL, 30 of 36 items: setup met in both modes at every corner (+0.3 ps
       at SS in func); hold missed on 55 to 64 of 31,864 endpoints, worst
       -100.5 ps at SS, -80.4 ps at TT and -70.7 ps at FF, from
       ``u_registers`` and ``u_core.u_controller`` into the inputs of
       ``u_table_port.u_table``'s macro
   * - electrical
     - FAIL, 7 of 13 items: 80 pins over the 0.32 ns slew limit at SS (worst
       0.414 ns at hold buffers of ``u_table_port.u_table``), 41 at TT and 27
       at FF (worst 0.358 ns in ``u_ring``)
   * - drc
     - FAIL, 3 of 4 items (1,960 s, on 100 of the die's 500 windows): one
       marker of V1.S.2 (corner-to-corner spacing of two V1 with a 5 nm M2
       end-cap) at (89.48, 68.21) um, a rule stock blocks do not break; the
       68,692 markers in the 17 rules that stock blocks break too are not
       judged (R6: 1,426 judged markers in 17 rules)
   * - clocks
     - not ended when the session's time ran out

The hold and slew misses are what the ECO step exists to repair on the
routed block; it did not get that far.
