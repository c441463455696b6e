r10: corrected floorplan through global routing (RTL 1cac39b)
===============================================================

r10 ran ``make final FLOW_CORES=8`` from an empty build folder on commit 1cac39b: the SRAMs stacked on
the 2.16 um grid (commit c03456f), SLVT tree buffers, global-route adjustment 0.15 on M5 to M7, repair
after global routing on the worst 5% of the failing endpoints. Synthesis to the end of global routing
took 1 h 29 min on eight threads.

It was stopped 16 minutes into detailed routing (iteration 0, 6,099 violations at 30%), when it and
r11 together held 43 of the machine's 47 GB; r11, on the RTL that is kept, went on alone. r10 has no
routed database.

::

    after the tree (4_cts_timing.rpt, placement parasitics):
      wns max -0.5
      tns max -0.5
      worst slack min 18.8
    cts__design__instance__count__hold_buffer: 8094

    global routing (5_1_grt.log):
      Total          4571314       1055980           23.10%             0 /  0 /  0
      Total wirelength: 759033 um
      setup before repair: -297.1 ps, 1,576 endpoints
      setup after repair:  -34.4 ps, TNS -1.8 ns, 319 endpoints (gen_lane[0].u_lane.product_im_q[16])
      hold after repair:   -10.2 ps (gen_lane[2].u_lane.product_re_q[65], a scan input)
      step time 1 h 6 min

What it decided
---------------

- The corrected floorplan routes globally with no overflow at 23.1% usage, as r07's did.
- Repair at global routing ends 35 to 50 ps short (r10 -34.4 ps, r11 -48.6 ps); the rest is left to
  the timing ECO after detailed routing (``flow/eco.tcl``).
- Two detailed routes of this block side by side do not fit in 47 GB: each held 21 to 22 GB in its
  first iteration. Detailed routing runs one at a time.
