Killdeer-BFW specification
==========================

Killdeer-BFW computes downlink beamforming weights from uplink channel snapshots. The hardened block
``bfw`` sits on a chain of sounding-reference snapshots that runs west to east through four identical
instances. Each instance keeps the snapshots whose tag (the subband) it owns, builds one covariance
matrix per user, finds each user's dominant one or two eigenvectors by subspace iteration, and then
computes regularized zero-forcing weights over the whole group of users. The weights leave on the
south port to the precoder's weight buffer. Everything runs on the compute clock ``clk`` (941 ps),
except the AHB-Lite slave, which runs on the fabric clock ``hclk`` (2.5 ns).

Ports, registers and the outcome of colliding requests are in the interface document
(``doc/interface.rst``). This document gives the function, the number formats that make the results
bit-exact, the micro-architecture and the physical plan.

Function
--------

Snapshots
~~~~~~~~~

A snapshot is a burst of 16 beats on the chain, with ``first`` on beat 0 and ``last`` on beat 15.
Beat b carries antenna 2b in bits 31:0 and antenna 2b+1 in bits 63:32. Each antenna is a complex
sample with a 16-bit two's complement I part in the low half and Q part in the high half. The 5-bit
tag is the subband and is constant over a burst. Beats of a burst need not be on consecutive cycles,
but a burst is well formed only if it has exactly 16 beats, ``first`` on the first, ``last`` on the
sixteenth and on no other, and one tag.

Every beat is forwarded east exactly three cycles after it arrives, whatever the instance is doing,
in reset or not. The three chain register stages (``in_q``, ``mid_q``, ``out_q``) have no reset, so a
neighbour in reset never cuts the chain.

Jobs
~~~~

A job is U users (1 to 4) by K snapshots (1 to 8) with L layers per user (1 or 2) and I iterations
(1 to 8), all snapshots with one tag, arriving user by user: snapshots 0 to K-1 belong to user 0,
K to 2K-1 to user 1, and so on. ``TAG_ENABLE`` selects the tags that this instance owns. An owned
snapshot is one whose tag has its ``TAG_ENABLE`` bit set at its first beat.

Jobs are delimited by gaps. A gap is ``JOB_GAP`` consecutive cycles in which no owned beat arrives.
A job starts on the first beat of an owned snapshot that follows a gap, if a credit is left and the
job queue has room. At the start the job takes one credit and a copy of ``JOB_CFG`` and ``ALPHA``, so
software can set up the next job at once. The job closes at its next gap. A job closes with an error,
and sends no weights, when

- its snapshot count is not U x K (a lost or an extra snapshot),
- an owned snapshot of another tag arrives while it is open,
- a snapshot could not be stored for want of a free slot,
- one of its owned bursts is malformed,
- ``TAG_ENABLE`` is written while it is open.

A snapshot beyond U x K fails the job at its first beat, and a short count fails it at the closing
gap. A gap inside an owned burst closes the job. The unfinished snapshot does not count, and the rest
of its burst is dropped. A beat outside a burst is owned when its own tag is enabled. It restarts the
gap count and fails an open job as a malformed burst. A ``TAG_ENABLE`` write also restarts the gap
count.

After a compute reset, a ``TAG_ENABLE`` write, a failed job, or a start refused for want of a credit
or of a queue entry, ingest drops owned snapshots until it has seen a gap, so a job fails only once
and ``LAST_JOB`` shows its first cause. Framing therefore always recovers at the next job. A fabric
reset alone does not disturb ingest, jobs or credits.

Accepted jobs wait in a queue of four descriptors. A descriptor holds the job's copy of ``JOB_CFG`` and
``ALPHA``, its tag, its first slot, its snapshot count and its state (arriving, confirmed or failed).
A descriptor is freed when the job's last weight beat has been taken or when the sequencer has dropped
a failed job. A job that finds all four descriptors taken is refused like a job without credit, and
its credit is kept.

The sequencer works on the oldest descriptor. It may start on a user as soon as that user's snapshots
are stored, before the job has closed. The weight stream starts only after the closing gap has
confirmed the count. A failed job is dropped at once: its slots are released and no weights are sent.

Computation
~~~~~~~~~~~

For each user in turn the sequencer updates the covariance matrix over the user's K snapshots, then
runs I steps of subspace iteration: V = R Q, followed by Gram-Schmidt on the one or two columns of
V, which gives the next Q. After the last user, it forms the Gram matrix G = Q^H Q over all layers
of the job, adds ``ALPHA`` to the diagonal, factors G + alpha I = L D L^H, and solves for
W = Q (G + alpha I)^-1 by forward substitution, diagonal scaling and back substitution. Each column
of W (one layer) is sent as a 16-bit mantissa per part with a 6-bit exponent.

Layers are numbered user by user: layer g = u L + l, for user u and its column l.

Number formats
--------------

The results are bit-exact against the reference model (``model/``). Every rounding and saturation is
defined below. All intermediate sums are exact, because every accumulation fits the 48-bit
accumulators with margin.

Operators
~~~~~~~~~

``rnd(x, s)``
    round half up to s fewer fractional bits: ``floor((x + 2^(s-1)) / 2^s)`` for s >= 1, and x for
    s = 0.

``sat16(x)``, ``sat32(x)``
    symmetric saturation to [-(2^15 - 1), 2^15 - 1] and [-(2^31 - 1), 2^31 - 1]. The symmetric range
    keeps conjugation and negation exact.

``mag(x)``
    x for x >= 0, and -x - 1 (the bitwise inverse) for x < 0.

``bitlen(m)``
    the number of bits of an unsigned m (0 for m = 0).

``expo(S)``
    the block exponent of a set S of parts: ``max(0, bitlen(OR of mag(p) over S) - 15)``. It is the
    smallest right shift after which every part fits 16 bits before rounding.

Complex products are formed exactly: (a + jb)(c + jd) = (ac - bd) + j(ad + bc). ``conj`` negates the
Q part. A real scalar times a complex value multiplies both parts. Shifts and ``rnd``, ``sat`` apply to
each part.

Covariance update
~~~~~~~~~~~~~~~~~

