r29: make signoff from a clean clone of c9077a7, release 1.1 and ECO 1 signed off
==================================================================================

r29 is the single run that release 1.2 asks for, started again after r28 was lost with its build
folder: ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12`` from a clean clone of commit c9077a7 in
``/work/r29``, beside the project folder so that the lock is compared, with an empty build folder,
from 19:29 UTC. c9077a7 is release 1.2 (4e8e183) with the new shift constraints and the hand-off and
flat-timing checks that go with them. No layout stage reads those files, so the flow is release
1.1's. A first start from ed6290f (19:11) was stopped by hand after 18 minutes, in global routing, so
that the run would carry the new constraints, and its build folder was set aside.

No other flow or sign-off run shared the machine while the flow ran, and nothing was held, stopped or
resumed after the start from c9077a7. The two release 1.1 sign-offs were run again after the run's
own (below), and the clone was moved forward twice to commits that change only records.

Release 1.1's flow
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (12 threads)
     - Result
   * - synthesis to the clock tree
     - 19:29 to 19:43
     - 75,671 cells from synthesis, as r26
   * - global routing
     - 19:43 to 19:54
     - 0 overflow
   * - detailed routing
     - 19:54 to 20:28 (34:25, 30.0 GB)
     - 0 violations
   * - ECO round 1
     - 20:28 to 21:06
     - extracted: setup -73.2 ps, hold -32.2 ps; estimate after repair +19.9 ps, +15.0 ps;
       2,690 nets changed, routed along the kept wires
   * - ECO round 2
     - 21:06 to 21:41
     - extracted: setup -3.4 ps, hold -2.9 ps; estimate +12.5 ps, +15.0 ps; 115 nets changed
   * - ``eco-vt``
     - 21:41 to 21:43
     - extracted: setup -9.8 ps, hold +14.0 ps; 132 cells to SLVT, none undone; setup +4.7 ps,
       hold +14.0 ps
   * - final, hand-off, the pair's flow
     - 21:43 to 21:59
     - as below
   * - ``signoff`` on both levels, then the own checks
     - 21:59 to 23:02
     - as below

Every figure in the table is r26's. The flow's digest table (first 20 hex digits of each stage's
database) gives, for the block:

::

    stage            r29                    r27
    3_3_place_gp     d1297a7de336fd1cde7b   d1297a7de336fd1cde7b   (table after scan enable)
    3_5_place_dp     2230806352ba44b6d679   2230806352ba44b6d679
    4_1_cts          191ff98495a2a2551dbb   191ff98495a2a2551dbb
    5_1_grt          9d5772395cc558920c93   6617f7d336566b10b4b8   (first table entry)
    5_2_route        24bd2f9763dd954d6402   24bd2f9763dd954d6402
    5_3_fillcell     7f468fb07f48bac17703   7f468fb07f48bac17703

