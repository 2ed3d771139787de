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

Release 1.0 is commit `31b4936`. Every figure below comes from one
`make signoff THREADS=8` of that commit on a clean checkout with an empty
`build/`, run on 2026-12-23: both levels to GDS and their views, both
sign-off runs with the release bars (`signoff run ... --release`, the lane
first) and the project's own checks. The run's record is the
[Release 1.0 record](runs/release_1_0.rst). SRAM paths, power and IR drop
rest on the kit's typical-only SRAM views and the requirements' macro power,
so they are estimates. DRC ran on a sample of windows (39 of 195 in the lane,
237 of 1,184 at the top), as the sign-off command draws them.

| target | limit | lane | top |
|---|---|---|---|
| sign-off verdict, release bars | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks |
| step_cycles, streams held high | at most 3,200 | 2,334 | 2,334 |
| setup slack at SS, func | 0 ps or more | +43.9 ps | +42.8 ps |
| setup slack at SS, shift | 0 ps or more | +627.8 ps | +3,015.9 ps |
| hold slack, worst corner | 0 ps or more | +9.0 ps | +9.3 ps |
| clock skew over the core domain, flat | at most 100 ps | 77.2 ps at SS, 52.0 ps at FF (own level: 30.6 ps) | own level: 25.9 ps |
| static IR drop | 0.8% lane, 1.2% top | 0.76% | 0.96% |
| die area (locked goal) | 19,750 / 112,900 um2 | 19,259.6 um2 | 112,397.7 um2 |
| lane utilization, routed | 49% to 51% | 49.8% | |
| placed cells (requirements estimate; planned size, specification) | 24,000 / 16,000 / 112,000; 26,000 / 31,000 / 135,000 | 25,982 | 30,820 (engine 134,748) |
| synthesized cells (sign-off ceiling) | 48,000 / 32,000 | 21,458 | 18,971 |
| DRC markers beyond a stock block's, router violations | none | 0, 0 | 0, 0 |
| mutants caught, all / control | 85% / 70% | 96.7% / 70% | 96.7% / 80% |
| line and branch coverage | 90% / 90% | 100% / 100% | 100% / 100% |
| power, workload | | 53.5 mW | 251.1 mW with the lanes |

Own checks of the same run (`make checks`):

| check | result | figure |
|---|---|---|
| yield rules, lane and top | PASS | 0 clock nets below M5, 0 padding sites taken, 0 M7 shapes on 2,862 reserved tracks |
| placed-cell breakdown | PASS | every instance classified |
| lane timing models against the routed lane | PASS | within 1.2 ps at SS and FF (tolerance 10 ps) |
| flat timing, setup | PASS | +29.2 ps at SS (func) |
| flat timing, hold | PASS | +9.0 ps at FF |
| flat clock skew | PASS | 77.2 ps at SS, 52.0 ps at FF (limit 100 ps) |
| layout figures (utilization, SLVT, channels) | PASS | lane 49.8%, SLVT 5.0%, widest channel 11.904 um |
| four-state reset check | PASS | no control output unknown after reset |
| scan shift, routed netlists | PASS | 8 lane chains, 16 top chains, longest 2,335 flops |
| floorplan check, placed and routed | PASS | every pin on its edge, lane utilization in its band |

## What is closed and what is open

Closed: the specification, interface, integration notes and design review;
the RTL, frozen at `8a081ed`; the testbench, mutants and coverage; constraints
by mode; both levels at their outline goals (lane 148.608 x 129.6 um at
49.8%, die 732.672 x 153.408 um); both levels signed off with the release
bars in one `make signoff` from a clean checkout, with the own checks
passing; GDS that a rebuild reproduces byte for byte; hand-off views with
stand-alone SDC, a LEF that leaves the reserved M7 tracks open, and lane
Liberty views that match the routed lane. `signoff/pending` is empty.

Open and not met:

- The placed cells exceed the requirements' estimate of 112,000 for the
  engine. The specification's size section breaks the count down and gives
  the planned size that replaces it.
- SRAM timing, power and IR drop rest on typical-only SRAM views and are
  estimates; DRC ran on a sample of windows.
- The weaknesses listed in the verification notes and the design review
  (surviving mutants, no start marker on the streams) stand.

## Release 1.0

- Release commit: `31b4936`; the sign-off runs are that commit's
  `make signoff` on a clean checkout, recorded in
  [Release 1.0 record](runs/release_1_0.rst) with excerpts of both verdicts.
- Recorded figures: `runs/signoff.csv`, against which the release runs were
  judged. A release run may not record, so the figures were written before,
  by runs with `--only ... --record` on the working build of `d369f48`, whose
  GDS equal the release build's; `make record` renews them in whole runs.
- Views: `make views` writes GDS, LEF, netlist, SPEF, SDC for each mode and
  Liberty at SS, TT and FF for both levels into `build/<level>/views/`. They
  are built, not committed; the integration notes list each with its source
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
