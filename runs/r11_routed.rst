r11: first routed bfw, GDS, sign-off of both levels
====================================================

r11 ran ``make final FLOW_CORES=7 BFW_BUILD=...`` from an empty build folder on commit 8e6948b (the
ingest descriptor storing only the JOB_CFG fields), with the corrected floorplan of c03456f. It is the
first run of ``bfw`` to pass detailed routing. The routed block was finished without the ECO (the
database that detailed routing wrote, as ``make final`` now does by default, run in a copy of the
build folder); this layout went through ``signoff`` and is the block inside ``bfw_pair``. The timing
ECO of ``flow/eco.tcl`` was tried twice on the same routing and stopped in detailed routing both
times (see below).

.. image:: img/r11_bfw.png
   :width: 700

*The routed bfw (GDS of the run without the ECO, drawn by scripts/gds_picture.py): M2 blue, M3 red,
M4 green, M5 orange, M6 purple, M7 cyan, M8 and M9 in outline. The SRAMs are empty cells in the GDS;
the grid's M5 straps and signal wires on M5 to M7 cross
them.*

Stages
------

::

    after the tree (4_cts_timing.rpt, placement parasitics):
      wns max -0.1
      tns max -0.2
      worst slack min 19.8
    cts__design__instance__count__hold_buffer: 5713

    global routing (5_1_grt.log), 55 min on 7 threads:
      Total          4571000       1053046           23.04%             0 /  0 /  0
      Total wirelength: 754419 um
      setup before repair: -313.9 ps, 3,414 endpoints
      setup after repair:  -48.6 ps, 666 endpoints (u_ahb.u_rst_sync.stage1_q, from rst_n)
      hold after repair:   -37.8 ps (gen_lane[0].u_lane.lane_q[24])

    detailed routing (5_2_route.log), 1 h 49 min on 7 threads, peak 29.8 GB:
      violations by iteration: 26,981  5,301  4,315  185  57  31  27  0
      Total wire length = 614251 um.
      Total number of vias = 922075.

Sign-off of the routed block without the ECO
---------------------------------------------

