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

<img src="doc/images/routed.png" alt="routed layout" width="520">

The routed layout (185.76 x 92.88 um): the SRAM row on the north edge, the
four lanes below it, the packet pins on the west and east edges.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: sizes, units, arithmetic, memories, clocking, floorplan, budgets |
| `doc/interface.rst` | ports, registers, packet format, reset timing, conflicts |
| `doc/integration.rst` | array, boundary timing, reset, supply assumptions, views |
| `doc/design_review.rst` | the review table: each finding, its fix and the test or run that covers it |
| `tests/README.rst` | the testbenches and their runs |
| `runs/` | the table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each deciding run |
| `tools/README.rst` | the design tools, their versions and which runs each step |

## Results

Figures of the routed layout built by `make` from commit ce96fcb, whose RTL,
constraints and layout scripts are those of this release (later commits
changed documents only). The whole sign-off run at that commit (`signoff run
signoff/osnr_monitor.toml --record`, 8 threads, 14 minutes) gave **SIGNOFF PASS**, 29 checks passed, 5 not applicable
(nothing frozen, no rebuilt view, no antenna rules in the kit, no hardened
macro, record written). The same build under the release bars (`signoff
run signoff/osnr_monitor.toml --release`, 8 threads, 13 minutes) gave
**SIGNOFF PASS**, 30 passed, with the figures of `runs/signoff.csv`
compared (16 of 16). The own checks (`make own-checks`) passed 10 of 10 on
the same build.

| Item | Target (specification) | Measured |
|---|---|---|
| clock, SS | 984.6 ps | setup slack +28.2 ps func, +2.60 ns shift; TNS 0 |
| setup slack, TT / FF | at least 0 | +126.7 / +169.2 ps |
| hold slack, SS / TT / FF | at least 0 | +30.1 / +19.7 / +9.7 ps |
| clock insertion delay, SS, every sink with SRAM clock pins | at most 350 ps | 224.8 to 241.2 ps (routed, extracted; `make check-clock-tree-routed`) |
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
| abutment timing, four copies, 40 ps clock window | no miss | SS setup +561.1 / hold +243.4 ps, FF +746.0 / +97.0 ps |

The three clock rows are measured on the routed DEF with the SS parasitics
extracted for the views (`build/views/osnr_monitor_SS.spef`) by `make
check-clock-tree-routed` (`checks/clock_tree.tcl`) on the same build. The IR
drop figures are sign-off's, with each rail fed at the bump alignment that
gave its largest drop; `runs/power_grid_alignment.rst` gives every alignment
tried on the first and the second power grid. The sign-off figures are in
`runs/signoff.csv` (written by the run's `--record`); report excerpts and
the diagnosis of each run are in `runs/signoff_first.rst` and
`runs/hold_fast_corner.rst`.

## What is closed and what is open

Closed, with the run that shows it:

- RTL at full size (`CHANNELS` = 40), reference model and self-checking
  bench of nine runs; bench, coverage and mutants in CI. The bench checks
  the STATUS counts at the interface's eight cycles and reads them at both
  ends of that window.
- Constraints for both modes, synthesis, floorplan, pins, power grid to M9,
  scan swap and stitching, clock tree with its SLVT trunk, routing on M1 to
  M6, GDS and the hand-off views (netlist, LEF, SPEF and Liberty at SS, TT
  and FF each written in its own session, SDC of each mode).
- IR drop within 2% on each rail at every alignment of the assumed bump
  array (integration notes, Supply): the grid has a via stack on every M6
  strap, M8 and M9 at 1.7 um every 5.4 um, and denser M5 over the SRAMs
  (`runs/power_grid_alignment.rst`); `make bump-sources` writes the feed
  points of the worst alignment.
- Whole sign-off: SIGNOFF PASS, with nothing pending (`signoff/pending`
  does not exist). The limits file equals the specification's, with the
  frozen outline as its `die_area_um2` goal.
- The project's own checks of what sign-off does not measure: floorplan and
  scan chains, packet pin offsets, SLVT share, routing layers, clock insertion
  and skew over every sink, the Liberty views against the extracted layout,
  four-instance abutment timing, the four-state reset check on RTL and
  netlist, scan shift through every chain, the four-instance chain bench.
  Each is seen to fail on a planted fault (sign-off's `faults` check, 10 of
  10).
- The project's equivalence runs of the placed and routed netlists prove
  every compare point (`runs/equivalence.rst`).
- RTL freeze at commit 18a50ed with the outline as a goal (`runs/rtl_freeze.rst`).
- One clock tree script, `checks/clock_tree.tcl`, behind `make
  check-clock-tree` (CTS DEF, placement parasitics), `make
  check-clock-tree-routed` (routed DEF, extracted SS SPEF, the table's
  figures) and `make clock-report` (the flow through the clock tree, then the
  first).
- Both design reviews (`doc/design_review.rst`, R1 to R10 and S1 to S5).

Open, or known weak:

- The SRAMs are black boxes: timing through them uses typical views only, and
  their power is the Liberty's and the specification's figures, so power and
  IR drop are estimates. The IR drop assumes a bump array of 50 um per rail
  on 16 um pads (integration notes, Supply), since the chip's bump map is not
  known; a wider pitch is not covered.
- The DRC deck ran on 38 of the die's 190 windows (a sampled draw), and
  34,987 markers in rules that stock blocks break are not judged, most of
  them at the cuts of the M6 to M8 via stacks. The LVS traces metal to pins
  and extracts no device. The flow's own LVS target does not run on this
  machine.
- Hold at FF has 9.7 ps to spare (`runs/hold_fast_corner.rst`). Flat
  timing of a top was seen 4 to 6 ps worse than a block alone on this kit,
  so the margin is thin.
- Sign-off's own `rtl` check notes that 71 to 74 of 26,140 of its compare
  points rest on random cycles (lane pipeline registers); the project's own
  equivalence runs prove every point.
- One branch of the estimator (the step held while a history read is not
  granted) is not reached from the ports; an assertion in the RTL covers the
  rule (review finding R5), and it is checked in RTL simulation only.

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
| `make signoff` | `make`, the whole sign-off run, then every own check; prints `signoff: N passed, M failed` |
| `make signoff-whole` / `make own-checks` | either half of that |
| `make bench`, `make bench-4state`, `make chain` | the testbenches |
| `make synth`, `place`, `cts`, `route`, `final`, `gds`, `views` | one stage; each is redone when its inputs' content changes |
| `make check-...` | one own check (`checks/checks.mk`, `tools/checks.mk`) |
| `make picture` | the placed layout's picture |
| `make bump-sources` | the supply feed points of the worst bump alignment, written into the sign-off configuration |
| `make tools-present` | fails at the first program of `tools/README.rst` that is missing |

Results go under `build/`. The machine must have the `signoff` command, the
design tools listed in `tools/README.rst`, OpenROAD and Verilator; only
SIGNOFF PASS from `signoff` counts as signed off.
