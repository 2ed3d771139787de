# Catawba-PME

Catawba-PME is the ik-differentiation field engine of a molecular dynamics
accelerator. Once per step it takes the influence-weighted half spectrum of a
16 x 16 x 16 charge mesh, multiplies each sample by i times its signed
wavenumber along x, y and z, and runs three inverse real 3D transforms that
give the x, y and z field grids. It is built in ASAP7 for a 1.05 GHz core
clock as a top level, `catawba_pme`, around four copies of the hardened
transform lane `pme_lane`, with 23 SRAM macros.

Release 1.2 is the engine's first functional ECO, built on the routed top of
release 1.1 as the level `catawba_pme_eco1`. It adds a step marker to each
stream (`spec_first` in, `field_first` out), a framing check with its
register FRAMING and the flag OVERFLOW[4], and makes window 8 wait for all
576 spectrum beats.

![catawba_pme_eco1 routed](runs/catawba_pme_eco1_routed.png)

Release 1.3, crosstalk analysis and closure at every level, is in progress
and not signed off. Its crosstalk timing, now part of `make checks`, finds
that the layouts of release 1.2 fail the specification's crosstalk rule at
every level (below). No layout has changed yet: every GDS, and every figure
in the table of targets, is still that of release 1.2.

## Fault of releases 1.0 and 1.1

In releases 1.0 and 1.1 window 8 could start, and a step could end, before
the 64 beats of plane kz = 8 had arrived (review row E2). With `spec_valid`
low for about 1,000 cycles after beat 511 the readout started with input
still open, and with about 2,000 cycles the step ended early, beats 512 to
575 were taken as beats 0 to 63 of the next step, and every later step was
64 beats off without an error. Workloads that hold `spec_valid` high, like
the sign-off workload, never met it. Release 1.2 mends it whether or not the
framing check is on. The testbench's `last_plane` run fails on the release
1.1 RTL and passes on release 1.2.

## Targets and results

Release 1.2 is commit `ef227e6`. One `make signoff THREADS=8` of it on a
clean checkout with an empty `build/` signed off all three levels with the
release bars (SIGNOFF PASS: 29 checks in the lane, 30 at the base top, 31 at
the ECO) and passed every own check of both groups, as the [Release 1.2
record](runs/release_1_2.rst) gives. It rebuilt the lane's and the base top's
GDS byte for byte as in release 1.1 (`0b01e0fe...`, `d9f914f3...`) and the
ECO's as in the working build (`2d5df598...`), and its sign-off figures equal
those recorded. Release 1.1's figures come from the release run of `fa0182d`.

| target | limit | lane (1.1 and 1.2) | top 1.1 (release run of `fa0182d`) | top 1.2, ECO (release run of `ef227e6`) |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 31 checks |
| step_cycles, streams held high | at most 3,200 | 2,334 | 2,334 | 2,334 |
| setup slack at SS, func | 0 ps or more | +37.3 ps | +50.2 ps | +26.4 ps |
| setup slack at SS, shift | 0 ps or more | +600.4 ps | +3,383.1 ps | +3,381.9 ps |
| hold slack, worst corner | 0 ps or more | +8.3 ps | +8.6 ps | +5.8 ps |
| clock skew over the core domain, flat | at most 100 ps | | 60.0 ps at SS, 47.2 ps at FF | 60.5 ps at SS, 47.7 ps at FF |
| static IR drop, worst rail | 0.8% lane, 1.2% top | 0.47% | 0.92% | 0.92% |
| die area (locked goal) | 19,750 / 112,900 um2 | 18,587.8 um2 | 109,216.7 um2 | 109,216.7 um2 |
| cells added by the ECO (ECO goal) | at most 1,000 | | | 873 (872 removed, 0 moved) |
| placed cells, engine | at most 120,000 | | 116,458 | 116,459 |
| placed cells (requirements estimate) | 24,000 / 16,000 / 112,000 | 23,205 | 23,638 | 23,639 |
| DRC markers beyond a stock block's, router violations | none | 0, 0 | 0, 0 | 0, 0 |
| DRC windows sampled | | 39 of 195 | 231 of 1,152 | 231 of 1,152 |
| mutants caught, all / control | 85% / 70% | 96.7% / 70% | 96.7% / 80% | 100% / 80% |
| line and branch coverage | 90% / 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| power, workload, with the lanes | | 53.1 mW | 248.0 mW | 248.2 mW |

The lane's figures are those of release 1.1, whose lane release 1.2 keeps.
The flat skew comes from the own checks of each release run. SRAM paths, power and IR drop rest on the kit's
typical-only SRAM views and the requirements' macro power, so they are
estimates. DRC ran on a sample of windows, as the sign-off command draws
them.

