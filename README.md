# Catawba-PME

Catawba-PME is the ik-differentiation field engine of a molecular dynamics
accelerator, built in ASAP7 for a 1.05 GHz core clock. Once per step it takes
the influence-weighted half spectrum of a 16 x 16 x 16 charge mesh, multiplies
each sample by i times its signed wavenumber along x, y and z, and runs three
inverse real 3D transforms that give the field grids. The top level
`catawba_pme` holds the spectrum store, the ik stage, the scatter crossbar, the
sequencer and the APB registers around four copies of the hardened transform
lane `pme_lane`. The shipping layout of release 1.3 is `catawba_pme_eco1`, the
base top after functional ECO 1 (step markers on both streams, and a wait for
the last input plane); from release 1.4 it is `catawba_pme_eco2`, which adds
a step over budget flag in metal on spare cells.

![catawba_pme_eco1 routed](runs/catawba_pme_eco1_routed.png)

## Targets and results

The figures are those of release 1.3, commit `76e0fb2`, from its third
sign-off (run `release13c`, [record](runs/release_1_3_third.rst)): sign-off's
reports, and `make checks` for the project's own checks. A cell with three
figures gives the lane, the base top and the ECO top. The engine is the top's own
cells and four lanes. SRAM timing, power and IR drop rest on typical-only SRAM
views and are estimates.

