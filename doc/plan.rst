==========================
Seedeater-JD specification
==========================

Seedeater-JD is the block decision-feedback joint detector of the
TD-SCDMA/HSDPA modem. It is one flat hard macro, ``seedeater``, in IHP SG13G2,
with the detector on ``core_clk`` (108 MHz) and the register port on
``ctl_clk`` (38.4 MHz, asynchronous). Release 1.4 is a speed grade of the
same design at 115.2 MHz (see Speed grade).

For each timeslot the detector takes the two 16-by-16 Gram blocks R0 and R1
and the matched-filter outputs of both data fields. It expands the Gram
blocks into the 352-row banded Hermitian matrix A (32 bands, diagonal
included), adds the noise variance on the diagonal in MMSE mode, and factors
A as L D L^H. The forward substitution that whitens both fields is folded
into the factorization. A back substitution then slices every symbol (QPSK
or 16QAM) from row 351 down to row 0 and feeds each decision into the rows
still to be sliced. The soft symbols leave on the east stream.

The lane count ``LANES`` is the sizing parameter. The design works at every
even value from 4 to 12 (the back substitution splits the lanes between the
two fields), and factorization time scales inversely with it. The default
is 4, chosen from the measured cell count (see Lane count and area). At
eight lanes a full timeslot must take at most 36,000 core cycles, and the
goal scales the factorization part of that figure to the lane count.

The block contains:

- the Gram expander (``gram_expander``);
- ``LANES`` complex multiply-accumulate lanes (``cmac_lane``) with their adder
  tree, in ``lane_array``;
- the reciprocal unit (``recip_unit``), which also forms the pivot vector and
  the column exponent;
- the slice-and-substitute unit (``slice_unit``) with the output FIFO;
- the sequencer (``sequencer``), which runs the column schedule and the back
  substitution;
- the stream inputs (``gram_input``, ``mf_input``), the register file
  (``reg_port``) and the clock-domain crossings (``cdc``);
- ten single-port SRAM macros behind wrappers.

The ports, handshakes and registers are specified in the Seedeater-JD
interface specification.


Arithmetic
==========

The reference model fixes the arithmetic, and the RTL matches it bit for
bit. Every value is an integer. Complex values are stored as I and Q with
the same format, and every rule below applies to both parts.

Rounding and saturation
-----------------------

Every stored result rounds to nearest with ties away from zero and then
saturates. For n >= 1::

    rnd(x, n) = (x + 2^(n-1)) >> n          for x >= 0
    rnd(x, n) = -((-x + 2^(n-1)) >> n)      for x < 0
    sat(x, w) = x clamped to [-2^(w-1), 2^(w-1) - 1]

A saturation event is counted once per stored value when either part is
clamped. Only the stores named as counted below add to the count.

Indices
-------

The band has N = 352 rows and B = 32 bands, so L[i][j] is nonzero only for
0 <= i - j <= 31. Row i belongs to code c = i mod 16 and symbol block
p = i div 16.

Gram expansion
--------------

For 0 <= i - j <= 31 let p = i >> 4, a = i & 15, q = j >> 4, b = j & 15.
The raw element is R0[a][b] when p = q, R1[a][b] when p = q + 1, and 0
when p = q + 2, outside the block tridiagonal. The expander then applies,
in this order:

- If code a or code b is inactive, A[i][j] is 16384 on the diagonal and 0
  elsewhere (Q = 0). The rows of inactive codes become identity rows, so the
  factorization stays regular.
- On the diagonal, A.I = sat(R0[a][a].I + noise, 18) in MMSE mode and
  sat(R0[a][a].I, 18) in ZF mode, and A.Q = 0. This saturation is not
  counted.
- Elsewhere A[i][j] is the raw element.

A is 18-bit signed. Before the first column, a 16-cycle pre-pass forms
Amax = max(1, max over the 16 codes of A[c][c].I).

Factorization of column j
-------------------------

The factorization works one column at a time, j = 0 to 351. In the
following, k runs over max(0, j - 31) to j - 1, and the values dm_k, s_k,
e_k, rm_k and the shifts belong to the earlier column k.

The pivot vector for column j is formed from row j::

    wm_k = sat(rnd(conj(Lm[j][k]) * dm_k, 17), 18)        (not counted)

The diagonal is accumulated at full precision in units of 2^-30::

    D_j = A[j][j].I * 2^30 - sum_k Re(Lm[j][k] * wm_k) << sh_el_k

It is normalized to an 18-bit mantissa dm and a signed exponent s, so that
d_j = dm * 2^(s - 17):

- If D_j <= 0 the ``nonpos_pivot`` flag is set and dm = 2^17, s = -16.
- Otherwise let n = bitlen(D_j) and s = n - 31. If s < -16, then dm = 2^17
  and s = -16, with no flag.
- Otherwise dm = rnd(D_j, n - 18) when n > 18 and D_j << (18 - n) when not.
  A rounded mantissa of 2^18 becomes dm = 2^17 with s = s + 1. Should s
  exceed 17, it is held at 17 with dm = 2^18 - 1.

The reciprocal r_j = rm * 2^(-18 - s) comes from a 256-entry table and one
Newton step::

    x    = dm[16:9]
    y0   = T[x],   T[x] = (2^28 + (513 + 2x)) div (2 (513 + 2x))
    err  = 2^35 - dm * y0
    y1   = y0 + rnd(y0 * err, 35)
    rm   = y1 clamped to [2^17, 2^18 - 1]

The table entry is round(2^27 / (513 + 2x)), the reciprocal at the centre
of the mantissa interval that x selects.

The column exponent comes from the reciprocal and the largest Gram
diagonal, so no element waits for the end of its column::

    P   = Amax * rm,   b = bitlen(P)
    e_j = clamp((b + 11 - s) >> 1, 0, 31)                 (= ceil((b + 10 - s) / 2))
    L[i][j] = Lm[i][j] * 2^(e_j - 29)

with Lm 16-bit signed complex. The shifts derived from the column are::

    v_j     = 2 e_j + s_j
    sh_el_j = clamp(v_j - 28, 0, 31)
    sh_z_j  = clamp(e_j - 6, 0, 31)
    pre_j   = clamp(s_j + e_j - 1, 1, 63)

Each element job L[i][j], for i = j + 1 to min(j + 31, 351), is::

    acc      = sum over k = max(0, i - 31) .. j - 1 of (Lm[i][k] * wm_k) << sh_el_k
    val      = A[i][j] * 2^30 - acc
    t        = sat(rnd(val, pre_j), 20)                   (not counted)
    Lm[i][j] = sat(rnd(t * rm_j, 20), 16)                 (counted)

The product in acc is the full complex product, and the accumulator keeps
full precision.

Forward substitution
--------------------

Column j also computes z_j of both fields f from row j, the row that the
pivot vector is formed from::

    z_j(f) = sat(rnd(y_j(f) * 2^23 - sum_k (Lm[j][k] * z_k(f)) << sh_z_k, 23), 16)   (counted)

z_j(f) is written over y_j(f) in the matched-filter bank.

Back substitution
-----------------

Rows are sliced from i = 351 down to 0, for both fields. Values are in
units of 2^-24 of a symbol::

    rz = (rm_i * z_i) << (6 - s_i)          when 6 - s_i >= 0
    rz = rnd(rm_i * z_i, s_i - 6)           otherwise
    S  = sum over k = i + 2 .. min(i + 31, 351) of conj(Lm[k][i]) * xh_k
    Nn = conj(Lm[i + 1][i]) * xh_(i+1)      (0 for i = 351)
    sf = rz - ((S + Nn) << (e_i - 5))

The decision xh has components in {-3, -1, 1, 3}. Each axis is sliced on
its own:

.. list-table::
   :header-rows: 1

   * - modulation
     - decision
   * - QPSK
     - -1 when sf < 0, else +1
   * - 16QAM
     - 3 when sf >= 2^25; 1 when 0 <= sf < 2^25; -1 when -2^25 <= sf < 0;
       -3 when sf < -2^25

Inactive codes are still sliced, by their own QAM16 bit, and their L terms
are zero, so their decisions feed back nothing. The soft value is
sat(rnd(sf, 16), 12), counted only for words that are sent. The hard code
of an axis is (x + 3) / 2, so -3, -1, 1, 3 give 0, 1, 2, 3.

Saturation count and flags
--------------------------

Each slot counts the element stores, the z stores and the sent soft words
that saturated, once per stored value, in a 16-bit counter. At most 10,416
element stores, 704 z stores and 704 soft words occur in a slot (11,824 in
all), so the counter never wraps. ``nonpos_pivot`` is set by any column with
D_j <= 0.


Range analysis and widths
=========================

We set every width by interval propagation from the input formats, in the
manner of the interval and range analysis of *Bitwidth-Aware Analytical
Modeling* (section 2). An integer range [r_min, r_max] needs
ceil(log2(max(abs(r_min), abs(r_max)) + 1)) + 1 bits in two's complement. The
per-column exponent is a block floating-point format whose shared exponent
is amortized over a column (the same document, section 4). Multiplier cost
grows with the square of the width (section 4), so the analysis aims at the
narrowest operands and leaves full precision to the accumulators, which are
adders. Worst-case interval bounds are conservative (section 7). We keep
them where they cost only accumulator bits, and rely on a tighter derived
bound only where a stored value saturates.

Two bounds carry most of the analysis:

- A is Hermitian positive definite in exact arithmetic, so every term of
  A[i][i] = sum_k abs(L[i][k])^2 d_k + d_i is non-negative. Hence
  abs(L[i][j])^2 d_j <= A[i][i] <= Amax.
- By the same argument each term of an element sum obeys
  abs(L[i][k] d_k L[j][k]) <= sqrt(A[i][i] A[j][j]) <= Amax.

Both rest on exact arithmetic. An ill-conditioned or indefinite matrix can
exceed them through the fixed-point error, and the saturating stores, which
are counted, cover that case.