The covariance of a user is Hermitian, so only ten 8 x 8 blocks are stored: block (br, bc) for
0 <= br <= bc <= 3, numbered 0 to 9 in the order (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3),
(2,2), (2,3), (3,3). Entry (r, c) of the 32 x 32 matrix lies in block (r div 8, c div 8). Diagonal
blocks are stored whole, all 64 entries.

An entry C is stored with four fewer fractional bits than the sum of products, 32 bits a part, so that
eight full-scale snapshots fit. With C = 0 before the first snapshot, each snapshot x updates every
stored entry:

::

    p = x[r] * conj(x[c])                  (33 bits a part)
    C = sat32(rnd((C << 4) + p, 4))

After the user's last snapshot the block exponent ``e = expo(all parts of all 640 stored entries)``
scales the matrix to 16 bits:

::

    R16(r, c) = sat16(rnd(C(r, c), e))           for a stored entry (r div 8 <= c div 8)
    R16(r, c) = conj(R16(c, r))                   otherwise

Within a diagonal block both (r, c) and (c, r) are stored and used as stored; they need not be exact
conjugates of each other after rounding.

Subspace iteration
~~~~~~~~~~~~~~~~~~

The start vectors of user u are its own snapshots: column 0 starts from its first snapshot and
column 1 from its last snapshot, as raw 16-bit samples. Each of I steps computes, for each column l:

::

    v(i)   = sum over j of R16(i, j) * q_l(j)       (exact, under 2^36 a part)
    v32(i) = sat32(rnd(v(i), 5))
    a_l(i) = sat16(rnd(v32(i), expo(v32)))

and then orthonormalizes:

::

    q_0 = normalize(a_0)
    b   = normalize(a_1)                             (two layers only)
    d   = sum over i of conj(q_0(i)) * b(i)
    d16 = sat16(rnd(d, 15))
    w(i) = sat16(rnd((b(i) << 15) - d16 * q_0(i), 15))
    q_1 = normalize(w)

``normalize(a)`` returns a unit vector with 15 fractional bits (Q1.15):

::

    n = sum over i of (re(a(i))^2 + im(a(i))^2)      (exact)
    (m, t) = rsqrt(n)
    q(i) = sat16(rnd(a(i) * m, t))

The final Q of every user is kept for the zero-forcing phase.

Normalizer
~~~~~~~~~~

