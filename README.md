# Catawba-PME

Catawba-PME is the ik-differentiation field engine of a molecular dynamics
accelerator. Once per step it takes the influence-weighted half spectrum of a
16 x 16 x 16 charge mesh, multiplies each sample by i times its signed
wavenumber along x, y and z, and runs three inverse real 3D transforms that
give the x, y and z field grids. It is built in ASAP7 for a 1.05 GHz core
clock as a top level, `catawba_pme`, around four copies of the hardened
transform lane `pme_lane`, with 23 SRAM macros.

Release 1.3 analyses crosstalk at every level and adds crosstalk repair to
the flows: the lane and the base top are repaired under the router's
window-aware model after detailed routing, and functional ECO 1 (release
1.2: a step marker on each stream, `spec_first` in and `field_first` out, a
framing check with its register FRAMING and the flag OVERFLOW[4], and window
8 waiting for all 576 spectrum beats) is applied again by its own stage on
the new base top as the level `catawba_pme_eco1`, the shipping layout.

![catawba_pme_eco1 routed](runs/catawba_pme_eco1_routed.png)

Release 1.3 is signed off at all three levels, and its crosstalk rule is met
at every level and flat (see Targets and results); what remains open is
listed under What is closed and what is open. The figures below come from
commit `76e0fb2`, the third sign-off of release 1.3, and its working build.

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

Release 1.3 is commit `76e0fb2`, its third sign-off. One `make signoff
THREADS=8` of it on a clean checkout with an empty `build/` signed off all
three levels with the release bars and passed every own check, the crosstalk
checks included, as the [Release 1.3 record, third
sign-off](runs/release_1_3_third.rst) gives, in 98 minutes. It rebuilt
every GDS byte for byte as the working build (lane `3bf044e4...`, base top
`5aba5dc8...`, ECO `5caeb969...`). The lane and the base top are those of
the second sign-off (`41b7eea`); ECO 1 is applied by
its mended stage of the [seventh crosstalk run](runs/xtalk_7_mend.rst). The
first and second sign-offs of release 1.3 are in the [Release 1.3
record](runs/release_1_3.rst) and the [second
record](runs/release_1_3_second.rst), and release 1.2's figures come from the
release run of `ef227e6`.

| target | limit | lane 1.2 | lane 1.3 | base top 1.3 | ECO top 1.2 | ECO top 1.3 |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks |
| step_cycles, streams held high | at most 3,200 | 2,334 | 2,334 | 2,334 | 2,334 | 2,334 |
| setup slack at SS, func | 0 ps or more | +37.3 ps | +50.2 ps | +78.4 ps | +26.4 ps | +78.4 ps |
| hold slack, worst corner | 0 ps or more | +8.3 ps | +10.0 ps | +10.5 ps | +5.8 ps | +8.8 ps |
| crosstalk rule: setup SS / hold FF under (b) | 0 ps or more | +10.9 / -3.3 ps | +21.4 / +9.5 ps | +18.3 / +7.2 ps | -257.1 / -3.2 ps | +9.4 / +7.2 ps |
| flat engine under (b), setup / hold | 0 ps or more | | | +6.0 / +7.1 ps | -180.1 / -2.1 ps | +3.8 / +6.9 ps |
| clock skew over the core domain, flat | at most 100 ps | | | 69.9 ps at SS, 53.2 ps at FF | 60.5 ps at SS | 71.6 ps at SS, 54.3 ps at FF |
| static IR drop, worst rail | 0.8% lane, 1.2% top | 0.47% | 0.47% | 0.92% | 0.92% | 0.92% |
| die area (locked goal) | 19,750 / 112,900 um2 | 18,587.8 um2 | 18,587.8 um2 | 109,216.7 um2 | 109,216.7 um2 | 109,216.7 um2 |
| cells added by the ECO (ECO goal) | at most 1,000 | | | | 873 | 536 (133 removed, 0 moved, 150 swapped to SLVT) |
| placed cells, engine | at most 120,000 | | | 118,389 | 116,459 | 118,792 |
| placed cells (requirements estimate) | 24,000 / 16,000 / 112,000 | 23,205 | 23,442 | 24,621 | 23,639 | 25,024 |
| DRC markers beyond a stock block's | none | 0 | 0 | 0 | 0 | 0 |
| DRC windows sampled | | | 85 of 195, four draws | 471 of 1,152, four draws | 472 of 1,152 | 471 of 1,152, four draws |
| mutants caught, all / control | 85% / 70% | 96.7% / 70% | 96.7% / 70% | 96.7% / 80% | 100% / 80% | 100% / 80% |
| power, workload, with the lanes | | 53.1 mW | 53.1 mW | 248.5 mW | 248.2 mW | 248.6 mW |

