Sangli-MMA arithmetic
=====================

Every element of a tile is a chain of eight dot2 steps. A dot2 step adds two
exact products of BF16 pairs to an FP32 accumulator with a single rounding,
after aligning all three terms to the largest one and truncating them. The
arithmetic follows the measurements in the reference "RDNA 3 matrix accelerator
internals", section "WMMA arithmetic details". The bit-exact model of this
section is ``model/mma_model.py``, and its reference cases and test vectors are
in ``tests/cases``.

Tile
----

An MMA computes element (i, j) from row i of A, column j of B and
:math:`C_{ij}` as

.. math::

   d_0 = C_{ij}, \qquad
   d_{m+1} = \mathrm{dot2}\left(A_{i,2m},\ A_{i,2m+1},\ B_{2m,j},\ B_{2m+1,j},\ d_m\right), \qquad
   D_{ij} = d_8

for m = 0 to 7. MMA_ZC starts every chain from :math:`d_0 = +0`. Because the
accumulator is rounded to FP32 after every step, the result depends on where a
product sits in the row and not only on its value. The events of every step are
ORed into the sticky status bits of :doc:`interface`.

Decoding
--------

The operands of a step are the BF16 values :math:`a_0, a_1, b_0, b_1` and the
FP32 accumulator :math:`c`.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Exponent field
     - Taken as
   * - 0
     - Zero with the sign of the pattern. Subnormals are flushed.
   * - 1 to 254
     - Normal value :math:`(-1)^s \cdot m \cdot 2^{e-f}`
   * - 255, fraction 0
     - Infinity with the sign of the pattern
   * - 255, fraction not 0
     - NaN

Here e is the unbiased exponent, m the significand with its hidden bit (8 bits
for BF16, 24 for FP32) and f the number of fraction bits (7 or 23). The sign
bit of a value is written :math:`\sigma`.

Finite step
-----------

When no operand is a NaN or an infinity, the products
:math:`p_k = a_k b_k` (k = 0, 1) are formed exactly. The sign of a product is
:math:`\sigma_{p_k} = \sigma_{a_k} \oplus \sigma_{b_k}`, also when the product
is zero. A nonzero product has the exponent
:math:`e_{p_k} = e_{a_k} + e_{b_k}` and the 16-bit significand
:math:`m_{a_k} m_{b_k}`, which is not normalized and lies in :math:`[1, 4)` with
14 fraction bits. A zero accumulator takes :math:`e_c = -126`.

The alignment exponent and unit are

.. math::

   E = \max\left(e_{p_0},\ e_{p_1},\ e_c - 2\right), \qquad u = 2^{E-24}

where only nonzero products take part in the maximum. Each term is truncated
toward zero on the scale of u, and a sign correction is added:

.. math::

   S = \sum_{t \in \{p_0, p_1, c\}} (-1)^{\sigma_t} \left\lfloor \frac{|t|}{u} \right\rfloor
       - \sigma_{p_0} - \sigma_{p_1} + 2\sigma_c, \qquad x = S u

In one's complement form, a negative product with aligned magnitude M adds
:math:`\overline{M}` (that is :math:`-M-1`) and a negative accumulator adds
:math:`\overline{M} + 3`. The correction applies to negative zeros too.

The sum is then flushed or rounded:

.. math::

   T = 2^{-126} - 2^{-151}

If :math:`|x| < T`, the result is +0. Otherwise x is rounded to FP32, to nearest
with ties to even, with an unbounded exponent. The rounded value is always
normal, because every :math:`|x| \geq T` rounds to at least :math:`2^{-126}`.
If its magnitude is :math:`2^{128}` or more, the result is the infinity with
the sign of x.

A step with :math:`S = 0` returns +0 without an event. A step whose terms are
all zero can still have :math:`S \neq 0` through the sign correction, for
example with :math:`c = -0` or a product of -0. Such a step returns +0 and
raises no event, because no nonzero sum was lost. ``underflow`` is raised only
when at least one of :math:`p_0`, :math:`p_1` and :math:`c` is nonzero.

A nonzero accumulator is never flushed when both products are zero. Its
aligned magnitude is at least :math:`2^{26}` units, and the correction of two
zero products takes at most 2 units off, which leaves :math:`|x| \geq T`. An
underflow therefore always comes with a nonzero product.

Special values
--------------

A product is infinite when one factor is an infinity and the other is normal or
infinite. It is an invalid product when one factor is an infinity and the other
is zero, which includes a flushed subnormal. The first row that applies gives
the result.

