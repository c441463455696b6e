# Killdeer-BFW

Killdeer-BFW is a downlink beamforming weight engine, hardened as an arrayable ASAP7 macro `bfw`.
Each instance takes tagged channel snapshots off a west-to-east chain, keeps the subbands it owns,
builds one covariance matrix per user, finds each user's dominant one or two eigenvectors by
subspace iteration, and computes regularized zero-forcing weights for up to four users, which leave
on its south port. It runs at 1.0625 GHz (941 ps) with eight SRAMs, and an AHB-Lite slave on a
400 MHz fabric clock sets it up.

![bfw floorplan, run r26](runs/img/bfw_floorplan.png)

*bfw as routed in run r26, the sign-off run, without its wires. Standard cells are coloured by the
top-level instance that they belong to, and the eight SRAMs are grey. The chain enters on the west and
leaves on the east at the same heights, the weights leave on the south, and AHB-Lite, clocks, resets
and scan are on the north. The routed pictures are `runs/img/r26_bfw.png` and `runs/img/r26_pair.png`.*

## Release 1.2 (ECO 1)

Release 1.2 is functional ECO 1 on release 1.1's routed block: a write to `LAST_JOB` that addresses
byte 2 or 3 clears the job count, and `ID` reads 0x4246_5702 (`doc/interface.rst`). The base RTL,
benches and flow scripts stay as release 1.1 has them, so `make` still rebuilds release 1.1 exactly.
The change is `eco/eco1/`: an RTL patch and a bench patch, which `make eco1-src` applies to a copy in
`build/eco1/src`, and the ECO stages on release 1.1's `6_final.odb`:

- `eco1-synth`: the patched copy synthesized with release 1.1's synthesis settings.
- `eco1-cone` (`cone.py`): yosys proves which of u_regs' 300 register inputs changed function,
  comparing the two netlists' cones cut at registers, macros and ports (18 changed: `done_count_q`
  and `ack_rdata[1:0]`), and writes the cells that rebuild those 18 cones in the database. A net of
  the new cone whose structure and driver the database already holds is reused.
- `eco1-place` (`eco1.tcl`): the cells go in, the old cones' gates left without loads come out, and
  detailed placement moves only the new cells, every start cell locked. Fill is taken out first and
  put back wherever no new cell landed.
- `eco1-route`: the release flow's ECO routing (`flow/eco_route.tcl`) for the changed nets, and
  after each stop on `DRT-1231` the nets of every cell that the stops named too, up to five attempts;
  every other net keeps its wires. `eco1` then extracts and writes the GDS as the release flow does.
- `eco1-handoff` and `eco1-pair`: the hand-off views from the ECO's database, and the pair built from
  them; `signoff-eco1` runs `signoff` on `signoff/bfw_eco1.toml` and `signoff/bfw_pair_eco1.toml`
  and the own checks on the ECO's block. `make signoff` runs release 1.1's sign-off and then this.