``6_final.odb`` has SHA-1 4d5d08cf3d4fc46279aca4348f416c4b3631d9e8, which is r27's, so r29 built
release 1.1's routed block byte for byte as r27 did. The GDS's SHA-1 (fab7aa31...) is not r27's
(7115353c...); its header carries the time at which it was written (BGNLIB, 21:46:30), and r27's
GDS is no longer at hand to compare in more detail. The first table entries of ``3_3_place_gp`` and
``5_1_grt`` are read before a later step rewrites those files, and differ between runs (r28 had the
same ``d47dd13a`` entry for global placement as r29's first table). r26's digests were not kept;
r29's sign-off figures below are r26's.

Sign-off of release 1.1
-----------------------

Inside ``make signoff``, both runs failed, on figures that the new shift constraints change:

::

    FAIL  record       17 of 18 items passed
            fail exceptions: 7, recorded as 8 (within 0.02)
    SIGNOFF FAIL bfw (not signed off): 28 passed; failed: record

    FAIL  levels       0 of 1 items passed
            fail bfw: build/signoff/bfw/report.json says FAIL
    SIGNOFF FAIL bfw_pair (not signed off): 28 passed; failed: levels

The shift files no longer hold ``test_mode`` by case analysis, so each level has one exception fewer.
``signoff run --record --only exceptions`` on r29's build renewed the ``exceptions`` figures of
``bfw`` (8 to 7) and ``bfw_pair`` (6 to 5) in ``runs/signoff.csv`` (commit 508d4ad), and the clone
was moved forward to that commit, which changes only records. The two sign-offs were then run again
in the clone, on the same build, while ``make signoff`` went on with its own checks:

::

    signoff run signoff/bfw.toml -j 12         22:30 to 22:43
    SIGNOFF PASS bfw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.004725 hold_slack_ns=0.01398 timed_endpoints=35231 exceptions=7 ...
    signoff run signoff/bfw_pair.toml -j 12    22:43 to 23:00
    SIGNOFF PASS bfw_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    figures: ... setup_slack_ns=0.067699 hold_slack_ns=0.020511 timed_endpoints=1170 exceptions=5 ...

Block: setup +4.725 ps at SS and hold +13.98 ps at FF in ``func``; in ``shift`` setup +4,227.9 ps at
SS and hold +13.98 ps at FF; wire 586,093 um; IR drop 0.76%; 108.0 mW; mutants 93.3% and 80.0%;
coverage 99.6% of lines and 98.6% of branches. Pair: setup +67.7 ps at SS, hold +20.5 ps at FF,
drc on 183 of 912 windows, ``levels`` on the block's passing report.

Own checks
----------

Every own check in ``make signoff`` passed, and every ``-misses`` target failed on its bad input
(check-model, check-floorplan, check-reset-x, check-vt, check-clock, check-scan, handoff-check, and
the pair's pin match, views and flat timing). The status of ``signoff-release`` was 1 only from the
two first sign-offs above.

``make handoff-check`` now reads the hand-off SDCs with ``check_setup -unconstrained_endpoints``:
both modes load at SS, TT and FF with no message (2 clocks, 140 inputs, 193 outputs). Its new miss,
the hand-off ``bfw_shift.sdc`` with ``test_mode`` held at 1, fails at FF:

::

    Warning: There are 4552 unconstrained endpoints.

The same check failed on the hand-off shift file written by the earlier constraints (ed6290f's
``bfw_shift.sdc`` with r29's arrivals), which was run by hand on r29's hand-off netlist:

::

    handoff-sdc: reading .../bfw_shift.sdc at SS
    Warning: There are 4552 unconstrained endpoints.
      scan_out[0]
      u_wgt.u_ram/wd_in[0]
      ...

Of those 4,552 endpoints, 3,807 are scan inputs (``SI``) and 712 data inputs of registers behind
clock gates, and the rest are SRAM data pins and ``scan_out[0]``.

``make check-flat`` times ``bfw_pair`` flat in both modes:

::

    flat-timing: func, slack in ps, flat against the top's run through the views
      corner check  flat worst  flat total  link flat  link views  views - flat unconstrained
      SS     setup         4.7         0.0      491.1       516.9          25.8             0
      FF     hold         14.0         0.0       57.1        67.9          10.8             0
    flat-timing: shift, slack in ps, flat against the top's run through the views
      corner check  flat worst  flat total  link flat  link views  views - flat unconstrained
      SS     setup      4247.5         0.0     9503.1      9528.9          25.8             0
      FF     hold         14.0         0.0       57.1        67.9          10.8             0

The worst hold path in ``shift`` is a scan link inside each copy (``u_ingest.gap_limit[5]`` to
``gap_limit[3]``'s ``SI``, +14.0 ps at FF). With ``test_mode`` held at 1 (``check-flat-misses``) the
flat run fails:

::

    flat-timing: FAIL: flat timing in shift misses 9104 unconstrained endpoints at FF (flat)

Layout pictures
---------------

``scripts/gds_picture.py`` on r29's two ``6_final.gds`` gives PNG files byte for byte equal to
``runs/img/r26_bfw.png`` and ``runs/img/r26_pair.png``, which therefore stand for this run too.

ECO 1
-----

``signoff-eco1`` started at 23:02 and ran without a stop. The ``bfw_eco1`` and ``bfw_pair_eco1``
rows of ``runs/signoff.csv`` still held the exception counts of the earlier shift constraints. They
were renewed with ``--record --only exceptions`` on r29's ECO databases (8 to 7, 6 to 5; commit
757177e, records only), and the clone was moved forward to that commit at 00:12, while the block's
ECO sign-off was in its first minutes and before any ``record`` check had run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - patched synthesis, ``eco1-cone``, ``eco1-place``
     - 23:02 to 23:05
     - 18 of 300 register inputs of u_regs rebuilt (282 proved unchanged), 100 cells added, 55
       removed, 178 nets changed
   * - ``eco1-route``, attempt 1 (changed nets)
     - 23:05 to 23:22
     - 519, 132 violations, then ``DRT-1231`` at ``gen_lane[2]``'s ``base_im_q[36]``/SI
   * - attempt 2
     - 23:22 to 23:37
     - 550, 140, then ``DRT-1231`` at ``gen_lane[2]``'s ``acc_im_q[17]``/SI
   * - attempt 3
     - 23:37 to 23:53
     - 568, 140, 152, 1, 1, 0
   * - ``eco1``, ``eco1-handoff``, ``eco1-pair``
     - 23:53 to 00:05
     -
   * - ``signoff`` on both levels
     - 00:05 to 00:38
     - below

The routing repeats r27's attempt for attempt, and ``5_4_eco.odb`` has r27's SHA-1
(fdae5f18ca358ccb1000b8493c716a809a9ef3eb). Each attempt took 15 to 17 minutes here, against about
40 in r27, which shared the machine with another routing.

::

    SIGNOFF PASS bfw_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.005062 hold_slack_ns=0.013996 timed_endpoints=35231 exceptions=7 ...
    SIGNOFF PASS bfw_pair_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
    figures: ... setup_slack_ns=0.051635 hold_slack_ns=0.020536 timed_endpoints=1170 exceptions=5 ...

Block: frozen 7 of 7 (55 changes allowed under its ``except``), goals 7 of 7 (100 cells added, 55
removed, 315 nets routed again), record 18 of 18; setup +5.062 ps at SS and hold +13.996 ps at FF
in ``func``, setup +4,228.5 ps at SS and hold +13.996 ps at FF in ``shift``; wire 587,206 um; IR
drop 0.76%. Pair: ``levels`` on ``bfw_eco1``'s passing report, setup +51.6 ps at SS (``rst_n``),
hold +20.5 ps at FF, IR drop 1.37%. These are r27's figures.

``make eco1-checks`` inside ``signoff-eco1`` passed every check, and every ``-misses`` target failed
on its bad input: reset X on the patched RTL, check-vt (SLVT on 17.1% of 82,247 cells), check-clock,
check-scan on release 1.1's chain list, the hand-off check of the ECO's files (both modes at SS, TT
and FF with no message; 4,552 unconstrained endpoints with ``test_mode`` held), and the pair's pin
match, views and flat timing:

::

    flat-timing: func
      SS     setup         5.1         0.0      491.3       517.2          25.9             0
      FF     hold         14.0         0.0       56.7        67.6          10.9             0
    flat-timing: shift
      SS     setup      4247.4         0.0     9503.3      9529.2          25.9             0
      FF     hold         14.0         0.0       56.7        67.6          10.9             0
    flat-timing: FAIL: flat timing in shift misses 9104 unconstrained endpoints at FF (flat)   (the miss)

``signoff-eco1`` ended at 01:04 with status 0. ``make signoff`` as a whole returned 2, from the two
first release 1.1 sign-offs described above, which passed when run again on the same build. The run
took 5 h 35 min from its start to the end of ECO 1's checks.
