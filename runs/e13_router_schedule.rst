E13: router schedule on a clip of R11's placement
=================================================

The router's stock schedule runs its first three passes over every window
that holds a violation, with a short maze search, and only then switches to
passes with a wider search around the violations. We tried a schedule that
keeps the stock first pass and goes straight to the later kind, to see whether
the second and third passes of 60 to 101 min on the whole block (runs R7b and
R9) can be saved.

The router runs a given pass with ``drt::step_dr`` after ``detailed_route
-single_step_dr``. On the flow's gcd design, the stock first four passes were
reproduced exactly with the parameters now written in
``flow/trials/route_steps.tcl`` (63, 9, 8 and 0 violations, the same marker
report, 758 um and 2,982 vias). The trial schedule (same file) keeps pass 0,
then runs the stock fourth pass's parameters with window offsets 0 to -6 and
doubles the costs after each round.

The clip is the window x 170 to 210 um, y 70 to 110 um of the placed
database of R11's first start (RTL of commit adccc34 on the frozen core,
``flow/trials/clip.tcl``: 5,837 cells and 6,582 nets), routed by
``flow/trials/route_clip.tcl`` at 3 threads, both trials side by side while
that start's tree stage ran. The placed database has no clock tree and no
hold buffers.

.. list-table::
   :header-rows: 1

   * - Trial
     - Passes (violations after each)
     - Router wall time
     - User time
     - Peak memory
     - Wire, vias
   * - A, stock
     - 681, 18, 4, 0
     - 292 s
     - 796 s
     - 2.1 GB
     - 36,157 um, 60,407
   * - B, trial schedule
     - 681, 40, 0
     - 468 s
     - 1,218 s
     - 8.4 GB
     - 36,295 um, 61,639

The trial's second pass took 3 min 55 s and 7.7 GB against the stock second
pass's 53 s and 1.8 GB, and left more violations. The stock second and third
passes work only on the windows that hold violations, so on the whole block
they are long because the first pass leaves violations nearly everywhere
(about 31,000 in R9 and R10). The trial schedule is not used. The routing step
is now the project's own (``flow/scripts/route.tcl``) and runs the stock
schedule, as the flow's step did.

The clip's first pass left 681 violations for 5.7 % of the cells. R7's
global-routed clip of the same window left 2,060 (run E9, before synthesis
left out the six access-hostile cell families), and the whole block about
31,000 since R8. Clips of the same window of R11's own databases (3e766b7's
core, first pass only, 3 threads) gave:

.. list-table::
   :header-rows: 1

   * - Clip
     - Cells
     - Clock layers
     - Violations after the first pass
   * - placed database
     - 5,812
     - M2 to M7
     - 762
   * - tree database (821a31e)
     - 5,842
     - M2 to M7
     - 742
   * - tree database (821a31e)
     - 5,842
     - M4 to M7, as in the flow
     - 723

The tree and its hold buffers add no violations in this window, and the clock
nets' lowest layer makes no difference here. Every clip is routed globally
again on its own, with the rest of the die empty, so its guides are far less
crowded than the whole block's. Scaled by cells, the clips give about 13,000
violations against the whole block's 31,000, and the clips cannot show where
the rest come from. The router's own report after its first pass on the whole
block would, but the stock router writes no report for that pass. Not done
here.
