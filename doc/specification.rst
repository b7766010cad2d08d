Specification of polar_decoder
==============================

``polar_decoder`` decodes the PDCCH candidates of one handset modem's blind
search with an eight-path successive-cancellation list decoder and the
distributed CRC of the DCI. The port behaviour is fixed in "Interface of
polar_decoder" and every decoded bit in "Decoding rules". This page gives the
code tables that we load, the reference model, the workloads and the cycle and
power figures derived from them.

Code tables
-----------

The table image is data written over the ring, so the hardware does not depend
on the constructions below. We build it with ``model/tables.py``.

* The CRC is CRC24C with g(x) = x^24 + x^23 + x^21 + x^20 + x^17 + x^15 +
  x^13 + x^12 + x^8 + x^4 + x^2 + x + 1, computed over 24 leading ones and the
  payload (TS 38.212, section 5.1). The last 16 parity bits are masked by the
  RNTI (TS 38.212, section 7.3.2). The table holds the columns x^d mod g(x)
  for d = 24 to 163 and, for each size, the remainder of the 24 ones.
* The mother code length follows TS 38.212, section 5.3.1, with n_max = 9,
  n_min = 5 and R_min = 1/8.
* The frozen set follows TS 38.212, section 5.3.1.2, with no parity-check
  bits. Pre-frozen bits of puncturing and shortening use the 32-entry
  sub-block interleaver pattern of section 5.4.1.1. Rate matching uses the
  bit selection of section 5.4.1.2 (puncturing when K/E is at most 7/16) and
  no channel interleaver.

Two pieces of the standard are substituted, because the NR reliability
sequence (1,024 entries) and the NR interleaver pattern (164 entries) are not
available on the build machine:

* The reliability order is the polarization-weight construction. Index i with
  binary digits b_j has weight W(i) = sum of b_j 2^(j/4), and the order is by
  ascending weight, then index.
* The decode order is built from the CRC generator. For K_max = 164 (A = 140)
  we take the parity bits p_0 to p_23 in turn and place, before each, the
  payload bits that it depends on and that are not yet placed, in ascending
  order. For a smaller K the pattern keeps the entries of at least 164 - K
  and subtracts 164 - K, as TS 38.212, section 5.3.1.1 does with its own
  pattern. The order therefore depends on K alone, and every CRC bit follows
  the last payload bit that it depends on.

Note that a DCI encoded with the NR sequence will not decode with these
tables. Loading the NR tables into the same words changes no hardware.

.. list-table:: Sizes and shapes of the table image
   :header-rows: 1

   * - Size
     - A
     - K
     - Shape
     - E
     - N
     - Rate matching
     - First information bit
     - Mask base word
   * - 0
     - 140
     - 164
     - 0 (AL2)
     - 216
     - 256
     - shortened
     - 23
     - 84
   * - 0
     - 140
     - 164
     - 1 (AL4)
     - 432
     - 512
     - punctured
     - 189
     - 88
   * - 0
     - 140
     - 164
     - 2 (AL8)
     - 864
     - 512
     - repeated
     - 127
     - 96
   * - 1
     - 40
     - 64
     - 0 (AL1)
     - 108
     - 128
     - shortened
     - 15
     - 104
   * - 1
     - 40
     - 64
     - 1 (AL2)
     - 216
     - 256
     - punctured
     - 95
     - 106
   * - 1
     - 40
     - 64
     - 2 (AL4)
     - 432
     - 512
     - punctured
     - 251
     - 110
   * - 2
     - 64
     - 88
     - 0 (AL1)
     - 108
     - 128
     - shortened
     - 11
     - 118
   * - 2
     - 64
     - 88
     - 1 (AL2)
     - 216
     - 256
     - punctured
     - 95
     - 120
   * - 2
     - 64
     - 88
     - 2 (AL4)
     - 432
     - 512
     - punctured
     - 223
     - 124
   * - 3
     - 12
     - 36
     - 0
     - 32
     - 32
     - none, rejected (K > N)
     -
     - 132
   * - 3
     - 12
     - 36
     - 1
     - 56
     - 64
     - shortened
     - 11
     - 133
   * - 3
     - 12
     - 36
     - 2 (AL1)
     - 108
     - 128
     - punctured
     - 55
     - 134

E is 108 bits per CCE for the aggregation levels. Size 3 uses E = 32 and 56,
which no aggregation level gives, to cover N = 32 and 64. The N = 32 mask
marks all 32 bits as information bits and is never used, because the loader
rejects every N = 32 candidate with code 5. The masks fill words 84 to 135
without overlap, and words 136 to 163 are 0.