The engine count of the base top is its own placed cells and four lanes.
SRAM paths, power and IR drop rest on the kit's typical-only SRAM views and
the requirements' macro power, so they are estimates. DRC ran on samples of
windows, as the sign-off command draws them.

Crosstalk, worst slack in func mode with failing endpoints in brackets; setup
at SS, hold at FF. Factor 1 grounds every coupling, as sign-off does; (a) is
the window-free bound (late x2, early x0); (b) is the router's window-aware
model at coupling 2, an estimate and not sign-off's, which the rule takes.
Release 1.2 from the [first crosstalk run](runs/xtalk_1_measure.rst) (commit
`e1a8a3c`, on the release run of `ef227e6`); release 1.3's lane, base top and
flat base engine from the [sixth](runs/xtalk_6_chains.rst) (`make checks` on
the working build of `41b7eea`), and its ECO top and flat ECO engine from the
[seventh](runs/xtalk_7_mend.rst) (`make xtalk-eco1` on the working build of
`76e0fb2`); both working builds have the release build's GDS:

| level and check | factor 1, 1.2 | factor 1, 1.3 | (a), 1.2 | (a), 1.3 | (b), 1.2 | (b), 1.3 |
|---|---|---|---|---|---|---|
| lane setup | +37.0 | +50.1 | +13.2 | +23.1 | +10.9 | +21.4 |
| lane hold | +8.7 | +10.0 | -25.3 (197) | -15.4 (130) | -3.3 (2) | +9.5 |
| base top setup | +50.2 | +78.9 | -22.5 (21) | +16.3 | -156.7 (131) | +18.3 |
| base top hold | +8.7 | +10.5 | -22.1 (30) | -27.6 (56) | -2.4 (12) | +7.2 |
| ECO top setup | +27.7 | +78.8 | -142.1 (191) | +17.7 | -257.1 (563) | +9.4 |
| ECO top hold | +5.7 | +8.8 | -33.1 (127) | -31.1 (28) | -3.2 (6) | +7.2 |
| flat base setup | +37.0 | +50.1 | -56.1 (51) | +12.7 | -148.4 (77) | +6.0 |
| flat base hold | +8.7 | +10.0 | -19.4 (69) | -50.7 (387) | -2.4 (12) | +7.1 |
| flat ECO setup | +21.1 | +50.1 | -154.4 (226) | +18.2 | -180.1 (385) | +3.8 |
| flat ECO hold | +5.7 | +8.8 | -32.4 (172) | -51.3 (377) | -2.1 (4) | +6.9 |

Own checks of release 1.3, from `make checks` of the release run (Release 1.3
record, third sign-off):

| check | result | figure |
|---|---|---|
| crosstalk, base levels and flat (`xtalk-base`) | PASS | lane +21.4 / +9.5 ps, base top +18.3 / +7.2 ps, flat +6.0 / +7.1 ps under (b) |
| crosstalk, ECO and flat (`xtalk-eco1`) | PASS | ECO top +9.4 / +7.2 ps, flat +3.8 / +6.9 ps under (b) |
| flat timing, base engine | PASS | +50.1 ps at SS, +10.0 ps at FF (func) |
| flat timing, ECO engine | PASS | +50.1 ps at SS, +8.8 ps at FF (func) |
| flat clock skew | PASS | base 69.9 / 53.2 ps, ECO 71.6 / 54.3 ps at SS / FF (limit 100 ps) |
| yield rules, placed-cell breakdown, lane views, four-state reset, scan shift, floorplan, hand-off SDC, released testbench on the ECO | PASS | scan shift: 16 chains of the ECO, 1,956 to 2,336 and 110 flops, no mismatch |