| target | limit | release 1.3 | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS at all three | release13c |
| step cycles, streams held high | 3,200 | 2,334 | release13c |
| setup at SS / hold, worst corner | 0 ps | +50.2 / +10.0, +78.4 / +10.5, +78.4 / +8.8 ps | release13c |
| flat engine, setup / hold | 0 ps | +50.1 / +10.0 base, +50.1 / +8.8 ECO | release13c |
| crosstalk rule, (b) setup / hold | 0 ps | +21.4 / +9.5, +18.3 / +7.2, +9.4 / +7.2, flat ECO +3.8 / +6.9 | xtalk6_lane, xtalk6_top, xtalk7_eco1 |
| clock skew over `clk`, flat | 100 ps | 69.9 base, 71.6 ECO (SS) | release13c |
| static IR drop | 0.8% lane, 1.2% top | 0.47%, 0.92%, 0.92% | release13c |
| SLVT share | 35% | 5.6%, 11.8%, 12.9%, engine 6.9% (7.1% after ECO 1's swaps) | release13c |
| lane utilization | 50% | 50.5% | release13c |
| widest channel between partitions | 12 um | 11.904 um | release13c |
| die area (locked goals) | 19,750, 112,900 um2 | 18,588, 109,217 um2 (711.9 x 153.4 um) | release13c |
| routing layers | M1 to M6 lane, M7 top | 0 nets above | release13c |
| clock nets, root to last buffer | M5 and above | 0 violations | release13c |
| padding, cells with 5+ signal pins | 1 site each side | 0 sites taken | release13c |
| reserved M7 tracks | 1 in 4 | 0 shapes on 2,781 | release13c |
| pin edges | spectrum S, field N (central third), APB and scan W | 0 pins off | release13c |
| engine placed cells | 120,000 goal, 112,000 estimate | 118,792 | release13c |
| placed cells, estimate | 24,000 lane, 16,000 top | 23,442, 24,621, 25,024 | release13c |
| ECO 1 cells | 1,000 added, 0 moved | 536 added, 133 removed, 0 moved | release13c |
| DRC beyond a stock block's | none | 0 | release13c, lane13_drc_s*, top13b_drc_s*, eco13c_drc_s* |
| mutants, all / control | 85% / 70% | 96.7 / 70, 96.7 / 80, 100 / 80% | release13c |
| line and branch coverage | 90% | 100% | release13c |
| scatter latency | 5 cycles | 4 edges, by design | not measured |
| CI | about 20 min | 19 min, 13 of 13 | ci17 |

The tops' own SLVT shares follow from the counts that the layout check
prints. Crosstalk under every reading is in the
[verification notes](doc/verification.rst), and earlier releases in
[runs/releases.rst](runs/releases.rst).

## Closed and open

Release 1.3 is signed off at all three levels with the release bars, from a
clean checkout whose GDS equal the working build's, and every own check passes,
the crosstalk rule included. The table above gives its figures.

Release 1.4 is in progress and not signed off. It puts spare cells into both
base levels (110 in each lane, 488 at the top), applies ECO 1 again on the new
base top, and adds OVERFLOW[5], step over budget, as the metal-only ECO 2 on
spare cells. On the working build of commit `faea673`
([Release 1.4 working build](runs/release_1_4_working.rst), run s5 of
[Spare cells run 1](runs/spare_cells_1_base.rst)):

| level | sign-off | setup / hold, ps | placed cells |
|---|---|---|---|
| `pme_lane` | PASS | +44.8 / +9.7 | 23,754 |
| `catawba_pme` | PASS | +73.8 / +8.5 | 25,014 |
| `catawba_pme_eco1` | OPEN (engine goal) | +74.5 / +4.2 | 25,686 |
| `catawba_pme_eco2` | FAIL (slew at one spare input; engine goal) | +74.5 / +4.2 | 25,686, 37 spares used |

- ECO 1 leaves every spare unused and in place. ECO 2 adds, removes, moves and
  resizes no cell, routes 84 nets anew and is proved equal to its RTL, but
  one rewired spare input reads a long APB wire and misses the slew limit
  (0.447 ns against 0.32), since its repair checks no slew.
- The engine has 120,702 placed cells against the goal of 120,000, 702 over
  at the best of three attempts. This stands in `signoff/pending`.
- The crosstalk rule (b) is not met on the new bases: the base top misses
  setup by 3.0 ps, the ECO tops by 4.7 and 7.4 ps, and the flat engine by
  45.5 ps (flow parasitics).
- Reading (c) of the clock trees misses hold and setup at every level. Most
  of its hold misses cannot occur; the rest need hold repair at their
  endpoints, which is not yet in the flow.
- The new GDS have had only the sign-off runs' DRC draws.

Still open from release 1.3:

- The window-free bound (a) misses hold at every level. It is a bound and not
  the rule, and is reported only.
- The engine is over the estimate of 112,000 placed cells.
- No glitch or noise check is run.
- DRC ran on sampled windows only, and the new layouts have had only the
  sign-off runs' draws.
- 570 of the lane's 19,541 equivalence compare points rest on random cycles.
- The untested framing and budget cases and the surviving mutants are listed
  in the verification notes.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off:
only a `SIGNOFF PASS` line signs a level off. You also need
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator, KLayout, `patch` and Python 3 with NumPy. All that names
the synthesis, layout, simulation and equivalence tools stands in `tools/`,
and [tools/README.rst](tools/README.rst) gives their versions and steps.

| command | what it does |
|---|---|
| `make synth`, `make views` | synthesizes both base levels, or builds every level to GDS with its hand-off views |
| `bash .ci/run` | the CI steps: testbench, mutants, coverage, synthesis, placement, early sign-off and floorplan checks |
| `make eco1-src`, `make eco2-src` | applies the ECO patches to a copy of the sources |
| `make eco1`, `make eco2` | builds ECO 1 on the routed base top, or the metal-only ECO 2 on the routed ECO 1 |
| `make equiv-eco1`, `make equiv-eco2` | proves an ECO's routed netlist equal to its patched RTL |
| `make checks` | the own checks of every level, crosstalk included |
| `make signoff` | rebuilds every level from a clean build, signs each off with the release bars, then runs `make checks` |

To rebuild release 1.3, start from an empty `build/`. The lock check needs the
one file locked after the release, so the second line restores it:

```
git checkout 76e0fb2
git show main:signoff/catawba_pme_eco2.limits.toml > signoff/catawba_pme_eco2.limits.toml
make signoff
```

The specification, interface, integration notes, design review and
verification notes are in `doc/`, and the run table and records in `runs/`.
