r21: ``make signoff`` from a clean clone of 99005ab, the tree by region routed
==============================================================================

r21 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12`` from a clean clone of commit 99005ab (RTL
8e6948b), started at 16:56 UTC: r19's flow with the clock tree built by floorplan region (commit
7b53006, trials in run r20) and the pair's pin buffers made dont_touch after ``global_connect``. It
is the first routed run of that tree. The clone stood beside the project folder, so the lock was
compared.

The run was resumed twice by hand, each time from the database of the stage that had finished:

- Detailed routing was killed for lack of memory at 17:54 (24.0 GB), while the new ECO routing ran
  beside it on 3 threads and 26 GB, on a copy of r19's ECO database, to check that its two sessions
  hand over the legalized database (they did; that trial was stopped in its first iteration). The route stage was then run again from
  its finished ``5_1_grt.odb`` (``do-5_2_route`` onwards, under the stage's own stamp).
- Commit 6c5cf5b (the ECO's routing in sessions of its own, ``flow/eco_route.tcl``) was pulled into
  the clone before the ECO started; the stages before the ECO do not read the files it changed. The
  ECO's first routing attempt stopped on ``DRT-1231``, and its second attempt ran as a copy of the
  first, because the round's ``ECO_REROUTE`` reached the sub-make through ``MAKEFLAGS`` and
  overrode the attempt's own. After the fix (commit ddc7b0f) the remaining attempts were run under
  the ECO stage's stamp, and ``make signoff`` went on from there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to the tree, global routing
     - as r19 and r20
     - the tree and the global routing stage as r20 to the figure: leaf means 308.5 to 336.7 ps,
       setup -28.4 ps on 11 endpoints and hold +10.0 ps after repair, 90 hold buffers
   * - detailed routing
     - 44:38, 12 threads, 30.9 GB
     - 0 violations (25,349, 4,456, 3,675, 149, 0 by iteration); r19: 81 min
   * - ECO extraction and preparation
     - 5 min
     - setup -56.3 ps, hold -31.1 ps (extracted); no clock net split (r19: 18), 193 output buffers
       to BUFx4f, 297 port buffers moved to their pins
   * - ECO repair (changed nets estimated)
     - 3 min
     - setup +19.3 ps, hold +15.0 ps on its own estimate; 181 resized, 14 buffers, 592 hold
       buffers; 2,425 nets changed
   * - ECO routing, changed nets
     - about 20 min
     - stopped in iteration 2 on ``DRT-1231`` (``gen_lane[2].u_lane.base_im_q[36]`` SI) after 5,498
       and 346 violations
   * - ECO routing, changed nets and the named cell's 5 nets
     - about 20 min
     - stopped in iteration 2 on ``DRT-1231`` (``gen_lane[2].u_lane.acc_im_q[17]`` SI, r19's pin)
   * - ECO routing, every signal net, fresh session
     - 34:02, 12 threads, 30.5 GB
     - 0 violations (25,362, 4,612, 3,608, 158, 2, 0 by iteration); 599,258 um
   * - final report, GDS, hand-off, pair
     - about 40 min
     -

Sign-off of ``bfw``
-------------------

``signoff run signoff/bfw.toml -j 12`` inside ``make signoff``: **SIGNOFF FAIL**, 25 checks passed,
among them lock (2 of 2), drc, lvs, ir, routing, power, gatesim (24/24), equiv, rtl, mutants, bench,
clocks and goals (die 35,097 um2). Failed and open:

::

    FAIL  crossings    fail synchroniser/u_ahb.req: u_ahb.req to u_regs.u_req_sync.stage1_q: stage 1 of 2
                       (u_regs.u_req_sync.stage1_q) must feed one flip-flop of its own clock and nothing
                       else, and feeds scan_out[1], u_regs.u_req_sync. ...
    OPEN  electrical   slew/func/SS: 235 pins over; worst load_slew19714/A 0.6621 ns (at most 0.32),
                       gen_lane[2].u_lane.u_sum_gate.u_icg_leaf15/ENA 0.6607 ns; TT 117, FF 144 pins
    OPEN  slack        setup/func/SS: -0.14716 ns, u_covport.gen_read[0].word_q[46]/QN to
                       gen_lane[0].u_lane.operand_q[29]/D; 123 of 17111 endpoints miss, by 5.828 ns in all
    FAIL  record       setup_slack_ns: -0.14716, recorded as -0.026928; timed_endpoints: 34608, recorded as 33408

Hold passes at every corner (+0.26 ps worst), and cell area (10,692 um2) and power (108.29 mW) are
back within the record's tolerance.

Reading the misses
------------------

- Every net was routed again after the ECO's repair, which had estimated the nets it changed from
  placement: as in r17, the repair's estimate (+19.3 ps) did not hold once they were routed. The
  worst path ends in an OAI21x1 driving 17 fF across to ``gen_lane[0]`` (225 ps of slew at the D
  pin, 47.7 ps of setup time) after a BUFx10 on 31.2 fF; the class is r17's, 123 endpoints deep.
- The slew misses are the ``sum`` gate copies' enables in ``gen_lane[0]`` and ``gen_lane[2]``
  (up to 662 ps) and nets that the repair left on x1 drivers, routed long in the full reroute.
- The crossings miss is new: the first stage of ``u_regs.u_req_sync`` feeds ``scan_out[1]`` besides
  its second stage, so it ends scan chain 1. r19, whose chains were reordered by clock leaf after
  the tree in the same way (``flow/scan_restitch.tcl``), had the pair inside chain 1 and passed. The
  cause in the reordering was not traced in this run.
- ``DRT-1231`` stopped the changed nets' routing in r19 and in r21 at scan pins of untouched
  registers, in the third iteration. Adding the named cell's own nets did not help: the next
  attempt stopped at another such pin. The full reroute then costs the ECO its estimates.

The tree
--------

``make check-clock`` on the final database with its extraction, inside ``make signoff``:

::

    check-clock: 7743 clk registers, earliest 273.8 ps (gen_lane[0].u_lane.product_im_q[82]),
                 latest 317.3 ps (u_covport.value_im_q[45]), mean 299.4 ps
    check-clock: 8 SRAM clock pins, 259.8 to 305.6 ps
    check-clock: insertion 317.3 ps, limit 350
    check-clock: skew 43.5 ps, limit 80
    check-clock: chain_out ports, 72 registers on clk, worst 12.2 ps from the mean 299.4, limit 30
    check-clock: PASS

It is the first tree that meets its limits routed and extracted with no clock net split after the
tree; r17 met them only with 11 nets split by the ECO, and r18 and r19 missed them (447.9 and
381.3 ps of insertion). Global routing of the tree step's database had read 336.7 ps and 42.9 ps
(r20), within 1 ps of the routed skew.

The pair
--------

``signoff run signoff/bfw_pair.toml -j 12``, on the pair built from r21's hand-off files: **SIGNOFF
FAIL**, 27 checks passed, among them slack (24 of 24), electrical (13 of 13: the dont_touch pin
buffers), grid and ir (both failed or could not run in r19), drc and lvs. ``levels`` stays open
while ``bfw`` is not signed off, and ``record`` failed on the pair's own cell area (63.4 um2 against
57.2, the pin buffers that repair no longer removes) and setup slack (+79.4 ps against +50.4).

The own checks
--------------

In ``make signoff``: check-model, check-floorplan, check-reset-x, check-vt (SLVT on 16.9% of
82,089 cells), check-clock (above) and check-scan (9 chains, 7,852 flip-flops, 0 misses on the routed
netlist) pass, and each of their ``-misses`` targets failed on its bad input as required. Of the
pair's checks, the chain pin match (72 pairs on M4) and the views (``compare-views``) pass; the flat
timing of the pair misses setup by the block's own -147.2 ps at SS and passes hold (+9.8 ps at FF),
and the chain link meets setup by 535.2 ps flat (561.1 through the views) and hold by 52.9 ps flat
(63.9 through the views). ``pair-checks-misses`` failed each of those checks on its bad input, as
required. ``make signoff`` ended at 21:50 UTC with ``pair-checks`` as the only own check that failed.

The routed layout is ``runs/img/r21_bfw.png`` (``scripts/gds_picture.py`` on ``6_final.gds``).

Not done in this run: a second ECO round on the fully rerouted database, and any trace of the
``DRT-1231`` pins beyond the cell's own nets.
