.. ============================================================================
.. specification.rst : time-mixing recurrence backward engine
.. ============================================================================

===========================================
Time-Mixing Recurrence Backward Engine
===========================================

1 Design
========

The engine runs the reverse-time pass of the token-shifted key-value
recurrence, with a decay and a bonus per channel, for one HBM stack of the
training accelerator. For each sequence of 2,048 tokens and 64 channels it
takes the forward keys and values, the reverse keys, values and output
gradients, and the checkpoints that the forward pass wrote every 64 tokens. It
returns BF16 key and value gradients and FP32 decay and bonus gradients.

The engine is built in ASAP7 for a 900 MHz core clock. The top level
``tmb_top`` holds all memory, the stream ports, the sequencer and the APB
registers. It contains eight copies (``u_tile0`` to ``u_tile7``) of one
logic-only partition, ``tmb_tile``. A tile has one lane, and a lane
interleaves four channels and retires one channel-token per cycle, so the
engine takes 8 channel-tokens per cycle and runs a sequence as two passes of
32 channels.

The ports, beat layouts and registers are given in the interface
specification. The reference model (``model/tmb_model.py``) is the reference
for every output bit.

2 Operation
===========

2.1 Recurrence
--------------

For a channel with decay parameter w and bonus parameter u, the decay factor
is d = exp(w) and the bonus factor is e = exp(u). The forward states are

.. code-block:: text

   a(t) = d * a(t-1) + exp(k(t)) * v(t)
   b(t) = d * b(t-1) + exp(k(t))

The backward pass runs t from 2,047 down to 0 and keeps two carries, ga and
gb, which are the gradients with respect to a(t) and b(t). With a = a(t-1) and
b = b(t-1) it computes for every token:

.. code-block:: text

   x   = exp(k)             q  = e * x
   num = a + q * v          den = b + q          r = 1 / den      y = num * r
   g1  = gy * r             g2 = g1 * y          h = q * g1
   gv  = h + x * ga
   gk  = h * (v - y) + x * (ga * v + gb)
   gu  = gu + h * (v - y)
   sw  = sw + ga * a + gb * b
   ga  = d * ga + g1        gb = d * gb - g2

The carries, gu and sw are zero at t = 2,047, and the carry updates follow
their use in gv, gk and sw. At the end of the pass gw = d * sw.

The number formats are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Value
     - Format
   * - k, v, gy (inputs)
     - BF16
   * - w, u, checkpoint a and b (inputs)
     - FP32
   * - a, b, d, e, ga, gb, sw, gu and every intermediate
     - FP32
   * - gk, gv (outputs)
     - BF16, rounded to nearest even
   * - gw, gu (outputs)
     - FP32

2.2 Operation order
-------------------

Every output bit depends on the order of the FP32 operations, so the model and
the RTL evaluate the equations exactly as written below. The operators are
those of section 3: ``add``, ``sub``, ``mul``, ``exp`` and ``recip`` on FP32,
``wide`` for the exact widening of a BF16 input to FP32, and ``bf16`` for the
rounding of an FP32 result to BF16. ``add`` and ``mul`` are commutative to the
bit, so only the grouping below is binding, not the order of the two operands.

The checkpoint store computes the parameters of each channel once a pass:

.. code-block:: text

   d = exp(w)
   e = exp(u)

The recompute datapath starts a chunk from its checkpoint, (a, b) = (ca, cb),
and for each token t of the chunk, in ascending order, writes (a, b) to the
bank and then updates them:

.. code-block:: text

   K  = wide(k)                          V  = wide(v)
   xr = exp(K)
   a  = add(mul(d, a), mul(xr, V))
   b  = add(mul(d, b), xr)

The gradient datapath reads (a, b) of token t from the bank, which are
a(t-1) and b(t-1), and computes with G = wide(gy):

.. code-block:: text

   x   = exp(K)
   q   = mul(e, x)
   num = add(a, mul(q, V))
   den = add(b, q)
   r   = recip(den)
   y   = mul(num, r)
   g1  = mul(G, r)
   g2  = mul(g1, y)
   h   = mul(q, g1)
   hvy = mul(h, sub(V, y))

   gv  = bf16(add(h, mul(x, ga)))
   gk  = bf16(add(hvy, mul(x, add(mul(ga, V), gb))))
   gu  = add(gu, hvy)
   sw  = add(sw, add(mul(ga, a), mul(gb, b)))
   ga  = add(mul(d, ga), g1)
   gb  = sub(mul(d, gb), g2)

The last four lines use ga and gb as they were before the token. At the first
token of a pass (t = 2,047) ga, gb, gu and sw are +0. After the last token of
the pass (t = 0) the tile produces

.. code-block:: text

   gw  = mul(d, sw)

and returns gu and gw as FP32. Note that x in the gradient datapath and xr
in the recompute datapath are the same function of the same key, and that the
gradient datapath uses the reverse stream's k and v while the recompute
datapath uses the forward stream's.

This gives 17 multipliers and 13 adders per lane, with four multipliers
having a BF16 operand (``mul(xr, V)``, ``mul(q, V)``, ``mul(G, r)`` and
``mul(ga, V)``), plus the multiplier for gw in the accumulator unit.
