Decoding rules
==============

These rules fix every output bit of the decoder. The reference model in
``model/`` and the RTL follow them exactly, and the testbench compares the two
beat for beat.

Code
----

* N = 2^n, n = 5 to 9. The codeword is x = u G_N with G_N the n-fold
  Kronecker power of [[1, 0], [1, 1]], in natural order (TS 38.212 section
  5.3.1.2).
* The K = A + 24 bits of the CRC-attached sequence c are c_i = a_i for i < A,
  and c_A+k = p_k XOR r_k for k = 0 to 23, with r_k = 0 for k < 8 and
  r_k = x_k-8 for the RNTI bits x_0 (most significant) to x_15. The parity
  p_0 to p_23 is the CRC24C remainder of 24 ones followed by a_0 to a_A-1
  (TS 38.212 sections 5.1 and 7.3.2).
* The j-th information bit in increasing leaf order, j = 0 to K-1, carries
  c_P(j), where P is the size's decode order in the table.

Formats
-------

* Channel LLRs are 6-bit two's complement (-32 to 31). Stage LLRs are 7-bit,
  saturated to -63 to +63, so that a magnitude always fits in 6 bits.
* f(a, b) = s min(\|a\|, \|b\|), with s = -1 when exactly one of a and b is
  negative, else +1.
* g(a, b, v) = sat(b + a) for v = 0 and sat(b - a) for v = 1, where a is
  the LLR from the first half of the node, b from the second half, and v is
  the partial sum of the left child.
* The hard decision of an LLR y is 1 when y < 0, else 0.
* Path metrics are 10-bit unsigned and saturate at 1023.

Successive cancellation
-----------------------

A node of 2^s LLRs, s >= 1, with input LLRs alpha_0 to alpha_2^s-1, computes
its left child's LLRs f(alpha_i, alpha_i+2^(s-1)), decodes the left child to
its codeword beta_L, computes its right child's LLRs
g(alpha_i, alpha_i+2^(s-1), beta_L,i), decodes the right child to beta_R and
returns [beta_L XOR beta_R, beta_R]. The root holds the channel LLRs and leaf
i is u_i. Every live path runs the same schedule on its own LLRs and partial
sums.

List decision at a leaf
-----------------------

The decoder holds up to eight paths in slots 0 to 7, each with a live bit and
a metric. Let y_l be the leaf LLR of live path l and h_l its hard decision.

Before the first information bit
   Only slot 0 is live, with metric 0. Every u_i before the first information
   bit is 0 and no penalty is added. This is the only skip.

Frozen bit after the first information bit
   Every live path takes u_i = 0 and adds \|y_l\| to its metric when h_l = 1.

Payload bit (P(j) < A)
   Each live path l has two children, (l, 0) and (l, 1). Child (l, b) has
   metric m_l + \|y_l\| when b differs from h_l, else m_l. The children are
   ranked by metric, then parent slot, then bit, all ascending, and the first
   min(8, number of children) are kept.

   * A kept child whose sibling is dropped stays in its parent's slot.
   * Where both children of a parent are kept, the bit-0 child stays in the
     parent's slot and the bit-1 child takes a free slot. A free slot is one
     whose path was not live, or whose children were both dropped. Parents
     with both children kept are taken in ascending slot order, and each takes
     the lowest free slot left.
   * A child in a new slot copies its parent's partial sums, pointers,
     syndrome and decided bits.

CRC bit (P(j) = A + k)
   No path splits. Each live path takes u_i = h_l and keeps its metric. It is
   dropped when h_l differs from its syndrome bit k XOR r_k. When no path is
   left, the candidate ends early with ``early_end`` set and ``fail_index`` = i.

Syndrome
   Each path holds a 24-bit syndrome, which starts at the size's initial
   syndrome. A payload bit a_i = 1 XORs column A - 1 - i + 24 into it. Syndrome
   bit k is bit 23 - k of this value, the parity p_k that the path's payload
   bits so far give. Because the decode order places every CRC bit after all
   payload bits that it depends on, p_k is complete when CRC bit k is reached.

End of a candidate
   After leaf N-1 the output path is the live path with the lowest metric, the
   lower slot on a tie. Its payload bits a_0 to a_A-1 form the payload, and
   ``best_metric`` is its metric. Because every CRC bit is checked in line, a
   path that is live at the end has passed the CRC.

Checks before decoding
   A candidate whose frozen mask holds a number of information bits other
   than K is not decoded and ends with error code 7.