Reference model
---------------

The model in ``model/`` (Python 3.11 and numpy) gives the output beats of the
block for a table image and a sequence of input beats. It reads A, K, the
initial syndrome, N, the mask, the decode order and the CRC columns from the
table words, as the hardware does, so a modified table gives the result that
the RTL must give. It models the descriptor checks (codes 1 to 5), the framing
(stray beats, short candidates with code 6), the mask check (code 7) and the
decoding rules bit for bit. It does not model timing, back-pressure, the ring,
the registers or the resets.

We read the framing rules as follows: beats that follow a rejected descriptor
are discarded without being counted, and ``FRAMING_ERRORS`` counts only beats
that arrive with no candidate open or after an accepted candidate has all its
beats.

.. list-table:: Model interface
   :header-rows: 1

   * - Name
     - Module
     - Function
   * - ``build_table(sizes)``
     - ``tables``
     - table image and the per-size and per-shape entries
   * - ``decode_candidate(table, descriptor, llrs)``
     - ``decoder``
     - one candidate's ``Result`` (status fields, payload, cycle estimate)
   * - ``run_stream(table, beats)``
     - ``decoder``
     - results in output order for input beats ``(first, data)``, with
       discarded and short counts
   * - ``candidate_io(table, descriptor, llrs)``
     - ``decoder``
     - input beats, expected output beats and the result of one candidate
   * - ``transmit(table, size, shape, payload, rnti, snr_db, rng)``
     - ``decoder``
     - mother-code LLRs of a DCI sent over AWGN
   * - ``noise(table, size, shape, rng)``
     - ``decoder``
     - mother-code LLRs of a candidate with no DCI
   * - ``schedule_estimate(log2_n, information, end_leaf)``
     - ``decoder``
     - cycle estimate of a candidate

The transmit chain attaches the masked CRC, places c_P(j) on the j-th
information bit, encodes, rate-matches and sends BPSK over AWGN at the given
Es/N0. The received value r is quantized to round(8 r), saturated to -32 and
+31. De-rate-matching gives punctured bits 0, shortened bits +31 and repeated
bits their saturated sum. A noise candidate is the same chain with
unit-variance Gaussian samples and no signal.

``python3 model/make_cases.py`` regenerates ``tests/cases/`` exactly, from
fixed seeds, and checks while it runs that every DCI sent to the RNTI decodes
to its payload and that each case gives the results that it is meant to give.
``python3 tests/test_model.py`` checks the tables against independent
polynomial arithmetic, the slot rule on a worked example, round trips, wrong
RNTIs, error codes and the committed cases against the model.

.. list-table:: Test cases
   :header-rows: 1

   * - Case
     - Contents
   * - ``full_load``
     - eight back-to-back size 0 AL8 candidates (N = 512, A = 140) that pass,
       from 6 dB down to -2 dB, two of them with competing codewords
   * - ``partial_load``
     - the blind-decode mix below, with gaps for one start every 2,000 cycles
   * - ``sizes``
     - one candidate for each of the twelve shapes at 0 dB on a table with
       A = 140, 40, 100 and 12 (so results of one, two and three payload
       beats), N = 32 rejected with code 5, and competing codewords at
       N = 256 and N = 512
   * - ``shapes``
     - size 0 at AL2, AL4 and AL8, twice each, all passing
   * - ``early``
     - noise candidates that end early at ten different CRC bits, and three
       DCIs sent to other RNTIs
   * - ``ties``
     - zero LLRs, noise-free codewords at magnitude 1 (equal child metrics),
       and three sign patterns that drive live path metrics to 1023
   * - ``errors``
     - codes 1 to 7 between good candidates, descriptors with several faults,
       two stray beats and two short candidates, on a table with size 2 not
       valid and one extra information bit in the size 1 AL1 mask, size 1 AL8
       candidates with information bits in the first quarter, and shape
       index 3 of size 3

Workloads
---------

Full load is back-to-back size 0 AL8 candidates (N = 512, A = 140) that pass,
with the input kept ahead and ``dci_out_ready`` high, so the decoder is busy
in every cycle.

The blind-decode mix is one UE-specific search space set (TS 38.213, section
10.1) monitored for two DCI sizes, A = 40 (size 1) and A = 64 (size 2). The
set has two candidates at AL1, two at AL2 and one at AL4, and none at AL8 or
AL16, so each size gives five candidates with N = 128, 128, 256, 256 and 512.
The ten candidates are offered in that order, size 1 first, and one starts
every 2,000 cycles. Candidates 3 and 8 carry a DCI for the RNTI (0x4A3C) at
Es/N0 = 4 dB, one in five, and the other eight are noise.

