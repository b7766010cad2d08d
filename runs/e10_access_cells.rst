E10: the router's markers by cell, and synthesis without the worst cells
========================================================================

Run E9 ruled out the rail vias and the placement density as the causes of
the router's long passes. Run E10 asks which cells the markers sit on.

Markers by cell
---------------

R6's router report (commit 57d6016, one pass, no padding; the report lists
34,087 of the 44,057 markers, at most 10,000 of a type) was laid over R6's
routed database: each marker's centre was matched to the standard cells
whose boxes hold it (``flow/trials/dump_cells.tcl`` and
``flow/trials/marker_cells.py``; the figures below were checked with the
committed script, which stops on a marker it cannot parse). On M2:

.. list-table::
   :header-rows: 1

   * - Cell
     - Cells in the block
     - Share of cell area
     - Share of M2 end-of-line keep-outs (8,269 listed)
     - Markers a cell
   * - ``AO221x1``
     - 2,774
     - 2.5 %
     - 31.3 %
     - 0.93
   * - ``OA211x2``
     - 7,051
     - 5.2 %
     - 17.2 %
     - 0.20
   * - ``AO32x1``
     - 2,877
     - 2.1 %
     - 14.1 %
     - 0.41
   * - ``AO21x1``
     - 6,325
     - 3.5 %
     - 6.8 %
     - 0.09
   * - ``OA22x2``
     - 2,002
     - 1.8 %
     - 5.6 %
     - 0.23
   * - ``SDFHx1`` (scan flop)
     - 14,802
     - 33.8 %
     - 5.1 %
     - 0.03
   * - ``OA222x2``, ``AO222x2``, ``OA33x2``
     - 1,364
     - 1.5 %
     - 7.9 %
     - 0.48

``AO221x1``, ``OA211x2`` and ``AO32x1`` carry 62 % of the M2 end-of-line
keep-outs and 63 % of the M2 end-of-line spacing markers on 9.8 % of the
cell area. With ``OA222x2``, ``AO222x2``, ``OA33x2`` and their other drive
strengths, these cells hold 48.6 % of all M2 markers and 30.1 % of all
markers listed. Shorts and rechecks on M2 and M3 sit mostly on the scan
flops, in proportion to their area.

Trial T18: synthesis without those cells
----------------------------------------

T18 put ``AO221x*``, ``AO32x*``, ``OA211x*``, ``OA222x*``, ``AO222x*`` and
``OA33x*`` on the flow's don't-use list (commit 578fc20 otherwise) and ran
synthesis, floorplan and placement at 3 threads: 100,928 cells and
23,688.6 um2 with the macros, against R7's 100,529 and 23,182.1 um2, that is
3.9 % more standard-cell area. Its placement took 20 min 46 s, as R7's did.
Timing after placement was not read.

The same window as in run E9 (x 170 to 210 um, y 70 to 110 um) was cut from
T18's and R7's placed databases (``3_place.odb``, before the tree, so the
clock nets are single nets there in both) and routed with
``flow/trials/route_clip.tcl`` at 3 threads, the committed scripts as they
stand:

.. list-table::
   :header-rows: 1

   * - Clip
     - Cells
     - First pass
     - Second pass
   * - D0, R7's placement
     - 5,661
     - 1,760 violations, CPU 5 min 44 s
     - 366 violations, CPU 6 min 45 s
   * - D1, T18's placement
     - 5,739
     - 758 violations (-57 %), CPU 4 min 54 s (-15 %)
     - 37 violations (-90 %), CPU 5 min 38 s (-17 %)

Without the access-hostile cells the router met 57 % fewer violations in
its first pass and 90 % fewer in its second, and spent 15 to 17 % less CPU
time, with 1.4 % more cells in the window. This is the first change found
that attacks the router's work at its cause.

Not done
--------

* T18 has not been taken through the tree, global routing or timing, so
  its effect on setup, hold and the tree is unknown, and the whole block has
  not been routed with it. It is not in the flow yet: it needs a whole run.
* The marker count by cell was made on R6's report, without padding; R7b
  (``runs/r7b_router_restart.rst``) wrote no marker report, since its router
  ended clean.
