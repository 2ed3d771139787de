# Catawba-PME

Catawba-PME is the ik-differentiation field engine of a molecular dynamics
accelerator. Once per step it takes the influence-weighted half spectrum of a
16 x 16 x 16 charge mesh, multiplies each sample by i times its signed
wavenumber along x, y and z, and runs three inverse real 3D transforms that
give the x, y and z field grids. It is built in ASAP7 for a 1.05 GHz core
clock as a top level, `catawba_pme`, around four copies of the hardened
transform lane `pme_lane`, with 23 SRAM macros.

![catawba_pme placed](runs/catawba_pme_placed.png)

## Targets and results

Figures are from commit `STATUS_COMMIT` unless a row names a run record.

| target | limit | measured | source |
|---|---|---|---|
| step_cycles, streams held high | at most 3,200 | 2,334 | testbench run `workload` |
| cells, `pme_lane` (planned 24,000) | 72,000 (1.5 x locked 48,000) | 21,755 | first synthesis |
| cells, `catawba_pme` (planned 16,000) | 48,000 (1.5 x locked 32,000) | 19,891 | first synthesis |
| setup WNS at SS after placement, lane | better than -48 ps | +27.0 ps | runs/runs.csv |
| setup WNS at SS after placement, top | better than -48 ps | -42.9 ps (functional paths) | runs/runs.csv |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants` |
| lane utilization, routed | 50% | 44.6% placed | floorplan check |
| yield rules, placed lane | no violation | none | `make yield-placed-lane` |

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases,
the full RTL of both levels, the testbench with ten runs that pass on the
RTL, constraints by mode, synthesis of both levels, and both levels placed on
their designed floorplans.

Open: routing, GDS and the sign-off runs of both levels, coverage, flat timing
and the power grid's drop. Every open item is listed with its reason in
`signoff/pending`. The design is not signed off.

## Tools

You need the installed sign-off command `signoff`, which is the project's
sign-off: only `SIGNOFF PASS` signs a level off. You also need
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator and Python 3 with NumPy. The team's own synthesis, layout,
simulation and equivalence tools, their versions and the step each one runs
are described in [tools/README.rst](tools/README.rst).

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sources, testbench, mutants, synthesis, lane placement and its checks, equivalence, early sign-off of both levels |
| `make synth` | synthesizes both levels into `build/` |
| `make place-lane`, `make place-top` | runs the flow through placement |
| `make views` | routes both levels and writes GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | rebuilds every level from a clean checkout and runs the sign-off command and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases from the reference model |

`build/` is a link to a folder outside the checkout and is never committed.

## Documents

- [Specification](doc/specification.rst): data flow, arithmetic, schedule,
  clocks, floorplan, power and scan.
- [Interface](doc/interface.rst): ports, registers and every outcome that a
  verifier needs.
- [Integration notes](doc/integration.rst): pins, reserved tracks, bumps,
  clocks and resets at the boundary.
- [Design review](doc/design_review.rst): the failing cases found in the plan
  and their fixes.
- `runs/`: the table of runs and a record of each run that decided something.
