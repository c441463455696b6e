r12: ECO rounds on r11's routed block
=====================================

r12 took r11's routed ``bfw`` (RTL 8e6948b, detailed routing with 0 violations) through the ECO stage
of ``flow/eco_extract.tcl``, ``flow/eco_prep.tcl``, ``flow/spef_drop.py`` and ``flow/eco.tcl``, in
rounds, each on the database that the round before it wrote. Each round was run from make's step
target (``make -f flow/flow.mk flow-eco-steps BFW_BUILD=... FLOW_CORES=14``, with ``ECO_FROM``,
``ECO_REROUTE`` and ``ECO_SETUP_MARGIN`` as given below) in a copy of the build folder, so that the
folder of the round before stayed readable; finishing was ``flow-final-steps`` with ``FLOW_ECO=1``.
Detailed routing ran on 14 threads.

What an ECO round does
----------------------

1. Extraction of the routed wires, in a session of its own (``5_4_eco_before.spef``).
2. ``eco_prep.tcl``, on the extracted parasitics: every clock net whose register clock pins see more
   than 50 ps of slew at the slow corner gets copies of its driver on the same input net, one for
   each further group of sinks (the sinks sorted along the net's longer side); the output port
   buffers become BUFx4f; every port buffer moves to its pin; the moved and new cells are legalised.
   The nets whose pins changed leave the SPEF (``spef_drop.py``).
3. ``eco.tcl``: ``repair_design``, ``repair_timing -setup`` and ``-hold`` (hold margin 10 ps) on the
   extracted parasitics, the changed nets estimated from placement; legalisation of the new and
   resized cells only; M5 strap pairs copied towards the SRAM halos where the strip between the last
   core strap and a halo is wider than 2.5 um (``eco_straps.tcl``); then the changed nets are routed
   again (``ECO_REROUTE=changed``), or every signal net (``ECO_REROUTE=all``), from global routing of
   the changed nets.

Why: in r11, 240 register clock pins saw 61 to 208 ps of slew at TT (limit 60) on 29 leaf nets whose
drivers switched in 11 to 31 ps, so the slew was the leaf wire's (one such net: 5.1 kohm and 24 fF over
a 44 x 13 um spread); the port buffers sat by their logic, so the r11 views carried up to 13.8 fF of
internal wire on an output pin (``wt_tag[2]``) and 7.4 fF on ``test_mode``, which the pair had to
drive; and the worst static drop (VSS 1.35%) lay in the strips between the last core M5 strap and the
SRAM halos, fed along the M1/M2 rails from one side (drop map of r11's ``ir`` check, highest along
x = 120 to 130 um beside ``u_cov2``, where the strip was 4.0 um wide). A test with
``analyze_power_grid`` on r11's database (default activity, so only the relative figure counts) put
the worst VSS drop 14% lower with the straps than without.

Round 1 (``ECO_FROM=5_route``, ``ECO_REROUTE=all``, setup margin 10 ps)
--------------------------------------------------------------------------

::

    prep:   36 clock nets split, 57 buffers added; 193 output port buffers to BUFx4f;
            330 port buffers moved to their pins; 697 nets changed
    before repair (extracted, changed nets estimated): setup -128.0 ps, hold -56.1 ps
    repair_design: 90 slew and 4 capacitance violations, 46 buffers
    repair_timing: 400 setup endpoints; 49 buffers, 706 resized, 8 cloned, 6 removed;
                   235 hold endpoints, 15 hold buffers
    after repair (estimate): setup +10.0 ps, hold +10.1 ps
    straps: 7 strap pairs copied beside u_cov0, u_cov2 (both sides), u_cov3 (both sides),
            u_snap0 and u_snap1 (7,863 shapes)
    detailed routing of every net: 55.5 min, peak 32.7 GB; violations by iteration
            27,874  5,097  4,102  253  18  3  3  1  0; 603,719 um, 918,499 vias

A first attempt of this round handed the changed nets to global routing by name
(``set_nets_to_route``), whose lookup in STA missed the 228 names with escaped brackets; it was
stopped in detailed routing, and the nets now go to the router by database handle.

``signoff run signoff/bfw.toml -j 6 --record`` on the finished round (25 minutes): every check of
function, logic, layout and decks passed, among them drc (74 of 368 windows), lvs, grid, routing and
power (104.6 mW); ir now passes (VDD 0.63%, VSS 0.75%, worst beside ``u_eig``), and so does clocks
(clock slew at TT 44.6 ps, limit 60). Their pending rows, written for r11, then failed as empty. Open:

::

    slack  setup/func/SS: -0.075578 ns, u_seq.select_a to gen_lane[3].u_lane.product_im_q[8];
           342 of 16511 endpoints miss, by 11.07 ns in all
    slack  hold/func/FF: -0.004266 ns, 7 endpoints
    electrical  slew/func/SS: 162 pins over 0.32 ns (worst clone24105/A 0.436 ns, a clone that
           repair_timing had made); capacitance: 1 pin over 23.04 fF