.. list-table::
   :header-rows: 1
   :widths: 8 52 25 15

   * - Order
     - Condition
     - Result
     - Event
   * - 1
     - One of :math:`a_0, a_1, b_0, b_1` is a NaN
     - ``0xFFC00A3D``
     - ``nan_in``
   * - 2
     - An invalid product, or two of the infinite terms among
       :math:`p_0, p_1, c` have opposite signs
     - ``0xFFC00000``
     - ``invalid``
   * - 3
     - :math:`c` is a NaN
     - :math:`c` with bit 22 set
     - none
   * - 4
     - One of :math:`p_0, p_1, c` is infinite
     - That infinity
     - none
   * - 5
     - Otherwise
     - `Finite step`_
     - see `Events`_

A NaN that a step returns becomes the accumulator of the next step, so it is
carried to the end of the chain with its payload. A later step that meets
order 1 or 2 replaces it.

Events
------

Each step raises at most one event.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Raised when
   * - 0
     - ``invalid``
     - The step returns ``0xFFC00000`` (order 2).
   * - 1
     - ``nan_in``
     - One of the step's BF16 inputs is a NaN (order 1).
   * - 2
     - ``overflow``
     - A finite step rounds to an infinity.
   * - 3
     - ``underflow``
     - A finite step with :math:`S \neq 0` returns +0 because :math:`|x| < T`.

Datapath sizes
--------------

Flushed inputs have exponents in [-126, 127], so a product exponent lies in
[-252, 254]. The accumulator term gives :math:`e_c - 2 \geq -128`, so E lies in
[-128, 254]. Both fit a 10-bit signed field.

In units of u the aligned terms are

.. math::

   \left\lfloor \frac{|p_k|}{u} \right\rfloor
     = \left\lfloor m_{a_k} m_{b_k} \cdot 2^{10 - (E - e_{p_k})} \right\rfloor, \qquad
   \left\lfloor \frac{|c|}{u} \right\rfloor
     = \left\lfloor m_c \cdot 2^{3 - (E + 2 - e_c)} \right\rfloor

A product significand is therefore placed at bits 25 to 10 and shifted right
by :math:`E - e_{p_k} \geq 0`, and the accumulator significand at bits 26 to 3,
shifted right by :math:`E + 2 - e_c \geq 0`. Bits shifted out are dropped. A
product is gone at a shift of 26 and the accumulator at 27. The aligned
magnitudes stay below :math:`2^{26}`, :math:`2^{26}` and :math:`2^{27}`, the
correction lies in [-2, 2], and :math:`|S| < 2^{28}`. S is carried as a 30-bit
signed value.

With n the bit length of :math:`|S|` (at most 28), the result before rounding
has the biased exponent :math:`E + n + 102`. Rounding to 24 bits drops at most
4 bits of S, and a carry out of the rounding adds one to the exponent. The
result overflows when the biased exponent reaches 255. In integer terms the
flush condition is

.. math::

   |S| \cdot 2^{E + 127} < 2^{25} - 1

which for a nonzero S can hold only when :math:`E \leq -103`.

Special values in the testbench
-------------------------------

The bench run ``special`` stages tiles in which every element has exactly one
step that is not all zero, so the element's result is the result of that step
carried to the end of the chain. Row i of A gives the a pair of the step and
column j of B the b pair. With all lanes enabled, lane l computes columns l and
l + 8, and the two halves of B hold different kinds of b pair, so every lane
meets every row against both kinds. The step is 0 in some tiles, where c comes
from C, and later in others, where c is the accumulator.

The bench sorts each staged step into the cases below at each product position
k, checks its model against `Special values`_ for every case it finds, and
fails unless every lane meets every case at both positions. The cases are:

* a NaN in :math:`a_k`, and a NaN in :math:`b_k`, with no other NaN input
* infinity times zero and zero times infinity, and an infinity times a
  subnormal in either order
* two infinite products of opposite signs in either order, two +inf products
  and two -inf products
* a lone infinite :math:`p_k` against an infinite C of the other sign, against
  an infinite accumulator of the other sign, and against an infinity of its
  own sign
* a subnormal :math:`a_k`, :math:`b_k` or C that is flushed
* a product of :math:`2^{129}` or more, which overflows to an infinity of its
  sign whatever the finite accumulator, for each sign
* a NaN accumulator that a step carries

A flushed subnormal counts only where the smallest normal value in its place
would change the result, because elsewhere a missing flush cannot show. A last
tile holds only signed zeros and subnormals, which must leave the status
without an event.
