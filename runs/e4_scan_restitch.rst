E4: scan chains stitched again after the tree
=============================================

The tree step of run R1 inserted 15,242 hold buffers, 13 % of the block's
cells. We rebuilt R1's tree on a copy of its placed database with the flow's
own commands, stopped before repair, and timed hold at FF with both corners
loaded and propagated clocks (placement estimates). It gave 9,298 endpoints
under the 8 ps margin, against R1's 9,307.

.. list-table:: Hold endpoints under the margin at FF, before repair
   :header-rows: 1

   * - Kind
     - Endpoints
     - Worst (ps)
     - Median (ps)
   * - Scan SI
     - 7,663
     - -55.7
     - +2.6
   * - Macro data pins
     - 1,435
     - -74.7
     - -31.6
   * - Flop D
     - 207
     - -24.3
     - -6.4

Diagnosis. Chains are stitched by location after global placement, before
the clock tree exists, and only 1,633 of the 15,014 links ended up inside one
leaf. None of the failing SI pins shares a leaf with its launch flop, and
7,498 of them sit under a different clock gate. The two flops are close
(median 1.9 um) and their nominal skew is small (median +1 ps), but their
clock paths part near the root, so almost none of the 5 % derate on about
200 ps of clock path comes back as reconvergence pessimism. With the hold
uncertainty, the SI hold time and the margin, that is more than the SDFHx1
clock-to-QN of 32 to 42 ps at FF::

   sums[416] -> sums[277]/SI   split at clkbuf_0_core_clk, CRPR -5.57    slack  -5.99
   after the new stitch, fed from sums[260] on its own leaf, CRPR -27.89  slack +47.12

Traced through the hold buffers of R1's tree database, about 10,850 of its
15,242 buffers sit on SI links and about 4,690 on macro data pins.

Fix. ``flow/scripts/scan_restitch.tcl`` runs in the hook after the tree, right
after the macro clock buffers. It orders each chain's flops by clock gate,
then by leaf, then by a nearest-neighbour path within the leaf, keeps 16
chains of 938 to 939 flops with the ``ring_clk`` flops first, moves the
existing lockup latch to the new last ``ring_clk`` flop, and removes the
scan buffers that are left driving nothing. It takes 4 s. Links between
leaves fell from 13,381 to 1,295, and between gates to 280. The scan shift
simulation and the floorplan check pass on the stitched netlist.

.. list-table:: Same tree, repair as in the flow, placement estimates
   :header-rows: 1

   * - 
     - Chains as placed
     - Chains stitched again
   * - Hold endpoints (RSZ-0046)
     - 9,298
     - 1,777
   * - Hold buffers (RSZ-0032)
     - 15,101
     - 5,124
   * - Hold WNS after repair (ps)
     - -26.29
     - +5.03
   * - Setup WNS at SS after repair (ps)
     - +0.19
     - +0.17
   * - Scan link length (um)
     - 57,100
     - 73,900

Most of the remaining buffers guard the macro data pins, whose models carry a
flat 50 ps hold time while their clock pins arrive with the registers'. A
trial that fed each macro clock buffer from a leaf net above the clock gates
left 583 buffers in all, but clocked the macros about 40 ps early and raised
the skew at SS from 92 to 124 ps, so it was not taken.

Run R3 then repeated the tree step of run R2 (same placed database) with the
new hook, at two threads:

::

   [INFO RSZ-0046] Found 1808 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5980 hold buffers.
   worst slack max 0.01
   worst slack min 7.13

against 8,888 endpoints, 14,943 buffers and hold -24.89 ps in R2's own tree
step. Global routing of R3 (same settings as R2) had no overflow and
1,253,148 um of wire (R2: 1,247,484 um). Repair on global-route parasitics
took setup to +0.068 ps and needed 50 more hold buffers (R2: 765)::

   [INFO RSZ-0032] Inserted 50 hold buffers.
       final |       0 |      50 |            0 |    +0.0% |   8.010 |   0.000 | u_table_port.u_table/u_macro/wd_in[19]

The global-route database holds 106,160 cells, 9,658 fewer than R2's, and
places 55.53 % of the core. Its chains pass the floorplan check (16 chains of
938 to 939 flops).

Not checked: detailed routing and extracted timing with the new chains, and
the congestion of the longer scan wires (41 links over 50 um, the longest
203 um from the lockup latch to the first core flop).