The column exponent follows from the first bound. With r_j = rm 2^(-18-s)
and P = Amax rm < 2^b, abs(L[i][j]) < 2^((b - 18 - s) / 2). The mantissa
Lm = L 2^(29 - e) stays below 2^15 when e >= (b + 10 - s) / 2, which is the
rule above, and the ceiling leaves between 1 and sqrt(2) of headroom.
Because b lies in 18 to 35 and s in -16 to 17, e_j lies in 6 to 31, so the
5-bit exponent is exactly wide enough and neither clamp of e ever acts. It
also follows that v = 2e + s is b + 10 or b + 11, so v lies in 28 to 46,
sh_el in 0 to 18 and pre = s + e - 1 in 5 to 30, and the lower clamps of
sh_el, sh_z and pre never act.

Amax is taken over all 16 codes, and an inactive code's diagonal is 16,384.
With few active codes at a small diagonal, e is then one step larger than
the active codes need, and Lm loses up to one bit.

The table gives each width, its bound and the largest magnitude that the
reference model reaches over the test cases. The regular cases have a
positive definite Gram matrix. The stress cases are an ill-conditioned ZF
case with spectral nulls and an indefinite case whose Gram diagonal is
scaled to a quarter.

.. list-table:: Widths and ranges
   :header-rows: 1
   :widths: 16 14 30 16 24

   * - quantity
     - format
     - bound and reason
     - largest seen, regular
     - largest seen, stress
   * - R0, R1, y
     - 16-bit signed I, Q
     - stream format
     - 15 bits
     - 13 bits
   * - A, diagonal
     - 18-bit signed
     - 32,767 plus a 16-bit noise value gives 98,302 < 2^17
     - 16,384 (inactive row)
     - 6,000
   * - D_j
     - accumulator, units 2^-30
     - D_j <= A[j][j] 2^30 < 2^47
     - 2^44
     - 2^45.9
   * - dm
     - 18-bit unsigned
     - 2^17 to 2^18 - 1 by construction
     -
     -
   * - s
     - 6-bit signed
     - n <= 47 gives s <= 16, one more for a rounding carry, floor -16
     - 7 to 14
     - -16 to 12
   * - T[x]
     - 18-bit unsigned
     - 131,200 to 261,633, round(2^27 / (513 + 2x))
     -
     -
   * - err, y0 err, correction
     - 27, 45 and 11 bits signed
     - table error below 2^-9 relative gives abs(err) < 2^26; the correction
       stays within 510
     -
     -
   * - rm
     - 18-bit unsigned
     - within one LSB of round(2^35 / dm) for every mantissa, and the clamp
       never acts
     - 131,139 to 262,143
     - same
   * - e_j
     - 5-bit unsigned
     - 6 to 31, as above
     - 14 to 16
     - 15 to 27
   * - wm
     - 18-bit signed I, Q
     - abs(Lm) dm 2^-17 < 2^16; 17 bits suffice, and 18 gives the lanes one
       operand width with the reciprocal
     - 19,834
     - 50,655
   * - pre
     - 6-bit unsigned
     - 5 to 30
     - 22 to 27
     - 10 to 26
   * - element term
     - 52-bit signed
     - 2 x 2^15 x 2^17 shifted by at most 18 gives < 2^51
     - 2^38.9
     - 2^41.6
   * - element and D accumulator
     - 64-bit signed
     - 30 terms plus A 2^30 < 2^57; 31 Amax 2^30 < 2^52 in exact
       arithmetic
     - 2^39.7
     - 2^45.9
   * - t
     - 20-bit signed
     - abs(Lm) < 2^15 and rm >= 2^17 give abs(t) < 2^18; the top bit is
       margin for rounding and the reciprocal error
     - 79,332
     - clamped
   * - Lm
     - 16-bit signed I, Q
     - abs(Lm) < 2^15 by the exponent rule; saturates and is counted
       otherwise
     - 10,509
     - clamped
   * - z accumulator
     - 64-bit signed
     - 31 terms of 2 x 2^15 x 2^15 shifted by at most 25, plus y 2^23,
       < 2^62
     -
     -
   * - z
     - 16-bit signed I, Q
     - scales with y, saturates and is counted
     - 10,905
     - clamped
   * - rz
     - 64-bit signed, units 2^-24
     - 2^18 x 2^15 shifted by at most 22 gives < 2^55
     - 2^27.4
     - 2^55
   * - S + Nn
     - 24-bit signed
     - 31 x 3 x 2 x 2^15 < 2^23
     - 125,544
     - 1,966,048
   * - sf
     - 64-bit signed, units 2^-24
     - rz plus (S + Nn) 2^(e-5) < 2^56
     - 2^26.0 (4.1 symbols)
     - 2^55
   * - soft value
     - 12-bit signed, units 2^-8
     - -8 to 8 symbols, covers the outer 16QAM points with noise
     - 1,052 (4.1 symbols)
     - clamped
   * - saturation count
     - 16-bit unsigned
     - at most 11,824 stores per slot
     -
     -

The rz shift is the only left shift of the back substitution. Regular cases
have s >= 7, so rz is rounded down and stays below 2^28. A pivot on the
floor (s = -16, which a non-positive pivot gives) shifts by 22, so rz and sf
are carried at 64 bits, not at the 35 bits that regular cases need.

The whitened value z has no bound below the accumulator width that is
independent of the input, because it scales with y. The test cases keep
abs(y) and the Gram diagonal below 30,000, and abs(z) then stays below
abs(y) in every regular slot (10,905 against 17,089). A 16-bit z therefore
needs the same headroom as the 16-bit matched-filter input.

Accuracy
--------

The model's tests compare the fixed-point factor with a double-precision
L D L^H of the same A. A stored element carries at most half an LSB of its
own rounding, an eighth of an LSB from the rounding of t, and under a
quarter of an LSB from the reciprocal, so under one LSB. Earlier columns
add error through the pivots in proportion to the condition number kappa(A).
The tolerance is 2 LSB plus kappa(A) / 8 LSB for L (in LSBs of its column)
and for z (in y units), and 2^-12 (1 + kappa(A) / 8) for the relative error
of d.

.. list-table:: Error against double precision, first timeslot of each case
   :header-rows: 1

   * - case
     - kappa(A)
     - d, relative
     - L (LSB)
     - z (y units)
   * - short_qpsk_zf
     - 18
     - 1.4e-4
     - 1.99
     - 1.66
   * - zf_qpsk_all
     - 80
     - 4.1e-4
     - 3.84
     - 1.74
   * - mmse_qam16_all
     - 32
     - 9.8e-5
     - 1.66
     - 1.57
   * - mmse_mixed
     - 49
     - 1.6e-4
     - 2.63
     - 1.80
   * - zf_active9
     - 53
     - 1.9e-4
     - 1.70
     - 2.17
   * - mmse_active1
     - 10
     - 5.3e-6
     - 0.32
     - 0.84
   * - sustained_mixed
     - 12
     - 6.2e-5
     - 1.29
     - 1.82
   * - zf_ill_sat
     - 44,000
     - 6.7e-3
     - 49.8
     - 60.1

The regular cases keep 11 to 14 good bits of a 16-bit element.


Column schedule
===============

Jobs
----

Column j holds up to 33 lane jobs:

- two z jobs, fields 1 and 2, with min(j, 31) terms each;
- one element job for each row i = j + 1 to min(j + 31, 351), with
  min(j, 31 - (i - j)) terms.

Each term is one complex multiply-accumulate. The schedule is a list
schedule under a resource limit, of the kind described in *Scheduling and
Binding Algorithms for High-Level Synthesis* (section 2), with the lanes as
the only resource and job length as the priority:

- The jobs are sorted longest first. The two z jobs always share the first
  group, because the z operands come from registers (a copy of row j and a
  window of the last 31 z values of each field) and not from the
  single-port matched-filter bank.
- Jobs are issued in groups of ``LANES``. A group lasts as long as its
  longest job, and at least one cycle.
- Every lane of a group starts at k = j - 1 and steps towards older k, one
  term per cycle. The broadcast pivot entry wm_k is then the same for every
  lane in a cycle, and jobs of different length finish in different cycles.
- Element operands come from the factor banks. One 64-bit word holds two
  successive terms, so a lane reads a word every second cycle.
- The pivot scaler follows the operand stream of the lane that runs row
  j + 1 and forms wm^(j+1) and D_(j+1) from it. The last term, L[j+1][j], is
  that lane's own result.

Column j + 1 starts only when its pivot vector, its reciprocal and its
exponent are ready. The element L[j+1][j] is the longest element job of
column j, so it is in the first group. It leaves the pipeline at most 16
cycles after its last read, the pivot scaler needs about 5 cycles more, and
the reciprocal reaches the lanes at most 8 cycles after the diagonal. With
30 terms that gives about 59 cycles, against 80 cycles per full column at
eight lanes.

The sequencer keeps these rules, which the cycle counts below include:

- Early reads. A factor bank that no lane reads in a cycle, and that has
  room in its write queue, takes the word of a lane's next step or the first
  word of its next job. Reads that meet in one bank are served lowest lane
  first, and the step waits for the rest.
- One result per lane. A lane holds its finished t in ``ep04_`` until the
  result bus grants it, and a lane that finishes a job while its previous
  result still waits holds the whole step.
- Shared reciprocal multiply. The result bus grants one result a cycle, and
  ``ep05_`` and ``ep06_`` multiply it by the reciprocal of its column and
  round it, one multiplier pair for all lanes.
- Gram term first. The accumulator of an element job starts at
  -A[i][j] 2^30, so no subtraction follows the last term.
- Column scoreboard. The first step of a job waits until the element that
  it reads from the previous column has been granted, which a scoreboard of
  the last two columns tracks.
- Write queues. Results wait in a two-entry queue per factor bank and retire
  when the bank has no read. A read of an address that is still queued, or a
  write into a full queue, stalls the lanes (see Write-back queues).

Cycle count
-----------

The group lengths of a full column (31 <= j <= 320) are:

