# Killdeer-BFW

Killdeer-BFW is a downlink beamforming weight engine, hardened as an arrayable ASAP7 macro `bfw`.
Each instance takes tagged channel snapshots off a west-to-east chain, keeps the subbands it owns,
builds one covariance matrix per user, finds each user's dominant one or two eigenvectors by
subspace iteration, and computes regularized zero-forcing weights for up to four users, which leave
on its south port. It runs at 1.0625 GHz (941 ps) with eight SRAMs, and an AHB-Lite slave on a
400 MHz fabric clock sets it up.

![bfw floorplan, run r17](runs/img/bfw_floorplan.png)

*bfw as routed in run r17, the release run, without its wires. Standard cells are coloured by the
top-level instance that they belong to, and the eight SRAMs are grey. The chain enters on the west and
leaves on the east at the same heights, the weights leave on the south, and AHB-Lite, clocks, resets
and scan are on the north. The routed picture is `runs/img/r17_bfw.png`.*

## Release 1.0

Release 1.0 is commit a40629d, tagged `v1.0`. Run r17 (`runs/r17_release.rst`) built it from a clean
clone with an empty build folder: `make signoff` (the block's flow to GDS with one ECO round, the
hand-off, the pair's flow from the hand-off files, `signoff` on both levels and every own check),
then `make handoff` and `make handoff-check`. **Neither level is signed off.** `bfw` passes 25 of
`signoff`'s checks, among them drc, lvs, routing, ir, clocks, power, bench, gatesim, equiv, rtl,
crossings and mutants, and misses three:

- slack: setup -26.9 ps at SS on 10 of 16,834 endpoints (the covariance port's read registers to the
  lanes' operand registers, across the die), hold -11.1 ps at FF on 5 endpoints inside one lane;
- electrical: 5 pins over the 320 ps slew limit at SS, worst 330.1 ps (TT and FF pass);
- record: cell area and power moved by more than 2% from the recorded run r12 (figures renewed
  from r17 after the run, with `signoff run --record --only size,power`).

`bfw_pair`, built from the hand-off files, passes 25 checks (slack through the views, ir, drc, lvs
among them), stays open on `levels` while the block is not signed off, and fails `electrical`: the
copies' `scan_en` and `test_mode` pins see up to 89.3 ps of slew at SS against the 60 ps that the pair
holds at the copies' pins; `record` failed too, on figures that moved from r12's pair, and was
renewed after the run. The views check, the chain pin match and the scan flush pass; flat timing of
the pair misses only by the block's own paths.

The release ships r17's database, the one that its own checkout builds. The hand-off files are in
`build/handoff/bfw` after `make handoff`. Every open miss stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the RTL of commit 8e6948b and run r17 (the release run, commit a40629d) unless
another run is named; `runs/README.rst` has the table of all runs, and `runs/signoff.csv` the figures
that `signoff`'s record check holds later runs to.

| Target | Limit | Result | Run |
|---|---|---|---|
| Full job (U 4, L 2, K 8, I 4) | 20,000 cycles | 18,868 cycles | bench `+test=workload` |
| Bit-exact weights against the model | every beat | 16 of 16 bench items (block), 8 of 8 (pair) | r17 `signoff` bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 80.0% | r17 `signoff` |
| Line and branch coverage | 90% | 99.6% lines, 98.6% branches (also in CI) | r17 `signoff` |
| Gate-level simulation, equivalence, RTL match | pass | gatesim 24/24, equiv 6/6, rtl 7/7 on the routed netlist | r17 `signoff` |
| Setup at SS, routed, extracted | 0 | -26.9 ps, 10 endpoints (covariance port to the lanes' operand registers); TT +127.5 ps, FF +176.4 ps; r12 after three ECO rounds: -8.95 ps, 3 endpoints; r21 (every net routed again after its ECO): -147.2 ps, 123 endpoints | r17 `signoff` |
| Hold, routed, extracted | 0 | -11.1 ps at FF on 5 endpoints inside `gen_lane[3]`, +2.9 ps at TT, +8.9 ps at SS; r12: +4.6 ps at FF; r21: passes at every corner (+0.3 ps) | r17 `signoff` |
| Slew, capacitance | Liberty limits | 5 pins over 320 ps at SS (worst 330.1 ps), none at TT and FF; capacitance passes; r12: 33 pins (worst 372 ps); r21: 235 pins (worst 662 ps) | r17 `signoff` |
| Placed cells | about 50,000 | 81,476 (`signoff`'s placed_cells figure); 75,671 cells from synthesis; hold buffers inserted: 509 after the tree, 263 at global routing, 150 in the ECO (r11: 5,713 after the tree) | r17 `signoff`, flow logs |
| Utilization, die | 52%, aspect 1.2 to 1.6 | 55.2% of the core routed (standard cells 10,609 um2 and SRAMs 7,725 um2), die 220.32 x 159.3 um (aspect 1.38) | r17 `signoff` |
| Clock insertion, skew at SS | 350 ps, 80 ps | 317.3 ps, 43.5 ps (extracted, `make check-clock`), no clock net split after the tree; port registers within 12.2 ps of the mean; r17: 331.1 ps, 62.1 ps with 11 clock nets split by the ECO; r12: 377.0 ps, 126.7 ps | r21 |
| SLVT share | 35% at most | 17.1% of 81,476 cells (r12: 14.1%) | r17, `make check-vt` |
| Global routing overflow, DRC, LVS | 0 | 0 overflow; 0 detailed-routing violations after routing and after the ECO; `signoff` routing passes, drc passes on the 74 of 368 windows it draws, lvs passes (metal traced to the pins; the kit has no LVS deck) | r17 `signoff` |
| Power, IR drop of `bfw` | drop 1% | 107.1 mW on the bench workload (59.1 mW of it the SRAMs' stated figures); drop VDD 0.74%, VSS 0.77% | r17 `signoff` |
| `bfw_pair`: setup, hold, IR drop, grid, DRC | met, 2% | slack 24 of 24 items pass through the views (setup +50.4 ps at SS, hold +13.0 ps at FF); ir VDD 0.87%, VSS 1.36%; grid, routing, drc and lvs pass; electrical fails: 89.3 ps of slew at SS on `u_west/scan_en` against the 60 ps held at the copies' pins. Flat timing (`make check-flat`) misses only by the block's own -26.9 ps (setup, SS) and -11.1 ps (hold, FF); the chain link meets setup by 546.7 ps and hold by 46.9 ps flat | r17 pair `signoff` |
| Liberty views within 10 ps of the block | every port arc | 0 of 1,980 arcs (660 at each of SS, TT and FF) beyond 10 ps, largest 0.9 ps (`make check-views` on the hand-off files); chain pin match passes | r17, `make check-views` |
| Crossings | every crossing listed | pass on the routed netlist | r17 `signoff` |

## Hand-off

`make handoff` writes the routed block's GDS, LEF abstract, Liberty models at SS, TT and FF,
scan-inserted netlist, SPEF and one stand-alone SDC per mode (`func`, `shift`, with the clock arrival
written as numbers) into `build/handoff/bfw`; `BFW_BUILD` names the flow build. `make handoff-check`
loads the SDCs against the netlist at every corner, checks the chain pin match and compares the
Liberty models with the block. `doc/integration.rst` gives what the top needs to place, power, clock
and constrain four instances in a row.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`), verification (`verification.rst`) |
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
`floorplan`, `place`, `place-detail`, `cts`, `route`, `eco` (one ECO round on the routed block:
clock leaf splits, port buffers at their pins, repair on the extracted parasitics and routing of the
changed nets; `final` finishes from it, or from detailed routing with
`FLOW_ECO=0`) and `final` (GDS); `make handoff` and `make handoff-check`;
`make views` (LEF and a Liberty view a corner from the routed block); the pair's stages `make pair-synth` to `pair-final`; the own checks
`make checks` and `make pair-checks` (reset X, scan shift, SLVT share, clock tree, Liberty views
against the block, chain pin match, flat timing of the pair), each with a `-misses` target that must
fail on a bad input; `make check-clock-grt` (and `check-clock-grt-misses`) judges the tree step's
database on the flow's own global routing, which reads the routed tree's skew within a few ps (r18),
before detailed routing. `make signoff` rebuilds both levels to GDS, runs `signoff` on both and every
own check; it runs outside CI. `make signoff` writes the hand-off (`make handoff`) before it builds the
pair, so the pair is built from the handed-off files. From a clean clone it took 5 h 02 min on 12
threads (run r17). Open misses stand in `signoff/pending`.

## Open items

Neither level is signed off. Release 1.0 ships run r17's database; every figure above is r17's unless
another run is named, and every miss stands in `signoff/pending`.

- Setup misses by 26.9 ps at SS on 10 endpoints, all of them the covariance port's read registers to
  the lanes' operand registers across the die (r17; r12 after three ECO rounds: -8.95 ps on 3). The
  ECO round took it from -111.6 ps to -20.6 ps on its own estimate, and rerouting every net left
  -26.9 ps.
- Hold misses by 11.1 ps at FF on 5 endpoints inside `gen_lane[3]` (r17), after one ECO round with a
  10 ps hold margin.
- 5 pins break the 320 ps slew limit at SS, worst 330.1 ps; none at TT or FF, none on scan-enable
  nets (r17; r12: 33, worst 372 ps).
- The clock tree is now built by floorplan region (taps per channel between the SRAM columns, gate
  copies as register sinks, leaves split by load; run r20). Routed and extracted in run r21 it meets
  its limits with no clock net split after the tree (r17: 11, r19: 18): insertion 317.3 ps, skew
  43.5 ps, port registers within 12.2 ps of the mean (`make check-clock` on the final database).
- Run r21 (a clean clone of 99005ab, the first routed run of that tree) is not better than release
  1.0 on timing: the ECO's changed-net routing stopped on `DRT-1231` twice and every net was routed
  again, and `signoff` then read setup -147.2 ps at SS on 123 endpoints (the covariance class) and
  235 pins over the slew limit at SS (worst 662 ps), with hold passing everywhere; crossings failed on
  a synchronizer first stage that ends scan chain 1 after the tree's chain reordering. The pair
  passed slack, electrical, grid and ir.
- `bfw_pair` missed the 60 ps slew that it holds at the copies' pins on `scan_en` and `test_mode`
  (89.3 ps at SS on `u_west/scan_en`, r17), since timing repair removed the copies' pin buffers on
  those nets; they are dont_touch now, and the pair's electrical checks passed on r17's hand-off
  views with that flow and in r21, with grid and ir. It stays open while the block is not signed
  off (`levels`).
- The ECO routes the nets it changed in a session of its own (`flow/eco_route.tcl`), from the
  legalized database. In r19 and r21 that routing stopped in its third iteration on scan pins without
  an access point (`DRT-1231`). The flow then routes again with every net of the cells named (in r21
  it stopped on another such pin) and, if that fails too, routes every signal net from a fresh
  session, which took 34 minutes of detailed routing on 12 threads in r21.
- The setup class has had three attempts at the flow and one at the RTL: clocking the read registers
  early (r22) gained 12 ps and broke the skew limit on global routing; moving the bank mux into the
  read stage (r23, reviewed, bit-exact, kept as `runs/r23_read_stage.patch`) read -6.8 and -34.5 ps
  on global routing in two trials, with the scaling left 95 ps of wire from its lane and the
  sequencer's single stage registers driving all four lanes. Neither is in the flow or the RTL.
- Placed cells are far above the 50,000 that the requirements expect (see run r01).
