# Mokpo-OPM: pilot-aided OSNR monitor

`osnr_monitor` estimates the optical signal-to-noise ratio of each of the 40
channels of one carrier of a coherent receiver from its pilot symbols. Four
lanes take one pilot each per cycle and add their moments into per-channel
block sums, four history SRAMs hold the sums of each block, and a shared
estimator forms signal and noise, smooths them in a state SRAM and divides
the scaled signal by the noise. Configuration and read-out travel on a packet
stream that passes through every instance. A four-carrier DSP abuts four
instances from west to east. The block is hardened on ASAP7 at 1.015625 GHz
(984.6 ps) at the SS corner, with five SRAM macros, and handed to chip
integration with its views.

This is **release 1.1**. Its figures come from `make signoff` on a clean
checkout of commit 4687641 with an empty build folder and the locked files
beside it (run record `runs/release_1_1.rst`, 8 threads, 25 min 33 s),
which gave **SIGNOFF PASS** under the release bars: 30 checks passed with
the lock check, faults 12 of 12 and record 16 of 16. Of the 11 own checks,
9 passed, and the failures are misses that stand in `signoff/pending`: the
Liberty models' clock pulse width is up to 13.1 ps more pessimistic than
the extracted layout's at SS after three attempts, and two views carry a
known gap (see the open items). The layout is that of release 1.0 (commit
ce96fcb), rebuilt byte for byte. Release 1.1 changed the Liberty models'
clock pulse width and the documents.

The alarm ECO under `eco/` (per-channel OSNR alarm, THRESHOLD and ALARM
registers) is being built on this layout and is not part of release 1.1,
although `doc/interface.rst` already describes its registers.

<img src="doc/images/routed.png" alt="routed layout" width="520">

The routed layout (185.76 x 92.88 um): the SRAM row on the north edge, the
four lanes below it, the packet pins on the west and east edges.

## Results

| Item | Target (specification) | Measured |
|---|---|---|
| clock, SS | 984.6 ps | setup slack +28.2 ps func, +2.60 ns shift; TNS 0 |
| setup slack, TT / FF | at least 0 | +126.7 / +169.2 ps |
| hold slack, SS / TT / FF | at least 0 | +30.1 / +19.7 / +9.7 ps |
| clock insertion delay, SS, every sink with SRAM clock pins | at most 350 ps | 224.8 to 241.2 ps (routed, extracted) |
| clock skew, same | at most 80 ps | 16.5 ps (same); sign-off 15.7 ps over registers |
| port registers' clock window | reported | 226.8 to 236.3 ps, spread 9.4 ps (same); sign-off port skew 5.0 ps |
| IR drop, each rail, every alignment of the assumed 50 um bump array | at most 2% | VDD 1.40% (9.8 mV), VSS 1.33% (9.3 mV) at the worst alignment of each; estimate |
| power, TT | reported | 46.0 mW, of which SRAMs 32.3 mW (estimate) |
| cells | about 50,000 placed, at most 64,000 | 27,360 synthesized, 31,653 placed |
| `CHANNELS` | 24 to 40 | 40 |
| die outline | 2:1, frozen with the RTL, at most 17,253.4 um2 | 185.76 x 92.88 um = 17,253.4 um2 |
| utilisation | 52% at the start | 53.3% placed, 55.3% routed |
| SLVT share | at most 35% of cells | 4.6% |
| routing layers | signals on M1 to M6, M7 pads only | highest signal layer M6; 2,304 of 2,903 M7 tracks free |
| router violations, DRC, LVS | 0, 0, clean | 0, 0 judged, clean (see open items) |
| pass-through | three cycles | 3 cycles, 12 across four instances |
| pilots per kilocycle | at least 4,000 | 4,000 |
| STATUS counts after the closing strobe | within 8 cycles | 5 cycles (bench run `framing`) |
| line and branch coverage | at least 90% | 100% lines, 99.5% branches |
| mutants killed | all | 30 of 30, control 20 of 20 |
| scan | 8 chains within one flip-flop | 7 x 1,072 and 1 x 1,073 flip-flops |
| packet pins, west against east | same offsets | 35 of 35 pairs equal in edge, layer and extent; no other shape within half a spacing of either edge |
| abutment timing, four copies, 40 ps clock window | no miss | SS setup +561.1 / hold +243.4 ps, FF +746.0 / +97.0 ps |
| Liberty against the extracted layout | within 5 ps | port arcs 2.35 ps at worst (784 arcs a corner); clock pulse width 13.07 ps at SS (missed after three attempts, listed) |

