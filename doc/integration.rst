Killdeer-BFW integration notes
==============================

``bfw`` is a hardened ASAP7 macro that the SoC places four times in a row. The snapshot chain enters
each instance on its west edge and leaves on its east edge three ``clk`` cycles later, so the east
pins of one instance drive the west pins of the next across a narrow channel. Each instance has its
own AHB-Lite slave and interrupt on the north edge and its own weight stream to the precoder on the
south edge. These notes give what the top needs to place, power, clock and constrain the four
instances. Ports and registers are specified in ``doc/interface.rst``.

The figures come from run r26, which built release 1.1 of ``bfw`` (commit d7e9a15) from a clean
clone with ``make signoff`` and gave SIGNOFF PASS at ``bfw`` and ``bfw_pair``, and from its ``signoff``
runs, unless another run is named. Every figure below can move with the next routed database, so
rebuild the hand-off with ``make handoff`` when it does.

Release 1.2 (ECO 1)
-------------------

Release 1.2 is ECO 1 on release 1.1's routed block: ``ID`` reads 0x4246_5702, and a write to bytes 2
or 3 of ``LAST_JOB`` clears the job count (``doc/interface.rst``). The ECO rebuilds 18 register inputs
of ``u_regs`` on the north side with new cells, placed with every other cell locked, and routes only
the nets that it changed. For the top this means:

- New views: ``make eco1-handoff`` writes the same set of files as ``make handoff`` into
  ``build/eco1/handoff/bfw`` from the ECO's database, and the top must take all of them, since the
  netlist, SPEF, GDS and Liberty models change.
- Unchanged: the outline, the pins (shapes, layers and order), the clock tree and the place of every
  cell of release 1.1. ``signoff/bfw_eco1.toml`` keeps all of them in its frozen check against
  release 1.1's database, which passed in run r27 (0 changes each; the 55 gates that the ECO removes
  are listed). ``bfw.lef`` is the same file as release 1.1's.
- Clock arrival: in r27 the mean arrival that the SDCs give moved by at most 0.1 ps at each corner,
  and the earliest and latest sinks by at most 0.8 ps (``clk`` at SS 275.3 to 311.3 ps, against
  274.5 to 311.9 ps in release 1.1; TT 210.4 to 238.5 ps; FF 175.6 to 197.9 ps). The two SDCs differ
  from release 1.1's only in those numbers, so a top balanced to release 1.1 stays within the
  figures below, which are release 1.1's (r26) unless they name r27.
- Timing inside the block: setup +5.1 ps at SS and hold +14.0 ps at FF (r27,
  against +4.7 and +14.0 ps in release 1.1), power 108.0 mW and IR drop 0.76 % as release 1.1.
- ``rst_n`` against ``clk`` at SS: the setup that ``bfw_ss.lib`` asks of ``rst_n`` rises from
  58.4 to 83.2 ps (rising edge; falling 55.2 to 58.4 ps), since the ECO's new cells for
  ``ack_rdata[1:0]`` load the net of the AND gate that ``rst_n`` reaches first on its way to the
  read data registers (that gate's delay rose from 64.7 to 84.2 ps on the sign-off's extraction).
  The TT and FF setup arcs against ``clk`` move by under 0.5 ps, and the hold arcs against
  ``clk`` ask 2 to 7 ps less at every corner. Against ``hclk``, setup at SS asks 8.6 ps less, and
  the hold arcs, negative in both releases, ask 6 to 7 ps more at every corner (SS rising: -49.0 ps
  in release 1.1, -41.9 ps in release 1.2). In the pair built from the ECO's views, ``rst_n`` into the blocks is the worst setup path
  at SS, +51.6 ps against +67.7 ps with release 1.1's views (r27); a top that drives ``rst_n`` with
  less margin than that must take the new arc into account.

Hand-off files
--------------

``make handoff`` writes the following into ``build/handoff/bfw`` (``HANDOFF_OUT``), each file
stamped on the content of its inputs, from the routed block that ``BFW_BUILD`` names.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bfw.gds``
     - layout of the routed block
   * - ``bfw.lef``
     - abstract: pins, M8 supply pins, M1 to M8 obstructed
   * - ``bfw_ss.lib``, ``bfw_tt.lib``, ``bfw_ff.lib``
     - timing models written from the routed block with its extracted parasitics, each corner in an
       OpenSTA session of its own
   * - ``bfw.v``
     - final scan-inserted netlist, without supply ports and without taps and fillers
   * - ``bfw.spef``
     - extracted parasitics of ``bfw.v``
   * - ``bfw_func.sdc``, ``bfw_shift.sdc``
     - the block's constraints by mode, with the clock arrival written as numbers (see Constraints)

