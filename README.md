# Killdeer-BFW

Killdeer-BFW is a downlink beamforming weight engine, hardened as an arrayable ASAP7 macro `bfw`.
Each instance takes tagged channel snapshots off a west-to-east chain, keeps the subbands it owns,
builds one covariance matrix per user, finds each user's dominant one or two eigenvectors by
subspace iteration, and computes regularized zero-forcing weights for up to four users, which leave
on its south port. It runs at 1.0625 GHz (941 ps) with eight SRAMs, and an AHB-Lite slave on a
400 MHz fabric clock sets it up.

![bfw after detailed placement (run r04)](runs/img/r04_place.png)

*bfw after detailed placement, run r04: lanes red, orange, yellow and lime; covariance port green;
snapshot register cyan; sequencer blue; normalizer purple; SRAMs dark grey.*

## Targets and results

Figures come from the RTL of commit d08fea8 with the flow of commit ab7c873, and the runs named; `runs/README.rst` has the table of all
runs. The block is not signed off: it has been taken through the clock tree only, and no
`signoff` run beyond the function checks and `--early` has been made.

| Target | Limit | Result | Run |
|---|---|---|---|
| Full job (U 4, L 2, K 8, I 4) | 20,000 cycles | 18,868 cycles | bench `+test=workload` |
| Bit-exact weights against the model | every beat | 12 of 12 bench runs pass | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | `make mutants` |
| Line and branch coverage | 90% | 99.6% lines, 98.6% branches (not yet in CI) | `make coverage` |
| Setup at SS after placement, ideal clocks | within 5% of 941 ps (-47 ps) | -31.3 ps at global placement, -0.8 ps after repair | r03, r04 |
| Placed cells | about 50,000 | 75,107 (75,612 after synthesis) | r04 |
| Utilization, aspect ratio | 52%, 1.2 to 1.6 | 52.1%, 1.39 (core 216.0 x 155.0 um) | r04 |
| Clock insertion delay, skew at SS | 350 ps, 80 ps | 378.3 ps (miss), 60.6 ps, placement parasitics | r05, `make check-clock` |
| SLVT share | 35% at most | 11.9% placed, 11.0% after the tree | r04, r05 |
| Routing, IR drop, DRC, LVS, Liberty views, `bfw_pair` | see the requirements | not run yet | |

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

It runs the model's self-test and the case check, the bench, mutants through `signoff`, and the flow
of `bfw` through global placement with `signoff run --early` on the placed database and
`scripts/check_floorplan.py`. Other targets: `make bench`, `make mutants`, `make coverage`,
`make synth`, `make floorplan`, `make place`, `make place-detail`, `make cts`, and the own checks
`make checks` (each with a `-misses` target that must fail on a bad input). Open misses stand in
`signoff/pending`.

## Open items

- Routing, GDS, the hand-off views, every `signoff` check after placement, and `bfw_pair` are not
  built yet. Hold repair after the tree added 8,421 buffers, mostly on scan inputs (run r05).
- Placed cells are far above the 50,000 that the requirements expect (see run r01).
