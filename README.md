# Killdeer-BFW

Killdeer-BFW is a downlink beamforming weight engine, hardened as an arrayable ASAP7 macro `bfw`.
Each instance takes tagged channel snapshots off a west-to-east chain, keeps the subbands it owns,
builds one covariance matrix per user, finds each user's dominant one or two eigenvectors by
subspace iteration, and computes regularized zero-forcing weights for up to four users, which leave
on its south port. It runs at 1.0625 GHz (941 ps) with eight SRAMs, and an AHB-Lite slave on a
400 MHz fabric clock sets it up.

![bfw routed (run r11)](runs/img/r11_bfw.png)

*bfw routed, run r11 (GDS, finished without the ECO): M2 blue, M3 red, M4 green, M5 orange, M6
purple, M7 cyan; the M8 supply straps in outline. The eight SRAMs are empty cells in the GDS.*

## Targets and results

Figures come from the RTL of commit 8e6948b and the runs named; `runs/README.rst` has the table of all
runs. `bfw` has been routed to GDS (run r11, die 220.32 x 159.3 um, 56.1% of the core taken by
standard cells and SRAMs) and both levels have been through `signoff` in both modes at SS, TT and FF.
Neither is signed off: the block misses setup, hold, slew, IR drop, clock slew at TT and, in the own
clock check, insertion delay and skew, each listed in `signoff/pending` with its figure. The layout
that went through `signoff` was finished without the timing ECO (`make final`, whose default leaves
the ECO out): the ECO's detailed routing stopped twice on a pin without an access point (DRT-1231).
`bfw_pair` was built on that block's views and GDS.