The setup miss moved from the covariance port to the select broadcast of the lanes' operand
multiplexers: after every net was routed again, ``place15422`` took 163 ps (a 47.9 fF wire before
it) and ``_117189_`` 128 ps behind a BUFx8 with 75 loads. The repair had judged the nets it changed
on the placement estimate, and routing every net again moved the rest.

Round 2 (``ECO_FROM=5_4_eco``, ``ECO_REROUTE=changed``, setup margin 20 ps)
-----------------------------------------------------------------------------

::

    prep:   2 more clock nets split (50.3 and 51.6 ps); 329 port buffers moved again (to their
            pins, after legalisation); 6 nets changed
    before repair (extracted): setup -75.6 ps, hold -4.3 ps (as sign-off read round 1)
    repair_design: 31 slew and 1 capacitance violations, 5 buffers
    repair_timing: 260 setup endpoints; 7 buffers, 108 resized, 1 cloned, 3 removed;
                   79 hold endpoints, 60 hold buffers
    after repair (estimate): setup +6.0 ps, hold +10.0 ps
    straps: in place from round 1
    detailed routing of the 472 changed nets (their wires destroyed, 376 had one): 27.4 min,
            violations by iteration 3,201  288  204  2  1  1  0; 604,797 um, 919,654 vias

Only the changed nets were routed again this time, and detailed routing ran clean: the DRT-1231 stop
of r11 did not recur once the changed nets reached global routing by handle (whether the missed names
caused r11's stops has not been shown). Extracted, at the views' sessions: setup -18.0 ps at SS (TNS
-73.2 ps), hold +4.6 ps at FF.

``signoff run signoff/bfw.toml -j 8 --record`` on the finished round 2: setup -21.2 ps at SS on 13
endpoints (``u_seq.lane_group[0]`` to ``gen_lane[2].u_lane.lane_q[10]``, -86.4 ps in all); hold passes
at every corner (+4.6 ps at FF); 50 pins over the slew limit at SS (worst 367 ps, ``place14312/A``,
the BUFx10 at the end of ``start_data[29]``, whose AOI21x1 driver carried 25.9 fF over 38.7 um, the
one capacitance miss); everything else as in round 1.

Round 3 (``ECO_FROM=5_4_eco``, ``ECO_REROUTE=changed``, setup margin 30 ps)
-----------------------------------------------------------------------------

From this round on, ``eco.tcl`` puts a BUFx4f halfway between driver and loads on every net that is
still over a slew or capacitance limit after ``repair_design`` (``buffer_violators``); rounds 1 and 2
ran without it.

::

    prep:   nothing to split; port buffers already at their pins; 0 nets changed
    before repair (extracted): setup -21.2 ps, hold +4.6 ps
    repair_design: 26 slew and 1 capacitance violations, none repaired;
                   buffer_violators: 21 nets buffered
    repair_timing: 415 setup endpoints (margin 30); 18 buffers, 202 resized, 1 cloned;
                   8 hold endpoints, 6 hold buffers
    after repair (estimate): setup +15.6 ps, hold +10.0 ps
    detailed routing of the 631 changed nets (585 with wires): 26.0 min, peak 33.1 GB;
            violations by iteration 4,356  347  207  2  0; 604,695 um, 919,975 vias

.. image:: img/r12_bfw.png
   :width: 700

*bfw after the third round (GDS, drawn by scripts/gds_picture.py): M2 blue, M3 red, M4 green, M5
orange, M6 purple, M7 cyan, M8 and M9 in outline; the SRAMs are empty cells.*

Sign-off of the third round
---------------------------

``signoff run signoff/bfw.toml -j 8 --record`` (26 minutes), figures in ``runs/signoff.csv``. Every
check of function, logic, layout and decks passed: bench (16 of 16), coverage (99.6% lines, 98.6%
branches), mutants (93.3%, 80.0%), goals (18,868 cycles), structure, equiv, rtl, gatesim (24 of 24),
crossings, placement, macros, grid, routing, power (104.6 mW, 59.2 mW of it the SRAMs' stated
figures), ir (VDD 0.63%, VSS 0.75%, worst beside ``u_eig``), drc (74 of 368 windows), lvs,
parasitics, corners, clocks (clock slew at TT 41.0 ps, port registers within 28.2 ps of the mean),
constrained, exceptions and sdc. The verdict was FAIL only on the pending rows for ir, clocks and
record, written for r11, which had nothing left under them and are removed. Open:

::

    slack  setup/func/SS: -0.008953 ns, u_covport.gen_read[0].word_q[123] to
           gen_lane[3].u_lane.operand_q[29]; 3 of 16511 endpoints miss, by 0.02471 ns in all
           (hold passes: +4.6 ps at FF, +19.3 at TT, +33.4 at SS)
    electrical  slew/func/SS: 33 pins over 0.32 ns, worst u_covport.value_re_q[124]/SE 0.3716 ns
           (TT 28 pins, FF 30, worst 0.383 ns at FF); capacitance passes

Die 220.32 x 159.3 um, core 216.0 x 154.98 um, 89,255 standard cells (10,989 um2) and 8 SRAMs
(7,725 um2): 56.3% of the core; 604,696 um of wire, 919,975 vias.

A fourth round (setup margin 30 ps) found the extracted setup at -9.0 ps, and its repair stopped at
-2.1 ps on its own estimate (RSZ-0062) on the same covariance-port path; it was stopped before
detailed routing, and the third round is the block that ``bfw_pair`` uses.

Own checks on the third round
-----------------------------

::

    reset-x: PASS: control outputs known on 466 clk cycles after release
    check-vt: PASS: SLVT on 14.1% of cells, limit 35%
    check-scan: PASS: 9 chains, 7852 flops, 11 loads each
    check-clock: 7743 clk registers, earliest 250.4 ps, latest 377.0 ps
                 (gen_lane[3].u_lane.product_im_q[76]), mean 286.8 ps; 8 SRAM clock pins, 216.7 to 298.0 ps
    check-clock: MISS insertion 377.0 ps, limit 350
    check-clock: MISS skew 126.7 ps, limit 80
    check-clock: chain_in 21.3 ps, chain_out 24.6 ps, weight 23.4 ps, ahb 2.0 ps from the mean, limit 30
    check-clock: FAIL: 2 of 5 limits missed

r11 read 397.5 ps and 146.4 ps; the leaf splits took the long wires out of the gated lane trees, and
the latest register is now a lane's product register rather than the covariance port's.

bfw_pair on the third round
---------------------------

Views written from the third round (``make views``, one corner a session): the view's own sessions
read setup -8.9 ps at SS, hold +4.6 ps at FF. ``make pair-final`` then built the pair again (about 15
minutes on four threads). Before the tree, the pair's flow now buffers each copy pin whose slew reads
over 40 ps on the placement estimate, and each input whose driver stands over 20 um away
(``flow/pair/pre_cts.tcl``): 8 buffers here, on ``hresetn``, ``rst_n``, ``scan_en`` and ``test_mode``
of each copy.

.. image:: img/r12_pair.png
   :width: 700

*bfw_pair (GDS): u_west and u_east across the 10.368 um channel, the M9 grid in outline.*

``signoff run signoff/bfw_pair.toml -j 12 --record``: electrical now passes (r11: 23 copy pins over
their 60 ps), and slack passes on all 24 items through the views (setup +11.1 ps, hold +22.2 ps);
power 209.4 mW with each copy at the 104.6 mW of its own run;
design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, parasitics, clocks, constrained, exceptions, corners, sdc, power, lvs and drc (183 of 912
windows) pass. Failed: ir, VDD 2.21% and VSS 3.31% against 2%, with each copy counted at the 104.6 mW
of the block's own run; the largest currents (about 10 mA) run in single M8 segments towards three
points on each copy's M8 pins. Open: levels (the block's run is not a pass).