``signoff run signoff/bfw.toml -j 3 -D results=...`` on the finished layout (both modes, SS, TT and
FF), 57 minutes. Every check of function, logic, layout and decks passed: bench, coverage, mutants,
goals, structure, equiv, rtl, gatesim, crossings, placement, macros, grid, routing, power, drc (on the
74 of 368 windows that it draws), lvs (metal traced to the cells' pins; the kit has no LVS deck),
parasitics, corners, constrained, exceptions and sdc. Its verdict was FAIL only because the pending
rows written before the block was routed had nothing left under them (they are now removed); record is
open (no --record run). The items that failed are:

::

    slack  setup/func/SS: -0.12802 ns, u_covport.gen_read[0].word_q[115] to
           gen_lane[1].u_lane.operand_q[31]; 211 of 16511 endpoints miss, by 6.872 ns in all
    slack  hold/func/FF: -0.034556 ns, u_snapreg.entry_q[408] to gen_lane[0].u_lane.lane_q[24];
           29 of 16507 endpoints miss (TT: -0.009227 ns, 7 endpoints; the same in shift)
    electrical  slew/func/SS: 308 pins over 0.32 ns, worst _131833_/B1 0.509 ns (TT 84, FF 116)
    electrical  capacitance: 2 pins over 23.04 fF, worst _089704_/Y 25.79 fF
    ir     drop/VDD: 1.0601 % (at most 1), drop/VSS: 1.3527 %, at a clock buffer of lane 3
           (124.4, 63.5) um, fed over the M8 pins
    clocks slew/func/TT: 208.01 ps (at most 60) at gen_lane[2].u_lane.lane_q[13]/CLK; 240 of 7852
           pins over (SS and FF pass)

The setup miss is the path that r07 named at global routing: the covariance port's read register
drives the lanes' operand multiplexers across the die, through x1 and x2 cells on 24 to 37 fF wires
(``place14698`` BUFx4 on 36.6 fF, ``_102874_`` OAI21x1 on 24.4 fF), with the launch clock behind the
gated read clock 60 ps later than the capture clock.

Timing ECO
----------

Extracted parasitics of the routed block read, before the ECO: setup -128.0 ps, hold -34.6 ps, TNS
-9.2 ns, 90 slew and 4 capacitance violations. ``repair_design`` and ``repair_timing`` then brought
setup to +1.9 ps and hold to +5.4 ps on their own estimate (changed nets from placement), with 46 + 30
buffers, 86 hold buffers and 395 resized cells; 489 cells were legalised.

- First attempt: detailed routing of the 1,112 changed nets stopped in its third iteration with
  DRT-1231 on ``gen_lane[2].u_lane.old_multiply_q[6]/SE`` (net15989, a scan enable branch that the ECO
  had not touched), beside a moved cell.
- Second attempt (commit 655739b): the nets of every cell within 0.5 um in the same row as a moved,
  new or resized cell are routed again too (2,239 more, 3,351 in all). Detailed routing went from
  15,950 violations after iteration 0 to 1,294 after iteration 1, then stopped in iteration 2 with
  DRT-1231 on ``u_norm.valid[6]/D``, another pin that the ECO had not touched. Rerouting the
  neighbours' nets does not cure it; why these pins lose every access point has not been read.

The ECO therefore produced no routed database in r11, and the sign-off figures above are the layout's
without it.

Own checks on the routed block without the ECO
----------------------------------------------

``make check-model check-reset-x check-vt check-scan check-clock`` with the final database and its
SPEF, each with its ``-misses`` target:

::

    reset-x: PASS: control outputs known on 466 clk cycles after release
    check-vt: PASS: SLVT on 13.5% of cells, limit 35%
    check-scan: PASS: 9 chains, 7852 flops, 11 loads each
    check-clock: 7743 clk registers, earliest 251.1 ps, latest 397.5 ps (u_covport.hold_q[143]), mean 291.4 ps
    check-clock: MISS insertion 397.5 ps at u_covport.hold_q[143]$_DFF_P_/CLK, limit 350
    check-clock: MISS skew 146.4 ps, limit 80
    check-clock: chain_in ports, 72 registers on clk, worst 25.8 ps from the mean 291.4, limit 30
    check-clock: chain_out ports, 72 registers on clk, worst 29.0 ps from the mean 291.4, limit 30
    check-clock: weight ports, 223 registers on clk, worst 27.6 ps from the mean 291.4, limit 30
    check-clock: FAIL: 2 of 5 limits missed

Each ``-misses`` target failed its bad inputs as it must. The tree's figures after the tree step, on
placement parasitics, had met both limits in r07 (331.6 ps, 55.8 ps); extracted, the covariance
port's gated read clocks, behind the tree's delay buffers, arrive last.

bfw_pair on r11's block
-----------------------

Views written from the finished block (``make views``, one corner a session), then ``make pair-final``
(about 10 minutes to GDS on four threads) and ``signoff run signoff/bfw_pair.toml`` with the views and
block GDS of this run.

.. image:: img/r11_pair.png
   :width: 700

*bfw_pair (GDS): u_west and u_east across the 10.368 um channel, the M9 grid in outline.*

The pair's run took 67 minutes on three cores. Passed: design, bench, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, routing, parasitics, slack (24 of 24),
clocks, constrained, exceptions, corners, sdc, power, ir (fed at the bump points), lvs and drc (on the
183 of 912 windows that it draws). Failed: electrical, 23 pins over their 60 ps slew at SS, worst
u_east/test_mode at 94.5 ps. Open: levels (no run of bfw's own on this GDS in the default output
folder, and that run is not a pass) and record (no --record run). Its verdict was FAIL also for the
pending rows written before the block had a GDS (power, ir, drc, lvs), now removed.

Own checks of the pair on this run:

::

    pin-match: PASS
    compare-views: SS: 660 arcs, largest difference 112.6 ps, 387 beyond 10 ps
    compare-views: TT: 660 arcs, largest difference 81.6 ps, 386 beyond 10 ps
    compare-views: FF: 660 arcs, largest difference 63.7 ps, 314 beyond 10 ps
    compare-views: FAIL: 1087 port arcs differ by more than 10 ps or are missing
      corner check  flat worst  flat total  link flat  link views  views - flat
      SS     setup      -128.0    -14980.6      574.0       582.1           8.1
      FF     hold        -34.2      -904.1       65.8        86.1          20.3
    flat-timing: FAIL: flat timing misses setup at SS, worst -128.0 ps; hold at FF, worst -34.2 ps
