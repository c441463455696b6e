r23: the covariance bank mux moved into the read stage, judged on global routing
================================================================================

r23 is two trials of an RTL change for the setup misses of class 2 (after the wire RC work of r13,
the repair on global routing parasitics of r17 and the early read clock of r22), each taken from
synthesis to the flow's global routing stage with the flow of commit ba53adb on 3 threads, in scratch
build folders beside run r21. Neither was routed in detail, and the change is not in the RTL of main:
it is kept as ``runs/r23_read_stage.patch`` (RTL, specification, design review entry, the frozen
outline in ``flow/floorplan.py`` and the scan check's chain length read from the chain file).

The change
----------

Every routed run has missed setup at SS from the covariance port's read registers, beside the banks,
through the bank mux, the half select and the block scaling into the lanes' ``operand_q`` (stage 2).
The SRAM read in stage 1 has about 550 ps of slack. The change was reviewed before its RTL against
two alternatives: a 64-bit entry register per lane loses the second entry of a word, which the
operation after a direct read takes without reading (the review's prototype failed all 12 bench
runs), and a tenth pipeline stage costs 687 cycles a job (19,555 of 20,000).

- **r23a** (the reviewed form): the bank mux moves in front of a 128-bit word register per lane,
  loaded only when that lane's bank is read, with the selects decoded in stage 0; stage 2 keeps the
  half select and the scaling. The bank-side read registers go, so the register count is flat.
- **r23b**: as r23a, and each lane registers its own copy of the stage 2 controls (half select,
  conjugate, scale) in stage 1, because r23a's worst path started at the one register that drove the
  half selects of all four lanes. A second review found it bit-identical wherever a lane uses the
  value.

Both pass the bench bit-exactly (16 of 16 items, job 18,868 cycles as before), and on r23b mutants
(93.3%, 80.0%) and coverage pass. The die stays at the frozen outline, 220.32 x 159.3 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 / r21 (RTL 8e6948b)
     - r23a
     - r23b
   * - cells after synthesis, area
     - 75,679, 16,665 um2
     - 75,338, 16,667 um2
     - 74,930, 16,630 um2
   * - setup at SS before the global routing stage's repair
     - -252.9 ps
     - -230.8 ps (``gen_lane[3].u_lane.operand_q[25]``)
     - -294.5 ps (``gen_lane[2].u_lane.operand_q[21]``)
   * - after that repair
     - -28.4 ps, 11 endpoints
     - -6.8 ps, 3 endpoints (``gen_lane[2].u_lane.operand_q[9]``)
     - -34.5 ps, 255 endpoints (``gen_lane[0].u_lane.product_re_q[15]``)
   * - hold at FF after that repair
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps

On r23b's database, a fresh global routing read -149.8 ps, from the sequencer's ``select_b`` through
the operand select and the Booth partial products of ``gen_lane[0]`` (stage 3): one sequencer
register drives a stage control of all four lanes, like the half select before. The worst
``operand_q`` path of r23b on the placement estimate, -12.8 ps:

::

    u_covport.gen_mux[1].half_q/CLK              316.0 ps
    half select fanout (64 loads, 2 buffers)       75 ps
    scaling, 25 levels                            570 ps
    wire to the lane (2 buffers)                   95 ps
    capture gen_lane[1].u_lane.operand_q/CLK      281.5 ps (after 941 ps)

With the mux gone, stage 2 still holds about 570 ps of scaling, which the placer leaves next to the
word registers, 95 ps of wire away from the lane, and 35 ps of clock skew against it. The change
removes the mux and its wires from the class but does not close it on these placements, and the
figures after repair move by tens of ps between placements of nearly the same netlist (r20's own
database read -28.4 ps in the flow and -103.6 ps on a fresh global routing). It stays out of the
RTL. The next steps it points at are the placement of the scaling beside its lane and stage controls
registered per lane, in the sequencer as well.

Not done: detailed routing and extraction of either trial; gate-level simulation, the scan and reset
checks and the pair bench on the changed RTL.
