Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding below
gives the failing case, its severity, the fix now in the specification, and the bench run, assertion
or flow run that shows it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Jobs framed by count alone: one lost snapshot of a U = 4, K = 8 job (or a compute reset after
       its 12th snapshot, or a ``TAG_ENABLE`` write in traffic) shifts every later job on that tag,
       silently.
     - high
     - Jobs are delimited by ``JOB_GAP`` cycles without an owned snapshot. A job whose count is not
       U x K or whose tag changes fails without weights. After a reset, a ``TAG_ENABLE`` write or a
       framing error, ingest waits for a gap.
     - ``framing`` (lost, extra snapshot, ``TAG_ENABLE`` write), ``compute_reset`` (reset after the
       12th snapshot); each followed by a bit-exact job
   * - R2
     - The second snapshot must add an old entry of about 4.0e8 to the product, but the only path
       from a bank to a lane was scaled to 16 bits and the accumulator could only clear.
     - high
     - During the update the old entry goes unscaled to the accumulate stage, which forms
       (old << 4) + product.
     - ``fullscale``: entries pass 2^15 after the first snapshot, bit-exact
   * - R3
     - A slot in one single-port buffer is written at cycles 19 to 34 while the previous slot is read
       from the same macro: 32 accesses in 16 cycles.
     - high
     - Even beats go to ``u_snap0`` and odd beats to ``u_snap1``. Writes win; a load waits a cycle.
     - ``workload`` and ``config``: owned snapshots back to back while the register loads
   * - R4
     - Behind a reset synchronizer the slave is still in reset when the first transfer after
       ``HRESETn`` arrives and answers OKAY for a write that never happened; a chain burst in the
       first cycle after ``rst_n`` is cut the same way.
     - high
     - Both resets are synchronous at the pins and reach their flip-flops directly.
     - ``fabric_reset`` and ``compute_reset``: AHB write and read, and an owned burst, in the first
       cycle after each reset
   * - R5
     - A compute reset while a ``CREDIT`` write waits held ``hreadyout`` low for the whole reset and
       replayed the write into the cleared registers afterwards.
     - high
     - The slave watches a synchronized copy of ``rst_n``, drops the request and answers ERROR. The
       compute side acts only on a request that it has first seen low.
     - ``compute_reset``: ERROR and no credit after the reset
   * - R6
     - A compute reset of 1 us in one instance cleared its chain valid bits, so its east neighbours
       lost about 66 snapshots.
     - high
     - The chain registers have no reset and flush in three cycles.
     - assertion in every run: each beat leaves three cycles after it arrives, also while ``rst_n`` is
       low
   * - R7
     - With the block's supply pins on M9 and supplies limited to M9, ``bfw_pair`` has no layer left
       to reach them.
     - high
     - The block's grid ends at M8, whose straps are its pins; the pair adds M9 and M8-M9 vias.
     - flow run of ``bfw_pair``: ``signoff`` grid passes at the pair, 7 of 7 items, on interim views of
       the block; the block's own grid waits for its routed layout
   * - R8
     - One live ``JOB_CFG`` cannot serve a running job and the next one: writing job B's shape cuts job
       A short.
     - medium
     - A job copies ``JOB_CFG`` and ``ALPHA`` at its start into its descriptor.
     - ``config``: the next job's shape written while a job runs, both bit-exact
   * - R9
     - Three lanes need about 22,800 cycles, over 20,000; the bank map has no five-lane form.
     - medium
     - ``LANES`` is 4; five would be an architecture change with its own review.
     - run record r01: the share of one lane and the counts at 3, 4 and 5
   * - R10
     - 0.5% IR drop for the pair is below what any feed at 50 um bump pitch drops.
     - medium
     - 1% for ``bfw`` fed over its M8 pins, 2% for ``bfw_pair`` fed at bump points 50 um apart.
     - ``signoff`` ir at both levels. Run r12: the block passes (VDD 0.63%, VSS 0.75%), the pair fails
       with each copy at its 104.6 mW (VDD 2.21%, VSS 3.31%), because vertical M9 straps left the
       copies' current to their thin M8 pins. Run r14, with M9 fingers on the copies' pins: VDD 0.85%,
       VSS 1.33% on r12's block; run r17 (the release, pair built from the hand-off files): the block
       VDD 0.74%, VSS 0.77%, the pair VDD 0.87%, VSS 1.36%, both passing; run r24 (both levels signed off),
       repeated by r26 (one uninterrupted ``make signoff``, both levels signed off): the block VDD
       0.64%, VSS 0.76%, the pair VDD 0.88%, VSS 1.37%
   * - R11
     - The cycle budget left out the Q column reloads and part of the substitution.
     - low
     - Budget corrected in the specification.
     - ``workload``: ``FIGURE job_cycles``
   * - R12
     - The plan said both limits files fix port budgets; the pair's does not.
     - low
     - The pair's outer ports belong to the test top, and their budgets are derived in the
       specification from the block's.
     - ``constraints/bfw_pair_func.sdc`` and ``bfw_pair_shift.sdc``, derived in the specification.
       Run r12's flat timing (``make check-flat``) missed setup by 97.8 ps from ``rst_n`` and 33.2 ps
       from ``west_wt_ready``: the budgets left nothing for the pair's own buffers and wire, and the
       flat check counted a copy's own wire twice. Run r15 keeps 40, 50 and 150 ps for the pair's own
       paths; flat, those two paths then pass by 222.9 and 41.5 ps on r12's block. In run r17 the pair
       passes every port path flat and through the views (``signoff`` slack 24 of 24; setup +50.4 ps
       from ``rst_n``), and ``make check-flat`` misses only on the block's own internal paths. In run
       r24 ``make check-flat`` passes: setup +4.7 ps at SS and hold +14.0 ps at FF flat, the chain link
       +491.1 ps and +57.1 ps, and the pair's ``signoff`` passes with slack 24 of 24 (setup +67.7 ps
       from ``rst_n``); run r26 repeated every one of those figures in one uninterrupted ``make signoff``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - K = 8 with |x|^2 = 2^29 on every antenna: an entry of 2^32 saturates a 32-bit store at
       2.147e9 and the stored phase moves from 26.6 to 41.8 degrees.
     - high
     - Entries are stored with four fewer fractional bits: ``C = sat32(rnd((C << 4) + p, 4))``.
     - ``fullscale`` case, and the model's own check of that entry
   * - S2
     - A ``rst_n`` pulse of one or two ``clk`` cycles falls between ``hclk`` edges, so the slave never
       sees it, and the compute side waits for a request that never falls: the bus hangs.
     - high
     - After its reset the compute side answers a request that is already high with an error
       acknowledge; the slave ends the transfer with ERROR.
     - ``compute_reset``: one- and two-cycle pulses during an access
   * - S3
     - A fabric reset one cycle after a write request clears the request, address and data while the
       compute side samples them, and a stale acknowledge can end the next transfer.
     - high
     - An outstanding crossing finishes through ``hresetn`` with address and data held; a new
       transfer waits until the old acknowledge is low.
     - ``fabric_reset``: reset during an access, and an access in the first cycle after
   * - S4
     - Job B starts while job A computes and takes "the copy" of ``JOB_CFG``, so A finishes with B's
       shape; the number of copies needed is not bounded.
     - high
     - A queue of four job descriptors, each with its own copy. A job that finds the queue full is
       refused like one without credit, and software sees the queue-full event.
     - ``config`` and ``framing``
   * - S5
     - The plan said ingest resyncs after either reset, but also that a fabric reset touches only the
       slave.
     - medium
     - Only a compute reset resyncs ingest; jobs, credits and ingest continue through a fabric reset.
     - ``fabric_reset``: a job arriving and computing across the reset is bit-exact
   * - S6
     - The outcome of a transfer that starts just after ``rst_n`` is released was left open.
     - medium
     - Defined in the interface: ERROR in the first ``hclk`` cycle, taken from the fourth, either in
       between.
     - ``compute_reset``: access in the first cycle after release
