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

The figures come from the layouts built from commit `cfcfa11` and its
sign-off runs (runs/final_signoff.rst). SRAM paths, power and IR drop rest on
the kit's typical-only SRAM views and the specification's macro power, so
they are estimates.

| target | limit | lane | top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | FAIL on `record` only (see below) |
| step_cycles, streams held high | at most 3,200 | 2,334 | 2,334 |
| setup slack at SS, both modes | 0 ps or more | +45.4 ps | +84.0 ps |
| hold slack at SS and FF | 0 ps or more | +8.6 ps | +7.4 ps |
| flat setup / hold, engine | 0 ps or more | +45.3 ps / +7.4 ps | (flat) |
| clock skew, whole core domain, flat | at most 100 ps | 65.2 ps at SS | (flat) |
| static IR drop | 0.8% lane, 1.2% top | 0.71% | 0.64% |
| lane utilization, routed | 50% | 47.1% | |
| SLVT share, engine | at most 35% | 1.2% | 2.6% over all levels |
| channels between partitions | at most 12 um | | 11.90 um widest |
| yield rules (clock layers, padding, M7 tracks) | no violation | none | none |
| DRC markers beyond a stock block's, router violations | none | 0, 0 | 0, 0 |
| synthesized cells (planned 24,000 and 16,000) | 1.5 x locked size | 21,651 | 20,350 |
| mutants caught, all / control | 85% / 70% | 93% / 70% | 93% / 80% |
| line and branch coverage | 90% / 90% | 100% / 100% | 100% / 100% |

## What is closed and what is open

Closed: the specification, the interface, the reference model and its cases,
the RTL (frozen at commit `dc4e656`), the testbench, constraints by mode,
synthesis, both levels routed to GDS with their hand-off views, the whole
sign-off run of the lane (SIGNOFF PASS), every check of the top but
`record`, and the project's own checks on both
routed levels: flat timing, skew, the layout figures, the yield rules, the
scan shift through all 16 chains and the four-state reset check.

Open: the top is not signed off. Its last whole run passed 29 checks,
`levels` included, and failed only `record`: the top's power was first
recorded by a run in which the lanes' own runs were not matched, so it held
37.8 mW without the lanes, where the last run measured 252.1 mW with the four
lanes' 53.6 mW each. The record was renewed with `--only power --record`, and
a whole top run on it has not been made yet. The only row in
`signoff/pending` notes that the locked planned sizes are twice the
requirements' estimates. The design is therefore not signed off.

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
| `make signoff` | rebuilds every level from a clean checkout, signs off the lane and then the top, and runs the project's own checks |
| `make checks` | the own checks alone, on the routed levels |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` is a link to a folder outside the checkout and is never committed.
Run the two sign-off runs in the order that `make signoff` uses, with no
layout step between them: the top's levels check needs the lane's run on
the same GDS, and every merge writes a new GDS.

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
