P2: registered macro reads, fixed outline
=========================================

The RTL of commit 336f20b on the outline that ``flow/scripts/outline.tcl``
fixes at 54 % (core 237.276 x 189.810 um, 1.25:1).

::

   slow  setup WNS   -525.2 ps  TNS    -127187.5 ps  hold WNS     -1.7 ps
   fast  setup WNS    219.5 ps  TNS          0.0 ps  hold WNS     -6.9 ps
   u_core.u_sums/prepared[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1117.14 1642.34 -525.20 (VIOLATED)
   u_core.u_elements/channel_operand[46]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1118.32 1632.41 -514.08 (VIOLATED)

TNS fell by a factor of ten, but the worst path grew. It now starts at the
loader's queue-head slot register, passes the loader's head multiplexers, the
controller's schedule compare and the new partial-sum preparation, 35 cells
in all::

   u_loader/cand_slot[0]$_SDFFE_PP0P_/QN (SDFHx3_ASAP7_75t_L)        84.9
   u_loader/place22925/Y (BUFx2_ASAP7_75t_L)      fanout 23         347.0
   u_core.u_controller/_5727_/Y (OR2x2_ASAP7_75t_L)                 986.4
   u_core.u_sums/_32126_/Y (AO221x2_ASAP7_75t_L)                   1642.3

Diagnosis. The early preparation moved a select that depends on the queue
head's fields into the same cycle as the controller's decode of the schedule.
The head fields leave the loader through combinational multiplexers.