.. list-table::
   :header-rows: 1

   * - lanes
     - groups
     - cycles per column
   * - 4
     - 31, 28, 24, 20, 16, 12, 8, 4, 1
     - 144
   * - 8
     - 31, 24, 16, 8, 1
     - 80
   * - 12
     - 31, 20, 8
     - 59

The back substitution takes ceil(30 / (LANES / 2)) steps per row (15, 8
and 5 at 4, 8 and 12 lanes), because the newest of the 31 terms stays in
the one-cycle loop. The diagonal word of the row, which also brings
L[i][i-1] for the next row, is read beside the lanes in one of those steps.

Our estimate sums the group lengths of all 352 columns, holds each column
until the previous one has made its pivot ready, and adds the back
substitution. It has no stalls, no pipeline fill at the ends of the phases
and no pre-pass, so it is a lower bound. The measured counts below
include all of these.

.. list-table:: Timeslot cycles, our estimate
   :header-rows: 1

   * - lanes
     - factorization
     - back substitution
     - timeslot
     - normalized to 8 lanes
   * - 4
     - 47,879
     - 5,280
     - 53,159
     - 29,220
   * - 8
     - 26,915
     - 2,816
     - 29,731
     - 29,731
   * - 12
     - 20,275
     - 1,760
     - 22,035
     - 32,173

The locked goal scales the factorization cycles to eight lanes and keeps
the rest, so a timeslot at 12 lanes counts as 22,035 + 0.5 x 20,275. Without
stalls every lane count meets the limit of 36,000 with at least 3,800
cycles to spare.

Measured cycle counts
---------------------

The factorization count does not depend on the data, and the timeslot
count depends only on the active codes (see Schedule model). The counts
below are those of a full active set. They come from the core testbench on
the RTL of commit 2d5ac72 with ``sym_ready`` held high, every case bit-exact
against the reference model. The goal figure is the timeslot less
factorization x (1 - LANES / 8).

.. list-table:: Timeslot cycles, RTL
   :header-rows: 1

   * - lanes
     - factorization
     - timeslot
     - normalized to 8 lanes
   * - 4
     - 50,925
     - 56,072
     - 30,610
   * - 8
     - 27,713
     - 30,491
     - 30,491
   * - 12
     - 22,381
     - 24,494
     - 35,685

The limit of 36,000 is met at every lane count, with 5,390 cycles to spare
at the default of four lanes and 315 at twelve. The top-level ``workload``
run at eight lanes printed ``timeslot_cycles`` 30494 and ``factor_cycles``
27713. The four-lane figure of that run is in the README's results table.

Schedule model
--------------

The schedule model (``model/schedule.py``) runs one timeslot cycle by cycle
under the sequencer's rules above: early reads, the column scoreboard, one
result per lane on the shared result bus with the diagonal word first, the
write queues, the registered group load, the reciprocal latency, the Gram
expander's lane credits, the single matched-filter port, the walk order of
the back substitution and the output FIFO. It gives the two counts that the
status registers report, ``FACTOR_CYCLES`` and ``SLOT_CYCLES``, and fails
where the RTL asserts (a queue overflow or a result overwritten). Its use
and file formats are described in the Seedeater-JD reference model.

We measured the RTL's counts with ``make model-figures``, which runs the
testbench's ``workload`` test on timeslot 0 of all ten cases at 4, 8 and
12 lanes on the frozen RTL (commit bef10c7) and writes
``tests/cases/cycle_counts.txt``. ``python3 -m model.schedule --check``
then gives all 30 figures exactly:

.. list-table:: Cycle counts, model and RTL
   :header-rows: 1

   * - lanes
     - factorization, model = RTL
     - timeslot, model = RTL, every code active
     - code 8 alone
     - no code
   * - 4
     - 50,925
     - 56,072
     - 55,952
     - 56,071
   * - 8
     - 27,713
     - 30,491
     - 30,426
     - 30,489
   * - 12
     - 22,381
     - 24,494
     - 24,445
     - 24,491

The factorization count does not depend on the data or the configuration.
The timeslot count depends on the active codes, because the timeslot ends
with the ``sym_last`` handshake of the last word sent and the output FIFO's
room decides when a back-substitution row may start. With code 8 alone
(``mmse_active1``) the last word leaves with row 8, and with no active code
the count runs to the end of the last row. The FIFO's room can move the end
by a cycle even when code 0 is active: ``zf_active9`` (codes 5b2f) counts
24,493 at 12 lanes against 24,494, and the full-active figures at 4 and 8
lanes. The other seven
cases have every code active and give the figures of the first column.

The model also tells where the lanes wait. Cycles in which a loaded group
issued no step, every code active:

.. list-table::
   :header-rows: 1

   * - cause
     - 4 lanes
     - 8 lanes
     - 12 lanes
   * - a lane's previous result not yet granted by the result bus
     - 2,985
     - 424
     - 1,133
   * - a read lost to another lane or to a queued address
     - 74
     - 180
     - 1,294
   * - next group's word maps not yet registered
     - 0
     - 319
     - 0
   * - column not ready (pivot, reciprocal or scoreboard)
     - 41
     - 120
     - 200
   * - element of the previous column not yet granted
     - 28
     - 56
     - 84
   * - Gram value not yet in the lane
     - 7
     - 12
     - 16

Early reads take 76,905, 75,571 and 60,460 of the 89,922 factor-bank reads
at 4, 8 and 12 lanes, and no write queue holds more than two entries.

The first written form of the schedule, in which every lane of a group
reads at the group's first step and conflicting reads wait one per bank and
cycle, is kept as ``model/schedule_first.py``. Under those rules a group of
more than six element jobs needs more than six banks at its first step,
because rows i and i + 1 read the same word index (column 1, step 0 reads
L[2][0] and L[3][0], both in bank 3). That model counts 1,680, 1,350 and
9,023 stall cycles at 4, 8 and 12 lanes (normalized figures 30,457, 31,295
and 46,056). It also evaluates a change that removes every read conflict:
the first term of a job whose first offset is odd comes from a register
window of the newest column, and the bank becomes (n + 2 floor(n / 6)) mod 6
at the same address, which gives normalized figures of 29,632, 29,868 and
32,925. The change is not adopted, because the RTL recovers the conflicts
with its early reads at the rotated map.

Back substitution
-----------------

Row i uses ``LANES / 2`` lanes per field. Each lane takes one element of
column i per cycle, and each element is read once and serves one lane of
each field. The adder tree sums each field's terms. The product rz is registered, and the register ahead of the
loop then holds rz minus the lanes' sum. The one-cycle loop
is then only the selection of the newest decision's multiple of
conj(L[i+1][i]) (with 3L precomputed), the subtraction and the slicer. The
lane pairs of a step read their elements in a fixed order, searched
offline for each lane count so that the reads of every step fall on
different banks, and the term with the decision x_(i+2) is issued in the
last step. A row takes ceil(30 / (LANES / 2)) steps.

The output FIFO holds 8 words, and at most three rows are in flight. A row
is issued only when the FIFO has room for its two words and for those of
every row already in flight, so a ``sym_ready`` stall of any length loses
nothing.


Element pipeline
================

The element pipeline runs from the factor-bank read to the write queue. Its
latency is at most 16 cycles, and the column schedule depends on that
number, so no stage is added to close timing. Each rank is named
``ep<NN>_`` so that the balance script finds it by query.

.. list-table::
   :header-rows: 1

   * - rank
     - work
     - worst path, placed at 8 lanes (ns)
     - worst path, R10 routed (ns)
   * - ``ep01_``
     - read capture at the bank's pins (7.3 to 7.5 ns access, about 7.9 ns
       with OCV)
     - 8.85
     - 7.788
   * - ``ep02_``
     - bank-to-lane select across the band and the four half-products of
       the complex multiply (upper and lower halves of the element)
     - 8.55
     - 7.986
   * - ``ep03_``
     - alignment by sh_el and a three-input 64-bit accumulate, which starts
       at -A[i][j] 2^30 (or -y 2^23 for a z job)
     - 8.52
     - 7.925
   * - ``ep04_``
     - rnd(val, pre) and the 20-bit saturation, held in the lane until the
       result bus grants it
     - 7.61
     - 7.805
   * - ``ep05_``
     - selection of the granted t and its multiply by the reciprocal of its
       column, one multiplier pair shared by all lanes
     - 8.49
     - 7.987
   * - ``ep06_``
     - rounding and saturation to 16 bits, the write data
     - 5.90
     - 7.484
   * - banks
     - the write queue (``queue_data``, ``queue_addr``, ``queue_half``) and
       the macro's data, address, mask and enable pins
     -
     - 7.064

The Gram element is subtracted at the start of the accumulation, so the
accumulator holds -val and ``ep04_`` forms t from it with the sign turned.
After ``ep06_`` the result enters the write queue of its bank and is written
into the SRAM when the bank has no read.

Every stage must have its worst path between 75% and 100% of the period
after uncertainty, which is 6.302 to 8.402 ns at the grade's 8.680 ns (slow
corner). A stage that is short takes logic from its neighbours. The path
into the factor banks counts as the last stage. It ends at the write-queue
registers and at the write pins of the six factor-bank macros, and
``scripts/balance.py`` fails unless every group of every bank has a path.
The placed figures come from the core at commit 3e057d1 at eight lanes
(ideal clocks, slow corner, 9.259 ns). The routed figures come from the
sign-off timing of layout R10 at four lanes (run S10), where every stage
lies inside the window, from 84.1% of the usable period (banks) to 95.1%
(``ep05_``). The bank stage is inside the window through its control
paths. Its enable pins take 84.1%, its queue registers 81.3%, its mask pins
76.7% and its address pins 70.6%, while the path from the queue to the
macro's data pins has no logic and takes 39.1%. The macro clocks lead the
registers' by about 1.0 ns (Clocks and clock gating), which lengthens every
path into the macro pins by that much.

The registers that steer every lane (pivot entry, reciprocal, shifts,
column exponent and group control) are named ``bc_``. After global
placement a scripted step clones each of them from placed timing, so that
no clone drives more than 32 load pins, counted through the buffers that
the library's fanout limit of 8 needs. The ``ep03_`` budget leaves room for
that buffer level. Equivalence is proven after cloning.


