r14: M9 fingers on the copies' pins of bfw_pair
================================================

r12 left ``bfw_pair`` over its 2% static drop on both rails, with each copy at the 104.6 mW of its
own run. r14 rebuilt the pair's power grid so that each rail's M9 lies under its own bumps and runs
along the copies' M8 pins. Only the pair was rebuilt, from the floorplan on, in a copy of the r12
build folder (the block, its views and the pair's synthesis are r12's)::

    cp -a build/flow/bfw_pair build/h3/pair
    make pair-final PAIR_BUILD=build/h3/pair PAIR_CORES=2        # 7 min 28 s, floorplan to GDS
    signoff run signoff/bfw_pair.toml --only ir -j 2 -D results=build/h3/pair/results/asap7/bfw_pair/base
    signoff run signoff/bfw_pair.toml --only grid,routing -j 2 -D results=...

Cause
-----

The ir check's solver draws a copy's whole current at one point on each of its M8 supply pins, the
middle of the pin, and ties those points together. In r12 every pin was joined to the M9 straps
above it (40 or 41 V8 arrays, most of 14 x 14 cuts, on each of the 29 pins of a copy), so no cuts
were missing. The drop came from the way across. The M9 straps are vertical, so the only horizontal
metal over a copy was the copy's own 1.6 um M8 pins, at 0.25 ohm/um. The pin middles of ``u_west``
lie at x = 121.0 um, and the straps under the nearest VSS bumps at 132.7 to 143.5 um, about 12 um
away. Each VSS pin carried 8.4 to 9.5 mA over that distance, and 12 um of pin at 9 mA is already
about 25 mV before the far side helps. VDD was better off only because a strap under a VDD bump
stands 1 um from ``u_west``'s pin middles. The drop in r12's ``ir/VSS.voltage.csv`` shows the same
thing. Along the south margin it rose from 1 mV at the die's edge to 15 mV under ``u_west``'s middle
and fell again toward the channel.

Adding M9 straps, or cuts, does not help here. The platform's KLayout deck allows M9 up to 2 um wide
with 1 um between long edges, so a denser vertical mesh barely adds metal and adds none across.

Fix
---

``flow/pair/pdn.tcl`` now builds M9 in two parts:

* Columns of three 1.8 um straps of one rail, 6 um apart, centred under each bump column (VSS on the
  die's centre line, VDD 25 um off it), from pdngen.
* A 2 um horizontal M9 finger of the pin's own rail on every M8 pin of both copies, with
  V8 arrays at the 0.114 um cut pitch all along. A finger crosses its own rail's columns and stops
  1.2 um short of the other rail's straps.

pdngen lays straps in the preferred direction only, so the fingers are drawn by odb once pdngen has
built the grid (290 fingers and 1,014 via arrays). ``scripts/bump_sources.py`` now puts the feed
points on the three straps under each pad, and ``signoff/bfw_pair.toml`` carries the new lists. The
toml's old comment had VDD on the die's centre. The bumps were always VSS on the centre (27 VSS and
40 VDD bumps), and the comment now says so.

Results
-------

From the ir check of each run (``ir/NET.log``)::

    r12   Worstcase IR drop: 1.55e-02 V   Percentage drop  : 2.21 %     (VDD)
          Worstcase IR drop: 2.31e-02 V   Percentage drop  : 3.31 %     (VSS)
    r14   Worstcase IR drop: 5.94e-03 V   Percentage drop  : 0.85 %     (VDD)
          Worstcase IR drop: 9.30e-03 V   Percentage drop  : 1.33 %     (VSS)

.. list-table:: Static drop of bfw_pair, each copy at 104.6 mW, limit 2% of 0.7 V
   :header-rows: 1

   * - Rail
     - r12
     - r14
   * - VDD
     - 2.21% (15.5 mV at ``u_east``)
     - 0.85% (5.95 mV at ``u_west``)
   * - VSS
     - 3.31% (23.2 mV at ``u_west``)
     - 1.33% (9.30 mV at ``u_east``)
   * - Largest segment current, VDD and VSS
     - 22.2 and 10.7 mA
     - 15.6 and 7.6 mA

``grid`` and ``routing`` pass on the rebuilt pair (no router marker, open or short, nothing above M7
for signals). Detailed routing ended with 0 violations, and the signal wire length is r12's
(7,676.7 um). With the pending row ``bfw_pair:ir:*`` still in ``signoff/pending``, the ir check
reports that nothing fails under it.

The same grid, built on r12's routed database in place of its old grid, gave the same drops to the
last digit before the flow was rerun, and its supply shapes match those of the rebuilt floorplan.

Not checked
-----------

* There was no ``drc`` or ``lvs`` result for this layout when the run ended. The fingers are the
  project's first M9 drawn against the preferred direction and its first hand-made V8 arrays, so drc
  is the check to watch. A later ``signoff run signoff/bfw_pair.toml --only drc -j 4`` on this pair
  (r12's block GDS as the copies) passed, 3 of 3 items, in 41 minutes: the deck ran on 183 of the
  die's 912 windows, and 88,461 markers in 15 rules that stock blocks break too were not judged
  (``signoff``'s own notes). ``lvs`` was not run on it.
* Timing of the rebuilt pair was not rerun. Signal routing is unchanged in length, but the
  extraction and the hand-off views were not compared.
* The figures rest on how the solver draws a copy's current, at the middle of each M8 pin. They hold
  while each copy's pin middles fall between a VDD and a VSS column, as both do on this floorplan
  (each about 3 um from a VDD column and 8 um from a VSS column). A floorplan or bump
  map that puts the middles under a column of the other rail needs a new run.
