# Catawba-PME

Catawba-PME is the ik-differentiation field engine of a molecular dynamics
accelerator. Once per step it takes the influence-weighted half spectrum of a
16 x 16 x 16 charge mesh, multiplies each sample by i times its signed
wavenumber along x, y and z, and runs three inverse real 3D transforms that
give the x, y and z field grids. It is built in ASAP7 for a 1.05 GHz core
clock as a top level, `catawba_pme`, around four copies of the hardened
transform lane `pme_lane`, with 23 SRAM macros.

![catawba_pme routed](runs/catawba_pme_routed.png)

## Targets and results

Release 1.1 recovers placed cells at the same clock, function and budgets of
the constraints. Release 1.1 is commit `fa0182d`. One `make signoff
THREADS=8` of it on a clean checkout with an empty `build/` signed off both
levels with the release bars (SIGNOFF PASS, 29 checks in the lane and 30 at
the top) and passed the own checks, which were run again by hand on the
release build after the first run was ended, as the
[Release 1.1 record](runs/release_1_1.rst) gives. The figures below were
given by the record runs of the working build of the same commit, whose GDS
the release run reproduced byte for byte: both levels routed with
`THREADS=8` (GDS sha256 beginning `0b01e0fe9a59809e` for the lane and
`d9f914f382235aec` for the top), both sign-off runs with `--record` (the
lane first), `make cells` and `make checks`. This build is run r6 of the
records [Lane run 9: placed-cell
recovery](runs/pme_lane_9_cell_recovery.rst) and [Top run 10: placed-cell
recovery](runs/catawba_pme_10_cell_recovery.rst). Release 1.0's figures come
from one `make signoff THREADS=8` of commit `31b4936` on a clean checkout
with the release bars, recorded in the [Release 1.0
record](runs/release_1_0.rst). SRAM paths, power and IR drop rest on the
kit's typical-only SRAM views and the requirements' macro power, so they are
estimates. DRC ran on a sample of windows, as the sign-off command draws
them.

| target | limit | lane 1.0 (release run of `31b4936`) | lane 1.1 (record run r6) | top 1.0 (release run of `31b4936`) | top 1.1 (record run r6) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks, release bars | PASS, 28 checks | PASS, 30 checks, release bars | PASS, 29 checks |
| step_cycles, streams held high | at most 3,200 | 2,334 | 2,334 | 2,334 | 2,334 |
| setup slack at SS, func | 0 ps or more | +43.9 ps | +37.3 ps | +42.8 ps | +50.2 ps |
| setup slack at SS, shift | 0 ps or more | +627.8 ps | +600.4 ps | +3,015.9 ps | +3,383.1 ps |
| hold slack, worst corner | 0 ps or more | +9.0 ps | +8.3 ps | +9.3 ps | +8.6 ps |
| clock skew over the core domain, flat | at most 100 ps | 77.2 ps at SS, 52.0 ps at FF (own level: 30.6 ps) | 60.0 ps at SS, 47.2 ps at FF (own level: 18.7 ps) | own level: 25.9 ps | own level: 23.9 ps |
| static IR drop, worst rail | 0.8% lane, 1.2% top | 0.76% | 0.47% | 0.96% | 0.92% |
| die area (locked goal) | 19,750 / 112,900 um2 | 19,259.6 um2 | 18,587.8 um2 | 112,397.7 um2 | 109,216.7 um2 |
| lane utilization, routed | 49% to 51% | 49.8% | 50.4% | | |
| placed cells, engine (release 1.1 target) | at most 120,000 | | | 134,748 | 116,458 |
| placed cells (requirements estimate) | 24,000 / 16,000 / 112,000 | 25,982 | 23,205 | 30,820 | 23,638 |
| synthesized cells (sign-off ceiling) | 48,000 / 32,000 | 21,458 | 21,458 | 18,971 | 19,151 |
| DRC markers beyond a stock block's, router violations | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| DRC windows sampled | | 39 of 195 | 39 of 195 | 237 of 1,184 | 231 of 1,152 |
| mutants caught, all / control | 85% / 70% | 96.7% / 70% | 96.7% / 70% | 96.7% / 80% | 96.7% / 80% |
| line and branch coverage | 90% / 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |
| power, workload | | 53.5 mW | 53.1 mW | 251.1 mW with the lanes | 248.0 mW with the lanes |