Cycle budget
------------

The schedule estimate counts max(1, 2^(s-1)/4) cycles for each f and each g
at a node of 2^s LLRs, two cycles for each information bit, one cycle for each
step that reads the channel or a stage macro, and four cycles of start. Nodes
before the first information bit are skipped. A candidate that ends early
stops at its failing CRC bit. For N = 512 and K = 164 with the AL8 mask the
estimate is:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - f and g steps of the full tree
     - 1,664
   * - skipped before u127
     - -319
   * - list decisions, 164 x 2
     - 328
   * - macro stage reads
     - 13
   * - start
     - 4
   * - Total
     - 1,690

The AL4 mask, with its first information bit at u189, gives 1,483. The limit
is 2,000 cycles. It holds for masks whose first information bit is u31 or
later, and every N = 512 shape of the tables starts at u127 or later. The bench measures the real figure as ``FIGURE
candidate_cycles`` in the full-load run.

The bench measures 1,734 cycles for the full-load candidate, first on the RTL
of commit 60224de and again in sign-off's bench of run R6, against the
estimate of 1,690. Both are within the limit of 2,000. The RTL spends three cycles on
each channel or macro read where the estimate counts one, which accounts for
26 of the 44 cycles between them. The rest has not been traced.

These figures hold for four elements per path, the only value built. With two
elements the estimate for the same candidate is 2,457 cycles, over the limit.

Power ratios
------------

The busy fraction of the mix comes from the model. We decoded 200 noise
candidates for each shape of the mix and one DCI.

.. list-table::
   :header-rows: 1

   * - Shape
     - N
     - K
     - Candidates
     - DCI cycles
     - Noise cycles, mean
     - Noise cycles, range
   * - size 1, AL1
     - 128
     - 64
     - 2
     - 459
     - 335
     - 185 to 377
   * - size 1, AL2
     - 256
     - 64
     - 2
     - 666
     - 584
     - 403 to 624
   * - size 1, AL4
     - 512
     - 64
     - 1
     - 1,110
     - 1,037
     - 846 to 1,071
   * - size 2, AL1
     - 128
     - 88
     - 2
     - 514
     - 363
     - 204 to 429
   * - size 2, AL2
     - 256
     - 88
     - 2
     - 714
     - 642
     - 423 to 675
   * - size 2, AL4
     - 512
     - 88
     - 1
     - 1,231
     - 1,160
     - 1,079 to 1,192

With one DCI in five, a candidate takes 624 cycles on average, so the decoder
is busy 31.2 % of the time. The ``partial_load`` case itself gives 6,277
cycles in 20,000, 31.4 %. Every noise candidate ends early, most of them at
the closing CRC bits, because the first CRC bit in decode order comes late in
these codes. The small N of the mix saves more than early end does.

We derive the ratios to full-load standard-cell power from these assumptions:

* Idle power is the ungated clock trunk, the ungated flops and leakage. We
  take 4 % of full-load power for the trunk above the unit gates and 3 % for
  leakage.
* Flop clock pins take 22 % of full-load power, spread over about 1,750
  flops clocked in a full-load cycle. The 400 ungated flops then cost
  22 % x 400 / 1,750 = 5 % at idle.
* A busy cycle of the mix costs as much as a full-load cycle. This is
  pessimistic, because N = 128 candidates leave the stage macros and most
  stage registers idle.

The idle ratio is then 4 + 5 + 3 = 12 %, against a target of 15 %. The
partial-load ratio is 12 % + 31.2 % x (100 % - 12 %) = 39.5 %, against a
target of 45 %. The busy fractions are model results. The power shares are
estimates, and the power-ratio script on the final netlist replaces both
ratios with measured ones. ``python3 model/workload.py`` prints the figures
of this section.

Run R6 measured 16.5 % at idle and 42.6 % at partial load, on its final
netlist with extracted parasitics at TT (``scripts/power_ratio.py``,
estimates). Partial load meets its target and idle misses it. The idle
figure is above the 12 % derived here because part of the clock tree keeps
toggling at idle: on R6's global-route netlist the clock cells took 1.632 mW
of the 2.071 mW at idle. The 536 delay buffers of the balancing took
0.368 mW, and the 156 of them that sit ahead of the unit gates or on the root
branches toggle at idle. The ungated flops number 181 on R6's netlist, not
400. Six unit enables added after run R8 raise that to 187 (counted on the
RTL).