The netlist has no supply ports, because the top connects ``VDD`` and ``VSS`` to the block's M8 pins
by ``global_connect``. Note that the Liberty models list ``VDD`` and ``VSS`` as plain inputs without
arcs, which the top's netlist leaves unconnected. The GDS holds the eight SRAMs as empty cells named
after their masters, because the kit's fakeram macros come as abstracts only. ASAP7 has a single set
of extraction rules in OpenRCX, so the flow extracts one corner, and ``bfw.spef`` serves SS, TT and FF
alike.

``bfw_pair`` is built and signed off from exactly these files: ``make signoff`` runs ``make handoff``
after the block's flow, and the pair's flow, its ``signoff`` configuration and its own checks read the
LEF, the Liberty models and the GDS from ``build/handoff/bfw``.

``make handoff-check`` loads each SDC against ``bfw.v`` at every corner, runs the chain pin match on
``bfw.lef`` and compares the Liberty models with the block (``check-pins`` and ``check-views``). On
r26's build it passes: 0 of 1,980 port arcs differ by more than 10 ps at SS, TT and FF (largest
0.9 ps).

Placement in the row
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 220.32 x 159.3 um, core 216.0 x 154.98 um (r26)
   * - orientation
     - R0 for every instance
   * - channel between instances
     - 10.368 um in ``bfw_pair``, which is 10 um rounded up to the 0.432 um placement grid
   * - layers free above the block
     - M9 only

All four instances must have the same orientation, and R0 is the one that ``bfw_pair`` checks. MY
would swap the chain edges, and MX would put the AHB-Lite pins on the south edge and the weight pins
on the north. With R0 copies whose south edges line up, each
``chain_out_*`` pin faces the ``chain_in_*`` pin of the same signal at the same height on M4, and the
72 chain wires cross the channel as straight M4 segments. ``bfw_pair`` places two copies this way,
with their south edges on the 2.16 um grid of rows and M4 tracks.

Pins
----

Signal pins are 0.024 um wide and 0.5 um deep, on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Offset (um)
   * - west
     - M4
     - ``chain_in_data[0]`` to ``[63]``, ``chain_in_valid``, ``chain_in_first``, ``chain_in_last``,
       ``chain_in_tag[0]`` to ``[4]``, in that order upward
     - y = 98.556 + 0.384 i, from 98.556 to 125.820
   * - east
     - M4
     - ``chain_out_*`` in the same order
     - the same y as the west pin of the same signal
   * - south
     - M5
     - ``wt_data``, ``wt_exp``, ``wt_tag``, ``wt_last``, ``wt_valid``, ``wt_ready``
     - x from 188.364 to 206.844
   * - north
     - M5
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - x from 24.060 to 104.316
   * - north
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` at x = 110.124, the rest from 116.364 to 196.044
   * - M8
     - M8
     - ``VDD`` (14 straps), ``VSS`` (15 straps)
     - horizontal, 1.6 um wide, x from 2.16 to 218.16, one strap every 10.8 um per net, the two nets
       5.4 um apart

Power
-----

The block's supply pins are its M8 straps. The top must run its own M9 straps over every instance
and join them to the M8 pins with V8 vias. Vertical M9 straps alone are not enough: the current of an
instance reaches its M8 pins sideways, and 1.6 um of M8 is too thin for it. ``bfw_pair`` runs three
1.8 um M9 straps of each rail under every column of bumps and lays a 2 um M9 finger of the pin's own
rail on top of every M8 pin, joined by V8 arrays along its length (``flow/pair/pdn.tcl``). V8 cuts
stand at a 0.114 um pitch, because the generator's default via arrays break the layout's wire check.

The 3% static drop of each rail is shared between the levels, because their drops add. The block
keeps 1% from its M8 pins inward, and the top has 2% from its bumps to those pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power on the bench workload, TT
     - 108.0 mW, of which 59.1 mW is the SRAMs' stated figures (estimate)
     - r26 ``signoff``
   * - static drop inside the block
     - VDD 0.64%, VSS 0.76% (limit 1%, estimate)
     - r26 ``signoff``, ideal supplies at the M8 pins
   * - static drop of ``bfw_pair``, bumps to the copies' pins
     - VDD 0.88%, VSS 1.37% (limit 2%, estimate)
     - r26 pair ``signoff`` (216.1 mW for the pair on its chain workload)

Without the M9 fingers over the copies' pins, r12's pair dropped 2.21% and 3.31%: a copy's current
reaches its M8 pins sideways, and single 1.6 um M8 pins carried it to three points each (run r14).

Clocks
------

``clk`` and ``hclk`` enter on the north edge. Each has its own tree inside the block, and the top
only needs to bring each clock to the four instances' pins with the same arrival. ``bfw_pair`` does
that with a buffered trunk along the north margin to each copy (see ``doc/spec.rst``).

.. list-table:: Clock arrival inside the block, from its ``clk`` and ``hclk`` pins (r26, extracted)
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` latest
     - ``clk`` register skew
     - ``clk`` port registers from the mean
     - ``hclk`` mean
   * - SS
     - 293.2 ps
     - 313.9 ps
     - 46.0 ps
     - 20.0 ps
     - 67.0 ps
   * - TT
     - 224.3 ps
     - 238.6 ps
     - 32.7 ps
     - 14.1 ps
     - 51.2 ps
   * - FF
     - 186.7 ps
     - 197.7 ps
     - 25.7 ps
     - 10.8 ps
     - 42.5 ps