Power by group, at TT on the workload run. The top's columns give its own
cells, its macro group (store macros and lane views) and the four lanes,
which sign-off counts at the power of the lane's own run.

| group | lane 1.0 | lane 1.1 | top 1.0 | top 1.1 |
|---|---|---|---|---|
| clock | 1.547 mW | 1.368 mW | 1.956 mW | 1.745 mW |
| sequential | 3.620 mW | 3.689 mW | 3.626 mW | 3.916 mW |
| combinational | 3.858 mW | 3.491 mW | 4.498 mW | 3.250 mW |
| macros | 44.503 mW | 44.510 mW | 26.880 mW | 26.880 mW |
| four lanes | | | 214.1 mW | 212.2 mW |
| total | 53.528 mW | 53.058 mW | 251.1 mW | 248.0 mW |

Own checks. Release 1.0's come from `make checks` in its release run, and
release 1.1's from `make checks` on run r6 after its record runs.

| check | 1.0 result | 1.0 figure | 1.1 result | 1.1 figure |
|---|---|---|---|---|
| yield rules, lane and top | PASS | 0 clock nets below M5, 0 padding sites taken, 0 M7 shapes on 2,862 reserved tracks | PASS | 0 clock nets below M5, 0 padding sites taken, 0 M7 shapes on 2,781 reserved tracks |
| placed-cell breakdown | PASS | every instance classified | PASS | every instance classified, lane 23,205, top 23,638 |
| lane timing models against the routed lane | PASS | within 1.2 ps at SS and FF (tolerance 10 ps) | PASS | within 1.9 ps at SS and 0.9 ps at FF (tolerance 10 ps) |
| flat timing, setup | PASS | +29.2 ps at SS (func) | PASS | +37.0 ps at SS (func) |
| flat timing, hold | PASS | +9.0 ps at FF | PASS | +8.7 ps at FF |
| flat clock skew | PASS | 77.2 ps at SS, 52.0 ps at FF (limit 100 ps) | PASS | 60.0 ps at SS, 47.2 ps at FF (limit 100 ps) |
| layout figures (utilization, SLVT, channels) | PASS | lane 49.8%, SLVT 5.0%, widest channel 11.904 um | PASS | lane 50.4%, SLVT 6.2% of the engine, widest channel 11.904 um |
| four-state reset check | PASS | no control output unknown after reset | PASS | no unknown value in 3,242 clk cycles from reset |
| scan shift, routed netlists | PASS | 8 lane chains, 16 top chains, longest 2,335 flops | PASS | 8 lane chains, 16 top chains, longest 2,335 flops, no mismatch |
| floorplan check, placed and routed | PASS | every pin on its edge, lane utilization in its band | PASS | every pin on its edge, lane utilization in its band |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review;
the RTL, frozen at `8a081ed`; the testbench, mutants and coverage;
constraints by mode; both levels at their outline goals (lane 143.424 x
129.6 um at 50.4%, die 711.936 x 153.408 um); the engine at 116,458 placed
cells, within release 1.1's target of 120,000; both levels passing sign-off
in their record runs on the working build, with the own checks passing on
it; the equivalence of both levels' netlists with the RTL and with
synthesis, with one limit: 569 of the lane's 19,541 compare points rest on
20,000 random cycles and are not proved, and the check passes on simulation
for them (Verification, section Equivalence); hand-off views with
stand-alone SDC and a LEF that leaves the reserved M7 tracks open.
`signoff/pending` is empty.

Open and not met:

- The engine's 116,458 placed cells still exceed the requirements' estimate
  of 112,000 by 4,458. The synthesized netlists come to 105,010. What stands
  between is the layout's own cells: repair repeaters (1,986 at the top and
  726 a lane), hold buffers (536 a lane and 1,675 at the top), port buffers
  (350 a lane and 487 at the top) that sign-off's rule of a buffer at every
  port requires, and the clock trees (355 a lane and 324 at the top). The
  specification's size section gives the breakdown.
- SRAM timing, power and IR drop rest on typical-only SRAM views and are
  estimates.
- DRC ran on sampled windows: 39 of the lane's 195 and 231 of the top's
  1,152 in one draw of each record run. The further draws are given in the
  Release 1.1 record.
- The equivalence of 569 of the lane's compare points rests on random
  cycles, as above.
- The weaknesses listed in the verification notes and the design review
  (surviving mutants, no start marker on the streams) stand.

## Releases

- Release 1.0: commit `31b4936`, signed off with the release bars by
  `make signoff` on a clean checkout, recorded in the
  [Release 1.0 record](runs/release_1_0.rst) with excerpts of both verdicts.
- Release 1.1: commit `fa0182d`, signed off with the release bars by
  `make signoff` on a clean checkout, recorded in the
  [Release 1.1 record](runs/release_1_1.rst) with both verdicts and the
  further DRC draws. The record runs of the working build renewed the recorded figures in `runs/signoff.csv`,
  against which a release run is judged. A release run may not record, so
  `make record` renews them in whole runs beforehand.
- Views: `make views` writes GDS, LEF, netlist, SPEF, SDC for each mode and
  Liberty at SS, TT and FF for both levels into `build/<level>/views/`. They
  are built, not committed. The integration notes list each with its source
  run and checksum.

## Tools

You need the installed sign-off command `signoff`, which is the project's
sign-off: only `SIGNOFF PASS` signs a level off. You also need
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator, KLayout and Python 3 with NumPy. The team's own synthesis,
layout, simulation and equivalence tools, their versions and the step each
one runs are described in [tools/README.rst](tools/README.rst).

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sources, testbench, mutants, coverage, synthesis, lane placement and its checks, equivalence, early sign-off of both levels, floorplan and yield-rule checks |
| `make synth` | synthesizes both levels into `build/` |
| `make place-lane`, `make place-top` | runs the flow through detailed placement |
| `make views` | routes both levels and writes GDS, LEF, Liberty, netlist, SPEF and SDC into `build/<level>/views/` |
| `make signoff` | rebuilds every level from a clean checkout, signs off the lane and then the top with the release bars, and runs the project's own checks |
| `make record` | writes the sign-off figures of both present layouts into `runs/signoff.csv`, in whole runs of their own |
| `make checks` | the own checks on the routed levels: yield rules, cell breakdown, lane timing models, flat timing and figures, four-state reset, scan shift, floorplan |
| `make cells` | the placed-cell breakdown of both routed levels |
| `make pictures` | the routed pictures of both levels |
| `make power-sources` | the top's bump feed points, written into `signoff/catawba_pme.toml` |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` is a link to a folder outside the checkout and is never committed.
The lane is signed off before the top, whose `levels` check needs the lane's
own run. Both GDS files are written with fixed time stamps, so a rebuild of
the same commit at the same thread count gives the same files.

## Documents

- [Specification](doc/specification.rst): data flow, arithmetic, schedule,
  clocks, size, floorplan, power, scan and the RTL freeze.
- [Interface](doc/interface.rst): ports, registers and every outcome that a
  verifier needs.
- [Integration notes](doc/integration.rst): pins, reserved tracks, bumps,
  clocks and resets at the boundary.
- [Design review](doc/design_review.rst): the failing cases found in the plan
  and their fixes.
- [Verification](doc/verification.rst): testbench runs, mutants, coverage,
  own scripts and what is not tested.
- `runs/`: the table of runs (`runs.csv`), a record of each run that decided
  something, the layout pictures and the yield-rule reports.