Memories
========

All ten macros are single-port IHP SRAMs behind wrappers that tie the BIST
inputs off and hold ``A_DLY`` high. Read data is captured in a register
placed at the macro's pins, with no logic before it, because the slow-corner
access time is 7.3 to 7.5 ns.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_factor_bank[0..5]``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 784.48 x 336.46
     - factor band and per-row reciprocal and exponent
   * - ``u_gram_bank[0..1]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - Gram blocks, ping-pong
   * - ``u_mf_bank[0..1]``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - matched-filter outputs, ping-pong, overwritten by z

Factor-bank words
-----------------

The band is packed by row. Row i has 16 words, and word q holds offsets 2q
and 2q + 1, where offset o means L[i][i - o]:

.. list-table::
   :header-rows: 1

   * - bits
     - q = 0
     - q = 1 to 15
   * - [63:32]
     - L[i][i-1]
     - L[i][i-2q-1]
   * - [31:0]
     - {3'b0, s[5:0], e[4:0], rm[17:0]} of row i
     - L[i][i-2q]

An element is {I[15:0], Q[15:0]} with I in the upper half. Writes use the
bit mask to write one half of a word. The band takes 352 x 16 = 5,632 words.

Bank map
--------

The word index is n = 16i + q. A plain interleave, bank n mod 6, fails,
because lanes four rows apart then hit the same bank on every read
(16 x 4 + 2 = 66 is a multiple of 6). The bank is rotated inside each block
of 48 words instead::

    bank    = (n + 2 floor(n / 48)) mod 6 = (4i + q + 2 floor(i / 3)) mod 6
    address = floor(n / 6)

Six successive words share floor(n / 48), so they fall into six different
banks at one address, and the map is one to one. The highest address is
938, so each bank holds 938 or 939 words. The bank of word q of row i is
(base + q) mod 6, with the base repeating every nine rows:

.. list-table::
   :header-rows: 1

   * - i mod 9
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - base bank
     - 0
     - 4
     - 2
     - 2
     - 0
     - 4
     - 4
     - 2
     - 0

The rotation removes the conflict between lanes four rows apart in the
middle of a job. It does not make every cycle conflict-free. The schedule
model finds reads that still meet in one bank at the first step of a group,
where each lane reads the first word of its new job (column 1, step 0 reads
L[2][0] and L[3][0], both in bank 3), and more of them at 12 lanes. The
sequencer therefore arbitrates every bank (the lower lane first, the step
waits) and moves reads into idle banks early, and the cycles this costs are
part of the counts above.

Gram and matched-filter banks
-----------------------------

R0[a][b] is at address 16a + b of a Gram bank and R1[a][b] at 256 + 16a + b.
Field f (0 or 1) row i is at address 512f + i of a matched-filter bank, and
z overwrites y there. The input streams fill one bank of each pair while the
detector works on the other.

Write-back queues
-----------------

Each lane holds its finished value t (``ep04_``) until the result bus
grants it. The bus grants one result a cycle, decided a cycle ahead, and
``ep05_`` multiplies it by the reciprocal of its column (kept for the two
newest columns). The diagonal word of the new row goes first, then a result
whose lane is about to finish its next job, and otherwise the lowest lane.
A result is granted only when its bank queue, counting the results already
in ``ep05_`` and ``ep06_``, is not full.

Each factor bank has a two-entry write queue in front of it. A result
enters the queue of its bank when it leaves ``ep06_``. The queue retires its
oldest entry in a cycle when the bank has no read. The bank serves the
write instead of the read when its queue is full, or when the address to be
read is still in the queue, in ``ep05_`` or in ``ep06_``. The lanes then
wait a step, so a read never returns stale data and no queue overflows.
The measured cycle counts include these stalls. The RTL asserts one read per bank per cycle, no queue overflow and no read of a
queued address.


Lane count and area
===================

The requirements estimate about 100,000 cells and accept 4 to 12 lanes once
trial synthesis gives the area. Sign-off on this machine fits about 150,000
cells at 130 nm. Synthesis of the full design at the slow corner gave:

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - cells, SRAMs included
   * - first committed core (run record Synthesis cell counts)
     - 8
     - 232,335
   * - current core (commit 3e057d1)
     - 8
     - 213,513
   * - current core (commit 3e057d1)
     - 4
     - 148,324

The four-lane netlist has 4.04 mm2 of total area, of which the ten SRAMs
take 2.02 mm2. The two runs of one core differ by 65,189 cells over four
lanes, so a lane costs about 16,300 cells. Four lanes is the setting in the
accepted range nearest the estimate, and it also stays within what sign-off
fits. It is the default in the RTL and the Makefile. No function was cut to
reach it, and the RTL still runs bit-exact at every even lane count from 4
to 12.

The estimate is still missed by about 48%. The part that does not scale
with the lanes is larger than the estimate assumed. The per-column windows
and broadcast buffers of the reciprocal unit, the slice unit and the
sequencer are the same at every lane count. A synthesis of each unit alone to
generic gates, at an earlier core, gives this split (an estimate, because
generic gates are not library cells):

.. list-table::
   :header-rows: 1

   * - unit
     - generic gates
   * - one ``cmac_lane``
     - 13,887
   * - ``recip_unit``
     - 36,750
   * - ``slice_unit``
     - 25,624
   * - ``sequencer``
     - 24,091
   * - ``gram_expander``
     - 1,670

Four lanes cost 56,072 cycles per timeslot, which the goal normalizes to
30,610 against the limit of 36,000 (see Measured cycle counts).


Floorplan
=========

The outline is fixed at RTL freeze from the measured cell area. The
floorplan generator (``flow/floorplan.py``) derives it from the synthesized
netlist at the default of four lanes, with every flop counted at the size of
its scan twin, and writes the die size, the macro places and the pin
windows for the flow. The first tables show the derivation for the
requirement's 1.8 mm2 of cells; the frozen outline follows from the same
steps with the measured cells.

Outline
-------

We define the 62% starting utilization as standard-cell area, before the
clock tree and repair, over the placeable area. The placeable area is the
core less the macros with their halos, the keep-out and the blocked pocket.
Every macro has a 10 um halo, and the macros of one wall stand 10 um apart.
The core sits 21 sites (10.08 um) inside the die at the sides and three
rows (11.34 um) at the top and bottom.

.. list-table:: Blocked area in the core, for 1.8 mm2 of cells
   :header-rows: 1

   * - item
     - size (um)
     - area (mm2)
   * - north wall, banks 0 and 1 with halos
     - 1,589 x 346
     - 0.551
   * - bank 2 with halo
     - 804 x 356
     - 0.287
   * - south wall, banks 3 to 5 with halos
     - 2,383 x 346
     - 0.826
   * - west column, four macros with halos
     - 427 wide
     - 0.485
   * - keep-out inside the core
     - 290 x 289
     - 0.084
   * - pocket above bank 2
     - 605 x 292
     - 0.177
   * - total, overlaps counted once
     -
     - 2.405

The macros alone cover 2.02 mm2. For 1.8 mm2 of cells the placeable area
must be 1.8 / 0.62 = 2.903 mm2. We search the core height, with the die at
1.15:1, for the smallest core that gives it, and round the core up to whole
sites and rows:

.. list-table::
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (mm2)
   * - die
     - 2,493.6
     - 2,169.7
     - 5.41
   * - core
     - 2,473.4
     - 2,147.0
     - 5.31
   * - placeable
     -
     -
     - 2.906 (61.9% for 1.8 mm2)

Outline at RTL freeze
---------------------

The RTL is frozen (see RTL freeze below), so the outline is fixed from the
measured cells of the four-lane netlist. Synthesis gives 2.027 mm2 of
standard cells, and the scan twins add 0.236 mm2, so 2.263 mm2 is placed
against the 62% target. The floorplan generator finds the smallest core at
1.15:1 whose placeable area holds it:

.. list-table::
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (mm2)
   * - die
     - 2,673.12
     - 2,324.70
     - 6.214 (``die_area_um2`` = 6,214,202)
   * - core
     - 2,652.96
     - 2,302.02
     - 6.107
   * - placeable
     -
     -
     - 3.650 (62.0% for 2.263 mm2)

The die is 1.150:1. The figures are those of the flow run at the frozen
RTL (run R1 in ``runs/runs.rst``).

From freeze on, the build passes this die to the floorplan generator as an
input, and the core, macros, blockages and pin windows are placed in it as
described below, whatever the cell area of a later netlist. The
generator reports the utilization that the netlist gives in the frozen
core, and the floorplan check fails a placed design above the 62% ceiling.
A netlist with fewer cells keeps the same outline at a lower utilization
(61.99% in run S4).

South-wall width check
----------------------

Banks 3 to 5 sit flush with the south core edge from its west end, 10 um
apart, mirrored so that their pins face north. A pin channel of at least
50 um lies between the wall's east end and the core edge. It carries the
register port, clocks, resets and scan (101 pins) into the band. The south
pins are on Metal2 and Metal4 at 0.96 um on each layer, so 50 um holds 104
pins.

The wall takes 3 x 784.48 + 2 x 10 = 2,373.44 um, and with the 50 um
channel it needs 2,423.44 um of core width. The frozen core is 2,652.96 um
wide, so the channel is 279.5 um and utilization, not the wall, sets the
outline. The west column sets a least core height in the same way: four
macros, four channels of at least 60 um and the halos need 1,989 um,
against 2,302 um.

Placement
---------

- North wall. Banks 0 and 1 sit flush with the north core edge from its west
  end, pins facing south.
- Bank 2 continues the north wall 10 um east of bank 1 but is lowered below
  the keep-out and its halo, pins facing south. The band is therefore
  narrower under bank 2 (1,172 um against 1,474 um at the west end).
- Pocket. Bank 2 cannot stay in the north wall. The three banks with their
  gaps take 3 x 784.48 + 2 x 10 = 2,373.44 um, and with the 300 um keep-out
  that is 2,673.44 um, more than the core width of 2,652.96 um (and the die
  width of 2,673.12 um). Bank 2 is therefore lowered until its halo clears
  the keep-out (top edge at 2,011.0 um). The strip above it, from bank 1's
  halo to the keep-out (x 1,589.04 to 2,373.12 um, y 2,021.0 to 2,313.36 um,
  784.08 by 292.36 um), is closed in by bank 1, bank 2, the keep-out and the
  die edge, so a cell there could only be reached on Metal5 over a macro. It
  is a hard placement blockage.
- Pocket cost. The pocket is 0.229 mm2, 6.3% of the 3.650 mm2 of placeable
  area, or 0.142 mm2 of cells at 62% utilization. Because the outline search
  adds placeable area nearly one for one with core area, an open pocket
  would have let the same cells fit a die about 0.23 mm2 (3.7%) smaller.
  This is an estimate from the outline derivation, not from a layout run.
- Keep-out. The 300 um square at the north-east corner of the die has a
  placement blockage and routing obstructions on Metal1 to Metal5, and the
  rows that reach into it are cut back.
- West column. The matched-filter pair sits below the Gram pair against the
  west core edge. Each pair faces across its own channel (about 100 um),
  which holds its stream logic, and its stream pins take 100 um of the west
  edge level with that channel.
- Band. No unit is fenced. The placer sets the units inside the band from
  timing and wire length, so their places follow the netlist and move from
  one run to the next. The lanes form one block near the middle of the band
  with the shared lane logic (``bc_`` registers, bank grant and adder tree)
  among them, because the bank grant serves every lane in one cycle and the
  ``bc_`` registers reach every lane. The reciprocal unit, a third of the
  cell area, is placed in parts about 1.5 mm apart. Its large register
  arrays (pivot buffer, row buffer, z windows) have few nets to the rest of
  the block and fill the room that is left, and its pivot-scaler and
  reciprocal pipelines follow the Gram expander. The slice unit, the
  sequencer and the Gram expander take the room around the lanes, and the
  register port sits in the south pin channel or north of it. The
  ``sym_*`` pins take 100 um of the east edge at the middle of the band's
  east end.
- Rows of lanes against the walls, with a spine of the ``bc_`` registers,
  the reciprocal unit, the Gram expander and the slice unit between them,
  were tried with placement guides and dropped. The rows split the lanes
  that the bank grant serves together, and the spine has no room for its
  units at 62% utilization. The trial failed global routing with 57% more
  wire than the flow (``runs/placement_plan.rst``).

Macros block Metal1 to Metal4 and Metal5 runs east-west, so no signal
crosses a wall north to south except through a gap. Signals are routed on
Metal2 to Metal5, with Metal1 used inside the cells. West and east pins are on Metal3, south pins on Metal2 and Metal4.


Clocks and clock gating
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``core_clk``
     - 9.259 ns (108 MHz)
     - 40 ns (25 MHz)
     - detector, streams, memories
   * - ``ctl_clk``
     - 26.042 ns (38.4 MHz)
     - 40 ns (25 MHz)
     - register port, asynchronous to ``core_clk``

Setup uncertainty is 3% of each period, rounded up to the picosecond
(0.278 ns, 0.782 ns and 1.2 ns), and hold uncertainty is 50 ps, in both
modes. Setup and hold are signed off at
the slow (1.08 V, 125 C) and the fast corner with 5% OCV, and the flow
repairs both.

Both clocks enter at the south channel. The SRAMs are clocked early by a
planned lead. The lead is sized against the slow-corner hold of about
1.0 ns on the data and mask pins and the setup of up to 0.97 ns on the
enables, and it also helps the 7.3 ns read. Where the lead alone does not
close hold, delay cells pad the SRAM inputs. The clock script measures the
lead and reports it.

Clock tree
----------

The tree builder runs after placement with leaf clusters of at most eight
sinks, since the library limits every net to a fanout of 8, and with a skew
bound of 0.2 ns. The bound keeps the registers at the ports near the mean
arrival that the port budgets count from. Both trees are then built from
buffers alone.

The SRAM lead is built after the tree (``flow/sram_clock_lead.tcl``). Each
SRAM clock pin leaves its leaf and hangs on an upper node of the register
tree through a chain of buffers of its own, one every 400 um and the last
one at the pin. The chain ends at the pin because a slow edge raises the
SRAM's hold time: a first version that drove the pin over a long wire from
the node saw 1.85 ns of hold on an address pin and needed 1,826 hold
buffers. The node is the first one, walking up from the leaf, from which
the chain arrives 0.7 ns before the registers' mean at the slow corner. We
aimed at 0.7 ns because the hold of about 1.0 ns, less the 0.44 ns
clock-to-output of the launching flop and plus the 50 ps hold uncertainty,
asks for 0.61 ns.

After the tree the SDC is read again with the tree in place, so that the
port budgets count from the registers' mean arrival, and setup and hold are
repaired at the slow and the fast corner together, with a hold margin of
0.1 ns. The clock report (``flow/clock_report.tcl``) measures each clock at
each corner on the routed layout, one corner to a session. On the frozen
RTL (run R1) it gives:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion delay (ns)
     - skew (ns)
     - port registers, worst from mean (ns)
     - SRAM lead (ns)
   * - ``core_clk``, slow
     - 1.815 to 1.983
     - 0.168
     - 0.073 (393 registers)
     - 0.27 to 0.78
   * - ``core_clk``, fast
     - 0.789 to 0.870
     - 0.080
     - 0.038
     - 0.14 to 0.35
   * - ``ctl_clk``, slow
     - 0.738 to 0.788
     - 0.050
     - 0.040 (62 registers)
     -
   * - ``ctl_clk``, fast
     - 0.329 to 0.343
     - 0.015
     - 0.011
     -

The lead falls short of the aim on the Gram banks and factor bank 0
(0.27 to 0.31 ns), whose chains start far from their node, so the hold
repair pads their inputs. The clock report reads the flow's own extraction
at both corners, so its fast-corner figures use the slow corner's wiring
values.

Clock gates
-----------

Every clock gate is a ``cg_cell``, built on the kit's latch-based gate
``sg13g2_slgcp_1``. Its latch is open while the clock is low, so an enable
that has settled before the rising edge at the gate passes exactly that
edge. The gate's test pin (``test_en``) forces it open. Unit gates turn off
the clock of each idle lane, of the reciprocal unit and of the slice unit.
Inside the reciprocal unit, whose clock runs through the whole
factorization, every entry of the pivot, row and window registers has a
gate of its own behind the unit's gate. The gate opens only in the cycle
that writes its entry, so the entry's registers need no hold multiplexer.
On the workload an entry gate is open in under 1% of the cycles.

.. list-table::
   :header-rows: 1

   * - gates (instance)
     - count
     - registers each
     - enable
     - test pin
   * - lane (``u_lanes.g_lane[i].u_cg``)
     - ``LANES``
     - one lane
     - ``lane_clock_en[i]`` from the sequencer
     - ``test_mode``
   * - reciprocal unit (``u_cg_recip``)
     - 1
     - the unit
     - ``recip_clock_en`` from the sequencer
     - ``test_mode``
   * - slice unit (``u_cg_slice``)
     - 1
     - the unit
     - ``slice_clock_en`` from the sequencer
     - ``test_mode``
   * - pivot entry (``u_recip.g_pivot_half[p].g_pivot[k].u_cg``)
     - 64
     - 36
     - ``ps1_valid``, ``pivot_col[0]`` equal to p and ``ps1_k`` equal to k
     - ``scan_en``
   * - row entry (``u_recip.g_row[k].u_cg``)
     - 32
     - 32
     - a snooped or last pivot-row element while ``pivot_active``, at
       row slot k
     - ``scan_en``
   * - column entry (``u_recip.g_column[k].u_cg``)
     - 32
     - 28 (``dm``, ``shift_el``, ``shift_z``)
     - ``col_start`` with ``col_index[4:0]`` equal to k
     - ``scan_en``
   * - z entry (``u_recip.g_z[k].u_cg``)
     - 32
     - 64 (both fields)
     - ``z_valid`` with ``z_count[4:0]`` equal to k
     - ``scan_en``

The entry gates take ``scan_en`` as their test pin, and the unit gates
``test_mode``. In scan shift both are high, so every gate is open and the
chains shift. In capture, and in functional operation with ``test_mode``
high, an entry gate opens only for its write, as in normal operation. With
``test_mode`` on the entry gates, every entry would load in every cycle of
such a run and the windows would be overwritten.

The enable is a decode of a valid bit and a five-bit slot. It must settle
at the gate's ``GATE`` pin before the gate's clock rises, less the gate's
setup time. The gate is clocked earlier than its registers by the buffers
below it (0.3 to 0.7 ns at the slow corner by the Liberty tables), so the
budget is the period less that lead, the 0.278 ns setup uncertainty and the
setup time, about 8 ns. Some valid bits arrive late in the cycle, and at
global route the worst enable met setup at its gate by 1.24 ns at the slow
corner (``make entry-timing``, layout R7). Sign-off times it as the gate's
clock-gating setup and hold.

The tree builder treats each gate as a node of the tree above it and builds
a subtree below it with the same cluster size and skew bound, balanced
against the free branches. No port register sits behind an entry gate.
The symbol FIFO that drives ``sym_data`` sits behind the slice unit's gate,
as in release 1.1, and the input skid registers and the register port are
ungated. The mean arrival that the port budgets count from is taken over
every register of the clock, gated or not, and each port register must
arrive within 500 ps of it. The write data now drives each entry's D pins
directly, without a multiplexer, so fast-corner hold on those pins is judged
at global route and repaired with the rest.


Scan
====

Full scan uses eight chains stitched by location after the first global
placement. Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``ctl_clk``,
so no chain mixes domains. No chain ends on the first stage of a
synchronizer. In ``test_mode`` the reset synchronizers pass the reset pins
straight through and the unit clock gates are open, and ``scan_en`` opens
the entry gates. Shift runs at 25 MHz with ``scan_en`` and ``test_mode``
high. The RTL has the scan ports with
``scan_out`` tied low. The chains are connected when they are stitched.


Routing and ECO
===============

Global routing repairs slew, capacitance, setup and hold once more on its
own estimates at both corners and then repairs antennas. Fillers (no decap
cells, which break rule M1.b) go in before detailed routing, so the router
sees every row full. Signals use Metal2 to Metal5; TopMetal1 carries only
the grid.

The ECO stage (``flow/eco_stage.tcl``) runs on the routed database. It
reads timing on extracted parasitics, and where hold is under 0.05 ns or
setup is negative it takes the fillers out, repairs, removes the wires of
every net of a new, resized or moved cell, and routes them again before the
fillers go back. The incremental router passes over ``dont_touch`` nets,
which then stay open, so the stage clears that flag on every net it
reroutes. On the frozen RTL the routed layout read -0.549 ns of hold before
the stage and +0.050 ns after it, with setup +0.557 ns, and the router
ended with no violation. The flow from synthesis to GDS takes 4 to 8
minutes on eight threads.

Power grid and IR drop
======================

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width and pitch (um)
     - where
   * - Metal1
     - horizontal
     - 0.44, followpins
     - every row
   * - Metal5
     - horizontal
     - 2.0 at 75.6 per net
     - over the standard cells, mid-row: VSS at y = 28.35 + 75.6k, VDD at
       y = 66.15 + 75.6k (die coordinates)
   * - Metal5
     - horizontal
     - 2.0 at 25.2
     - over the SRAMs, across their Metal4 supply stripes
   * - TopMetal1
     - vertical
     - 4.0 at 75.6 per net
     - whole core; the block's power pins

The followpins connect straight up to the TopMetal1 straps at every
crossing, and the Metal5 straps join the TopMetal1 straps at every crossing
of the same net. Metal5 runs parallel to the followpins, so each strap lies
in the middle of a row, where the rail stacks of both nets pass 0.58 um
beside it. A strap over a rail of its own net was tried first (R2): the
grid builder then left out that rail's stacks to TopMetal1, and the drop
rose to 4.4%. TopMetal2 stays with the chip, which feeds the grid where its
TopMetal2 rails cross our TopMetal1 straps. For the IR check we assume
rails 10 um wide, each net every 150 um (``scripts/feed_points.py``).

This level owns the whole 3% static drop on VDD and on VSS, measured from
those feed points. The chip's own drop down to them is not part of it.

For the plan we take 150 mW at 1.2 V (about 125 mA). A 1024x64 bank draws
92 to 118 pJ per access at the typical corner, so the factor banks alone
account for about 55 mW at five accesses per cycle, and the estimate
doubles that for the logic and the clocks. The current density over the
core is then about 2.4e-8 A/um2, and we allow twice that anywhere.

A wire of sheet resistance R_sq and width w that is fed at both ends,
spaced P apart, and collects current J over a width a drops
J a (R_sq / w) P^2 / 8 in its middle.

.. list-table:: IR budget per rail (3% of 1.2 V is 36 mV)
   :header-rows: 1

   * - part
     - budget (mV)
     - plan estimate
   * - TopMetal1 straps between feed points
     - 16
     - 0.6 mV with feed points 500 um apart (0.021 ohm per square, a =
       75.6 um); 11 mV if the chip fed them only at the north and south
       edges
   * - Metal1 followpins between straps
     - 8
     - 0.04 mV over 75.6 um (0.135 ohm per square, a = 3.78 um)
   * - via stacks from Metal1 to TopMetal1
     - 4
     - below 0.1 mV at 14 uA per crossing
   * - SRAM supply path (Metal5 straps)
     - 4
     - 0.04 mV for 11 mA per bank over 13 straps of each net
   * - margin
     - 4
     -

The estimate is far inside the budget. The sign-off IR figure at the
workload's power replaces these estimates: 0.052% on VDD and 0.046% on VSS
on layout R4 from the chip feed points (``runs/grid_and_feed.rst``).


Resets
======

Each domain has its own active-low reset pin. The pin is sampled as data by
a two-stage synchronizer on its own clock, so the reset is asserted and
released on that clock's edge, and every port and the logic behind it enter
and leave reset in the same cycle. The synchronized reset goes to every flop
of its domain. In ``test_mode`` the synchronizer is bypassed and the pin
drives the resets directly.

Core reset alone
----------------

- The detector stops. The timeslot in progress is abandoned without
  ``sym_last``, the element pipeline, the write queues and the output FIFO
  are emptied, and ``sym_valid`` is low.
- Both bank pairs become free and their tags are forgotten. The rest of a
  timeslot cut by the reset arrives as a short timeslot and is dropped with
  a framing error at its ``last``, so the streams realign.
- ``gram_ready`` and ``mf_ready`` are low during the reset and rise at the
  first edge after its release.
- The core has no active configuration. After release it asks the control
  side for the committed set and starts no timeslot until it has it. A
  configuration transfer cut by the reset completes after it.
- The core-side counters (slot count and cycle counts) restart, and the core
  sends a status snapshot of zeros after release. From release 1.3 that
  snapshot carries the reset mark, which sets ``STATUS[5]``.
- The register file keeps the shadows, the sticky status and a pending
  commit.

Control reset alone
-------------------

- The register file returns to its reset values, ``commit_pending`` is
  clear, and ``reg_ack`` is low during the reset.
- After release the control side sends its reset values to the core once,
  without setting ``commit_pending``. The core keeps running its active set
  until the next timeslot start and then takes the reset values (enable
  clear), so it finishes the running timeslot and starts no further one
  until a new commit.
- The control side also asks the core for a fresh status snapshot, so the
  count and cycle registers return to the core's values.
- The detector, the streams and the memories are not affected.

Minimum length
--------------

A reset must clear its own synchronizer, every pipeline of its domain, and
its side of both crossings. We count the worst case for each:

.. list-table::
   :header-rows: 1

   * - step
     - core reset
     - control reset
   * - pin caught by its synchronizer (phase plus two edges)
     - 3 core periods
     - 3 control periods
   * - every flop of the domain cleared (one edge)
     - 1 core period
     - 1 control period
   * - cleared crossing outputs reach the far side (``set_max_delay``)
     - 1 core period
     - 1 core period
   * - far side synchronizes them (phase plus two edges)
     - 3 control periods
     - 3 core periods
   * - far side's handshake state returns to idle
     - 1 control period
     - 1 core period
   * - total
     - 5 x 9.259 + 4 x 26.042 = 150.5 ns
     - 4 x 26.042 + 5 x 9.259 = 150.5 ns

Pipelines clear in one edge because the synchronized reset reaches every
flop, not only the first stage. The bus registers of a crossing are not
cleared by their source's reset and load only when the handshake is idle at
both ends, so the reset need not cover a transfer in progress beyond the
steps above.

We specify 8 control periods (208.3 ns, 23 core periods) as the minimum for
each reset, with both clocks running. That leaves about two control periods
over the 150.5 ns for the pin's skew against either clock and for the
insertion delay of the reset trees. The synchronizer flops themselves have
no reset, so a reset takes effect only after two edges of a running clock
with the pin low. A core reset that is too short would show as a lost
status snapshot (a stale ``SLOT_COUNT`` until the next timeslot end) rather
than as a hang. The resets are tested at exactly this length, alone and
together.


Crossings
=========

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - method
   * - configuration
     - ``ctl_clk`` to ``core_clk``
     - held bus with a four-phase request and acknowledge through
       ``sync_2ff``
   * - configuration request after a core reset
     - ``core_clk`` to ``ctl_clk``
     - level request through ``sync_2ff``, answered by a configuration
       transfer
   * - status snapshot
     - ``core_clk`` to ``ctl_clk``
     - held bus with a four-phase request and acknowledge, after every
       timeslot, every stream event and a core reset
   * - status request after a control reset
     - ``ctl_clk`` to ``core_clk``
     - level request through ``sync_2ff``, answered by a snapshot
   * - reset pins
     - pin to each clock
     - ``reset_sync``

A source loads its bus registers only when the handshake is idle at both
ends, and its reset clears only the request, not the bus. A core reset
therefore never changes the status bus while the control side captures it.
The configuration bus is different, because its idleness is judged from
the request and the synchronized acknowledge, which the control reset
clears. While a control reset lasts the bus takes the reset shadows at
every control edge, whatever the core side holds. The core copies a set
two core edges after it first samples the request. The control reset
asserts on a control edge and clears the request there, and the bus first
reloads one control period later, so a set that the core copies never
changes (7.5 ns to spare at 108 MHz, less the control reset's own delay).
The idle state of each handshake is the state that both resets restore.

Every crossing path is bounded by ``set_max_delay`` of one core period
(9.259 ns) with ``set_false_path -hold``, and the reset pins likewise.


Status across a core reset
==========================

Release 1.3 closes the gap that the 1.2 reset runs showed: a core reset
clears ``event_held`` in the status crossing, so an event held for the next
snapshot was lost without a trace. The interface specification (Events
across a core reset) gives the outcome in each state of the transfer. The
change is confined to the status side of ``cdc`` and to ``reg_port``, with
one new wire between them at the top.

- ``reset_mark`` is a new core register. The core reset sets it, and it is
  cleared when a snapshot loads, so exactly the first snapshot after a core
  reset carries it, as bus bit 117.
- ``status_dirty`` now resets to 0 and is set at the first edge after the
  release by ``reset_mark``. With both it and the synchronized fetch low
  during the reset, no snapshot loads while the reset lasts, and a bus
  that the control side may still be taking does not change. In 1.2 the
  bus loaded zeros at the first edge of the reset.
- On the control side the mark is taken only when ``status_fetch`` is low,
  which is when the control side has already taken a snapshot since its
  own reset. ``STATUS[5]`` (``core_reset``) is sticky and W1C like the
  other bits. Power-up and a control reset alone therefore leave
  ``STATUS`` at 0.
- ``ID`` becomes 0x5EED0101, one bit (``reg_rdata[0]`` at address 0) over
  1.2.

Each register stays under its own domain's reset: the mark is a core
register set by the core reset, and ``status_sticky`` is cleared only by
the control reset. No crossing entry changes, since the mark travels on the
existing snapshot bus. The minimum reset length (8 control periods) covers
the acknowledge's return in every state of the transfer, as counted in
Minimum length.

The change goes into the routed 1.2 layout R7 as a functional ECO.
``rtl/`` and ``tb/`` hold release 1.3's sources. The 1.2 sources come from
``eco/release_1_2.patch``, the 1.3 change reversed, which make applies to a
copy, and the 1.2 stages read their scripts as they were, so make rebuilds
R7 exactly (see Building both releases). Synthesis of ``rtl/`` gives the
1.3 netlist, and synthesis of the copy gives R7's. Synthesis maps the two
RTLs differently all over the block, so the netlists are compared by
function, not by structure:

- Both netlists are simulated on the same random values at every register
  output, input and macro output, a quarter of them even and the rest mostly
  0, mostly 1 and nearly always 0, so that decodes of all-zero fields are
  reached. A register whose reset value changes (``status_dirty``) is read
  through its stored polarity.
- A register input that differs, or that an added register drives, is a
  target. Here that is ``rdata_reg[0]`` and ``rdata_reg[5]``, with
  ``reset_mark``, ``status_bus[117]`` and ``status_sticky[5]`` added and
  ``status_dirty`` replaced by a flop that resets to 0.
- The fan-in cones of the targets are copied whole from the new netlist.
  In the cones of the added and replaced registers, a net whose values match
  a net of R7's own netlist is taken from R7, unless an added register
  drives it. The match is only a guess, so the result is proved: the
  equivalence links and the sign-off equiv check compare the ECO netlist
  with the 1.3 synthesis register by register.
- A replaced flop keeps its old output net for the logic that stays,
  through an inverter, and takes its place in the chain. Gates that drive
  nothing afterwards are removed.

The ECO stage (``flow/functional_eco.tcl``) then places the new cells with
every R7 cell fixed. It connects each new flop to the nearest leaf of its
clock, reset and scan enable with room under the fanout limit of 8, and
stitches it after the nearest flop of a chain of its clock whose length
stays within the floorplan check's spread of 3. Repair of slew and timing
works on the new logic alone, with every R7 cell and net held. Only the
changed nets are routed, and R7's fillers go back under their own names
wherever no new cell stands. The stock flow's final report and GDS merge
then run on the result. The ECO's sign-off configuration,
``signoff/seedeater_eco.toml``, holds the result against R7 with a
``[frozen]`` table of placement, pins and outline, which
``scripts/frozen_table.py`` writes from the stage's report. The table lists
the replaced flop and the removed gates. The fillers under the new cells
are only in the report, since the placement check does not count
fillers.


Speed grade (release 1.4)
=========================

Release 1.4 is release 1.3 at 115.2 MHz, three times the 38.4 MHz control
clock. It keeps release 1.3's RTL, function and ``ID`` (0x5EED0101), and the
chip takes it in place of release 1.3 with no change to the outline or the
pins. We synthesize ``rtl/`` afresh at 8.680 ns and place and route it as
layout R8. The other sections give release 1.3's figures at 9.259 ns, and
this one gives what the period changes. Figures for the grade come from its
run records, not from this plan.

Clocks
------

One variable, ``CORE_PERIOD_NS``, sets the functional core period: 8.680 ns
for the grade and 9.259 ns for release 1.3. The constraints
(``flow/seedeater_func_period.sdc``, and ``flow/seedeater_shift_period.sdc``
for the shift mode) read it, and so does every script that judges a result
against the period. 115.2 MHz is 8.6806 ns, so at 8.680 ns the grade is
timed slightly faster than its frequency.

Setup uncertainty is max(3% of the period rounded up to the picosecond,
0.278 ns), in the SDC and in every script that judges against the period.
At 8.680 ns 3% would be 0.261 ns, so the grade keeps 0.278 ns, the floor of
the specification's limits. At 9.259 ns the rule gives 0.278 ns as before.
Hold uncertainty stays 50 ps.

.. list-table::
   :header-rows: 1

   * - clock, mode
     - release 1.3
     - release 1.4
     - setup uncertainty, release 1.4
   * - ``core_clk``, ``func``
     - 9.259 ns (108 MHz)
     - 8.680 ns (115.2 MHz)
     - 0.278 ns
   * - ``ctl_clk``, ``func``
     - 26.042 ns (38.4 MHz)
     - 26.042 ns (38.4 MHz)
     - 0.782 ns
   * - both clocks, ``shift``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - 1.2 ns

Stage balance
-------------

The usable period of the grade is 8.680 - 0.278 = 8.402 ns. Every stage of
the element pipeline must have its worst path between 75% and 100% of it,
6.302 to 8.402 ns, which is a worst slack of 0 to 2.100 ns per stage (0 to
2.245 ns in release 1.3). ``scripts/balance.py`` takes the period and the
uncertainty rule as inputs. A fixed factor of 0.97 on the period would give
8.420 ns at the grade and accept up to 2.105 ns of slack.

Port budgets
------------

The external delays keep their percentages of the period, so the west and
east budgets shrink with it. The register port stays on ``ctl_clk`` at 45%
of 26.042 ns. The internal budget is what the period leaves after the
external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, release 1.3
     - external delay, release 1.4
     - internal budget, release 1.4
   * - ``gram_*``, ``mf_*`` in and out
     - ``core_clk``
     - 40%, 3.704 ns
     - 40%, 3.472 ns
     - 4.930 ns
   * - ``sym_*`` in and out
     - ``core_clk``
     - 50%, 4.630 ns
     - 50%, 4.340 ns
     - 4.062 ns
   * - ``reg_*`` in and out
     - ``ctl_clk``
     - 45%, 11.719 ns
     - 45%, 11.719 ns
     - 13.541 ns
   * - ``scan_in``, ``scan_out`` (``shift``)
     - chain clock at 40 ns
     - 40%, 16 ns
     - 40%, 16 ns
     - 22.8 ns
   * - crossings, ``core_rst_n``, ``ctl_rst_n``
     - asynchronous
     - ``set_max_delay`` 9.259 ns
     - ``set_max_delay`` 8.680 ns
     - 8.680 ns

Crossings and the asynchronous reset pins are bounded by the functional
core period in both modes. The shift mode keeps its 40 ns period and its
1.2 ns setup uncertainty, but its bounds come from ``CORE_PERIOD_NS``,
because a bound taken from the shift period would be 40 ns against the
specification's one core period.

The minimum reset length stays 8 control periods (208.3 ns, 24 core periods
of the grade). The count in Minimum length gives 5 x 8.680 + 4 x 26.042 =
147.6 ns at the grade, against 150.5 ns in release 1.3.

Schedule and function
---------------------

The element pipeline keeps its latencies, at most 16 cycles from the
factor-bank read to write-back and a finished diagonal at the lanes as a
reciprocal within 8 cycles. The back substitution keeps its one-cycle loop.
No stage is added, so the column schedule and every cycle count (see
Measured cycle counts) are release 1.3's, and a timeslot takes the same
number of cycles at 8.680 ns each.

Drop-in
-------

R8 keeps release 1.3's outline of 2,673.12 x 2,324.70 um, its pin names,
positions and layers, the keep-out, and the layers and pitch of the supply
grid, so the chip's TopMetal2 rails meet the same TopMetal1 straps. The
floorplan and grid settings are those of release 1.3. The pin regions alone
would let the pin placer choose other slots for a new netlist, so every
signal pin is fixed before placement at R7's layer, centre and size
(``flow/grade_pins.tcl``, written from R7's routed DEF by
``scripts/pin_placement.py``). ``make
check-drop-in`` compares R8's LEF abstract with release 1.3's (outline,
every pin with its position and layer, and the keep-out) with
``scripts/compare_lef.py``, which fails on a test case with one pin moved.

Design file and sign-off
------------------------

``grade/design.json`` gives ``core_clk`` a ``period_ns`` and a
``target_ns`` of 8.680 and holds release 1.3's twelve bench runs,
``status_reset`` included. ``eco/design.json`` stays at 9.259 ns. The
specification's limits give the core period only as a ceiling of 9.259 ns,
so the grade's configuration, ``signoff/seedeater_grade.toml``, adds a goal
``period_ns`` <= 8.680, and the grade cannot pass at the old period. That
configuration passes 8.680 to the constraints of both modes, and
``signoff/seedeater_eco.toml`` passes 9.259.

The sign-off command runs the bench with the clocks of the design file, so
the bench runs and the workload, whose activity the power check uses, run
at the grade's 8.680 ns, the period of its SDC. The four-state and scan
shift simulations are zero-delay with their own 9.259 ns clocks and need no
change.

Building both releases
----------------------

``rtl/`` and ``tb/`` hold release 1.3's sources, and the grade synthesizes
them as they are. Release 1.3 is layout R7 with the ECO on it, and R7 is
built from the 1.2 sources, which ``make eco-src`` makes in
``build/rel12/src`` by applying ``eco/release_1_2.patch``, the 1.3 change
reversed, to a copy of ``rtl/`` and ``tb/``. ``make RELEASE=1.3`` then runs
the 1.2 stages on that copy for R7 and the ECO stage on R7 for R7e. Without
``RELEASE``, make builds release 1.4.

Each flow stage is tied to the content of its inputs. A changed input
reruns the stage, R7 can then come out different, and the ECO patch and the
``[frozen]`` table no longer name R7's instances. R7's stages therefore keep
reading release 1.3's flow files as they are, ``flow/config.mk`` and
``flow/seedeater_func.sdc`` among them, and the grade makes its changes in
new files or in variables whose defaults reproduce release 1.3. ``make
check-sdc-period`` shows that the period SDC at 9.259 ns writes the same
constraints as ``flow/seedeater_func.sdc``.

The grade is its own flow variant, ``grade``, with the settings
``flow/config_grade.mk``, which includes ``flow/config.mk`` and overrides
only what the grade needs, and with its own build folder, ``build/grade``.
Building R8 therefore never overwrites R7's database in ``build/flow``,
which the ECO starts from. ``make rebuild-1.3`` checks that the rebuilt R7
and R7e routed DEFs have their recorded checksums (7cbdfedb and f0b9c53c),
and CI runs it.

Layout of the grade
-------------------

- Global routing may leave a few overflowed edges that do not form a hot
  spot, as R4, R6 and R7 did with 1 to 3 edges each before they routed
  clean. Detailed routing must end with no overflow and no router
  violation.
- Where the clock tree moves a register's clock to help one stage, the
  slack on both sides of that register is reported. The ``ep01_rdata``
  registers capture the SRAM read (``ep01_``) and launch ``ep02_``, so
  their branch is made earlier only together with an equal increase of the
  SRAM clock lead, checked against the setup of the SRAM enables. A later
  lane subtree takes its gain from the lanes' ``ep04_`` to ``ep05_`` paths.
- Hold at the Gram and matched-filter inputs was the least of release 1.3
  (28 ps at the fast corner). In the flow mode the grade's constraints set
  those inputs' minimum external delay to -80 ps, so every hold repair of
  the flow leaves 80 ps more there; the sign-off modes keep 0 ns.


Spare cells and the metal-programmable ID (release 1.5)
=======================================================

Release 1.5 is the grade made ready for production: a new base layout R9
at 8.680 ns that holds spare cells and an identity set by tie cells, and a
metal-only change of R9 (layout R9m) that gives the grade its own ``ID``.
Once the chip's base layers are fixed, a later fix must be made in metal
alone, and release 1.3's change needed 85 gates and 4 flops. Every target
of release 1.4 holds for R9 and R9m at 8.680 ns, and R9m drops into 1.3's
and 1.4's place.

Identity
--------

Every bit of ``ID`` comes from ``id_straps`` (``rtl/id_straps.sv``), which
holds one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each of the 32
bits and connects the bit to one of them. The same 64 cells exist whatever
the value, so a bit changes by moving one net from one tie of its pair to
the other, in Metal1 to Metal3 and their vias. The value comes from the
define ``SEEDEATER_ID`` of the design file: ``spare/design.json`` gives
0x5EED0101 (R9, as release 1.4 reads), ``metal/design.json`` 0x5EED1102
(release 1.5). The interface specification gives the fields.

Two steps of the flow would lose the pairs:

- Synthesis that reads the tie cells' Liberty folds them into the read
  logic. Worse, it sees their values, and a change of one bit then changes
  the whole netlist: held against the same recorded choices, the block
  came out with 135,509 cells at 0x5EED0101 and 136,236 at 0x5EED1102. We
  therefore synthesize the block with ``id_straps`` as a box and the
  wrapper on its own, with every cell kept, and write the wrapper's 64
  ties into the block as ``u_reg_port.u_id.g_bit[N].u_high`` and
  ``.u_low`` (``scripts/inline_wrapper.py``). The block's synthesis text
  is then the same for every value.
- The floorplan stage removes dead logic and then replaces every tie cell
  that is not ``dont_touch`` with new ties at its loads. R9's
  ``PRE_FLOORPLAN_TCL`` (``flow/spare_id_ties.tcl``) sets ``dont_touch``
  on the 64 cells and their nets before either step runs.

Each pair is placed touching the gate that reads its bit, after the
chains are stitched, and fixed. A pair must lie within 30 um of its
reader, and each read pin must be driven by a tie pin of its own pair.

Spare cells
-----------

The spares are placed in clusters on a 250 um grid over the core, wherever
a grid square holds placed cells, so that every placed standard cell lies
within 300 um (Manhattan) of a cluster. With the platform's wire model,
300 um of wire is about 52 fF, which a size-1 gate drives in about
0.35 ns at the slow corner, 4% of the period (an estimate from the
Liberty tables, not a timed path). Every grid cluster holds inverters
(sizes 1, 2, 4), buffers (1, 2, 4), NAND2/3, NOR2/3, NAND2B, NOR2B, AND2,
OR2, A21OI, A22OI, A221OI, O21AI, MUX2, XOR2, one reset flop
(``sg13g2_dfrbpq_1``), one scan flop (``sg13g2_sdfrbpq_1``) and one tie
of each kind. Two more clusters sit by the register port and two by the
crossings, each with half of release 1.3's change by type, so that either
unit alone has a whole change of that size within reach.

- Inputs are tied to ``sg13g2_tielo`` cells of the same cluster, at most
  eight loads each (the library's fan-out limit), and outputs are open.
- The flops' clock, data, reset and scan pins are tied too, so they sit
  in reset on no clock and in no chain.
- Logic spares and their tie nets are ``dont_touch``. Spare flops are not,
  since a ``dont_touch`` flop stops the clock tree builder.
- All spares are fixed, so legalization, the tree, repair and filler
  insertion leave them in place.

The spare area must keep the final utilization below 62%. The count and
area of the spares are reported apart from the synthesized cells.

How the flow keeps them
-----------------------

``flow/scan_stitch.tcl`` stitches every scan flop not on ``ctl_clk`` into
chains 0 to 6, and ``flow/scan_replace.tcl`` expects a connected ``Q_N``,
so spares added before stitching would end in a chain that never shifts
or stop the floorplan stage. R9's ``PRE_RESIZE_TCL``
(``flow/spare_stage.tcl``) therefore sources ``flow/place_stage.tcl``,
which clones and stitches, and only then places the spares and the
identity pairs (``flow/spare_cells.tcl`` with ``scripts/spare_plan.py``,
which finds rows, blockages and units by query). R9 is the flow variant
``spare`` with ``flow/config_spare.mk`` in ``build/spare``, so no file
that R7's and R8's stages read changes. After the floorplan, placement,
tree, routing and final stages, ``scripts/check_spares.py`` holds the
spares and pairs to their names, masters and places, and finds no spare
in any chain (``make spare-checks``).

The metal-only change
---------------------

The change starts from R9's routed layout and takes its edits from the
synthesis of the 1.5 RTL, built with ``synthesize -like`` on R9's recorded
choices. ``scripts/netlist_diff.py`` compares the two netlists cell by
cell and pin by pin, and allows only a pin that moves between the two
ties of one pair. It must find exactly the bits in which the two design
files' identities differ (three for 0x5EED0101 to 0x5EED1102), and
anything more stops the change. That netlist is ``files.synth`` of
release 1.5.

``scripts/metal_eco_map.py`` maps each move onto the pair's own tie, or
onto the nearest spare of the needed type within reach, and fails on a
type that no spare within reach has. ``flow/metal_eco.tcl`` moves the
pins, holds every other net as special wiring, and routes only the
changed nets on Metal2 and Metal3. Their wiring is spliced into R9's DEF,
so no other net changes. No cell is added, moved, resized or removed,
fillers included, and timing cannot be repaired, so a fix that does not
close by routing and spares alone is not a metal-only fix.

The masks that the identity change needs are Metal1, Via1, Metal2, Via2
and Metal3, since signals start on Metal2 and the pins are on Metal1.
Metal4, Metal5, TopMetal1, TopMetal2 and Via3, Via4, TopVia1 and TopVia2
are held, as are every base layer, the pins, the outline and the clock
tree (``[frozen]`` of ``signoff/seedeater_metal.toml``).

Sources and proofs
------------------

``rtl/`` and ``tb/`` hold release 1.5. ``eco/release_1_4.patch`` turns a
copy of them into the 1.4 sources in ``build/rel14/src``, which the 1.4
and 1.3 design files and R8's flow read, and ``eco/release_1_2.patch``
turns that copy into the 1.2 sources. ``make equiv-id`` proves the 1.5 RTL
with 1.4's identity equal to the 1.4 RTL, and the 1.5 RTL with its own
identity equal to the 1.4 RTL with that identity written in, so the two
differ in the identity alone. ``make equiv-id-broken`` must find the
difference at ``reg_rdata`` between the 1.5 RTL and the 1.4 RTL.

The benches read the identity that the build under test must show from
the bench define ``EXPECTED_ID`` of its design file. A sign-off fault
(``tests/faults/expected_id.patch``) makes release 1.5's bench expect R9's
value, which must fail, and ``make four-state-wrong-id`` does the same for
the four-state run of R9m's netlist.

Release 1.6
===========

Release 1.6 acknowledges a configuration transfer once the core has copied
the set (interface specification, Configuration), hands over stand-alone
constraints for each mode, and judges the path into the factor banks as
the last stage of the balance. It is built as layout R10 from ``rtl/`` by
the flow of R9 at 8.680 ns, with spare cells placed by the same plan and
``ID`` 0x5EED1103, and it drops into release 1.5's place. The make targets
of releases 1.3 to 1.5 that the sections above name (the rebuilds, the
ECO, the metal change and the proofs against earlier RTL) are at commit
2d8491e.


RTL freeze
==========

The RTL is frozen at the commit that the README names. The last changes
came from the first routed runs: the reciprocal product's final addition
moved from ``ep05_`` into ``ep06_``, because the routed sign-off timing put
``ep06_`` below the floor of the stage window, and the RTL assertions wait
for a known reset, because the four-state simulation of the RTL failed
them while the synchronized reset was still unknown. From freeze on, an
RTL change needs a reason from a report, a review or a failing test, and
its commit message gives that reason. The outline above is fixed with it.

Release 1.1 changed the RTL twice after freeze. The sequencer's
back-substitution walkers and queues became one register per field,
because the sign-off rtl check could not pair their array registers by name
(proved equal to the frozen RTL by ``make equiv-release``). The RTL
assertions start only after the domain's first reset, because they failed
from a random start state (``runs/reset_random_start.rst``). That change
leaves the netlist the same.

Open items
==========

The full sign-off run S10 of release 1.6 passed every check on layout R10,
and the balance script put every stage, the path into the factor banks
included, inside its window (``runs/release_1_6.rst``). The README lists
what remains open.
