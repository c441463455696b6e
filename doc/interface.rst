Killdeer-BFW interface
======================

This document gives what is seen at the ports and registers of ``bfw``, fully enough to verify the
block from outside. The function and the number formats are in the specification (``doc/spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Description
   * - west
     - ``chain_in_data``
     - in
     - 64
     - clk
     - snapshot beat: antenna 2b in bits 31:0, 2b+1 in bits 63:32, I low, Q high
   * - west
     - ``chain_in_valid``, ``chain_in_first``, ``chain_in_last``
     - in
     - 1 each
     - clk
     - beat valid, first beat of a burst, last beat of a burst
   * - west
     - ``chain_in_tag``
     - in
     - 5
     - clk
     - subband tag
   * - east
     - ``chain_out_data``, ``chain_out_valid``, ``chain_out_first``, ``chain_out_last``, ``chain_out_tag``
     - out
     - 64, 1, 1, 1, 5
     - clk
     - the west inputs delayed by exactly three cycles
   * - south
     - ``wt_data``
     - out
     - 64
     - clk
     - weight beat: antenna 2b in bits 31:0, 2b+1 in bits 63:32, I low, Q high
   * - south
     - ``wt_exp``
     - out
     - 6
     - clk
     - layer exponent: a weight is the mantissa times 2^-wt_exp
   * - south
     - ``wt_tag``, ``wt_last``, ``wt_valid``
     - out
     - 5, 1, 1
     - clk
     - the job's tag, last beat of the job, beat valid
   * - south
     - ``wt_ready``
     - in
     - 1
     - clk
     - the weight buffer takes the beat
   * - north
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - north
     - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - north
     - ``irq``
     - out
     - 1
     - hclk
     - job-done and error interrupt, level
   * - north
     - ``clk``, ``hclk``
     - in
     - 1 each
     -
     - compute clock (941 ps), fabric clock (2.5 ns), asynchronous to each other
   * - north
     - ``rst_n``, ``hresetn``
     - in
     - 1 each
     - clk, hclk
     - synchronous active-low resets of the compute and fabric domains
   * - north
     - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode (clock gates open)
   * - north
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - in, out
     - 9 each
     -
     - scan chains 0 to 7 on ``clk``, chain 8 on ``hclk``

Chain port
----------

``chain_out_*`` repeat ``chain_in_*`` exactly three ``clk`` cycles later, on every cycle, whatever the
state of the block and of ``rst_n``. The block never backpressures the chain.

Weight port
-----------

A beat is taken on a rising edge of ``clk`` with ``wt_valid`` and ``wt_ready`` both high. Once
``wt_valid`` is high it stays high, with ``wt_data``, ``wt_exp``, ``wt_tag`` and ``wt_last`` unchanged,
until the beat is taken. ``wt_valid`` may rise whether or not ``wt_ready`` is high. A job sends
16 Lt beats (Lt = U L layers), layer 0 first, with ``wt_last`` on the final one. ``wt_valid`` is low
while ``rst_n`` is low and in the cycle after it is released.

AHB-Lite slave
--------------

The slave decodes ``haddr[11:0]`` and takes a transfer in the address phase when ``hsel``, ``hready``
and ``htrans[1]`` are high. Every transfer that reaches a register inserts wait states while it
crosses into the compute domain (about four ``hclk`` cycles). IDLE and BUSY transfers get a zero
wait-state OKAY response.

A transfer gets a two-cycle ERROR response, and changes nothing, when

- its address is not a register of the table below,
- ``hsize`` is above 2 (word), or the address is not aligned to the size,
- the compute domain reads as being in reset when the transfer is taken or while it waits (see
  Resets).

Reads return the whole 32-bit register on ``hrdata`` for every size. A byte or halfword write changes
only the bytes that it addresses. Writes to read-only registers are ignored and answered OKAY. Bits
outside the listed fields read 0 and ignore writes.
``hrdata`` is zero outside the data phase of a read.

Registers
---------

All registers live in the compute domain and are cleared by ``rst_n``. Offsets are in bytes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4246_5702
     - block identifier and version: 0x4246_5701 in version 1 (release 1.1), 0x4246_5702 in version
       2 (release 1.2)
   * - 0x004
     - ``JOB_CFG``
     - RW
     - 0
     - [1:0] users U - 1, [4] layers L - 1, [10:8] snapshots K - 1, [14:12] iterations I - 1
   * - 0x008
     - ``ALPHA``
     - RW
     - 0
     - [15:0] regularization alpha, unsigned Q2.13
   * - 0x00C
     - ``CREDIT``
     - RW
     - 0
     - write: a write that addresses byte 0 adds ``hwdata[7:0]`` to the credit count, saturating at
       255; read: [7:0] credits left
   * - 0x010
     - ``TAG_ENABLE``
     - RW
     - 0
     - bit t set: this instance owns tag t
   * - 0x014
     - ``JOB_GAP``
     - RW
     - 64
     - [9:0] gap length in ``clk`` cycles that delimits jobs; 0 reads as 0 and acts as 1
   * - 0x018
     - ``STATUS``
     - RO
     - 0
     - [0] busy (set while a job is queued or running, and cleared one ``clk`` cycle after [3:1]
       reaches 0), [3:1] descriptors in use (0 to 4), [15:8] credits
   * - 0x01C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] job done, [1] job error, [2] no credit, [3] queue full; sticky, a 1 written clears
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] enables for the ``IRQ_STATUS`` bits
   * - 0x024
     - ``LAST_JOB``
     - RO, and W in version 2
     - 0
     - [4:0] tag of the last job that ended, [8] it ended with an error, [10:9] cause (0 count,
       1 tag, 2 no slot, 3 burst or ``TAG_ENABLE`` write, 0 when [8] is 0), [31:16] number of jobs
       that sent weights.
       Version 2: a write that addresses byte 2 or 3 clears [31:16]

