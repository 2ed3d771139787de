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

The figures are those of release 1.4 after its ECO mends. The lane and the
base top are the layouts of commit `4091862`, unchanged; ECO 1 and ECO 2 were
built again by the stages of commit `734e367`. Every level was signed off
again, one at a time with `--record` (runs `rel14m_lane`, `rel14m_top`,
`rel14m_eco1`, `rel14m_eco2`), and `make checks` ran on the same build
([record](runs/release_1_4_eco_mends.rst)). A cell with several figures
gives the lane, the base top, ECO 1 and ECO 2 in that order. The engine is
the top's own cells and four lanes. SRAM timing, power and IR drop rest on
typical-only SRAM views and are estimates.

| target | limit | release 1.4 | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS lane and base top; ECO 1 and ECO 2 OPEN (engine count) | rel14m |
| step cycles, streams held high | 3,200 | 2,334 | rel14m |
| setup at SS / hold, worst corner | 0 ps | +44.8 / +9.7, +88.3 / +10.6, +87.6 / +7.4, +86.8 / +7.4 ps | rel14m |
| flat engine, setup / hold | 0 ps | +44.7 / +9.7 base, +44.7 / +7.4 ECO 2 | rel14m checks |
| crosstalk rule, (b) setup / hold | 0 ps | +23.2 / +7.7, +21.0 / +9.9, +19.3 / +5.5, +19.1 / +5.5, flat base +11.9 / +7.7, flat ECO 2 +11.4 / +5.5 | rel14m checks |
| clock skew over `clk`, flat | 100 ps | 49.6 base, 50.4 ECO 2 (SS) | rel14m checks |
| static IR drop | 0.8% lane, 1.2% top | 0.47%, 0.92% | rel14m |
| SLVT share | 35% | 7.0%, 11.0%, 12.2%, engine 8.1% | rel14m checks |
| die area (locked goals) | 19,750, 112,900 um2 | 18,588, 109,217 um2 | rel14m |
| clock nets, root to last buffer, `clk` and `pclk` | M5 and above | 0 violations at every level (`clk` 141, 103, `pclk` 10 non-leaf nets, lane clock feeds included) | rel14m checks |
| engine placed cells | 120,000 goal | 120,246 | rel14m_eco1 |
| placed cells | 24,000 lane, 16,000 top (estimates) | 23,754, 24,730, 25,230 | rel14m |
| spare cells | about 1% of the engine | 110 a lane, 488 at the top (928, 0.77%) | rel14m |
| ECO 1 cells | 1,000 added, 0 moved | 605 added (227 cone, 197 repair, 181 crosstalk), 105 removed, 0 moved | rel14m_eco1 |
| ECO 2 cells | 0 added, removed, moved, resized | 0 / 0 / 0 / 0, 36 spares rewired and 1 in the slew repair, 77 nets routed anew, no cell left without a sink | rel14m_eco2 |
| mutants, all / control | 85% / 70% | 96.7 / 70, 96.7 / 80, 100 / 80, 100 / 80% | rel14m |
| line and branch coverage | 90% | 97.7 / 94.0% lane, 100% tops | rel14m |
| CI | about 20 min | 12 min, 15 of 15 | ci37 |

Crosstalk under every reading is in the
[verification notes](doc/verification.rst), and earlier releases in
[runs/releases.rst](runs/releases.rst).

## Closed and open

Release 1.4's ECO mends bring back three figures that the repairs of the
release had lost at the ECO tops ([record](runs/release_1_4_eco_mends.rst)):

- ECO 1 adds 605 cells against its goal of 1,000 (1,122 before the mends).
  Its cone comparison now keeps a changed register's base gates where one to
  three of its leaf signals, replaced by new ones, give the new function, so
  221 changed registers keep them (79 before), and its synthesis holds the
  sequencer's handshake selects so that the stream inputs drive only the
  last selects.
- The crosstalk rule (b) holds at both ECO tops: +19.3 / +5.5 ps at ECO 1,
  +19.1 / +5.5 ps at ECO 2 and +11.4 / +5.5 ps flat, on sign-off's
  parasitics. Before the mends the tops read -42.2 and -42.1 ps of setup on
  sign-off's parasitics. On the flow's extraction the layout before the
  repairs reads -4.72 and -7.41 ps, that of the repairs -49.79 and
  -50.35 ps, and this one +25.95 and +18.28 ps.
- ECO 2 leaves no cell without a sink: the changed register keeps its gates
  and hold cells and only three leaf pins are rewired, and the stage now
  stops on a rewiring that would leave a cell without a load. Its slew miss
  at `eco1_net_25` is gone on the new ECO 1 and cut, and its electrical check
  passes.

Signed off, on the build above:

- `pme_lane`: SIGNOFF PASS, 28 passed (GDS `a04fbe19...`).
- `catawba_pme`: SIGNOFF PASS, 29 passed (GDS `618d5f9c...`).
- The own checks of every level (`make checks-base`, `checks-eco1`,
  `checks-eco2`) pass, the crosstalk rule and ECO 2's cell breakdown (no
  hold buffer without a sink) included.

Still open:

- `catawba_pme_eco1` (GDS `9d08e7f0...`) and `catawba_pme_eco2` (GDS
  `29232812...`): SIGNOFF OPEN, 29 passed each, open on the engine count
  alone, 120,246 placed cells against 120,000, pending. The base top's
  hold repair under the crosstalk model after routing took 744 cells on the
  routes of the repaired base (28 before), and ECO 1's crosstalk step adds
  181.
- No clean release run (`make signoff` on a fresh checkout) was made, so
  the release has no record in [runs/releases.rst](runs/releases.rst). The
  new GDS have had only the sign-off runs' DRC draws, and the ECO levels'
  hand-off views were not written again.
- The testbench's `reset_read` (commit `d97d143`: a core reset at each
  cycle of the spectrum store's read pattern, with the step after it
  checked) has run on the RTL of every top and on the base top's
  synthesized netlist. The sign-off runs above predate it, and no routed
  netlist has run it ([record](runs/core_reset_store_reads.rst)).
- Reading (c) of the clock trees misses setup and hold at every level, and
  the hold repairs at its endpoints are not in the flow. The window-free
  bound (a) misses hold at every level. Both are reported, not the rule.
- The engine is over the estimate of 112,000 placed cells. No glitch or noise
  check is run. 570 of the lane's 19,541 equivalence compare points rest on
  random cycles. The untested cases and the surviving mutants are listed in
  the verification notes.
- No ECO script or patch was retired: every stage that the new layout needs
  runs in `make eco1` and `make eco2`.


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