Crosstalk of the release 1.2 layouts, worst slack in func mode with failing
endpoints in brackets, from the [first crosstalk run](runs/xtalk_1_measure.rst)
at commit `e1a8a3c` on the sign-off outputs of the release run of `ef227e6`.
Setup is at SS and hold at FF. Factor 1 grounds every coupling, as sign-off
does; (a) is the window-free bound (late x2, early x0); (b) is the router's
window-aware model at coupling 2, an estimate and not sign-off's, which the
rule takes.

| level | release 1.2 (sign-off; flat: own check) | factor 1 | (a) bound | (b) model, the rule |
|---|---|---|---|---|
| lane setup | +37.3 ps | +37.0 ps | +13.2 ps | +10.9 ps |
| lane hold | +8.3 ps | +8.7 ps | -25.3 ps (197) | -3.3 ps (2) |
| base top setup | +50.2 ps | +50.2 ps | -22.5 ps (21) | -156.7 ps (131) |
| base top hold | +8.6 ps | +8.7 ps | -22.1 ps (30) | -2.4 ps (12) |
| ECO top setup | +26.4 ps | +27.7 ps | -142.1 ps (191) | -257.1 ps (563) |
| ECO top hold | +5.8 ps | +5.7 ps | -33.1 ps (127) | -3.2 ps (6) |
| flat ECO engine setup | +21.1 ps | +21.1 ps | -154.4 ps (226) | -180.1 ps (385) |
| flat ECO engine hold | +5.7 ps | +5.7 ps | -32.4 ps (172) | -2.1 ps (4) |
| flat clock spread, late, SS | | 66.8 ps | 78.3 ps | 66.8 ps (not modelled) |

Own checks of release 1.2, from `make checks` in its release run:

| check | result | figure |
|---|---|---|
| yield rules, ECO | PASS | 0 clock nets below M5, 0 padding sites taken, 0 M7 shapes on reserved tracks |
| placed-cell breakdown, ECO | PASS | every instance classified, 23,639 placed, 593 copied cone cells |
| flat timing, setup and hold | PASS | +21.1 ps at SS, +5.7 ps at FF (func) |
| flat clock skew | PASS | 60.5 ps at SS, 47.7 ps at FF (limit 100 ps) |
| four-state reset check, patched RTL | PASS | no control output unknown, `field_first` included |
| scan shift, routed ECO netlist | PASS | 16 chains, chain 15 now 110 flops and not inverting |
| floorplan, pins on their edges | PASS | `spec_first` and `field_first` in the central thirds |
| released testbench on the ECO | PASS | 10 of 10 runs on the patched RTL, synthesized and routed netlists |

## What is closed and what is open

Closed: functional ECO 1 from its specification and review (rows E1 to E5)
to a signed-off layout. The RTL, constraint, testbench and model changes are
patches in `eco/`, and the released files are unchanged. The ECO stage adds
873 cells, removes 872 and moves none, within its goal of 1,000. The released
testbench passes unchanged on the patched RTL and both ECO netlists, the new
`framing` and `last_plane` runs pass, 30 of 30 and 16 of 20 mutants are
caught and lines and branches are covered in full. All three levels pass
sign-off with the release bars, the own checks pass at every level, and CI
passes on a clean checkout. Three further DRC draws of the ECO passed.
`signoff/pending` is empty.

Open and not met:

- Crosstalk fails the specification's rule at every level: under the
  window-aware model the shipping top misses setup by 257 ps at 563
  endpoints and hold by 3.2 ps, the base top and the lane miss too, and the
  window-free bound misses at every level. `make checks`, and so
  `make signoff`, now fail on it. Repair trials mend the lane and the base
  top with a few hundred cells but leave the ECO top 187 ps short on its own
  routed database ([second crosstalk run](runs/xtalk_2_repair_trials.rst)).
  A repair stage tried on a copy of the base top meets the rule on sign-off's
  extraction with 579 more cells (+4.5 ps setup, +8.4 ps hold under the
  model; [third crosstalk run](runs/xtalk_3_stage_trial.rst)). ECO 1 applied
  again on that copy by its unchanged stage still misses by 152.8 ps under
  the model, mostly at the crossbar ([fourth crosstalk
  run](runs/xtalk_4_eco_on_stage.rst)); with its repair under the model it
  still misses by 128.0 ps and adds 1,464 cells, over the ECO's goal of
  1,000. The next steps are that stage in the lane's and the base top's flows,
  and finding why the ECO's cones bring the crossbar and store misses back. No glitch or noise check is run at any
  receiver, and the model gives no reading of clock crosstalk.
- Whether the clock trunks on M5 and above need a wider rule is not yet
  decided (first crosstalk run, "Clock trunks").
