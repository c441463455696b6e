r26: one uninterrupted make signoff, both levels signed off
============================================================

r26 is ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12`` from a clean clone of commit d7e9a15 (RTL
8e6948b) with an empty build folder, started at 03:37 UTC beside the project folder, so the lock was
compared. It ran to its end without a stop or a resume, in 3 h 39 min (03:37 to 07:16). The flow is
r24's with the threshold-voltage ECO stage (``eco-vt``) that r24 got only when it was resumed; later
commits changed only documents, the record and the pending list.

The run repeats r24 exactly. Every stage's database digest in the flow's log tables equals r24's,
except the first table entry of ``5_1_grt`` (its tables from later stages, and every database from
detailed routing on, are equal), and every figure of both sign-off reports equals the one that r24's
build gave after its resume.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (12 threads)
     - Result
   * - synthesis to global routing
     - 03:37 to 04:06
     - as r24: 75,671 cells from synthesis, global routing's repair setup -11.4 ps
   * - detailed routing
     - 35:11, 29.9 GB
     - 0 violations, as r24
   * - ECO round 1 (from ``5_route``)
     - 04:41 to 05:23
     - extracted: setup -73.2 ps, hold -32.2 ps; estimate after repair: setup +19.9 ps, hold +15.0 ps;
       2,690 nets changed; routed to 0 violations, 586,425 um
   * - ECO round 2
     - 05:23 to 06:04
     - extracted: setup -3.4 ps, hold -2.9 ps; estimate +12.5 ps, +15.0 ps; 115 nets changed; routed
       to 0 violations, 586,092 um
   * - ``eco-vt``
     - 06:04 to 06:05
     - extracted: setup -9.8 ps, hold +14.0 ps; 132 cells to SLVT (120, 12, 0 in three passes), none
       undone; setup +4.7 ps, hold +14.0 ps
   * - final, hand-off, the pair's flow, ``signoff`` on both levels, own checks
     - 06:05 to 07:16
     - below

The stages ran 10 to 35% slower than in r24 (global placement 257 s against 191 s, detailed routing
35:11 against 32:42, the ECO rounds 41 and 42 minutes against 34 and 35). No other flow run shared the
machine, and the results are equal.

Sign-off
--------

``signoff run signoff/bfw.toml -j 12`` inside ``make signoff``:

::

    SIGNOFF PASS bfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    setup/func/SS  +4.725 ps (TT +121.8 ps, FF +165.4 ps)
    hold/func/FF   +13.98 ps (TT +22.6 ps, SS +35.3 ps)
    cells          82,202 placed, cell area 10,699 um2, utilisation 55.4 %, die 220.32 x 159.3 um
    routing        0 violations, 586,093 um; drc 0 on the 74 of 368 windows it draws
    ir             0.76 % worst (limit 1 %); power 108.0 mW on the bench workload at TT
    mutants        93.3 % of 30, 80.0 % of 20 in control; coverage 99.6 % lines, 98.6 % branches

``signoff run signoff/bfw_pair.toml -j 12``, on the pair built from the hand-off files of this run:

::

    SIGNOFF PASS bfw_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults

    setup/func/SS  +67.7 ps; hold/func/FF +20.5 ps
    ir             1.37 % worst (limit 2 %); 608 placed cells, wire 7,675 um

Own checks
----------

Every own check in ``make signoff`` passed, and every ``-misses`` target failed on its bad input as
required: check-model, check-floorplan (floorplan and placed databases, 0 misses), check-reset-x
(control outputs known 466 cycles after release), check-vt (SLVT on 17.1% of cells; the bad input's
58.5% fails), check-clock (insertion 317.5 ps against 350, skew 45.9 ps against 80; the tightened
limits fail), check-scan (9 chains, 7,852 flops), and the pair's checks: chain pin match (72 pairs on
M4), compare-views (660 arcs at each of SS, TT and FF, largest difference 0.9 ps), flat timing:

::

      corner check  flat worst  flat total  link flat  link views  views - flat
      SS     setup         4.7         0.0      491.1       516.9          25.8
      FF     hold         14.0         0.0       57.1        67.9          10.8

After the run, ``make handoff-check`` on its build passed (3 min 31 s): both modes' SDCs load against
the hand-off netlist at SS, TT and FF (2 clocks, 140 inputs, 193 outputs), the LEF's chain pins match,
and the Liberty views agree with the block. The layout pictures are ``runs/img/r26_bfw.png`` and
``runs/img/r26_pair.png`` (``scripts/gds_picture.py`` on each level's ``6_final.gds``), and
``runs/img/bfw_floorplan.png`` is now drawn from this run's ``6_final.odb``
(``scripts/floorplan_picture.py``).

.. image:: img/r26_bfw.png

.. image:: img/r26_pair.png
