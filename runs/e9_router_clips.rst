E9: router trials on a clip of the block
=========================================

Detailed routing takes three full passes of 60 to 85 min each at 12 threads
(runs R7 and T11c), and a trial of a routing change on the whole block costs
a pass and up to 44 GB of memory. Run E9 cuts one window out of R7's
global-routed database (commit 93974a1) and routes only that, with the tools
in ``flow/trials/``:

* ``clip.tcl`` keeps the cells whose boxes lie inside the window and drops
  every other cell, every net left without a cell pin, and every wire. The
  power grid, rows and tracks stay over the whole die.
* ``route_clip.tcl`` clears the guides, routes the clip globally with the
  flow's layer range and adjustments (``flow/scripts/pre_grt.tcl``), and runs
  the router at its default settings up to a given pass.
* ``prep_sparse_v1.tcl`` and ``prep_spread.tcl`` are the two changes tried.

The trials ran from working copies of these scripts, which differ from the
committed ones only in comments, names and messages. The committed
``clip.tcl`` was run again on the same window and kept the same 5,711 cells
and 6,543 nets; the committed ``prep_sparse_v1.tcl`` was run on the clip and
stops with an error when the flow's grid script lacks the M1-to-M2
connection. The committed ``route_clip.tcl`` ran the clips of run E10.

The window is x 170 to 210 um, y 70 to 110 um, in the dense east of the
block, where R7's first pass spent most of its time (run E8). It holds 5,711
of the block's 108,827 cells (5.2 %) and 6,543 nets. Every trial ran at 3
threads beside R7b's router (12 threads), so wall times carry that load.
CPU time, which the router reports for each pass, is the fairer measure.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route
     - First pass
     - Second pass
   * - A
     - none
     - 56,981 um
     - 6 min 50 s (CPU 19 min 48 s), 2,060 violations, 3.8 GB
     - 12 min 42 s (CPU 34 min 15 s), 364 violations, 4.2 GB
   * - B
     - one M1-to-M2 cut every 0.54 um along the rails (``prep_sparse_v1.tcl``)
       instead of the power grid's full via array
     - 56,981 um
     - stopped at 90 %, after 4 min 57 s (A: 4 min 10 s); the same counts
       as A at every step shown (396, 832, 1,223); about 1.1 GB less memory
     - not run
   * - S
     - every movable cell moved away from the window's corner by a factor
       of 1.1 and legalized with one site of padding (``prep_spread.tcl``):
       the local density falls by a factor of 1.21, from about 0.60 to 0.50
     - 61,525 um (+8.0 %)
     - 8 min 44 s (CPU 24 min 10 s, +22 %), 1,954 violations (-5 %), 4.0 GB
     - 13 min 28 s (CPU 38 min 35 s, +13 %), 355 violations (-2 %), 4.3 GB

The clip's first pass takes 2.7 % of the whole block's first-pass CPU time
(12 h 14 min at 12 threads in R7b) for 5.2 % of its cells: routing the
clip alone leaves out the nets that cross its edge. Its violations after the
first pass (2,060) are 5.4 % of the block's (38,387), so it is a fair sample
of the mix.

What the trials show
--------------------

* **The rail via arrays.** The grid connects the M1 and M2 rails with a full
  via array (as the platform's own grid does): the router's region query
  holds 3,765,937 V1 shapes and 2,222,768 M1 shapes on the whole block, and
  241,197 and 99,362 with trial B's sparse cuts. The router found the same
  violations in the same order and was not faster, so the arrays cost
  memory but not time. The grid stays as it is.
* **Local density.** Spreading the cells by a factor of 1.21 in area cut the
  violations by 2 to 5 % and raised the router's CPU time by 13 to 22 %,
  with 8 % more wire. The router's work follows the wire and the pins, not
  the packing at 0.50 to 0.60. Together with the tree's 25 to 40 ps of
  extra insertion at lower densities (run E7), this rules out a lower
  placement density as the way to a faster route.

Neither change goes into the flow. The three full passes are the router's
work on this netlist at this size, and the 6 h target for ``make signoff``
can only be approached by shortening the other steps (see run R7b).

Not done
--------

* Trial B was stopped in its first pass, once its counts matched A's, to
  give memory back to R7b's router.
* A trial with global-route adjustments of 0.85, 0.65 and 0.45 on M2 to M4
  (G1) took the clip's M2 demand from 11,001 to 4,217 and was stopped in its
  first pass, when R7b's router left under 2 GB free. It gave no count.
* No clip was routed to the end; the tail passes, which rework only the
  areas around violations, were not timed on a clip.
