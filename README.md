# Catawba-PME

Catawba-PME is the ik-differentiation field engine of a molecular dynamics
accelerator, built in ASAP7 for a 1.05 GHz core clock. Once per step it takes
the influence-weighted half spectrum of a 16 x 16 x 16 charge mesh, multiplies
each sample by i times its signed wavenumber along x, y and z, and runs three
inverse real 3D transforms that give the field grids. The top level
`catawba_pme` holds the spectrum store, the ik stage, the scatter crossbar, the
sequencer and the APB registers around four copies of the hardened transform
lane `pme_lane`. Both base levels carry spare cells. `catawba_pme_eco1` is the
base top after functional ECO 1 (step markers on both streams), and the
shipping layout of release 1.4 is `catawba_pme_eco2`, which adds the step over
budget flag OVERFLOW[5] in metal on spare cells of ECO 1.

![catawba_pme_eco2 routed](runs/catawba_pme_eco2_routed.png)

## Targets and results

The figures are those of release 1.4 on the working build of commit
`4091862`, from the sign-off runs `rel14r_lane`, `rel14r_top`,
`rel14r_eco1` and `rel14r_eco2` (one level at a time, with `--record`) and
`make checks` on the same build ([record](runs/release_1_4_repairs.rst)). A
cell with several figures gives the lane, the base top, ECO 1 and ECO 2 in
that order. The engine is the top's own cells and four lanes. SRAM timing,
power and IR drop rest on typical-only SRAM views and are estimates.

| target | limit | release 1.4 | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS lane and base top; ECO 1 FAIL (goals), ECO 2 OPEN (electrical, goals) | rel14r |
| step cycles, streams held high | 3,200 | 2,334 | rel14r |
| setup at SS / hold, worst corner | 0 ps | +44.8 / +9.7, +88.3 / +10.6, +42.9 / +7.5, +42.5 / +7.5 ps | rel14r |
| flat engine, setup / hold | 0 ps | +44.7 / +9.7 base, +44.7 / +7.5 ECO 2 | rel14r checks |
| crosstalk rule, (b) setup / hold | 0 ps | +23.2 / +7.7, +21.0 / +9.9, -42.2 (98) / +5.5, -42.1 (97) / +5.5, flat base +11.9 / +7.7, flat ECO 2 -13.8 (32) / +5.5 | rel14r checks |
| clock skew over `clk`, flat | 100 ps | 49.6 base, 50.0 ECO 2 (SS) | rel14r checks |
| static IR drop | 0.8% lane, 1.2% top | 0.47%, 0.92% | rel14r |
| SLVT share | 35% | 7.0%, 11.0%, 12.1%, engine 8.1% | rel14r |
| die area (locked goals) | 19,750, 112,900 um2 | 18,588, 109,217 um2 | rel14r |
| clock nets, root to last buffer, `clk` and `pclk` | M5 and above | 0 violations at every level (`clk` 141, 103, `pclk` 10 non-leaf nets, lane clock feeds included) | rel14r checks |
| engine placed cells | 120,000 goal | 120,159 | rel14r |
| placed cells | 24,000 lane, 16,000 top (estimates) | 23,754, 24,730, 25,143 | rel14r |
| spare cells | about 1% of the engine | 110 a lane, 488 at the top (928, 0.77%) | rel14r |
| ECO 1 cells | 1,000 added, 0 moved | 1,122 added (520 cone, 456 repair, 146 crosstalk), 709 removed, 0 moved | rel14r_eco1 |
| ECO 2 cells | 0 added, removed, moved, resized | 0 / 0 / 0 / 0, 36 spares rewired and 2 in the slew repair, 82 nets routed anew | rel14r_eco2 |
| mutants, all / control | 85% / 70% | 96.7 / 70, 96.7 / 80, 100 / 80, 100 / 80% | rel14r |
| line and branch coverage | 90% | 97.7 / 94.0% lane, 100% tops | rel14r |
| CI | about 20 min | 26 min, 15 of 15 | ci25 |

Crosstalk under every reading is in the
[verification notes](doc/verification.rst), and earlier releases in
[runs/releases.rst](runs/releases.rst).

## Closed and open

Release 1.4 repairs four faults of the levels as laid out before: status
flags lost when an APB reset meets a status launch, design assertions that
fired in test mode, the base top's readout before beat 575, and the
clock-layer rule, which now judges the `pclk` tree and the nets into the
lanes' clock pins. Each fault has a test that fails before its repair
([Tests 1](runs/tests_1_repairs.rst), [Clock-layer run 1](runs/clock_layers_1.rst)).
All of it went into one new layout of release 1.4: the lane's netlist and
GDS are unchanged, the base top was laid out again, and ECO 1 and ECO 2 were
applied again by their own stages. No ECO script or patch was retired.

Signed off, on the build above:

- `pme_lane`: SIGNOFF PASS, 28 passed. Its netlist and GDS (`a04fbe19...`) are
  those of the layout before the repairs.
- `catawba_pme`: SIGNOFF PASS, 29 passed.
- The own checks of the base levels (`make checks-base`) pass, the crosstalk
  rule included: under (b) the lane reads +23.2 / +7.7 ps, the base top
  +21.0 / +9.9 ps and the flat base engine +11.9 / +7.7 ps. Of ECO 1's own
  checks all pass but crosstalk.

Still open:

- `catawba_pme_eco2`: SIGNOFF OPEN, 28 passed, open on the slew at four
  pins and the engine count, both pending. It adds, removes, moves and
  resizes no cell and is proved equal to its RTL.
- `catawba_pme_eco1`: SIGNOFF FAIL on its goals. It adds 1,122 cells against
  1,000, because its cone comparison against the newly synthesized base
  netlist takes 520 cone cells where it took 257, and the engine has 120,159
  placed cells against 120,000. The base top's hold repair under the
  crosstalk model took 744 cells on the new routes, where it took 28 before.
  Both stand in `signoff/pending`.
- The crosstalk rule (b) is missed at both ECO tops, by 42.2 ps of setup at
  ECO 1 (98 endpoints, at the spectrum store's write data and the sequencer's
  cycle count) and 42.1 ps at ECO 2, and by 13.8 ps flat. The base levels
  meet it. ECO 1's repair under the model did not close the new base.
- Four pins of `eco1_net_25` at ECO 2 read up to 0.428 ns of slew against
  0.32, because the net's driver is an `INVx1` of ECO 1 with no spare within
  75 um. It stands in `signoff/pending`.
- ECO 2's cell breakdown fails: three hold buffers reach no sink after the
  rewiring. The cause is not traced.
- No clean release run (`make signoff` on a fresh checkout) was made, so
  the release has no record in [runs/releases.rst](runs/releases.rst). The
  new GDS have had only the sign-off runs' DRC draws.
- Reading (c) of the clock trees misses setup and hold at every level, and
  the hold repairs at its endpoints are not in the flow. The window-free
  bound (a) misses hold at every level. Both are reported, not the rule.
- The engine is over the estimate of 112,000 placed cells. No glitch or noise
  check is run. 570 of the lane's 19,541 equivalence compare points rest on
  random cycles. The untested cases and the surviving mutants are listed in
  the verification notes.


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

To rebuild a signed-off release, check out its commit and start from an
empty `build/`, as [runs/releases.rst](runs/releases.rst) describes.

The specification, interface, integration notes, design review and
verification notes are in `doc/`, and the run table and records in `runs/`.