The Liberty models against the extracted layout, by corner
(`make check-liberty` in the release run; `runs/liberty_models.rst`):

| Corner | Figures compared | Worst port arc | Worst clock pin figure |
|---|---|---|---|
| SS | 797 | 2.35 ps, `cfg_in_data[23]` setup, rise | 13.07 ps, pulse width, high |
| TT | 797 | 2.30 ps, `cfg_in_data[23]` setup, fall | 5.51 ps, pulse width, high |
| FF | 797 | 2.21 ps, `cfg_in_data[23]` setup, fall | 3.80 ps, pulse width, high |

The clock is limited by the lanes' tangential-error product: the worst
setup path at SS (`g_lane[2].u_lane.s1_t_prev[1]` to `s2_u[20]`, +28.2 ps)
spends 791 ps in 21 cells, five of them full adders, and 2.5 ps in wires, and
its capture clock arrives 41.6 ps before its launch clock, 21.9 ps of which
comes back as reconvergence pessimism (`make worst-paths`, release run). The
first thing to try for more margin is SLVT on that chain in the four lanes,
since SLVT is 4.6% of the cells against a cap of 35%, and then to clock the
launch and capture registers of that stage from one branch of the tree.

Timing, power, IR drop and the record's figures are sign-off's
(`runs/signoff.csv`). The clock rows are measured on the routed DEF with
the extracted SS parasitics by `make check-clock-tree-routed`. The IR drop
is sign-off's, with each rail fed at the bump alignment that gave its
largest drop (`runs/power_grid_alignment.rst`).

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: sizes, units, arithmetic, memories, clocking, floorplan, budgets |
| `doc/interface.rst` | ports, registers, packet format, reset timing, conflicts |
| `doc/integration.rst` | array, boundary timing, pins and edges, reset, supply, the views |
| `doc/design_review.rst` | the review table: each finding, its fix and the test or run that covers it |
| `tests/README.rst` | the testbenches and their runs |
| `runs/` | the table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each deciding run |
| `tools/README.rst` | the design tools, their versions and which runs each step |

## What is closed and what is open

Closed, with the run that shows it:

- RTL at full size (`CHANNELS` = 40), reference model and self-checking
  bench of nine runs; bench, coverage and mutants in CI.
- Constraints for both modes, synthesis, floorplan, pins, power grid to M9,
  scan, clock tree with its SLVT trunk, routing on M1 to M6 and GDS.
- Sign-off of every corner and mode under the release bars: SIGNOFF PASS in
  the release run, with sign-off's own checks all passing.
- IR drop within 2% on each rail at every alignment of the assumed bump
  array (`runs/power_grid_alignment.rst`).
- West and east edges: every packet pin meets its partner in layer and
  extent, and no other shape comes within half its layer's spacing of
  either edge (`make check-pins`, pin report in `runs/release_1_0.rst`); a
  picture of two abutted copies and the pin table are in the integration
  notes. Four abutted copies meet timing with the 40 ps clock window.
- The hand-off views (`make views`): GDS, the abstract LEF with M7 left to
  the chip but for the grid's landing pads, the netlist, SPEF and Liberty at
  SS, TT and FF, and the SDC of each mode, read back each in a session of
  its own (`runs/views_readback.rst`).
- Every port arc of the Liberty models within 2.35 ps of the extracted
  layout at every corner, and their clock pulse width within 5 ps at FF
  (3.80 ps).
- The floorplan, the clock plan and the timing budget are derived in the
  design plan, with the placed layout drawn by unit
  (`doc/images/placed.png`, `runs/placement_units.rst`), and the five worst
  setup and hold paths are named in the release record.
- The project's own checks, each seen to fail on a planted fault (sign-off's
  `faults`, 12 of 12); equivalence of the placed and routed netlists with
  the RTL (`runs/equivalence.rst`); RTL frozen at 18a50ed.

Open, each with its reason:

- The Liberty models' clock pulse width is 13.07 ps (SS) and 5.51 ps (TT)
  more pessimistic than OpenSTA's timing of the extracted layout, against
  the specification's 5 ps, after three attempts. The third took the
  reconvergence pessimism out of the models (28.02 ps before at SS). What
  is left is the scan flip-flop's two conditional pulse width groups, of
  which OpenSTA keeps the last one read and the models the larger, and
  more than 400 ps of pulse width slack remain (`runs/liberty_models.rst`).
  `make check-liberty` fails on it, and it is listed in `signoff/pending`.
- The GDS holds the SRAMs as empty cells, because the kit's SRAM macros come
  as LEF and Liberty only. The chip must merge their layout.