## What is closed and what is open

Closed in release 1.3:

- Crosstalk measured at every level and flat, on sign-off's own parasitics
  (which keep their couplings), under factor 1, the window-free bound and the
  router's window-aware model; the check is part of `make checks` and was
  seen to fail on bad inputs. Its factor 1 gives sign-off's slack within
  0.5 ps at all three levels.
- The crosstalk rule (setup at SS and hold at FF under the model, both
  modes) is met at the lane, the base top, the ECO top and both flat engines.
  The repair stages repair the lane and the base top under the model after
  detailed routing. Each top chain takes its lane pieces after its own flops,
  so no func-mode scan path runs from the west edge into a far lane, and the
  top's repair goes on with the ends it can close.
- ECO 1 mends its changed registers in place where their base gates can
  stay (212 of 249), so the store's write-data bits keep their base hold
  cells; it adds 536 cells (998 at the second sign-off), removes 133, moves
  none, and its repair before routing keeps a setup margin for the model.
  Its crosstalk step now keeps the flow's dont-use list. The mended netlist
  is proved equivalent to the patched RTL by sign-off and by `make
  equiv-eco1`.
- The top's tree is bounded at 25 ps of skew; the base top has 24,621 placed
  cells (25,985 at the first sign-off) and its tree step 1,729 hold buffers
  (3,274).
- The clock trunks keep the tree builder's double-spacing rule and get no
  wider one, for the reasons in the specification's section on crosstalk.
- All three levels signed off with the release bars from a clean checkout,
  every GDS equal to the working build's, and every own check passed.
  `signoff/pending` is empty.
- CI (`.ci/run`, 13 steps) passed 13 of 13 on a clean clone of `76e0fb2`
  with an empty `HOME`; later commits change only records and documents.

Open and not met:

- The window-free bound (a) misses hold at every level (the ECO top by
  31.1 ps on 28 endpoints, the flat ECO engine by 51.3 ps on 377). It is a
  bound and not the rule, and is reported only.
- The engine's 118,792 placed cells are 6,792 over the requirements'
  estimate of 112,000.
- No glitch or noise check at any receiver, and the model gives no reading
  of clock crosstalk.
- DRC ran on sampled windows only: 471 of each top's 1,152 windows and 85 of
  the lane's 195, in four draws each (the record run's and three further).
- 570 of the lane's 19,541 equivalence compare points rest on random cycles.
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
- Release 1.3, first sign-off: commit `4f20018`, signed off with the release
  bars by `make signoff` on a clean checkout, recorded in the [Release 1.3
  record](runs/release_1_3.rst) with the three verdicts, the crosstalk
  figures and the DRC draws. Its crosstalk rule was met at the lane only. To
  rebuild it, check out `4f20018` and run `make signoff` with an empty
  `build/`.
- Release 1.3, second sign-off: commit `41b7eea`, signed off with the release
  bars by `make signoff` on a clean checkout, recorded in the [Release 1.3
  record, second sign-off](runs/release_1_3_second.rst). Its lane is the
  first sign-off's, byte for byte; its base top and ECO differ. Release
  1.2's layouts stay buildable from `ef227e6` as above.
- Release 1.3, third sign-off: commit `76e0fb2`, signed off with the release
  bars by `make signoff` on a clean checkout, recorded in the [Release 1.3
  record, third sign-off](runs/release_1_3_third.rst). Its lane and base top
  are the second sign-off's, byte for byte; its ECO differs. To rebuild it,
  check out `76e0fb2` and run `make signoff` with an empty `build/`.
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
| `make equiv-eco1` | proves the ECO's routed netlist equal to the patched RTL, with `scan_en` at 0 |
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
