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

The figures come from one `make signoff` of commit `cb7917f` on a clean
checkout with an empty `build/`, run on 2026-12-23: both sign-off runs
(`signoff run ... --record`, the lane first) and the project's own checks.
The record is [runs/final_signoff.rst](runs/final_signoff.rst). SRAM paths,
power and IR drop rest on the kit's typical-only SRAM views and the
requirements' macro power, so they are estimates. DRC ran on a sample of
windows (39 of 195 in the lane, 237 of 1,184 at the top), as the sign-off
command draws them.

| target | limit | lane | top |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks |
| step_cycles, streams held high | at most 3,200 | 2,334 | 2,334 |
| setup slack at SS, func | 0 ps or more | +53.4 ps | +77.7 ps |
| setup slack at SS, shift | 0 ps or more | +634.6 ps | +2,639.8 ps |
| hold slack, worst corner | 0 ps or more | +9.6 ps | +7.6 ps |
| clock skew, own level (flat: at most 100 ps) | | 22.9 ps | 25.5 ps (flat 168.7 ps, open) |
| static IR drop | 0.8% lane, 1.2% top | 0.76% | 0.96% |
| die area (locked goal) | 19,750 / 112,900 um2 | 19,259.6 um2 | 112,397.7 um2 |
| lane utilization, routed | 49% to 51% | 50.1% | |
| placed cells (requirements' estimate) | 24,000 / 16,000 / 112,000 | 26,528 | 32,780 (engine 138,892) |
| synthesized cells (sign-off ceiling) | 48,000 / 32,000 | 21,458 | 18,971 |
| DRC markers beyond a stock block's, router violations | none | 0, 0 | 0, 0 |
| mutants caught, all / control | 85% / 70% | 96.7% / 70% | 96.7% / 80% |
| line and branch coverage | 90% / 90% | 100% / 100% | 100% / 100% |
| power, workload | | 53.5 mW | 251.3 mW with the lanes |

Own checks of the same run (`make checks`):

| check | result | figure |
|---|---|---|
| yield rules, lane and top | PASS | 0 clock nets below M5, 0 padding sites taken, 0 M7 shapes on 2,862 reserved tracks |
| placed-cell breakdown | PASS | lane 26,528, top 32,780; every instance classified |
| lane timing models against the routed lane | FAIL | clock-to-output arcs up to 80 ps optimistic at SS |
| flat timing, setup | PASS | +33.1 ps at SS (func) |
| flat timing, hold | FAIL | -15.7 ps at FF on 157 stream inputs |
| flat clock skew | FAIL | 168.7 ps at SS (limit 100 ps) |
| layout figures (utilization, SLVT, channels) | not run | skipped after the flat-timing failure; the lane read 50.1% by the same script on the same layout |
| four-state reset check | PASS | no control output unknown after reset |
| scan shift, routed netlists | PASS | 8 lane chains, 16 top chains, longest 2,335 flops |
| floorplan check, placed and routed | PASS | every pin on its edge, lane utilization in its band |


## What is closed and what is open

Closed: the specification, interface, integration notes and design review;
the RTL, frozen at `8a081ed`; the testbench, mutants and coverage; constraints
by mode, with `scan_en` bounded in shift mode and the `pclk` chain timed
against `pclk`; both levels at their outline goals (lane 148.608 x 129.6 um
at 50.1%, die 732.672 x 153.408 um) with no global-route overflow; both
levels pass the sign-off command in one `make signoff` from a clean checkout;
GDS that a rebuild reproduces byte for byte; hand-off views with stand-alone
SDC and a LEF that leaves the reserved M7 tracks open.

Open, each a row of `signoff/pending`, so the engine is not closed and
release 1.0 is not made:

- `flat_skew`: flat clock skew over the core domain is 168.7 ps at SS against
  100 ps. Transpose bank 0 of lane 0 stands in the lane's far west corner
  since the new outline, and its clock buffer hangs on a feed net far from it.
- `flat_hold`: flat hold misses by 15.7 ps at FF on 157 stream inputs
  (`spec_data` into the spectrum store's write register). The top's flow
  repairs them against a reference 10 ps early, which flat timing, with the
  lanes' registers in the port reference, shows is not enough.
- `lane_timing_model`: the lane's Liberty views agree with the routed lane on
  every input arc within 0.3 ps, but their clock-to-output arcs are optimistic
  by up to 80 ps at SS on `lo_` and 27 ps on `ctl_overflow`. Do not time the
  lane from them.
- The release runs (`--release`) were not made, since these items are open.
- The placed cells exceed the requirements' estimate (138,892 against
  112,000). The specification's size section breaks the count down and gives
  the new planned size.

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
