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

ECO 1 benches
-------------

ECO 1 (``ID`` version 2, release 1.2) changes ``bfw_regs`` only, and its bench change is a patch as
well (``eco/eco1/tb.patch``), which ``make eco1-src`` applies to a copy of ``tb/`` under
``build/eco1/src`` beside the patched RTL. The patched benches keep their twelve and four runs, and
``signoff/bfw_eco1.toml`` and ``signoff/bfw_pair_eco1.toml`` run them. The new checks are these:

- ``ahb``: byte writes to bytes 2 and 3, an upper halfword write and a word write each clear the job
  count, with jobs run in between to raise it again. With an error shown in ``LAST_JOB``, byte 0,
  byte 1 and lower halfword writes change nothing, and a word write clears only the count. Misaligned
  and oversized writes get ERROR. ``ID`` is read with every size.
- ``ready`` (both seeds): ``LAST_JOB`` writes of every size and offset while weights stream under
  random ``wt_ready``, followed by the bench's count model.
- ``config``: the last weight beat of each of 52 small jobs is held and released a chosen number of
  ``clk`` edges after the address phase of a ``LAST_JOB`` clear or an ``IRQ_STATUS`` clear of the
  done bit. After each one the count must be 0 or 1, and one fixed delay must explain every outcome.
  A kept job that ended within one ``clk`` period of the latest lost one met the write in its own
  cycle, and the run fails if none did. It prints ``job ends in the cycle of the write: 6 LAST_JOB
  clears (count 1), 6 IRQ_STATUS clears``.
- Pair ``jobs``: a byte 2 clear of ``u_west`` and a word clear of ``u_east``, each checked on both
  copies, and a lower halfword write to ``u_east`` that changes nothing.

On the patched copy, all twelve block runs pass in about 4.9 s together (``config`` went from 0.27 s
to 1.14 s), and the four pair runs pass. Mutants of the patched copy: 28 of 30 over all modules and
16 of 20 in control logic with the fixed draw, whose one mutant in ``bfw_regs`` is caught. Another
draw (``--seed 2``) caught 27 of 30 and 17 of 20, with all five of its ``bfw_regs`` mutants caught.
Coverage: 99.6% of lines and 98.6% of branches, and the only miss in ``bfw_regs`` is the unreachable
default of the read-value case. Seven faulty copies of the patched ``bfw_regs`` were each caught: the
clear winning over a job end in its cycle, the count advancing instead, the clear ignored, bytes 0 and
1 clearing too, only byte 2 clearing, the clear also resetting the other fields, and the old ``ID``.

Not checked
-----------

- The same-cycle check of ECO 1 takes an ``IRQ_STATUS`` write and a ``LAST_JOB`` write to act at the
  same delay after their address phases. That holds for this slave but is not a stated rule, and it
  holds only in zero-delay simulation. The count's wrap at 65,535 jobs, and a clear in the cycle of a
  job that ends both done and in error, are not run.
- When the job-done event and ``LAST_JOB`` change after the last weight beat (the second ``clk`` edge
  after the edge that takes it, as ``doc/interface.rst`` gives it from reading ``bfw_wout`` and
  ``bfw_seq``) is not measured: no run checks that delay.

- ``JOB_CFG`` or ``ALPHA`` written in the very cycle of a job start, and an ``IRQ_STATUS`` clear in
  the cycle of an event: their timing cannot be set from the pins.
- A ``TAG_ENABLE`` write in the middle of a burst.
- Transfers in the second and third ``hclk`` cycle after ``rst_n`` is released, where either outcome
  is allowed.
- The scan ports (held at 0). The chains are flushed instead by ``make check-scan``, a shift
  simulation through all nine chains. ``make signoff`` runs it on the final routed database of the
  block (run r26: 9 chains, 7,852 flops) and again on the ECO's database.
- The number of wait states of a register access (bounded at 48 only).
