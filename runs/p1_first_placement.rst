P1: first placement of the full RTL
===================================

The first synthesis of the complete RTL at ``ELEMENTS_PER_PATH = 4`` gave
111,626 cells, more than twice the plan's 51,700. The flow took it through
detailed placement on an outline sized from the target utilization.

::

   Design area 25281 um^2 55% utilization.
   slow  setup WNS   -248.0 ps  TNS   -1296446.6 ps  hold WNS      5.5 ps
   fast  setup WNS    321.9 ps  TNS          0.0 ps  hold WNS    -14.8 ps
   Setup endpoints violated: 8060, hold: 44
   u_core.u_memories/u_llr256_hi/u_macro/wd_in[126] (fakeram7_64x256) 1091.00 1339.03 -248.03 (VIOLATED)
   u_core.u_stages/leaf_llr[12]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1117.84 1352.95 -235.10 (VIOLATED)

Diagnosis. The worst path ran from the controller through the stage muxes
and the processing elements into the write data of ``u_llr256_*``, with 28
logic levels. The stage macros' read data went straight into the crossbars.
Many failing endpoints shared high-fanout selects that yosys had buffered in
long chains.

Fix. The macro read data is registered ahead of the elements, the channel
chunk is converted a cycle early, the g partial sum is prepared a cycle ahead,
and the pointer one-hots are decoded ahead, so that a list decision only
selects between ready values (commit 336f20b). Cell counts by unit are in
``doc/implementation.rst``.