- In OpenSTA the shift-mode SDC leaves the 4,841 registers behind clock
  gates untimed, because the timer disables the gate's rising clock arc
  when `scan_en` is held at 1. Sign-off times them (no unconstrained
  endpoint in shift). Holding `scan_en` at the scan flip-flops' SE pins
  instead closes the gap in OpenSTA, but then `scan_en` switches in shift
  and sign-off finds its port driving the eight scan-out gates with no
  buffer, and marking the gates' SE pins unknown leaves them unconstrained
  (`runs/shift_constraints.rst`). The fix is a port buffer in front of the
  scan-out gates, a change of the layout. `make check-views` fails on this
  and the GDS item, listed in `signoff/pending`.
- The SRAMs are black boxes with typical-only timing views, so timing
  through them is an estimate, and their power is the Liberty's and the
  specification's figures, so power and IR drop are estimates.
- The IR drop assumes a bump array of 50 um per rail on 16 um pads, since
  the chip's bump map is not known. A wider pitch is not covered.
- The DRC deck ran on 38 of the die's 190 windows (a sampled draw), and
  34,987 markers in rules that stock blocks break are not judged, most of
  them at the cuts of the M6 to M8 via stacks (`runs/signoff_first.rst`).
  The LVS traces metal to pins and extracts no device. The flow's own LVS
  target was not run.
- Hold at FF has 9.7 ps to spare inside the block, at a pilot input
  (`pilot_i[24]` into its lane's pin register), and the four worst hold
  paths after it are scan links at 9.9 to 10.2 ps, near the repair margin
  of 10 ps. No flat timing of a chip top was run. The array's own figure is
  the FF hold of the port paths in the four-copy abutment run, +97.0 ps.
- The Liberty models cover the functional mode only (no scan arcs, no
  power), their area is the cells' area, the three SPEF files hold the same
  parasitics because the kit's extraction rules have one corner, the LEF
  has no antenna figures, and the SDC's port delays refer to one register's
  clock pin, so it reads only with the block's own netlist.
- Sign-off's `rtl` check notes that 71 to 74 of 26,140 of its compare points
  rest on random cycles; the project's own equivalence runs prove every
  point. One branch of the estimator is not reached from the ports and is
  covered by an RTL assertion only (review finding R5).
- `make clock-report` on the CTS DEF read 260.4 to 299.3 ps of insertion
  where the routed layout gave 219.9 to 239.4 ps on the layout of the trial
  clock tree (`runs/clock_tree_trial.rst`), because it prices clock wires
  at the platform's clock RC, and the clock check picks sinks by cell name
  pattern.
- `constraints/ports.sdc` sources the port-budget helper of the sign-off
  command from its install path, as its help gives it.

## Running

The test command is

    make ci

which `.ci/run` calls on a clean checkout after installing what it needs.
It runs sign-off's function checks (lock, design, bench, coverage, mutants),
synthesis and the flow through placement, the equivalence of the placed
netlist with the RTL, sign-off's early run on the placed layout, and the
floorplan check, and prints `ci: N passed, M failed`. It took about 3.5
minutes in CI.

Other targets:

| Target | What it does |
|---|---|
| `make` | every result from the committed files: GDS and the views |
| `make signoff` | `make`, the whole sign-off run under the release bars, then every own check; prints `signoff: N passed, M failed` |
| `make signoff-whole` / `make own-checks` | either half of that |
| `make bench`, `make bench-4state`, `make chain` | the testbenches |
| `make synth`, `place`, `cts`, `route`, `final`, `gds`, `views` | one stage; each is redone when its inputs' content changes |
| `make check-...` | one own check (`checks/checks.mk`, `tools/checks.mk`) |
| `make picture` | the pictures of the placed layout by unit, the routed layout and two abutted copies |
| `make placement-units` | each unit's cells, position and distance to its pins and SRAMs, placed and routed |
| `make clock-split` | the clock tree's trunk, tree and leaf figures and the outline's area, for the design plan |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF, each split into its parts (after sign-off) |
| `make pin-table` | the integration notes' pin table, from the routed layout |
| `make bump-sources` | the supply feed points of the worst bump alignment, written into the sign-off configuration |
| `make tools-present` | fails at the first program of `tools/README.rst` that is missing |

Results go under `build/`. The machine must have the `signoff` command, the
design tools listed in `tools/README.rst`, OpenROAD, KLayout's Python
module and Verilator; only SIGNOFF PASS from `signoff` counts as signed off.