The means and the port register spread are the ``signoff`` figures of r26, whose own limit on the
spread is 47.05 ps (5% of the period). The latest arrival and the skew come from the ``make handoff``
sessions, midway between early and late as the mean is, with the SRAM clock pins counted for the
latest arrival. ``make check-clock`` reads the same tree at SS at nominal delay and gives an insertion
of 317.5 ps and a skew of 45.9 ps, within the specification's 350 ps and 80 ps. It puts the
``chain_in_*`` registers within 8.4 ps and the ``chain_out_*`` registers within 14.7 ps of its
mean.

A neighbour sees the chain through the port registers only, and those lie within the spread above
of the mean. Because every instance has the same tree, equal arrival at the four ``clk`` pins gives
equal arrival at their port registers, within that spread.

Port budgets
------------

Every budget counts from the block's mean clock arrival. Each input is taken as driven by
``BUFx4_ASAP7_75t_L``. The minimum delay is 0 on every port.

.. list-table:: Budgets outside the block in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``chain_in_*``, ``chain_out_*``
     - ``clk``
     - 612 ps
     - 612 ps
     - 6 fF
   * - ``wt_ready``, other ``wt_*``
     - ``clk``
     - 425 ps
     - 425 ps
     - 10 fF
   * - AHB-Lite, ``irq``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
     - 10 fF
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 470.5 ps
     - 470.5 ps
     - 10 fF
   * - ``hresetn``, ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
     - 10 fF

In ``shift`` both clocks run at 10 ns and every port has half the period, with 10 fF on
``chain_out_*``.

Between two instances the chain link has one clock period less the 28 ps of setup uncertainty. The
block keeps 301 ps inside on each side (941 - 612 - 28), so the top has 311 ps at SS for the wire
across the channel plus any lateness of the west instance's clock against the east one's. For hold,
the block closes both sides against a minimum delay of 0, so the east instance's clock may arrive
later than the west one's by no more than the channel wire's own delay. In r26, ``bfw_pair`` meets
setup on the link by 491.1 ps at SS and hold by 57.1 ps at FF, timed flat (``make check-flat``;
516.9 ps and 67.9 ps through the views).

The weight buffer must take ``wt_*`` no earlier than the block's mean clock arrival and have
``wt_ready`` at the pin 425 ps after it. The AHB-Lite master has the same rule on ``hclk`` with
1,250 ps.

Pass-through
------------

``chain_out_*`` repeat ``chain_in_*`` exactly three ``clk`` cycles later, in every instance and
whatever it is doing, in reset or not, because the three chain register stages have no reset. A beat
that enters the west end of the row therefore leaves the east end 12 cycles later. There is no
backpressure and no other path from ``chain_in_*`` to ``chain_out_*``.

Resets
------

Both resets are synchronous and active low. They reach their flip-flops straight from the pin, so
the top must release each on an edge of its own clock and meet the budgets above. Each domain can be
reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - While low
     - After the release
   * - ``rst_n``
     - ``clk``
     - clears the registers, credits, job queue, ingest, sequencer and weight port, holds ``wt_valid``
       low, and answers every AHB-Lite transfer with ERROR. The chain keeps forwarding.
     - ingest waits for a gap before it starts a job, and ``TAG_ENABLE`` is 0 until software writes it
   * - ``hresetn``
     - ``hclk``
     - returns the slave's bus side to idle (``hreadyout`` high, ``hresp`` OKAY) and drops ``irq``.
       Jobs, registers and credits are not affected.
     - a transfer is taken in the first cycle, with wait states until an earlier crossing has
       finished

