E1: ABC's delay-mapping script
==============================

The sign-off notes report that ``ABC_AREA = 1``, whose script maps for delay,
took a large ASAP7 block from 800 ps to 715 ps. We tried it on the RTL of P2
with every other setting unchanged.

::

   Design area 26179 um^2 58% utilization.
   slow  setup WNS   -504.1 ps  TNS     -91635.7 ps  hold WNS      2.5 ps
   fast  setup WNS    248.8 ps  TNS          0.0 ps  hold WNS    -14.8 ps
   Setup endpoints violated: 2043, hold: 29

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - E1
   * - WNS (ps)
     - -525
     - -504
   * - TNS (ns)
     - -127
     - -92
   * - Cells placed
     - 99,119
     - 116,587
   * - Utilization placed
     - 55 %
     - 58 %

The worst path keeps its shape, since its depth is in the RTL. The 21 ps do
not pay for 16 % more cells and three points of utilization on an outline
that is fixed, so the flow keeps the default script and the fix goes into the
RTL.
