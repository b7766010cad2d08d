P3: RTL timing fixes, placed timing within the trial budget
===========================================================

The RTL of commit 60224de, on the same outline and flow settings as P2.

::

   Design area 24413 um^2 54% utilization.
   slow  setup WNS     -3.6 ps  TNS         -4.1 ps  hold WNS      0.6 ps
   fast  setup WNS    338.9 ps  TNS          0.0 ps  hold WNS    -15.0 ps
   Setup endpoints violated: 2, hold: 61

Cause and fix. The paths of P2 showed three kinds of fault, each fixed in the
RTL rather than by flow settings:

* One-bit source selects (flops, macro or channel) of the element operands
  drove all eight slots' multiplexers. They are now registered once per slot,
  so each copy drives one slot's operand mux.
* One lane-activity vector isolated every element input. The lanes that it
  covered already see zero operands outside compute cycles, so the extra AND
  level was removed; dead paths keep their isolation.
* The list unit negated a two's-complement leaf LLR to get its penalty. The
  stage LLRs are now carried in sign-magnitude form, so the penalty and hard
  decision are wires.
* The information-bit update strobe fed both the partial sums and the path
  pointers, which sit apart. Each now has its own register, and each stage
  macro pair has its own write strobe.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - WNS at SS (ps)
     - -525
     - -3.6
   * - TNS at SS (ns)
     - -127
     - -0.004
   * - Failing setup endpoints
     - 2,872
     - 2
   * - Cells placed
     - 99,119
     - 94,920
   * - Cycles a candidate (bench)
     - 1,723
     - 1,734

An intermediate run between P2 and P3, on RTL that was not committed, read
-8.6 ps; it is not in the table, since it cannot be rebuilt. The clock tree,
routing and sign-off timing of this RTL have not been run.