| Target | Limit | Result | Run |
|---|---|---|---|
| Full job (U 4, L 2, K 8, I 4) | 20,000 cycles | 18,868 cycles | bench `+test=workload` |
| Bit-exact weights against the model | every beat | 16 of 16 bench items (block), 8 of 8 (pair) | `signoff` bench, r11 |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 80.0% | r11 `signoff` |
| Line and branch coverage | 90% | 99.6% lines, 98.6% branches (also in CI) | r11 `signoff` |
| Gate-level simulation, equivalence, RTL match | pass | gatesim 24/24, equiv 6/6, rtl pass on the routed netlist | r11 `signoff` |
| Setup at SS, routed, extracted | 0 | -128.0 ps, 211 endpoints (covariance port to the lanes' operand registers) | r11 `signoff` |
| Hold at FF, routed, extracted | 0 | -34.6 ps, 29 endpoints | r11 `signoff` |
| Slew, capacitance | Liberty limits | 308 pins over 320 ps at SS (worst 509 ps), 2 pins over 23.04 fF | r11 `signoff` |
| Placed cells | about 50,000 | 88,687 standard cells (5,713 of them hold buffers from the tree step), 4,717 taps and 8 SRAMs, routed | r11 |
| Utilization, die | 52%, aspect 1.2 to 1.6 | 56.1% of the core routed (standard cells and SRAMs), die 220.32 x 159.3 um (aspect 1.38) | r11 |
| Clock insertion, skew at SS | 350 ps, 80 ps | 397.5 ps, 146.4 ps (extracted; the covariance port's gated read clocks arrive last); port registers within 29.0 ps of the mean; `signoff` clock slew at TT 208 ps at 240 pins | r11, `make check-clock`, `signoff` |
| SLVT share | 35% at most | 13.5% of cells | r11, `make check-vt` |
| Global routing overflow, DRC, LVS | 0 | 0 overflow; 0 detailed-routing violations; `signoff` routing passes, drc passes on the 74 of 368 windows it draws, lvs passes (metal traced to the pins; the kit has no LVS deck) | r11 |
| Power, IR drop of `bfw` | drop 1% | 104.4 mW on the bench workload (59.2 mW of it the SRAMs' stated figures); drop VDD 1.06%, VSS 1.35% | r11 `signoff` |
| `bfw_pair`: setup, hold, IR drop, grid, DRC | met, 2% | slack 24 of 24 items pass; grid 7/7; ir, drc (183 of 912 windows) and lvs pass; 23 copy pins over their 60 ps input slew | r11 pair `signoff` |
| Crossings | every crossing listed | pass on the routed netlist | r11 `signoff` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), design review (`design_review.rst`), verification (`verification.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench (`bfw_tb.sv`) and the SRAM macro models |
| `constraints/` | SDC by mode: `bfw_func.sdc`, `bfw_shift.sdc`, and the flow's `bfw.sdc` |
| `flow/` | ORFS configuration, floorplan generator, Tcl hooks by stage, scan insertion |
| `scripts/` | own checks (floorplan and scan targets, reset X, scan shift, SLVT share, clock tree) and the layout pictures |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

## Building and testing

The project needs the tools installed on the build machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 with NumPy, KLayout's Python module for
the pictures, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs from `.ci/run`:

    make ci

It runs the model's self-test and the case check, the bench, mutants and coverage through `signoff`,
and the flow of `bfw` through global placement with `signoff run --early` on the placed database and
`scripts/check_floorplan.py`; then it writes views of the placed block and runs the pair's flow to its
placed database with `signoff run --early` on it.

Other targets: `make bench`, `make mutants`, `make coverage`; the block's stages `make synth`,
`floorplan`, `place`, `place-detail`, `cts`, `route`, `eco` (timing ECO on the routed block, which
`final` uses only with `FLOW_ECO=1`) and `final` (GDS); `make views` (LEF and a Liberty view a
corner from the routed block); the pair's stages `make pair-synth` to `pair-final`; the own checks
`make checks` and `make pair-checks` (reset X, scan shift, SLVT share, clock tree, Liberty views
against the block, chain pin match, flat timing of the pair), each with a `-misses` target that must
fail on a bad input. `make signoff` rebuilds both levels to GDS, runs `signoff` on both and every
own check; it takes hours and runs outside CI. Open misses stand in `signoff/pending`.

## Open items

- Setup misses by 128 ps at SS on the bank read data that crosses from the covariance port to the
  lanes' operand registers in one cycle (x1 and x2 drivers on 24 to 37 fF wires, and the gated read
  clock 60 ps late); hold misses by 34.6 ps at FF on 29 endpoints; 308 pins break the slew limit.
  The timing ECO (`flow/eco.tcl`) repaired all of it on its own estimate in run r11, but its
  detailed routing stopped both times on a pin that the ECO had not touched, which had no access
  point (DRT-1231). `make final` therefore finishes from detailed routing (the layout that was
  signed off), and `make final FLOW_ECO=1` runs the ECO.
  A register stage at the covariance port, or the lanes placed closer to it, would answer the setup
  miss in RTL or floorplan.
- IR drop of `bfw` is 1.06% (VDD) and 1.35% (VSS) against 1%: the M7 and M8 straps need a denser
  pitch over the lanes.
- The clock tree misses both of its own limits once extracted: insertion 397.5 ps (350) and skew
  146.4 ps (80), the covariance port's gated read clocks arriving last (`make check-clock`, r11).
  Clock slew at TT is 208 ps at 240 clock pins in lane 2 while SS and FF pass; not yet read.
- Hold repair after the tree adds about 5,700 buffers, mostly on scan inputs of neighbouring flops on
  different leaves of the tree; restitching the chains by leaf after the tree would remove most.
- `bfw_pair`: the scan and test inputs of the copies break their 60 ps input slew (94.5 ps at SS).
- The views carry one clock-to-output delay per arc (the longest), so output hold is optimistic in
  them by up to 112.6 ps (`wt_last` at SS), and the block's derates are counted again at the top
  (output setup 12.5 ps pessimistic): `make check-views` fails on 1,087 of 1,980 arcs (r11). Flat
  timing of the pair (`make check-flat`) fails on the block's own misses; the chain link between the
  copies meets setup by 574.0 ps and hold by 65.8 ps at FF, 20.3 ps less than the views show.
- `runs/signoff.csv` has not been written (no `signoff run --record` yet).
- Placed cells are far above the 50,000 that the requirements expect (see run r01).