Release 1.2 is commit 4e8e183 (RTL 8e6948b with `eco/eco1/rtl.patch`). Commit c9077a7 then changed
the shift constraints and the hand-off and flat-timing checks (see Hand-off), which no layout stage
reads. Run r29 (`runs/r29_clean.rst`) is release 1.2's single run from a clean checkout: `make signoff
FLOW_CORES=12 SIGNOFF_CORES=12` from a clean clone of c9077a7 with an empty build folder, 5 h 35 min.
It rebuilt release 1.1 to r27's routed database byte for byte, applied the ECO (whose routed database
is also r27's), and gave SIGNOFF PASS at all four levels, with every own check passing. The two
release 1.1 sign-offs first failed on the exception count that the new shift constraints lower
(`record`, then `levels`), and passed when run again on the same build once `runs/signoff.csv` was
renewed; the ECO's sign-offs passed inside the run. r27 signed off the same databases earlier.

- `signoff run signoff/bfw_eco1.toml`: **SIGNOFF PASS** (30 checks passed in r29, `frozen`, `equiv`,
  `rtl` and `record` among them; antenna, rebuilt, levels and faults not applicable), with setup +5.1 ps
  at SS and hold +14.0 ps at FF (release 1.1 on the same build: +4.7 ps and +14.0 ps). Frozen:
  0 changes to ports, pins, pin order, outline, clock tree and placement, with the 55 removed gates
  listed. Goals: 100 cells added, 55 removed, 0 resized, 0 moved, 315 nets routed again (at most
  100, 60, 0, 0 and 360).
- `signoff run signoff/bfw_pair_eco1.toml`, on the pair built from the ECO's hand-off files:
  **SIGNOFF PASS** (28 checks passed, `levels` among them, on `bfw_eco1`'s passing report; frozen,
  antenna, rebuilt, goals, faults and record not applicable), with setup +51.6 ps at SS and hold
  +20.5 ps at FF (release 1.1's pair on the same build: +67.7 ps and +20.5 ps). The setup loss is on
  `rst_n` into the blocks: the ECO's views ask `rst_n` to arrive earlier against `clk` (see
  `doc/integration.rst`).
- Own checks on the ECO's block (`make eco1-checks`): every one passed, and each `-misses` target
  failed on its bad input: check-reset-x on the patched RTL (466 cycles), check-vt (SLVT on 17.1% of
  cells), check-clock (insertion 317.5 ps against 350, skew 45.8 ps against 80), check-scan (9
  chains, 7,852 flops, on release 1.1's chain list), and the pair's pin match (72 pairs), views
  (660 arcs at each corner, largest difference 0.9 ps) and flat timing (setup +5.1 ps at SS, hold
  +14.0 ps at FF).
- The patched benches pass all twelve block runs and the four pair runs (`make eco1-bench` in CI).
  On the patched copy, `signoff` mutants catch 28 of 30 and 16 of 20 in control logic, and coverage
  reaches 99.6% of lines and 98.6% of branches (`doc/verification.rst`, and the sign-off above).
- `eco1-cone`: 18 of 300 register inputs of u_regs changed, 282 proved unchanged; 100 cells added.
- `eco1-route`: the changed nets' routing stopped on a pin without an access point at the scan input
  of a lane register that the ECO does not touch, and again at another once the first register's nets
  were added; the third attempt, with the nets of both registers (187 nets), routed to 0 violations
  (587,206 um). Each attempt is a whole detailed routing, about 40 minutes here.
- In the lanes, 923 endpoints read less setup slack at SS than in release 1.1, by at most 12.5 ps
  (the scan inputs of the two registers whose nets were routed again) and with at least 19.9 ps left;
  the worst lane path is 0.3 ps better. Outside the lanes, paths from `u_seq.state`, which now also
  drives the new job-done logic, lost up to 22 ps with at least 53.9 ps left.

## Release 1.1 (signed off)

Release 1.1 is commit d7e9a15 (RTL 8e6948b). Run r26 (`runs/r26_release.rst`) built it with one
uninterrupted `make signoff FLOW_CORES=12 SIGNOFF_CORES=12` from a clean clone with an empty build
folder, in 3 h 39 min: the block's flow to GDS with two ECO rounds and the threshold-voltage ECO, the
hand-off, the pair's flow from the hand-off files, `signoff` on both levels and every own check.

- `signoff run signoff/bfw.toml`: **SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt,
  levels and faults not applicable), with setup +4.7 ps at SS and hold +14.0 ps at FF.
- `signoff run signoff/bfw_pair.toml`: **SIGNOFF PASS** (29 checks passed, `levels` among them;
  frozen, antenna, rebuilt, goals and faults not applicable).
- Every own check passed (check-model, check-floorplan, check-reset-x, check-vt, check-clock,
  check-scan, and the pair's pin match, views and flat timing), and each `-misses` target failed on
  its bad input as required. `make handoff-check` passed on the same build after the run.
- Under the shift constraints of c9077a7, run r29 (`runs/r29_clean.rst`) rebuilt release 1.1 from a
  clean clone to the same routed database (`6_final.odb` equal to r27's byte for byte) and, once the
  record's exception counts were renewed, gave **SIGNOFF PASS** at both levels with r26's figures
  (shift at the block: setup +4,227.9 ps at SS, hold +14.0 ps at FF). Every own check passed there,
  the hand-off check and flat timing in `shift` among them.

`signoff/pending` is empty, and `runs/signoff.csv` holds the figures of run r24, which r26 repeated
exactly (every database from detailed routing on, and every figure of both sign-off reports).

Release 1.0 (commit a40629d, run r17, `runs/r17_release.rst`) was not signed off. Its block missed
setup by 26.9 ps and hold by 11.1 ps, 5 pins broke the slew limit at SS, and the pair broke its 60 ps
slew limit at the copies' `scan_en` and `test_mode` pins.

## Targets and results

Figures come from the RTL of commit 8e6948b and run r26 (the sign-off run, commit d7e9a15) unless
another run is named; `runs/README.rst` has the table of all runs, and `runs/signoff.csv` the figures
that `signoff`'s record check holds later runs to.

| Target | Limit | Result | Run |
|---|---|---|---|
| Full job (U 4, L 2, K 8, I 4) | 20,000 cycles | 18,868 cycles | bench `+test=workload` |
| Bit-exact weights against the model | every beat | 16 of 16 bench items (block), 8 of 8 (pair) | r26 `signoff` bench |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 80.0% | r26 `signoff` |
| Line and branch coverage | 90% | 99.6% lines, 98.6% branches (also in CI) | r26 `signoff` |
| Gate-level simulation, equivalence, RTL match | pass | gatesim 24/24, equiv 6/6, rtl 7/7 on the routed netlist | r26 `signoff` |
| Setup at SS, routed, extracted | 0 | +4.7 ps (`u_seq.select_b[0]` to `gen_lane[1]`'s Booth products); TT +121.8 ps, FF +165.4 ps; before the threshold-voltage ECO -9.8 ps on 5 endpoints; r17: -26.9 ps, 10 endpoints; r21 (every net routed again on new guides after its ECO): -147.2 ps | r26 `signoff` |
| Hold, routed, extracted | 0 | +14.0 ps at FF, +22.6 ps at TT, +35.3 ps at SS; r17: -11.1 ps at FF on 5 endpoints | r26 `signoff` |
| Slew, capacitance | Liberty limits | 0 pins over at every corner in both modes, worst 308.1 ps at FF and 304.6 ps at SS against 320 ps; capacitance worst 16.8 fF against 23.0 fF; r17: 5 pins over at SS (worst 330.1 ps); r21: 235 pins | r26 `signoff` |
| Placed cells | about 50,000 | 82,202 (`signoff`'s placed_cells figure); 75,671 cells from synthesis; hold buffers inserted: 241 after the tree, 73 at global routing, 220 and 35 in the two ECO rounds (r11: 5,713 after the tree) | r26 `signoff`, flow logs |
| Utilization, die | 52%, aspect 1.2 to 1.6 | 55.4% of the core routed (standard cells 10,699 um2 and SRAMs 7,725 um2), die 220.32 x 159.3 um (aspect 1.38) | r26 `signoff` |
| Clock insertion, skew at SS | 350 ps, 80 ps | 317.5 ps, 45.9 ps (extracted, `make check-clock`), no clock net split after the tree; port registers within 14.7 ps of the mean; r21: 317.3 ps, 43.5 ps; r17: 331.1 ps, 62.1 ps with 11 clock nets split by the ECO; r12: 377.0 ps, 126.7 ps | r26 |
| SLVT share | 35% at most | 17.1% of 82,202 cells, 132 of them from the threshold-voltage ECO (r12: 14.1%) | r26, `make check-vt` |
| Global routing overflow, DRC, LVS | 0 | 0 overflow; 0 detailed-routing violations after routing and after the ECO; `signoff` routing passes, drc passes on the 74 of 368 windows it draws, lvs passes (metal traced to the pins; the kit has no LVS deck) | r26 `signoff` |
| Power, IR drop of `bfw` | drop 1% | 108.0 mW on the bench workload (59.1 mW of it the SRAMs' stated figures); drop VDD 0.64%, VSS 0.76% | r26 `signoff` |
| `bfw_pair`: setup, hold, IR drop, grid, DRC | met, 2% | SIGNOFF PASS: slack 24 of 24 items through the views (setup +67.7 ps at SS from `rst_n`, hold +20.5 ps at FF); ir VDD 0.88%, VSS 1.37%; electrical (worst slew 58.9 ps at the copies' pins against 60 ps), grid, routing, drc and lvs pass; flat timing (`make check-flat`) passes: in `func` setup +4.7 ps at SS and hold +14.0 ps at FF (the block's own paths), the chain link +491.1 ps setup and +57.1 ps hold flat (516.9 and 67.9 ps through the views); in `shift` (r29) setup +4,247.5 ps at SS and hold +14.0 ps at FF, on a scan link inside each copy | r26 pair `signoff`, r29 |
| Scan links timed at the top in `shift` | every endpoint constrained, with the hand-off files and the kit's Liberty | 0 unconstrained endpoints loading the hand-off `bfw_shift.sdc` at SS, TT and FF (`make handoff-check`) and timing `bfw_pair` flat in `shift` at SS and FF (`make check-flat`); with `test_mode` held at 1, 4,552 at the block (3,807 of them scan inputs) and 9,104 flat in the pair | r29 |
| Liberty views within 10 ps of the block | every port arc | 0 of 1,980 arcs (660 at each of SS, TT and FF) beyond 10 ps, largest 0.9 ps (`make check-views` on the hand-off files); chain pin match passes | r26, `make handoff-check` and the pair's checks |
| Crossings | every crossing listed | pass on the routed netlist (r21 failed: a synchronizer first stage ended scan chain 1) | r26 `signoff` |

## Hand-off

`make handoff` writes the routed block's GDS, LEF abstract, Liberty models at SS, TT and FF,
scan-inserted netlist, SPEF and one stand-alone SDC per mode (`func`, `shift`, with the clock arrival
written as numbers) into `build/handoff/bfw`; `BFW_BUILD` names the flow build. `make handoff-check`
loads the SDCs against the netlist at every corner and fails on any message, an unconstrained
endpoint included, checks the chain pin match and compares the Liberty models with the block. The
`shift` files hold only `scan_en` by case analysis and leave `test_mode` free: with `test_mode`
held at 1, OpenSTA passes no rising edge through the kit's clock gates, and every register behind
one goes unclocked (`doc/integration.rst`, Constraints). `doc/integration.rst` gives what the top needs to place, power, clock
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
| `eco/eco1/` | ECO 1 (release 1.2): RTL and bench patches, the cone proof and rebuild (`cone.py`), the placement stage (`eco1.tcl`), its make targets (`eco1.mk`) and the layout picture of the change |
| `runs/` | run table and records |

## Building and testing

The project needs the tools installed on the build machine: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Python 3 with NumPy, KLayout's Python module for
the pictures, and the `signoff` command, which is the project's sign-off.

The test command, which CI runs from `.ci/run`:

    make ci

It runs the model's self-test and the case check, the bench, the ECO 1 copy's bench
(`make eco1-bench`: `signoff run signoff/bfw_eco1.toml --only design,bench` on the patched copy),
mutants and coverage through `signoff`,
and the flow of `bfw` through global placement with `signoff run --early` on the placed database and
`scripts/check_floorplan.py`; then it writes views of the placed block and runs the pair's flow to its
placed database with `signoff run --early` on it.

Other targets: `make bench`, `make mutants`, `make coverage`; the block's stages `make synth`,
`floorplan`, `place`, `place-detail`, `cts`, `route`, `eco` (two ECO rounds on the routed block,
each with clock leaf splits, port buffers at their pins, repair on the extracted parasitics, and every
signal net routed again, the changed nets on new guides and the others along their kept guides),
`eco-vt` (cells of the setup paths within 15 ps of missing go from LVT to SLVT in place, nothing
routed again; `final` finishes from it, or from detailed routing with `FLOW_ECO=0`) and `final` (GDS); `make handoff` and `make handoff-check`;
`make views` (LEF and a Liberty view a corner from the routed block); the pair's stages `make pair-synth` to `pair-final`; the own checks
`make checks` and `make pair-checks` (reset X, scan shift, SLVT share, clock tree, Liberty views
against the block, chain pin match, flat timing of the pair), each with a `-misses` target that must
fail on a bad input; `make check-clock-grt` (and `check-clock-grt-misses`) judges the tree step's
database on the flow's own global routing, which reads the routed tree's skew within a few ps (r18),
before detailed routing. `make signoff` rebuilds both levels to GDS, runs `signoff` on both and every
own check; it runs outside CI. `make signoff` writes the hand-off (`make handoff`) before it builds the
pair, so the pair is built from the handed-off files. From a clean clone it took 3 h 39 min on 12
threads (run r26; r17: 5 h 02 min). Open misses stand in
`signoff/pending`.

## Open items

Both levels are signed off: release 1.1 in runs r26 and r29, release 1.2 in runs r27 and r29 (r29,
from a clean clone, under the present shift constraints). These weaknesses remain.

- Setup at SS holds by +4.7 ps after the threshold-voltage ECO, and by -9.8 ps before it: the margin
  is thin, and the last misses moved from the covariance port (r12 to r21) to the sequencer's stage
  controls (`u_seq.round_shift`, `u_seq.select_b`, one register driving a control of all four lanes
  through a buffer tree). Moving the bank mux into the read stage (r23, reviewed, bit-exact, kept as
  `runs/r23_read_stage.patch`) and per-lane stage controls were judged on global routing only and
  are not in the RTL.
- The ECO routes every signal net again in each of its two rounds (about 25 minutes of detailed
  routing on 12 threads each, r24): the changed nets alone stopped on pins without an access point
  (`DRT-1231`) in r19 and r21. Only the changed nets get new guides, so the repair's estimate held
  within 23 ps in both rounds of r24 (+19.9 to -3.4 ps, +12.5 to -9.8 ps).
- Detailed routing and the two ECO rounds, each of which routes again in detail, took 1 h 58 min of
  the 3 h 39 min of `make signoff` (r26).
- Placed cells are far above the 50,000 that the requirements expect (see run r01).
- r29's `make signoff` returned status 2, because release 1.1's two sign-offs inside it failed on
  the renewed exception count (`record` at the block, then `levels` at the pair). They passed when run
  again on the same build, not inside the one `make signoff`. Equality with r26's databases cannot be
  shown directly, since r26's digests were not kept; r29's sign-off figures are r26's.
- The ECO's routing of its changed nets stops on `DRT-1231` at the scan inputs of two lane registers
  that the ECO does not touch, as r19 and r21 did, one after the other; `eco1-route` therefore makes
  three whole detailed routings (15 to 17 minutes each in r29) before one routes. Working out pin
  access for all cells before the incremental route, which might avoid the stops, was not tried.
- ECO 1 costs a few lane paths some slack (at most 12.5 ps at SS, with at least 19.9 ps left), on
  the scan inputs of the two lane registers whose nets the routing took up again; the aim
  that no lane path loses slack is not met to the letter (`runs/r27_eco1.rst`, Slack before and
  after).
