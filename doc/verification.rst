Verification
============

The testbench ``tb/bfw_tb.sv`` drives ``bfw`` at its ports only. It sends snapshots on the chain from
the cases that ``model/gen_cases.py`` writes into ``tests/cases/``, sets the block up over AHB-Lite,
and compares every weight beat with the model's. On every cycle of every run it checks that each
chain beat leaves exactly three cycles after it arrives, also while ``rst_n`` is low, and that a
weight beat holds while ``wt_ready`` is low. ``signoff`` builds it with Verilator and runs it once
for each entry of ``designs/bfw.json``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - four full jobs back to back (U 4, L 2, K 8, I 4); prints ``FIGURE job_cycles`` for the first,
       which must lie within 1% of the specification's cycle table and under 20,000; its activity
       gives the power figures
   * - ``shapes``
     - the extreme job shapes: one user with one snapshot, eight iterations, four one-layer users,
       ``ALPHA`` of 0 and of 32767, zero samples, samples at -32768 and 32767
   * - ``framing``
     - foreign tags between owned snapshots, malformed bursts, no credit, no free slot, a lost and an
       extra snapshot, a ``TAG_ENABLE`` write during a job; each failed job reports its cause, sends
       no weights, and the next job is bit-exact
   * - ``ahb``
     - every register at every size, write-one-to-clear, read-only writes, unmapped, misaligned and
       oversize accesses with their two-cycle ERROR, IDLE and BUSY transfers, ``irq``
   * - ``compute_reset`` (two seeds)
     - ``rst_n`` during a job after its 12th snapshot, during a waiting ``CREDIT`` write, pulses of one
       and two cycles during an access, a pulse while a normalization is in flight, and accesses and
       an owned burst in the first cycle after the release
   * - ``fabric_reset`` (two seeds)
     - ``hresetn`` while a job arrives and computes (the job finishes bit-exact, credits unchanged),
       during an access, and accesses in the first cycle after the release
   * - ``ready`` (two seeds)
     - random ``wt_ready`` on a full and a small job
   * - ``config``
     - the next job's ``JOB_CFG`` and ``ALPHA`` written while a job runs, owned snapshots back to back
       while the block loads, a ``CREDIT`` write racing a job start
   * - ``fullscale``
     - samples near full scale, so covariance entries pass 2^15 after the first snapshot and the
       stored entries reach 99% of 2^30

Each check of the bench was seen to fail once: a dropped chain bit, a flipped weight bit, a
one-cycle ERROR, read data driven on a write and a weight beat changing while not ready, each on a
stand-in of the block, and a flipped bit in a case file on the real RTL.

Mutants
-------

With the fixed draw, the runs catch 28 of 30 mutants over all modules and 16 of 20 in control logic.
These survivors change nothing that the ports show, for the reasons given:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test at the ports shows it
   * - ``u_eig`` address bit 7 stuck at 1
     - only layers g and g + 4 then share a word, and each user's start vector is written and read
       before the next user starts
   * - ``middle_q`` bit 2 forced to 1 at the change of user
     - the register is cleared by the next snapshot load or the Gram copy before it is read
   * - weight memory written by every operation
     - the weight copy rewrites every word after the pipeline has drained, and the stream follows it
   * - block exponent tracker enabled in every cycle
     - it differs only ahead of the first tracked operation of a sequence, which clears it
   * - reset of the normalizer's valid bits lost
     - a result in flight lands in a register that every later read waits to see rewritten
   * - user count copied from the head descriptor in every cycle
     - the head descriptor does not change while its job runs

Coverage
--------

Over all runs, 99.6% of the RTL's lines and 98.6% of its branches are reached. The misses are six
entries of the normalizer's tables (inputs that no case reaches), the saturation of the Newton step's
result (one step never overshoots), the default arm of the register decoder (the slave passes only
mapped addresses), and two stall branches of the sequencer that its schedule never takes.

Pair testbench
--------------

``tb/bfw_pair_tb.sv`` drives ``bfw_pair`` at its ports: one chain into ``u_west``, out of ``u_east``,
and each copy's own AHB-Lite port and weight stream. On every ``clk`` cycle of every run it checks
that each of the 72 chain bits leaves the pair exactly six cycles after it enters, also while
``rst_n`` is low. It was written from the specification by an engineer who did not write the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``chain``
     - random levels on every chain pin, framed bursts with gaps and back to back, on tags owned by
       ``u_west``, ``u_east``, both or neither; then one small job on each copy among other traffic
   * - ``jobs``
     - a full job on each copy with their snapshots alternating on the chain, both weight streams at
       once and bit-exact, then a second job each with its setup written while the first arrives; a
       snapshot owned only by ``u_east`` leaves ``u_west`` untouched; a tag owned by both gives two jobs
   * - ``reset``
     - ``rst_n`` low for 300 cycles while bursts keep arriving (design review R6), ERROR during and in
       the first ``hclk`` cycle after it, pulses of one and two cycles, ``hresetn`` alone in
       mid-traffic, then correct jobs on both copies
   * - ``ahb``
     - ID and STATUS on both buses at once, write and readback of every register on one copy while the
       other copy's ten registers stay unchanged, sizes, credits, read-only and ERROR accesses, ``irq``
       on its own copy only

The four runs take 1.8 s together. Seven faults planted in copies of the RTL were each caught by the
run meant for them: an inverted link bit, a two-stage pass-through, chain valid bits cleared by
``rst_n``, ``u_east``'s ``hsel`` or ``wt_ready`` taken from the west port, ``u_east``'s ``rst_n`` tied
high, and the two ``irq`` outputs swapped. Mutants, coverage and gate-level runs of the pair come from
``signoff run signoff/bfw_pair.toml`` and have not been judged apart from it.

Not checked
-----------

- ``JOB_CFG`` or ``ALPHA`` written in the very cycle of a job start, and an ``IRQ_STATUS`` clear in
  the cycle of an event: their timing cannot be set from the pins.
- A ``TAG_ENABLE`` write in the middle of a burst.
- Transfers in the second and third ``hclk`` cycle after ``rst_n`` is released, where either outcome
  is allowed.
- The scan ports (held at 0). The chains are flushed instead by ``make check-scan``, a shift
  simulation through all nine chains. ``make signoff`` runs it on the final routed database of the
  block (run r26: 9 chains, 7,852 flops) and again on the ECO's database.
- The number of wait states of a register access (bounded at 48 only).