An earlier pair run, started while the block's run was still writing its folder, counted the copies
with no power and so read 0.12% of drop; it was run again once the block's run had ended. The pair run
of the first round had read the same 2.21% and 3.31%. r11's pair run, which found no run of the
block's own, had counted each copy at what its Liberty view states (nothing) and read 0.11%: its pass
of ir did not hold.

Own checks of the pair:

::

    pin-match: PASS: 72 pairs match, on M4, y 98.544 to 125.832 um
    compare-views: SS 315, TT 199, FF 194 arcs beyond 10 ps; largest 105.1 ps (wt_last output hold
                   at SS: one clock-to-output per arc, the longest); output setup up to 15.6 ps
                   pessimistic; rst_n setup 10.1 to 16.4 ps optimistic; FAIL: 708 port arcs
      corner check  flat worst  flat total  link flat  link views  views - flat
      SS     setup       -97.8      -534.0      566.1       579.5          13.4
      FF     hold         -1.3        -2.6       65.4        85.5          20.1
    flat-timing: FAIL: flat timing misses setup at SS, worst -97.8 ps; hold at FF, worst -1.3 ps

Flat, the worst setup paths are pair inputs into a copy: ``rst_n`` to ``u_west``'s reset synchroniser
(-97.8 ps against its 941 ps ``set_max_delay``) and ``west_wt_ready`` into ``u_west.u_wout.head_q[2]``
(-33.2 ps); both pass in the run through the views, and why has not been read. The hold miss lies
inside ``u_east`` (+4.6 ps in the block alone).