In version 2 the job count can be restarted without a compute reset. A write to ``LAST_JOB`` that
addresses byte 2 or 3 (a byte write to offset 0x026 or 0x027, a halfword write to 0x026, or a word
write) clears the count to zero, whatever the data, and is answered OKAY. The tag, error and cause
fields stay read-only, and a write that addresses only bytes 0 and 1 changes nothing. A job that ends
in the cycle of the clear is counted, so the count then reads 1. In version 1 every write to
``LAST_JOB`` is ignored, as for the other read-only registers, and software can tell the versions
apart by ``ID``.

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set. It reaches the
``hclk`` domain through a two-stage synchronizer, so it follows a change of the registers within
three ``hclk`` cycles.

Events
~~~~~~

- Job done: set at the second ``clk`` edge after the edge that takes the last weight beat of a job
  (the weight port registers the end of the stream, and the sequencer's done state follows it).
  ``LAST_JOB`` is updated at the same edge.
- Job error: set when an open job fails (see the specification), at the fourth ``clk`` edge after the
  edge that samples the failing beat on ``chain_in_*`` (for a short count, the last cycle of the
  closing gap). For a job failed by a ``TAG_ENABLE`` write it is set at the second ``clk`` edge after
  the edge that writes ``TAG_ENABLE``. ``LAST_JOB`` gets the tag, the error bit and the cause at the
  same edge.
- No credit: set when an owned snapshot after a gap finds no credit, at the fourth ``clk`` edge after
  the edge that samples its first beat on ``chain_in_*``.
- Queue full: set when an owned snapshot after a gap finds all four descriptors in use, at the fourth
  ``clk`` edge after the edge that samples its first beat on ``chain_in_*``.

Resets
------

Both resets are synchronous and active low, and reach their flip-flops without a synchronizer. Each
is released on an edge of its own clock.

A compute reset (``rst_n`` low) clears the registers, credits, the job queue, ingest and the
sequencer, and holds ``wt_valid`` low. The chain keeps forwarding. Owned snapshots that arrive during
the reset are lost, and after the release ingest waits for a gap before it starts a job. A chain burst
that starts in the first cycle after the release is forwarded but not taken, because the reset
clears ``TAG_ENABLE`` and restarts the gap count.

A fabric reset (``hresetn`` low) returns the AHB slave's bus side to idle (``hreadyout`` high,
``hresp`` OKAY) and drops ``irq``. Registers, jobs, credits and ingest are not affected. A register
access already crossing into the compute domain finishes there in the background, with its address
and data held, and its result is discarded. A transfer in the first cycle after the release is taken,
with wait states until the earlier crossing has finished.

The slave learns that the compute domain is in reset through a two-stage synchronizer of ``rst_n``.
While that copy is low the slave starts no crossing, and a transfer that is waiting ends with ERROR.
After the compute side leaves reset it answers a request that is already high with an error
acknowledge, without acting on it, and it holds that acknowledge for 15 ``clk`` cycles so that the
slave sees it. So a transfer that the compute side has not yet carried out when ``rst_n`` falls ends
with ERROR, however short the reset, and changes nothing. A transfer that it had already carried out
ends with OKAY, and the reset then clears the register as it clears all others. The boundary lies
about three ``hclk`` cycles into the data phase, where the acknowledge crosses back.

A transfer taken in the first ``hclk`` cycle after ``rst_n`` is released ends with ERROR and changes
nothing. From the fourth ``hclk`` cycle after the release on, transfers are taken. In between,
either outcome can occur, and software that gets ERROR retries.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ``CREDIT`` write and a job start in the same cycle
     - both take effect: the count becomes old + added - 1
   * - ``CREDIT`` write while no credit is left and an owned snapshot arrives after a gap
     - the start is refused if the write has not reached the register in that cycle; the order is
       free at the pins because of the crossing
   * - ``JOB_CFG`` or ``ALPHA`` write during a job
     - the running and queued jobs keep their copies; the next job to start takes the new value
   * - ``JOB_CFG`` or ``ALPHA`` write in the cycle of a job start
     - the job takes the value from before the write
   * - ``TAG_ENABLE`` write while a job is open
     - the job fails (cause 3) and ingest waits for a gap; confirmed jobs are not affected
   * - ``TAG_ENABLE`` write while a burst is arriving
     - the burst is judged by the bit that was set at its first beat
   * - ``TAG_ENABLE`` write in the cycle that an owned snapshot after a gap would start a job
     - no job starts, no credit is taken and no event is raised. The snapshot is lost and ingest
       waits for a gap.
   * - ``JOB_GAP`` write while ingest counts a gap
     - the cycles already counted are held to the new length from the cycle after the register
       changes
   * - ``IRQ_STATUS`` clear in the cycle that an event sets the same bit
     - the bit stays set
   * - job done and job error in the same cycle
     - both ``IRQ_STATUS`` bits are set and the job count in ``LAST_JOB`` advances. The other fields
       of ``LAST_JOB`` show the failed job.
   * - owned snapshot with no free slot (all 32 slots hold snapshots that the sequencer has not yet
       loaded or dropped)
     - the snapshot is lost and its job fails (cause 2)
   * - AHB access while ``rst_n`` is low, or while the compute side enters or leaves reset
     - ERROR, no register change, as described under Resets
   * - AHB access while ``hresetn`` is low
     - not taken (the slave is in reset)
