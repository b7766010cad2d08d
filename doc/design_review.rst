Design review
=============

The plan was reviewed once before design work, by reviewers who had only the
requirements and the plan. Each finding below was worked as a concrete case
against the plan, and the plan was fixed before the RTL was written. The last
column names the bench run or flow run that covers the fix. Bench runs are
``+test=NAME`` runs of ``tb/polar_decoder_tb.sv``.

Items S1 and S2 come from a second pass over the plan during design work
(the S prefix keeps them apart from the runs R1 to R6 in ``runs/``). Both
fixes are in the RTL since commit 5519c1c, the RTL that was frozen, and their
checks pass in run R6: the bench runs on the RTL, the synthesized netlist
and the final netlist, the reset-path check on the final netlist and the
four-state reset check on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Back-to-back N = 512 candidates. The loader writes the next candidate
       into ``u_chan_lo`` while the root stage still uses the macro's read
       output, so the root f computes on the other candidate's LLRs.
     - high
     - The channel buffer registers the 2 x 192-bit word pair once every
       eight cycles, and the loader writes in the other cycles.
     - ``full_load``, with the input kept ahead so that loads overlap every
       top-stage step
   * - O2
     - A = 140 searched at AL2, AL4 and AL8. One frozen mask per DCI size
       decodes two of the three with the wrong frozen set.
     - high
     - The descriptor carries a size index and a shape index. Each size has
       up to three shapes with their own N and mask.
     - ``shapes``
   * - O3
     - K = 164, N = 512. Isolating the list unit between information bits
       loses the penalty of frozen bit 128, so later rankings differ.
     - medium
     - The eight metric adders run at every frozen bit after the first
       information bit. Only compares, ranks and slot logic are isolated.
     - ``best_metric`` compared with the model in every decoding run
   * - L1
     - Output stalled with both result buffers full and the output gate
       closed. A core reset passes no edge to the buffer flags, which then
       offer a dropped result after the reset.
     - high
     - ``clock_gate`` ORs its enable with the domain's synchronized reset.
     - ``resets`` (core reset with both buffers full, and with the loader
       idle)
   * - L2
     - N = 32 with A = 12 gives a false pass. log2 N = 10 overruns a queue
       slot. A descriptor N that differs from the shape decodes the wrong
       LLRs.
     - high
     - The loader rejects invalid size or shape, log2 N outside 5 to 9, a
       mismatch with the shape, N = 32, and K > N, and still takes the beats. The
       decoder rejects a mask whose information count differs from K.
     - ``errors``, and the N = 32 candidates of ``sizes``
   * - L3
     - A ring read meets a core reset after the ring side has sampled the
       acknowledge, and the ring returns a cleared data register as a
       success.
     - medium
     - The core's held answer and its acknowledge have no core reset, and
       the acknowledge is held until the ring drops the request. A table
       write is done at the edge that raises the acknowledge, and a core
       reset that applies at that edge blocks both.
     - ``resets`` (core reset in each cycle of a ring-to-core read, and
       across a table write)
   * - L4
     - A result is cut off by a core reset after two payload beats. The
       receiver then takes the next candidate's beats as the rest of the old
       one.
     - medium
     - A status beat marked by ``dci_out_first`` opens every result, and
       ``dci_out_last`` marks its final beat.
     - ``resets`` (core reset in the middle of an output result)
   * - L5
     - Decoding disabled with an N = 512 candidate still in flight, software
       rewrites its mask words, and the rest of the candidate decodes another
       code.
     - medium
     - Table access gets status 2 unless the decoder is idle, shown by the
       ``IDLE`` bit.
     - ``ring`` (table write while not idle, result unchanged)
   * - B1
     - Partial load of N = 512 candidates alone is at least 61 % busy and
       cannot meet 45 %.
     - high
     - The partial load is the blind-decode mix of one UE-specific search
       space with N from rate matching. The target is unchanged.
     - ``partial_load`` and the power-ratio script on the final netlist
       (first full pass)
   * - B2
     - At 90 % gating the ungated flops alone cost about 16 % of idle power.
     - medium
     - Aim at 97 % gated, list the ungated flops, gate the controller's wait
       state.
     - gated-flop share script and ``idle`` through the power-ratio script
       (first full pass)
   * - B3
     - Two gate levels on an LVT tree reach about 369 ps of insertion.
     - medium
     - Insertion budget of 260 + 35 + 45 + 10 ps, ICGx4DC to ICGx8DC group
       gates of at most 64 flops, BUFx12f or larger on M5 and M6, SLVT clock
       buffers within the 35 % share if needed.
     - insertion and skew script at every corner after CTS (first full pass)
   * - B4
     - Two bases for the 54 % utilization give two outlines.
     - medium
     - One basis, as in the flow's floorplan step: scan-inserted standard
       cells plus macros over the core.
     - ``scripts/floorplan_check.py`` in CI
   * - S1
     - A DCI beat is offered when ``core_rst_n`` falls just before a
       ``core_clk`` edge. The synchronizer's asynchronous clear drives the
       synchronous resets and, through the reset OR of ``clock_gate``, the ICG
       enables within the cycle, so ``dci_out_valid`` can miss the edge that
       clears the data, and a gate latch can give a runt pulse. Neither RTL
       simulation nor STA with clear arcs off shows it.
     - high
     - ``reset_sync`` samples the pin with its two flops and has no
       asynchronous clear, so the logic and the gate enables enter reset on a
       clock edge, and the ports see it from the third edge. Because every
       gate is open during reset, the held read data of the core registers
       keeps its own load enable (see L3).
     - ``scripts/reset_paths.tcl`` (R6 final netlist: each reset pin reaches
       its synchronizer's first flop and nothing else), the four-state reset
       check, and ``resets`` and ``reset_random`` (R6: pass)
   * - S2
     - A core reset in mid-traffic leaves ``DECODE_ENABLE`` at 0 while the
       sender goes on. The loader queues the descriptors, which cannot start,
       so ``IDLE`` never rises and the configuration cannot be loaded again.
       With the input open, a descriptor can also arrive between a read of
       ``IDLE`` and the table writes.
     - high
     - The loader takes a queue slot only while ``DECODE_ENABLE`` is set.
       With it at 0 the loader holds the next descriptor at the input, and
       queued candidates still decode, so ``IDLE`` rises and holds whatever
       the sender does.
     - ``queue`` (disable and core reset with the sender offering, table load
       under traffic), ``ring`` (disable with three candidates queued), both
       passing in R6