``rst_n`` also reaches the ``hclk`` domain through a two-stage synchronizer, which only tells the
slave that the compute side is in reset. The outcome of every access around either reset is in
``doc/interface.rst``.

Scan
----

In ``shift`` (``scan_en`` and ``test_mode`` high, both clocks at 10 ns) every flip-flop shifts and
every clock gate is open. The kit's scan flip-flop has only an inverted output, so every stage inverts
the shifted data, and a chain of odd length returns its input inverted.

.. list-table:: Scan chains (r26)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - ``scan_out`` after that many cycles
   * - 0 to 6
     - ``clk``
     - 968 each
     - ``scan_in`` as shifted in
   * - 7
     - ``clk``
     - 967
     - ``scan_in`` inverted
   * - 8
     - ``hclk``
     - 109
     - ``scan_in`` inverted

No chain crosses a clock domain. ``make check-scan`` simulates a shift through every chain of the
routed netlist; in r26 it passed on all nine chains and 7,852 flip-flops.

Constraints
-----------

The block was closed with ``constraints/bfw_func.sdc`` and ``constraints/bfw_shift.sdc``, which count
every port budget from the register nearest the mean clock arrival. They find that register with
``at_mean_arrival`` of the ``signoff`` installation (``/opt/signoff/sdc.tcl``), which the top does not
have. The handed-off ``bfw_func.sdc`` and ``bfw_shift.sdc`` are the same files with that register's
early and late arrival written as numbers for SS, TT and FF, measured by ``make handoff`` on the
routed block. OpenSTA takes a reference pin's late arrival for maximum delays and its early arrival
for minimum delays, so each ``-max`` delay adds the late figure and each ``-min`` delay the early one,
on inputs and outputs alike (an output delay subtracts it). The corner is chosen by the Tcl variable
``bfw_corner`` or, in a ``signoff`` session, by ``SIGNOFF_CORNER``, and the files stop with an error
when neither names SS, TT or FF. The tree is the same in both modes, so ``bfw_shift.sdc`` takes the
arrival measured under ``func``.

On r12's routed block, at SS in ``func``, the worst setup and hold slack of every port agreed within
0.05 ps between the handed-off file and the block's own, and both gave -8.95 ps of setup and +33.4 ps
of hold overall. TT, FF and ``shift`` were not compared in this way, and the comparison was not
repeated on a later run.

``bfw_shift.sdc`` holds ``scan_en`` at 1 by case analysis and leaves ``test_mode`` free, although
``test_mode`` is high while shifting. The rising edge through the kit's ICG cells is their default
timing arc, and OpenSTA drops that arc once a constant on ``ENA`` or ``SE`` makes the condition of the
cells' other arcs true. With ``test_mode`` held at 1, every register behind a clock gate would go
unclocked in ``shift``, and on r29's block that leaves 4,552 endpoints of ``bfw.v`` unconstrained at
SS, 3,807 of them scan inputs. Neither setup nor hold of those scan links would then be checked. With
``test_mode`` free, every gate passes the clock, and the gates' ``SE`` pins are timed from
``test_mode`` as clock-gating checks. The top's own ``shift`` constraints must leave ``test_mode``
free in the same way, as ``constraints/bfw_pair_shift.sdc`` does. In r29, ``bfw_pair`` timed flat
in ``shift`` with the kit's libraries has no unconstrained endpoint, and meets setup by 4,247.5 ps at
SS and hold by 14.0 ps at FF, on a scan link inside each copy (``make check-flat``).

``make handoff-check`` reads each file at each corner in ``sta`` against ``bfw.v`` and fails on any
message, an unconstrained endpoint included. ``make handoff-check-misses`` shows that it fails on a
netlist without ``wt_ready`` and on a ``shift`` file that holds ``test_mode`` at 1.

Estimates
---------

The kit's SRAM models have one typical view, used at every corner. Every figure that rests on them is
an estimate: timing of paths through the SRAMs (derated 10% in place of 5%), the SRAMs' share of the
power, and therefore the power and the static drop above, at both levels.

Open items
----------

- Setup inside the block holds by 4.7 ps at SS (r26), on the sequencer's stage controls, which drive
  all four lanes. The margin is thin, so a change of corner, derate or uncertainty at the top should
  be timed on the block's own netlist and SPEF as well as through the views.
- Only the two-instance ``bfw_pair`` has been built and timed, flat and through the views. A row of
  four has not.