The normalizer computes a reciprocal square root (for vector norms) and a reciprocal (for the
pivots of the factorization), each by a table (96 entries for the reciprocal square root, 64 for the
reciprocal) and one Newton step. One Newton step roughly squares the relative error of the table, so
the reciprocal square root needs steps of 1/32 to stay below 2^-13 over the whole range (its worst
case is 2^-13.15, and the reciprocal's 2^-13.74). Both return
a 16-bit mantissa m, at most 32767, and a shift t.

``rsqrt(n)`` for 1 <= n < 2^38 returns (m, t) with 1/sqrt(n) close to m 2^-15 2^-t, and
``rsqrt(0)`` returns (0, 0), so that a zero vector normalizes to zero:

::

    t  = (bitlen(n) - 1) div 2                       (so 4^t <= n < 4^(t+1))
    F  = n << (30 - 2t) if 2t <= 30, else n >> (2t - 30)   (2^30 <= F < 2^32)
    k  = (F >> 25) - 32                              (0 to 95)
    Y0 = RSQRT_TABLE[k] = round(2^15 / sqrt(1 + (k + 0.5) / 32))
    Y2 = rnd(Y0 * Y0, 15)
    P  = rnd(F * Y2, 30)
    E  = 3 * 2^15 - P
    Y1 = rnd(Y0 * E, 16)
    m  = min(Y1, 32767)

``recip(x)`` for 1 <= x < 2^15 returns (m, t) with 1/x close to m 2^-15 2^-t:

::

    t  = bitlen(x) - 1
    F  = x << (15 - t)                               (2^15 <= F < 2^16)
    k  = (F >> 9) - 64                               (0 to 63)
    Y0 = RECIP_TABLE[k] = round(2^15 / (1 + (k + 0.5) / 64))
    P  = rnd(F * Y0, 15)
    E  = 2^16 - P
    Y1 = rnd(Y0 * E, 15)
    m  = min(Y1, 32767)

The tables round half up. The model prints both tables, and the RTL holds them as constants.

Zero-forcing
~~~~~~~~~~~~

With Lt = U L layers and Q the 32 x Lt matrix of the users' final columns, the matrix
A = G + alpha I is formed in Q2.13 (1.0 is 8192), lower triangle and diagonal only:

::

    G(i, j) = sum over n of conj(q_i(n)) * q_j(n)    (exact, i >= j)
    A(i, j) = sat16(rnd(G(i, j), 17))                 (i > j)
    A(j, j) = sat16(rnd(re G(j, j), 17) + ALPHA)      (real)

The factorization keeps E(i, j) = L(i, j) D(j), for j = 0 to Lt-1 and i = j to Lt-1:

::

    E(i, j) = sat16(rnd((A(i, j) << 13) - sum over k < j of E(i, k) * conj(L(j, k)), 13))
    D(j)    = max(re E(j, j), 1)
    (m_j, t_j) = recip(D(j))
    L(i, j) = sat16(rnd(E(i, j) * m_j, t_j + 2))      (i > j)

For each antenna n the row r = (q_0(n), ..., q_(Lt-1)(n)) is solved in Q4.12 (1.0 is 4096):

::

    y(j) = sat16(rnd((conj(r(j)) << 10) - sum over k < j of L(j, k) * y(k), 13))     j ascending
    s(j) = sat16(rnd(y(j) * m_j, t_j + 2))
    z(j) = sat16(rnd((s(j) << 13) - sum over k > j of conj(L(k, j)) * z(k), 13))   j descending
    W(n, j) = conj(z(j))

Weight output
~~~~~~~~~~~~~

Each layer j is sent left-aligned. With ``h = 15 - bitlen(OR of mag(p) over the 64 parts of the
layer)``, every part is sent as ``p << h`` and ``wt_exp = 12 + h``, so a weight is
``wt_data part * 2^-wt_exp``. A layer of zeros is sent with ``wt_exp`` = 27.

Beats go layer by layer, 16 beats a layer, beat b carrying antennas 2b (bits 31:0) and 2b+1
(bits 63:32), I in the low half of each. ``wt_exp`` and ``wt_tag`` are valid on every beat and
``wt_last`` marks the job's final beat.

Memory maps
-----------

All memories are single-port and are written and read on ``clk``. Complex entries keep the I part in
the low half and the Q part in the high half, as on the chain.

Snapshot buffers
~~~~~~~~~~~~~~~~

``u_snap0`` and ``u_snap1`` form one ring of 32 slots. Beat b of the snapshot in slot s is stored in
``u_snap0`` for even b and ``u_snap1`` for odd b, at address 8 s + b div 2. Because a burst alternates
between the two buffers, each buffer is written at most every other cycle. The sequencer reads a
snapshot one beat a cycle into the snapshot register and holds a read for a cycle when ingest writes
the same buffer in that cycle, since ingest writes always win. A slot is released as soon as its
snapshot is in the register.

Covariance banks
~~~~~~~~~~~~~~~~

A word of ``u_cov0`` to ``u_cov3`` holds two complex entries of 32 bits a part, entry 0 in bits 63:0 and
entry 1 in bits 127:64. Entry (r, c) of block b of a covariance copy lies in bank (r + c div 2) mod 4,
word base + 8 b + 4 (r div 4) + c div 2, entry c mod 2, where r and c are the row and column inside the
block. Copy 0 has base 0 and copy 1 has base 128. Snapshot k of a user reads copy k mod 2 and writes the
other copy, so the final matrix is in copy 1 when K is odd and in copy 0 when K is even. The first
snapshot reads nothing and clears the accumulators instead.

Vectors of 32 entries are kept in the same banks in the layout that four lanes read in one cycle. Entry
n = 4 k + i of a vector at base W lies in bank (i + k div 2) mod 4, word W + k div 2, entry k mod 2, so a
vector takes four words in every bank. The small matrices of the factorization are kept one entry a
word, so that a column can be written without touching its neighbour. Entry (i, j) of such a matrix at
base W lies in bank (i mod 4 + j) mod 4, word W + 8 (i div 4) + j, entry 0.

.. list-table:: Scratch use of the covariance banks
   :header-rows: 1

   * - Words
     - Covariance update and iteration
     - Zero-forcing
   * - 0 to 15
     - copy 0
     - A, lower triangle (matrix layout)
   * - 16 to 31
     - copy 0
     - E = L D, lower triangle (matrix layout)
   * - 32 to 63
     - copy 0
     - y, then s, then z of layer j at 32 + 4 j
   * - 64 to 79
     - copy 0
     - unused
   * - 80 to 111
     - Q of layer g at 80 + 4 g
     - Q, read only
   * - 112 to 115
     - V of column 0 (32 bits a part)
     - unused
   * - 116 to 119
     - V of column 1
     - unused
   * - 120 to 123
     - b of Gram-Schmidt
     - unused
   * - 124 to 127
     - w of Gram-Schmidt
     - unused
   * - 128 to 207
     - copy 1
     - unused
   * - 208 to 255
     - unused
     - unused

Vectors and the factorization entries are 16-bit values stored sign-extended in 32-bit parts. Q of a
user stays in its words after the user's last iteration, and the zero-forcing phase reads all layers
from there.

Eigenvector and weight memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_eig`` holds the start vector of column 0 of each user at address 32 g + n, layer g = u L, antenna n.
It is written while the user's first snapshot is loaded into the snapshot register, one antenna a cycle,
so that the snapshot's slot can be released at once. Column 1 starts from the last snapshot, which is
still in the snapshot register when the iteration begins, so it needs no copy. The iterated Q is kept in
the covariance banks, because the lanes read and write it four entries a cycle.

``u_wgt`` holds W(n, j) at address 32 j + n, as 16-bit parts before the layer shift. The weight output
reads it two entries a beat and shifts each part by the layer's h on the way to the port.

Snapshot register
~~~~~~~~~~~~~~~~~

The snapshot register has 32 entries of 16-bit complex values. Its broadcast port gives all lanes the
same entry, and lane port i gives lane i entry 4 g + i for a group g that is common to all lanes.

.. list-table:: Snapshot register contents
   :header-rows: 1

   * - Phase
     - Contents
   * - covariance update
     - the snapshot being added
   * - V = R Q
     - q of the column being multiplied
   * - Gram-Schmidt
     - the new q_0, then the new q_1
   * - Gram matrix
     - q_i of the row being formed
   * - factorization and substitution
     - L(i, j) at entry i (i - 1) / 2 + j

Lane pipeline
-------------

Every operation of every phase goes through one pipeline of nine stages. The sequencer issues at most
one operation a cycle, and the operation's control word travels with it, so each stage takes its own
fields. Each lane stage has its own clock gate, enabled by the stage's valid bit, and the read and
result registers of the covariance port are gated the same way.

.. list-table:: Pipeline stages
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 0
     - sequencer, covariance port
     - bank addresses (one word from every bank, or from two neighbouring banks for a transposed block)
   * - 1
     - covariance banks
     - read, and the word registered beside its bank, with each lane's bank and half select decoded
   * - 2
     - covariance port, snapshot register
     - bank mux, entry select, conjugate and block scaling into the lane's operand registers, with the
       unscaled old entry and the snapshot register's ports beside them
   * - 3
     - lane
     - operand select, radix-4 Booth partial products of the four 16 x 16 products, with B
       conjugated if asked, compressed to three carry-save rows for each part; conjugate of the old
       entry
   * - 4
     - lane
     - 33-bit real and imaginary sums, inverted for a subtraction, and the accumulator base (zero or
       the old entry shifted left)
   * - 5
     - lane
     - 48-bit accumulate onto the base or onto itself, adding or subtracting the product; the
       rounding constant of the operation is prepared
   * - 6
     - covariance port
     - rounding constant added to every lane, and the sum of all lane accumulators into lane 0 for
       dot products
   * - 7
     - covariance port
     - shift by the rounding amount, saturate to 32 or 16 bits
   * - 8
     - covariance port, snapshot register, weight output
     - bank write, snapshot register write, weight memory write, normalizer start for a pivot,
       block exponent tracking

The conjugate of B costs nothing in the multiplier, because a x conj(b) only changes which of the two
products of each part is subtracted, and a product is subtracted by negating its Booth digits. This
matters for the covariance update, where B is a raw sample that may be -32768. Block scaling conjugates
in the same way: rounding ~2x in place of 2x gives exactly the negated result, so no adder is needed.
The rounding constant 2^(s-1) of a write-back, and ``ALPHA`` 2^17 on the Gram diagonal, enter with the
lane sum in stage 6, so that stage 7 only shifts and saturates. The block exponent is tracked from the
result registers in stage 8, and the layer exponent of the weight output is written a cycle after the
layer's last entry. The normalizer starts in stage 7 for a vector norm (from the lane sum) and in
stage 8 for a pivot (from the rounded D(j)), and returns its result seven cycles later.

.. list-table:: Operands by phase
   :header-rows: 1

   * - Operation
     - A
     - B
     - Accumulate
     - Result
   * - covariance update
     - x(r), lane port
     - conj x(c), broadcast
     - (C << 4) + p
     - rnd 4, sat32, to the other copy
   * - V = R Q
     - R16(i, j), banks
     - q(j), broadcast
     - sum over j
     - rnd 5, sat32, to V
   * - vector norm
     - a(i), banks
     - conj a(i), banks
     - sum over i, all lanes
     - to the normalizer
   * - normalize
     - a(i), banks
     - m, scalar
     - a m
     - rnd t, sat16
   * - projection d
     - b(i), banks
     - conj q_0(i), lane port
     - sum over i, all lanes
     - rnd 15, sat16, to d16
   * - w
     - q_0(i), lane port
     - d16, scalar
     - (b << 15) - p
     - rnd 15, sat16, to w
   * - Gram
     - q_j(n), banks
     - conj q_i(n), lane port
     - sum over n, all lanes
     - rnd 17, + ``ALPHA``, sat16, to A
   * - factorization
     - E(i, k), banks
     - conj L(j, k), broadcast
     - (A << 13) - sum
     - rnd 13, sat16, to E
   * - L
     - E(i, j), banks
     - m_j, scalar
     - E m_j
     - rnd t_j + 2, sat16, to the register
   * - forward
     - y(k), banks
     - L(j, k), broadcast
     - (conj q_j << 10) - sum
     - rnd 13, sat16, to y
   * - scale
     - y(j), banks
     - m_j, scalar
     - y m_j
     - rnd t_j + 2, sat16, to s
   * - back
     - z(k), banks
     - conj L(k, j), broadcast
     - (s << 13) - sum
     - rnd 13, sat16, to z
   * - weight copy
     - conj z(j), banks
     - 1, scalar
     - z
     - sat16, to ``u_wgt``

Where the old entry and the product operand would both come from the banks (factorization and
substitution), the old entry is loaded in an operation of its own with B set to zero.

A bank cannot be read and written in one cycle. Results are written in stage 8, so the sequencer holds
an operation that reads the banks for a cycle when stage 7 holds a bank write. In the covariance update
and in V = R Q the writes fall in the cycles in which the read word is reused, and nothing is held. A
step that reads what the step before it wrote waits until all nine stages are empty.

Sequencer
---------

The sequencer works on the head descriptor of the job queue and takes a copy of its configuration when
the job starts. For each user it loads each snapshot once it is stored, adds it to the covariance,
and runs the iteration. After the last user it runs the zero-forcing phases and writes W and the layer
exponents. It then waits until the job is confirmed and starts the weight stream. In the second cycle
after the last beat is taken it raises the job-done event with the job's tag and pops the descriptor.
The weight output registers that event, so that ``wt_ready`` reaches only the output queue.

Within an iteration with two layers, column 1 is multiplied first, because its q is already in the
snapshot register (the last snapshot in the first step, and the q_1 just written by Gram-Schmidt after
that). Column 0 follows, after its q is loaded from the eigenvector memory in the first step or copied
from its scratch words in later steps. Gram-Schmidt then runs as eight vector operations: the two norms,
q_0 (also into the snapshot register), b, the projection d, w, the norm of w, and q_1 (also into the
snapshot register). With one layer only the norm of column 0 and q_0 are needed.

.. list-table:: Cycles of a full job (U = 4, L = 2, K = 8, I = 4, ``wt_ready`` high)
   :header-rows: 1

   * - Phase
     - Cycles
   * - sequencer start after the job's first beat
     - 4
   * - waits for stored snapshots, mostly the first one
     - 47
   * - snapshot loads (32 x 16, 4 x 16 more at half rate, 18 held for ingest writes)
     - 594
   * - covariance update (32 x 160)
     - 5,120
   * - block exponents (4 x 10)
     - 40
   * - V = R Q (32 x 256, and 108 waiting for the pipeline before a pass)
     - 8,300
   * - drains after V = R Q (32 x 10)
     - 320
   * - q_0 start vectors from ``u_eig`` (4 x 32)
     - 128
   * - q_0 copies into the snapshot register (12 x 8)
     - 96
   * - Gram-Schmidt operations and their waits (16 x 101)
     - 1,616
   * - iteration step control (16 x 26)
     - 416
   * - Gram matrix, with the loads of q_i
     - 545
   * - factorization
     - 271
   * - forward substitution
     - 370
   * - scaling by 1 / D
     - 88
   * - back substitution
     - 378
   * - weight copy into ``u_wgt`` with the layer exponents
     - 275
   * - confirmation check
     - 1
   * - weight stream (128 beats at two cycles a beat, and the read latency)
     - 258
   * - total, first beat of the job to its last weight beat
     - 18,867

The rows come from the state trace of the full job in simulation. The limit is 20,000 cycles. Other
shapes follow from the same rows. The covariance update costs 177 cycles a snapshot plus 26 a user. A
user-iteration costs 676 cycles with two layers and 309 with one. The zero-forcing phases grow with
Lt = U L. The Gram matrix takes 8 Lt (Lt + 1) / 2 cycles plus about 18 Lt for the loads of q_i, each
substitution 8 Lt (Lt + 1) / 2 plus its stalls and drains, and the weight copy and the stream 32 Lt
each. With
U = 4, L = 1, K = 8 and I = 4, for example, the job takes 11,747 cycles.

Failed jobs
~~~~~~~~~~~

A job whose descriptor turns failed is dropped at once, in whatever phase the sequencer is, except the
weight stream, which only a confirmed job reaches. The sequencer sets ``slot_rd_ptr`` to the job's
first slot plus its snapshot count, pops the descriptor and goes idle. Operations already in the
pipeline finish into scratch words, which the next job overwrites before it reads them, and no weights
are sent. The next descriptor is read one cycle after the pop.

Clocks, resets and crossings
----------------------------

``clk`` (941 ps) clocks everything but the AHB slave, which runs on ``hclk`` (2.5 ns). The two are
asynchronous. Every register that software sees lives in the compute domain, so only the slave's
handshake, the compute reset and the interrupt cross between them.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``req``
     - ``hclk`` to ``clk``
     - two-stage synchronizer in ``bfw_regs``
   * - ``req_addr``, ``req_write``, ``req_strb``, ``req_wdata``
     - ``hclk`` to ``clk``
     - held steady while ``req`` is high, sampled after the synchronized ``req`` rises
   * - ``ack``
     - ``clk`` to ``hclk``
     - two-stage synchronizer in ``bfw_ahb``
   * - ``ack_err``, ``ack_rdata``
     - ``clk`` to ``hclk``
     - held steady while ``ack`` is high
   * - ``rst_n``
     - pin to ``hclk``
     - two-stage synchronizer in ``bfw_ahb``; it only tells the slave that the compute domain is in
       reset
   * - ``irq_level``
     - ``clk`` to ``hclk``
     - two-stage synchronizer in ``bfw_ahb``

The handshake has four phases. The slave captures a transfer, raises ``req`` and holds ``hreadyout``
low. The compute side acts on the rising edge of its synchronized copy and raises ``ack`` with the
read data and an error flag. The slave ends the transfer when it sees ``ack``, drops ``req``, and the
compute side drops ``ack``. A round trip takes about four ``hclk`` cycles.

Both resets are synchronous and active low, and each reaches its flip-flops straight from the pin,
because a synchronizer would let the first transfer after the release meet a block still in reset.
Every reset flip-flop has a synchronous reset, since the kit's scan flip-flops have none that is
asynchronous. The synchronizers themselves have no reset, so that each copy always follows its source.

A compute reset alone clears jobs, credits, configuration, ingest, the sequencer and the weight port.
A fabric reset alone returns the slave to idle and leaves the compute domain running. The crossing
registers of the slave (request, address, data) are cleared only when the compute domain is also in
reset, so a crossing that is under way finishes through a fabric reset. The outcome of every access
around a reset is in the interface document.

The chain registers have no reset. A neighbour in reset therefore passes the chain through unchanged,
and every beat leaves exactly three cycles after it arrives.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 941 ps, ``hclk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

In ``shift`` every clock gate is held open by ``test_mode`` and the flip-flops form nine chains:
chains 0 to 7 on ``clk`` and chain 8 on ``hclk``. No chain crosses a clock domain, and none ends on
the first stage of a synchronizer. The ``shift`` constraints hold only ``scan_en`` by case analysis.
``test_mode`` stays free there, because the timer passes no clock through the kit's clock gates once
their test enable is constant (see the integration notes, Constraints).

Floorplan
---------

The core is sized from synthesis at 52% utilization, counting standard cells and SRAMs over the
core, with a width 1.4 times its height. The floorplan generator (``flow/floorplan.py``) reads the
synthesized netlist, computes the core and places the SRAMs and pins by query, so the same script
follows the design as it changes.

::

    north: clk, hclk, resets, AHB, irq, scan
    +---------------------------------------------------------------------------+
    | registers  normalizer   sequencer                                          |
    W chain_in -> in_q   snapshot register   covariance port   out_q -> chain_out E
    | [SNAP0]   [COV0]  ch  [COV1]   [COV2]  ch  [COV3]              [EIG]       |
    | [SNAP1]                                                  wout  [WGT]       |
    +---------------------------------------------------------------------------+
    south: wt_* in front of the weight output

The four covariance banks stand on the south edge in two pairs, each pair's pins facing a 25 um
channel that holds its read registers and part of the lanes. The snapshot buffers stand on the west
edge, where ingest writes them, and the eigenvector and weight memories on the east edge, beside the
weight output. Every SRAM is placed R0 or MY, because its pins are on M4 along one side, and keeps a
halo of 1.5 um. The chain pins share one band between 98.5 and 125.9 um on both edges, at identical
offsets and on the same layer, so that copies side by side line up across a narrow channel.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um, and M8 straps at
10.8 um that are the block's supply pins. Dense M5 straps over each SRAM reach its M4 supply pins.
M9 is left to the level above, which joins the M8 pins by M8-M9 vias. The V6 cuts get a wider pitch
than pdngen's default, which breaks the cut spacing rule.

Clock tree
----------

``clk`` enters in the middle of the north edge and reaches about 7,750 registers, the clock gates and
the eight SRAMs. The RTL has 23 clock gates (the lanes' operand, sum, accumulate and multiply gates and
the covariance port's read, hold, round and result gates), each over 80 to 328 registers spread across
its unit. The floorplan sets the tree's shape: the four covariance SRAMs stand as columns across the
south half of the die (y 2 to 86 um), with the logic in channels 17 to 25 um wide between them, and
a tree net that joins sinks on both sides of a column does not cross it on M6, the only horizontal
layer over an SRAM, but goes round its north end. Global routing gave such nets 2.2 to 3.9 times
their half-perimeter, with clock layers M4 to M7, M5 to M7 or M6 to M7 alike, and the tree builder's
own H-tree puts branch points on both sides of a column (run r20). Up to r19 the gates also had a tree
of their own from the root, whose upper nets spanned the die in the same way: after detailed routing
the latest register came 447.9 ps after the clock edge against 337.2 ps estimated (r18).

The tree is built in these steps at the tree stage (``flow/pre_cts.tcl``, ``flow/clock_taps.tcl``,
``flow/clock_leaves.tcl``, ``flow/post_cts.tcl``, ``flow/clock_balance.tcl``):

1. Gate copies. Each gate's registers are cut in two along the longer side of their box, again and
   again, until every part holds at most 10 registers within 15 um (width plus height); each part
   gets a copy of the gate (an ICGx5 of SLVT, about 20 to 30 ps at SS) at its centre, with the gate's
   clock, enable and test enable. The 23 gates so become 623. A copy drives its registers directly,
   as a leaf buffer does: the builder gets no tree below it.
2. Taps. The sinks of ``clk`` (the ungated registers and the copies' clock pins) are cut by region:
   one region per channel below the SRAMs' tops and three strips of equal width north of them. Each
   region gets a tap, a BUFx12 of SLVT, at the channel's mouth just north of the SRAMs or at the
   centre of the strip's sinks; the eight taps carry 176 to 1,891 sinks.
3. Trunk. The tree builder buffers the net from the ``clk`` pin to the eight taps (a BUFx12 root near
   the middle of the die, two BUFx8 branches), all north of the SRAMs.
4. Tap trees. Below each tap the builder makes an H-tree of its own, whose nets stay in their region,
   with leaf clusters of at most 20 sinks within 30 um. The gate copies count as sinks like the
   registers (``-no_insertion_delay``), so a gated register has a gate where an ungated one has a
   leaf buffer. ``hclk`` gets its own small tree.
5. Leaves by load. The builder counts sinks, not their load, and a gate's clock pin has 2.2 fF against
   a register's 0.47 fF. A leaf whose sinks add up to more than 14 fF is cut in two along the longer
   side of its sinks' box until every part is under it, and each part gets a copy of the leaf's
   buffer on the same input net.
6. Last branch level. Each buffer that drives leaf buffers moves to their centre; where it drives
   more than 8, it drives instead one new buffer for each part of at most 8, at the part's centre.
7. SRAMs. The SRAM clock pins are disconnected before the tree and, once it is built, each gets a
   buffer of its own, a copy of the driver of the nearest leaf whose sinks are all registers, on that
   driver's input net and beside the pin: an SRAM clock pin has 25 fF.
8. Balance. Leaves that arrive early get BUFx4 pads of SLVT (about 22 ps each at SS) in front of
   their driver, up to the latest leaf's mean arrival. Where every leaf below a tree buffer needs k
   pads or more, k of them go in front of that buffer once; a first leaf pass rounds down and a
   second takes what is left.

Clock wires are estimated on M5 at placement, and the tree is judged on the flow's global routing of
the tree step's database as well (``make check-clock-grt``), which read r18's routed skew within 2 ps.

.. list-table:: The latest register of the r20 tree after the tree step, SS, placement estimate, no derate
   :header-rows: 1

   * - Level
     - Cell
     - Cell and wire delay (ps)
     - Arrival (ps)
   * - ``clk`` pin and its wire
     -
     - 21.5
     - 21.5
   * - trunk: root and west branch
     - BUFx12, BUFx8 (fanout 4)
     - 35.3, 49.2
     - 106.0
   * - tap ``north0``
     - BUFx12
     - 30.3
     - 136.3
   * - tap tree root
     - BUFx12 (fanout 4)
     - 30.5
     - 166.8
   * - shared balance pad
     - BUFx4
     - 25.2
     - 192.0
   * - last branch buffer, now driving its 2 parts
     - BUFx8 (fanout 2)
     - 22.0
     - 214.0
   * - a part's own buffer (step 6)
     - BUFx8 (fanout 5)
     - 25.9
     - 239.9
   * - leaf buffer
     - BUFx12 (fanout 20)
     - 30.4
     - 270.3
   * - leaf balance pad
     - BUFx4
     - 26.7
     - 297.0
   * - gate copy (``gen_lane[3]`` multiply gate)
     - ICGx5, 9 registers
     - 24.3
     - 321.4

The targets at SS are an insertion delay of at most 350 ps, a skew of at most 80 ps, and the
registers on port paths within 30 ps of the mean arrival. After the tree step of r20, on the
placement estimate, the registers arrived between 294.0 and 321.4 ps (skew 27.3 ps, mean 308.3 ps),
the SRAMs between 272.2 and 311.9 ps, and the port registers within 12.0 ps of the mean. On global
routing of the same database (``make check-clock-grt``): insertion 336.7 ps, skew 42.9 ps, mean
315.0 ps, the SRAMs between 270.8 and 328.7 ps, and the port registers within 17.7 ps of the mean. Routed and extracted in run r21 the tree met them with no clock net
split after it: insertion 317.3 ps, skew 43.5 ps, the port registers within 12.2 ps of the mean. In
r17 and r18, whose trees met the targets on the placement estimate as well, routing took the latest
register to 391.8 and 447.9 ps (skew 122.1 and 159.5 ps).

Scan
----

Every flip-flop is replaced by its scan twin after the floorplan, and nine chains are stitched by
location after global placement: chains 0 to 7 on ``clk``, each of about 970 flip-flops, and chain 8
on ``hclk``. Once the clock tree is built, each chain keeps its members and ports but is stitched
again in the order of the clock leaves (``flow/scan_restitch.tcl``): leaves in a short tour from the
chain's ``scan_in`` pin, and the flip-flops of a leaf in a short path. Neighbours on one leaf see no
skew between them, so their shift paths meet hold without buffers. Ordered by location alone, r11's
chains changed leaf 3,577 times and the tree step added 5,713 hold buffers; ordered by leaf they
change 949 times. Since the kit's scan flip-flop has only an inverted output, every stage inverts the
shifted data. No chain crosses a clock domain. The first stage of a synchronizer stands right ahead
of its second stage and never ends a chain. The clock gates take ``test_mode`` on their test enable,
so all of them are open in ``shift``.

``scan_en`` reaches about 7,850 scan-enable pins and ``test_mode`` the clock gates. Each gets a buffer
tree by region on the globally placed block (``flow/scan_enable.tcl``), in place of the one that
repair builds during placement: groups of at most 16 pins within 20 um on a BUFx4f, then 8 within
60 um, 4 within 90 um, and pairs up to the port buffer. The repair's own tree was sized to the
320 ps slew limit without margin, and routing stretched its longest leaf, a 58-pin net over 37 um,
from 190 ps placed to 372 ps extracted (run r12). Leaves of 20 um keep the slew near 60 ps even on
twice the estimated wire resistance.

Test top ``bfw_pair``
---------------------

``bfw_pair`` (``rtl/bfw_pair.sv``) places two copies of the hardened block side by side, the way the
SoC arrays its four instances. ``u_west`` and ``u_east`` share the clocks, the resets and the test
inputs, and ``u_west``'s chain outputs drive ``u_east``'s chain inputs with nothing in between. Each
copy keeps its own AHB-Lite slave, weight stream and scan chains, on top ports prefixed ``west_`` or
``east_``. The top has no logic of its own: synthesis reads ``bfw`` as a black box from its Liberty
view, and the flow (``flow/pair/``) adds only port buffers, the clock trunks and hold buffers. We use
it to show that the block arrays across a narrow channel, and that the chain meets setup and hold
between two copies through the block's timing views.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 472.608 x 181.44 um
   * - ``u_west``, ``u_east``
     - R0 at (10.8, 10.8) and (241.488, 10.8) um, 220.32 x 159.3 um each
   * - channel between the copies
     - 10.368 um
   * - margin around the copies
     - 10.8 um west, east and south, 11.34 um north
   * - core
     - the die less 1.08 um on every side
   * - halo of the copies (rows and placement)
     - 1.08 um

The channel is 10 um rounded up to the 0.432 um grid, which is 8 placement sites and 9 M5 tracks.
With both copies on that grid, and their south edges on the 2.16 um grid of rows and M4 tracks, every
block pin lies on a routing track of the top. The block's east chain pins repeat its west pins at the
same y on M4, so the 71 chain wires cross the channel as straight M4 segments.

The margins hold the port buffers, the clock trunks and the top's own power grid. Every top port lies
on the die edge in line with the block pin that it serves, on the same layer. The floorplan generator
(``flow/pair/floorplan.py``) finds the copies and each port's block pin in the synthesized netlist, so
the pins follow the block's LEF when it changes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - ``west_`` and ``east_`` AHB-Lite, ``irq``, ``scan_in``, ``scan_out``
     - north, M5
     - above the copy's pin
   * - ``west_wt_*``, ``east_wt_*``
     - south, M5
     - below the copy's pin
   * - ``chain_in_*``
     - west, M4
     - at the chain pins of ``u_west``, y from 109.34 to 136.63 um
   * - ``chain_out_*``
     - east, M4
     - at the same y as ``chain_in_*``
   * - ``clk``, ``hclk``, ``hresetn``, ``rst_n``, ``scan_en``, ``test_mode``
     - north, M5
     - above the channel, 2.4 um apart, ``clk`` in the middle

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The copies' supply pins are their M8 straps, 1.6 um wide at a 10.8 um pitch. Power comes in at bumps
50 um apart on each rail: the VSS bumps sit on a 50 um square grid centred on the die and the VDD bumps
on the same grid moved by 25 um in x and y, which gives 40 VDD and 27 VSS bumps on this die. Each bump
is taken as a 16 um pad. Under each column of bumps the pair runs three vertical M9 straps of that
rail, 1.8 um wide and 6 um apart, across the whole die. The pad's feed points are listed as
``power.sources`` in ``signoff/bfw_pair.toml`` (written by ``scripts/bump_sources.py``): the three
straps under it, at the pad's middle and 7 um to either side.

Vertical straps alone carry no current sideways over a copy, and ``signoff``'s drop analysis draws a
copy's current at the middle of each of its M8 pins, about 9 mA a pin. The first grid, with straps
every 5.4 um per rail, left that to the 1.6 um M8 pins and dropped VDD 2.21% and VSS 3.31% with each
copy at 104.6 mW (run r12). So every M8 pin of both copies gets a 2 um horizontal M9 finger of its own
rail on top of it, with V8 arrays all along, which crosses its rail's columns and stops 1.2 um short of
the other rail's. pdngen lays straps only in a layer's preferred direction, so ``flow/pair/pdn.tcl``
draws the fingers and their vias with odb once the grid is built. V8 cuts stand at a 0.114 um pitch,
because pdngen's default arrays break the layout's wire check. In the margins the pair repeats the
block's pattern for its own cells (M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 and M8 straps at
10.8 um), cut back around the copies. M9 is the pair's supply pin layer.

The pair may drop 2% of the supply from its bumps to the copies' pins, and the block its own 1% inside.
With the fingers, ``signoff``'s ``ir`` read VDD 0.85% and VSS 1.33% on r12's block (run r14).

Clocks
~~~~~~

``clk`` and ``hclk`` enter above the channel. Under each port a BUFx12 root buffer drives two lines
of BUFx8 repeaters, 40 um apart, which run along the north margin to the two copies' clock pins, the
last repeater standing right above the pin. The ``clk`` trunks run at y = 175.8 um and the ``hclk``
trunks 2.7 um further north: on one line the two coupled along the west half, and ``u_west``'s clock
arrived 15 ps after ``u_east``'s at SS. ``flow/pair/pre_cts.tcl`` builds the
trunks, and the tree builder then finds nothing left to do. We build them ourselves because the tree
builder, with only the two copies as sinks, put its buffers in the channel and left about 150 um of
wire to each pin, which gave a slew of 380 ps at the copies' clock pins at SS.

The copies' clock pins are 115 um from ``clk``, so the two ``clk`` trunks have three repeaters each
and the copies see the same arrival. ``hclk`` is a pin of the block's fabric group near its west
end: the trunk to ``u_west`` has five repeaters and the one to ``u_east`` only one. No path runs
between the copies on ``hclk``, and every AHB-Lite port counts from its own copy's ``hclk`` pin, so
that difference does not matter.

.. list-table:: Clock arrival at the copies' pins, routed, without derating
   :header-rows: 1

   * - Corner
     - ``clk``, ``u_west`` / ``u_east``
     - ``hclk``, ``u_west`` / ``u_east``
     - ``clk`` slew at the pins
   * - SS
     - 130 / 129 ps
     - 178 / 64 ps
     - 47 ps
   * - TT
     - 96 / 96 ps
     - 133 / 47 ps
     - 34 ps
   * - FF
     - 77 / 77 ps
     - 107 / 38 ps
     - 27 ps

Port budgets
~~~~~~~~~~~~

Each outer port of the pair keeps the budget that the block has at the copy pin behind it, less the
pair's own path between the port and that pin, so that the copy sees exactly its own budget. The
block's budgets are 612 ps on the chain, 425 ps on the weight streams, 1,250 ps on the AHB-Lite ports
and half the period on the others, and the block counts each from the mean clock arrival at its
registers. The pair has no registers, so ``constraints/bfw_pair.sdc`` counts every port from the
copy's clock pin and adds the insertion that the copy's Liberty view states there
(``mean_clock_insertion``, the mean over the block's registers measured from the pin). Before the
tree, OpenSTA already puts the copies' registers on the ideal clock edge, so the budgets are written
as they are.

The pair's own path is its port buffer and wire, measured at up to 27 ps on an input and 46 ps on an
output at SS with 5% OCV (run r15). A shared input also has its repeaters on about 115 um of wire to
either copy, which took 131 ps for ``rst_n``. We keep 40, 50 and 150 ps for these. For example, with
r12's views at SS (``clk`` insertion 256.0 ps), ``west_wt_ready`` has an input delay of
425 - 40 + 256 = 641 ps from ``u_west/clk``, and ``west_wt_data`` an output delay of 425 - 50 - 256 =
119 ps. The minimum delays stay at the copy's registers, because the pair's path only adds to hold
margin. ``hresetn`` takes 239 ps through seven buffers, more than its 150 ps, which its 650 ps of
slack covers. ``signoff`` reads one corner at a time and takes that corner's insertion. The flow reads
the slow and the fast corner together, and takes the slow corner's insertion for the maximum delays
and the fast corner's for the minimum delays.

.. list-table:: Budgets of the pair's ports in ``func``
   :header-rows: 1

   * - Ports
     - Clock, counted from
     - Maximum
     - Minimum
     - Load
   * - ``chain_in_*``
     - ``clk``, ``u_west``
     - in, 572 ps + insertion
     - in, insertion
     -
   * - ``chain_out_*``
     - ``clk``, ``u_east``
     - out, 562 ps - insertion
     - out, - insertion
     - 6 fF
   * - ``west_wt_*``, ``east_wt_*``
     - ``clk``, own copy
     - in 385 ps + insertion, out 375 ps - insertion
     - as for the chain
     - 10 fF
   * - ``west_`` and ``east_`` AHB-Lite and ``irq``
     - ``hclk``, own copy
     - in 1,210 ps + insertion, out 1,200 ps - insertion
     - as for the chain
     - 10 fF
   * - ``west_`` and ``east_`` ``scan_in``, ``scan_out`` (bits 0 to 7 on ``clk``, bit 8 on ``hclk``)
     - own copy
     - half the period less 40 ps (in) or 50 ps (out), with the insertion
     - as for the chain
     - 10 fF
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - ``clk``, ``u_west``
     - in, 320.5 ps + insertion
     - in, insertion
     -
   * - ``hresetn``
     - ``hclk``, ``u_west``
     - in, 1,100 ps + insertion
     - in, insertion
     -

Every input is driven by ``BUFx4_ASAP7_75t_L``. In ``shift`` both clocks run at 10 ns and every port
has half the period less the same allowances, the shared inputs 150 ps less. The flow loads
``chain_out_*`` with the 10 fF of ``shift``, so that their port buffers keep the slew limit in both
modes. That limit is 60 ps on every pin of the pair (``set_max_transition``), because the views time
each input of a copy from the sharp edge of the block's own port driver and their arcs take no input
slew. The one crossing at this level, ``rst_n`` into the copies' reset synchronizers on ``hclk``, is
bounded by one ``clk`` period plus the insertion, because ``rst_n`` counts from the copies' registers.

``signoff`` judges these delays as they are written, from the copy's clock pin, since the pair has no
registers of its own. Its port entries in ``signoff/bfw_pair.toml`` therefore take the insertion into
account, bounded by the block's target of 350 ps at SS: an input's minimum delay may be at most 350 ps,
its maximum must be at least the budget above, and an output's maximum must be at least that budget
less 350 ps.

The views are written one corner to a session, under ``constraints/bfw_views.sdc`` (the block's flow
constraints, which leave the scan paths timed) and without the SDC's port drivers and output loads.
Each output has two clock-to-output arcs, one from its latest and one from its earliest path.
``wt_valid`` and ``wt_last`` have logic after their registers, and their two paths differ by 38 and
102 ps at SS. An input that crosses into the other clock has a setup arc of its path delay plus setup
time. The views hold nominal delays, so at the pair their setup and hold arcs are up to about 22 ps
optimistic at SS, and ``make check-flat`` covers that with both netlists and their parasitics.

The chain between the copies has no constraint of its own. ``u_west``'s clock-to-output arc and
``u_east``'s setup and hold arcs time it, each with the copy's insertion inside, and the equal
arrival at the two clock pins keeps it balanced.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - core area
     - (9,663 um2 of cells + 7,725 um2 of SRAMs) / 0.52
     - 33,440 um2, 216.0 x 155.0 um
   * - chain port, inside the block
     - 941 ps - 612 ps outside - 28 ps uncertainty
     - 301 ps from pin to ``in_q`` and from ``out_q`` to pin
   * - weight port, inside the block
     - 941 ps - 425 ps - 28 ps
     - 488 ps
   * - AHB port, inside the block
     - 2,500 ps - 1,250 ps - 75 ps
     - 1,175 ps
   * - static IR drop
     - 3% per rail, shared between the levels because their drops add
     - 1% in ``bfw`` fed over its M8 pins, 2% in the level above fed at bumps 50 um apart
   * - SRAM power
     - 4 x 6 mW + 2 x 3.5 mW + 2 x 2 mW
     - 35 mW
   * - full job
     - the sequencer's cycle table
     - 18,867 cycles against 20,000

The areas are those of the synthesized netlist of run r03; placement and repair brought the cells to
9,709 um2 and 52.1% (run r04).
