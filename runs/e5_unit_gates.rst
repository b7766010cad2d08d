E5: unit clock gates
====================

Idle power on R1's global-route netlist was 24.8 % of full load (limit 15 %),
because the tree above the register-group gates runs at idle. We built the
architecture's unit gates on branch ``unit-gates`` (commit e3326dd, not merged):
six gates near the root, above 212 of the 281 group gates and 11,118 flops,
each enabled from an ungated flop of its own that takes the OR of the next
values of the group enables below it. An assertion in each unit fails when a
group enable is set behind a closed unit gate, and each was seen to fail on a
copy with one term left out of the unit enable.

On the RTL, the branch passes the bench (12 of 12, full-load candidate
interval 1,734 cycles, as before), the four-state reset check, the reset-path
check and coverage (99.87 % lines, 98.94 % branches). Mutants drop from 27 to
26 of 30, the bar: the new survivor holds a unit enable at 1, which only costs
power. Synthesis gave 100,529 cells and 287 clock gates.

Run R4 took the branch merged with the scan re-stitch of run E4 through the
tree (three threads, commit 9439b67 on branch ``next``). The tree builder
balanced every register to the ones behind two gates, so the whole tree moved
about 100 ps later:

.. list-table:: Core clock after the tree, placement estimates (``scripts/clock_tree.sh``)
   :header-rows: 1

   * - Run
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
     - Hold buffers
   * - R2, one gate level
     - 283.8 to 387.6
     - 103.8
     - 179.6 to 260.0
     - 80.4
     - 14,943
   * - R4, unit gates and re-stitch
     - 383.6 to 527.6
     - 144.0
     - 240.0 to 349.0
     - 108.9
     - 8,161

The unit gates stay off main. Before they return, the tree needs the unit
gates placed near the root and the branches below them balanced among
themselves, rather than the whole register tree delayed to the deepest
branch.

Global routing of R4 ended with 39 overflows (GRT-0116), most on M6 and M4,
with the stage-memory hold buffers among the sources, and 1,303,020 um of wire
(R2: 1,247,484 um, no overflow). The power ratios were therefore not measured
on this RTL.