- The engine's 116,459 placed cells exceed the requirements' estimate of
  112,000 by 4,459 (release target 120,000 met).
- DRC ran on sampled windows: 472 of the ECO top's 1,152 in four draws.
- SRAM timing, power and IR drop rest on typical-only SRAM views and are
  estimates.
- 569 of the lane's 19,541 equivalence compare points rest on random cycles.
- The ECO cost margin: setup +50.2 to +26.4 ps and hold +8.6 to +5.8 ps at
  the top, flat hold +5.7 ps.
- Untested framing cases and the surviving mutants are listed in the
  verification notes. The restart assertion cannot see the lanes' internal
  transpose write queue.

## Releases

- Release 1.0: commit `31b4936`, signed off with the release bars by
  `make signoff` on a clean checkout, recorded in the
  [Release 1.0 record](runs/release_1_0.rst).
- Release 1.1: commit `fa0182d`, signed off with the release bars by
  `make signoff` on a clean checkout, recorded in the
  [Release 1.1 record](runs/release_1_1.rst).
- Release 1.2: commit `ef227e6`, signed off with the release bars by `make signoff`
  on a clean checkout, recorded in the [Release 1.2 record](runs/release_1_2.rst)
  with the three verdicts, the frozen figures and the DRC draws. To rebuild it,
  check out `ef227e6` and run `make signoff` with an empty `build/`. Later
  commits add the `views` target's ECO views and the crosstalk checks, and
  leave every layout as it was. From commit `e1a8a3c` on, `make signoff` ends
  with a failed `make checks` until the crosstalk rule is met.
- Views: `make views` writes GDS, LEF, netlist, SPEF, SDC for each mode and
  Liberty at SS, TT and FF for both base levels into `build/<level>/views/`
  and for the ECO level into `build/catawba_pme_eco1/views/`. They are
  built, not committed.

## Tools

You need the installed sign-off command `signoff`, which is the project's
sign-off: only `SIGNOFF PASS` signs a level off. You also need
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator, KLayout, `patch` and Python 3 with NumPy. The team's own
synthesis, layout, simulation and equivalence tools, their versions and the
step each one runs are described in [tools/README.rst](tools/README.rst).

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: sources, testbench, mutants and coverage of the base top, the ECO's patched sources and testbench, synthesis, lane placement and its checks, equivalence, early sign-off of both base levels, floorplan and yield-rule checks |
| `make synth` | synthesizes both base levels into `build/` |
| `make place-lane`, `make place-top` | runs the flow through detailed placement |
| `make views` | routes both base levels, builds the ECO level, and writes the hand-off views of all three |
| `make eco1-src` | applies the patches of `eco/` to a copy of the released RTL, constraints, testbench and model |
| `make eco1`, `make views-eco1` | builds the ECO level on the routed base top, and its hand-off views |
| `make signoff` | rebuilds every level from a clean checkout, signs off the lane, the top and the ECO with the release bars, and runs the project's own checks |
| `make record` | writes the sign-off figures of all three present layouts into `runs/signoff.csv`, in whole runs of their own |
| `make checks` | the own checks of the base levels and of the ECO, side by side |
| `make cells`, `make cells-eco1` | the placed-cell breakdown of the routed levels |
| `make pictures` | the routed pictures of every level, and the ECO's added cells |
| `make power-sources` | the top's bump feed points, written into both top configurations |
| `python3 model/gen_cases.py` | regenerates the released test cases from the reference model |

`build/` is a link to a folder outside the checkout and is never committed.
The lane is signed off before the tops, whose `levels` check needs the lane's
own run. Every GDS is written with fixed time stamps, so a rebuild of the
same commit at the same thread count gives the same files. The released RTL,
constraints, testbench and cases under `rtl/`, `constraints/`, `tb/` and
`tests/cases/` stay as released; release 1.2's changes to them are the
patches in `eco/`.

## Documents

- [Specification](doc/specification.rst): data flow, arithmetic, schedule,
  clocks, size, floorplan, power, scan, the RTL freeze and functional ECO 1.
- [Interface](doc/interface.rst): ports, registers, the framing check and
  every outcome that a verifier needs.
- [Integration notes](doc/integration.rst): pins, reserved tracks, bumps,
  clocks, resets, the step markers and scan at the boundary.
- [Design review](doc/design_review.rst): the failing cases found in the plan
  and in the ECO's plan, and their fixes.
- [Verification](doc/verification.rst): testbench runs, mutants, coverage,
  equivalence, own scripts and what is not tested.
- `runs/`: the table of runs (`runs.csv`), a record of each run that decided
  something, the layout pictures and the yield-rule reports.
