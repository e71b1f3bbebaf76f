# Mokpo-OPM: pilot-aided OSNR monitor

`osnr_monitor` estimates the optical signal-to-noise ratio of each of the 40
channels of one carrier of a coherent receiver from its pilot symbols. Four
lanes take one pilot each per cycle and add their moments into per-channel
block sums, four history SRAMs hold the sums of each block, and a shared
estimator forms signal and noise, smooths them in a state SRAM and divides
the scaled signal by the noise. Configuration and read-out travel on a packet
stream that passes through every instance. A four-carrier DSP abuts four
instances from west to east. The block is hardened on ASAP7 at 1.015625 GHz
(984.6 ps) at the SS corner, and as the 150 GBd grade at 1.171875 GHz
(853.3 ps), with five SRAM macros, and handed to chip integration with its
views.

This is **release 3.0**. The design comes in two grades with one
function, the released block with the per-channel OSNR alarm of release 1.2
(THRESHOLD at 0x06 and write-one-to-clear ALARM0 and ALARM1 at 0x0C and
0x0D, `doc/interface.rst`, `eco/README.rst`), and the 150 GBd grade adds
broadcast writes from release 2.2 on:

- **release 1.2** at 1.015625 GHz (984.6 ps), the alarm ECO on the
  released layout of release 1.1; its hand-off views are
  `build/eco/views`;
- the **150 GBd grade** at 1.171875 GHz (853.3 ps at SS), for carriers of
  150 GBd (150 GBd / 64 x 2 / 4 pilots a cycle), with release 1.2's
  outline, pins, SRAM row, power grid and interface, so that a chip swaps
  it in for release 1.2 (`fast/`, integration notes section The 150 GBd
  grade). Release 2.2 changed its layout of release 2.1 in metal alone: a
  header with `id` = 15 and `op` = 1 is taken as a write by every instance
  whose BROADCAST.accept (0x07, bit 31, reset 1) is set, and ID bits 31:28
  read the metal revision 1 (`broadcast/`, interface specification section
  Broadcast writes). **Release 3.0** is the grade's second spin, a new
  layout from synthesis with release 2.2's function in its RTL and the
  clocks gated where they do no work (`low_power/`, design plan section
  Second spin); its hand-off views are `build/low_power/views`, and those
  of release 2.2 and 2.1 are `build/broadcast/views` and
  `build/fast/views`.

Release 3.0 gates the five SRAM clocks on their chip enables and 2,070
flip-flops that hold in most cycles behind 108 new clock gates, chosen by
ranking sign-off's per-instance power of release 2.2 by class, unit and
change activity (`make power-table`, `runs/power_recovery.rst`). Its power
at TT on the workload falls from 53.5 to 35.0 mW, against the goal of
36.5 mW: 15.5 mW from the SRAM models' clock power (an estimate that rests
on the SRAM model) and 3.1 mW from the logic. Function is release 2.2's
exactly, under release 2.2's bench unchanged, and the boundary, pins, SRAM
row, power grid, M7 tracks and port budgets are release 1.2's, so the spin
drops in for release 2.2. The RTL, scripts and routed DEFs of the four
earlier layouts are unchanged and rebuild byte for byte.

The figures below come from the release run of release 3.0
(`runs/release_3_0.rst`): one `make signoff` on a clean checkout of commit
96a9b47 with an empty build folder, an empty HOME and the locked files
beside it, 8 threads, 178 min 40 s. It gave SIGNOFF PASS under the release
bars for the released layout (30 passed, faults 14 of 14), the alarm ECO
(31 passed, faults 19 of 19), the 150 GBd grade (30 passed, faults 14 of
14), its broadcast change (31 passed, faults 12 of 12) and its second spin
(30 passed, faults 17 of 17, goals 4 of 4 with power 34.99 mW), and 24 of
its 30 steps passed, the six failures being the listed own-check misses
(Liberty pulse width and the empty SRAM cells of the GDS in every layout,
and the grade's starting utilization). Every earlier routed DEF rebuilt
byte for byte: the released layout 428f320df224c6bab4252f164994b80a, the
alarm ECO b80f8a7b2e76bfe71479544e17dddb35 and the grade
ad88e5fb62bc7f98844f04a89674c518, whose figures are those of their own
release runs, and the broadcast change 207ddeae84eee11b97680605a29144ba;
the spin's is fab1a8b42b39ba4640ec50067dd9dd08.

<img src="doc/images/low_power_routed.png" alt="routed layout of the grade's second spin" width="520">

The routed layout of the grade's second spin (185.76 x 92.88 um, as release
1.2's, `make low-power-picture`): the SRAM row on the north edge, the four
lanes below it, the packet pins on the west and east edges. Its placed
layout by unit is `doc/images/low_power_placed.png`; the grade's of release
2.1 are `doc/images/fast_placed.png` and `fast_routed.png`, and release
1.2's routed layout is `doc/images/routed.png`.

## Results

| Item | Target (specification) | Released layout (release 1.1, rebuilt in 2.1) | Alarm ECO (release 1.2, rebuilt in 2.1) | 150 GBd grade (release 2.1) | Second spin (release 3.0) |
|---|---|---|---|---|---|
| clock, SS | 984.6 ps; 853.3 ps for the grade | setup slack +28.2 ps func, +2.60 ns shift; TNS 0 | +27.9 ps func, +2.53 ns shift; TNS 0 | +25.3 ps func at 853.3 ps, +2.56 ns shift; TNS 0 | +28.6 ps func at 853.3 ps, +2.55 ns shift; TNS 0 |
| setup slack, TT / FF | at least 0 | +126.7 / +169.2 ps | +127.6 / +170.2 ps | +128.5 / +184.2 ps | +124.6 / +168.7 ps |
| hold slack, SS / TT / FF | at least 0 | +30.1 / +19.7 / +9.7 ps | +30.7 / +19.7 / +8.7 ps | +30.9 / +18.4 / +12.2 ps | +30.9 / +19.0 / +12.5 ps |
| clock insertion delay, SS, every sink with SRAM clock pins | at most 350 ps | 224.8 to 241.2 ps (routed, extracted) | 225.1 to 242.8 ps | 213.9 to 237.1 ps | 221.7 to 249.0 ps, the SRAM clock pins behind their gates at 220.8 to 236.3 ps |
| clock skew, same | at most 80 ps | 16.5 ps (same); sign-off 15.7 ps over registers | 17.6 ps; sign-off 16.6 ps | 23.2 ps | 27.3 ps; sign-off 26.7 ps |
| port registers' clock window | reported | 226.8 to 236.3 ps, spread 9.4 ps (same); sign-off port skew 5.0 ps | sign-off port skew 5.2 ps | 216.3 to 229.2 ps, spread 12.9 ps; sign-off port skew 8.9 ps | sign-off port skew 10.6 ps |
| IR drop, each rail, worst alignment of the assumed 50 um bump array | at most 2% | VDD 1.40% (9.8 mV), VSS 1.33% (9.3 mV); estimate | VDD 1.40%, VSS 1.33% at the same alignment; estimate | VDD 1.62% (11.3 mV), VSS 1.55% (10.8 mV) with the SRAM power scaled to the clock; estimate | VDD 1.03% (7.2 mV) at alignment b, VSS 0.99% (6.9 mV) at alignment d, worst of twelve; estimate |
| power, TT | reported | 46.0 mW, of which SRAMs 32.3 mW (estimate) | 46.1 mW (estimate) | 53.5 mW (estimate) | 35.0 mW, of which SRAMs 21.7 mW (estimate); goal at most 36.5 mW |
| cells | about 50,000 placed, at most 64,000 | 27,360 synthesized, 31,653 placed | 27,709 synthesized, 32,117 placed; 1,466 added, 1,002 removed, 0 moved | 28,094 synthesized, 32,344 routed, 767 of them spare cells and 1,142 hold buffers | 26,652 synthesized, 31,389 routed, 767 of them spare cells and 1,269 hold buffers |
| `CHANNELS` | 24 to 40 | 40 | same | same | same |
| die outline | 2:1, frozen with the RTL, at most 17,253.4 um2 | 185.76 x 92.88 um = 17,253.4 um2 | same | same | same |
| utilisation | 52% at the start | 53.3% placed, 55.3% routed | 55.7% routed | 52.68% at the start (listed miss), 53.9% placed, 54.6% with the spares | 52.09% at the start, 53.2% placed, 53.8% with the spares |
| SLVT share | at most 35% of cells | 4.6% | 5.5% | 6.8% | 9.1% |
| size-barred cells (`*xp*`) | none (the flow's bars) | 3,450 (listed) | 3,450 (listed) | 0 at every stage | 0 |
| routing layers | signals on M1 to M6, M7 pads only | highest signal layer M6; 2,304 of 2,903 M7 tracks free | same | same | same |
| router violations, DRC, LVS | 0, 0, clean | 0, 0 judged, clean (see open items) | same | same | same |
| pass-through | three cycles | 3 cycles, 12 across four instances | same | same | same |
| pilots per kilocycle | at least 4,000 | 4,000 | same | same | same |
| STATUS counts after the closing strobe | within 8 cycles | 5 cycles (bench run `framing`) | same | same | same |
| line and branch coverage | at least 90% | 100% lines, 99.5% branches | same | 100% lines, 99.5% branches | 100% lines, 99.6% branches |
| mutants killed | all | 30 of 30, control 20 of 20 | 30 of 30, control 20 of 20 on the patched copy | 30 of 30, control 20 of 20 on the grade's copy | 28 of 30, control 20 of 20 on the spin's copy; the two survivors caught by the mask bench |
| planted faults caught (sign-off's `faults`) | all | 14 of 14 | 19 of 19, 14 of them in the alarm logic | 14 of 14 | 17 of 17 |
| scan | 8 chains within one flip-flop | 7 x 1,072 and 1 x 1,073 flip-flops | 7 x 1,080 and 1 x 1,081 | 1 x 1,094 and 7 x 1,095, spare flip-flops included | 8 x 1,095, spare flip-flops included |
| packet pins, west against east | same offsets | 35 of 35 pairs equal in edge, layer and extent; no other shape within half a spacing of either edge | same | same, and all 208 pins equal to release 1.2's | same, and all 208 pins equal to release 1.2's and 2.2's |
| abutment timing, four copies, 40 ps clock window | no miss | SS setup +561.1 / hold +243.4 ps, FF +746.0 / +97.0 ps | SS +563.9 / +242.4 ps, FF +747.4 / +96.7 ps | at 853.3 ps: SS +393.2 / +281.6 ps, FF +601.1 / +107.7 ps | at 853.3 ps: SS +404.8 / +293.8 ps, FF +607.5 / +116.0 ps |
| Liberty against the extracted layout | within 5 ps | port arcs 2.35 ps at worst (784 arcs a corner); clock pulse width 13.07 ps at SS (missed after three attempts, listed) | clock pulse width 13.06 ps at SS (listed) | port arcs 2.29 ps at worst; clock pulse width 13.05 ps at SS, 5.41 ps at TT (listed) | port arcs 2.09 ps at worst; clock pulse width 12.94 ps at SS (listed), 4.90 ps at TT |
| shift models against the extracted layout, shift SDC | within 5 ps | no shift models (listed) | port arcs 2.36 ps at worst (820 arcs a corner); clock pulse width 13.06 ps at SS, 5.51 ps at TT, 2.65 ps at FF (listed) | port arcs 2.30 ps at worst (820 arcs a corner); clock pulse width 13.05 ps at SS, 5.41 ps at TT, 4.03 ps at FF (listed) | port arcs 2.08 ps at worst (820 arcs a corner); clock pulse width 12.95 ps at SS (listed), 4.91 ps at TT, 3.42 ps at FF |

The Liberty models against the extracted layout, by corner
(`make check-liberty` on the released layout in the release 2.1 run, the same layout in 2.2;
`runs/liberty_models.rst`; the ECO's models give 13.06 ps at SS and
5.50 ps at TT and 2.65 ps at FF for the clock pin, and their port arcs a worst of
2.35 ps; the grade's of release 2.1 13.05, 5.41 and 4.02 ps and 2.29 ps):

| Corner | Figures compared | Worst port arc | Worst clock pin figure |
|---|---|---|---|
| SS | 797 | 2.35 ps, `cfg_in_data[23]` setup, rise | 13.07 ps, pulse width, high |
| TT | 797 | 2.30 ps, `cfg_in_data[23]` setup, fall | 5.51 ps, pulse width, high |
| FF | 797 | 2.21 ps, `cfg_in_data[23]` setup, fall | 3.80 ps, pulse width, high |

The clock is limited by the lanes' tangential-error product: the worst
setup path at SS (`g_lane[2].u_lane.s1_t_prev[1]` to `s2_u[20]`, +28.2 ps)
spends 791 ps in 21 cells, five of them full adders, and 2.5 ps in wires, and
its capture clock arrives 41.6 ps before its launch clock, 21.9 ps of which
comes back as reconvergence pessimism (`make worst-paths` after the release
1.1 run, `runs/release_1_1.rst`; the layout is unchanged since). The
first thing to try for more margin is SLVT on that chain in the four lanes,
since SLVT is 4.6% of the cells against a cap of 35%, and then to clock the
launch and capture registers of that stage from one branch of the tree.
In the 150 GBd grade the lanes bind too: its worst setup path at SS runs
from `g_lane[0].u_lane.s1_t_prev[1]` to `s2_u[16]`, the tangential-error
product (+25.3 ps at 853.3 ps), and its worst hold at FF is a scan link
into `g_lane[3].u_acc.old_sum[55]` (+12.2 ps).

Timing, power, IR drop and the record's figures are sign-off's
(`runs/signoff.csv`). The clock rows are measured on the routed DEF with
the extracted SS parasitics by `make check-clock-tree-routed`. The IR drop
is sign-off's, with each rail fed at the bump alignment that gave its
largest drop (`runs/power_grid_alignment.rst`).

## Release 2.1: the grade as a tape-out base

The grade before and after, release 2.0's figures from its release run and
release 2.1's from the release run below (hold buffers from `make
fast-hold-report`, counted by the pin that each finally drives):

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| hold buffers at scan inputs (SI) | 1,881 | 165 |
| at flip-flop D / SRAM inputs / output ports | 201 / 261 / 35 | 181 / 275 / 33 |
| into another hold buffer / logic into SRAM or D | 420 / 24 | 460 / 28 |
| hold buffers in all, post-CTS / route / routed repair | 2,822 (1,289 / 820 / 713) | 1,142 (615 / 250 / 277) |
| setup slack SS / TT / FF, func | +32.7 / +150.2 / +201.9 ps | +25.3 / +128.5 / +184.2 ps |
| hold slack SS / TT / FF | +30.3 / +19.8 / +11.8 ps | +30.9 / +18.4 / +12.2 ps |
| clock insertion, SS, every sink / skew | 211.4 to 240.4 ps / 29.0 ps | 213.9 to 237.1 ps / 23.2 ps |
| starting utilization (synthesized netlist) | 52.68% | 52.68% (listed miss) |
| placed utilization, without / with spares | 53.9% / none | 53.9% / 54.6% |
| cells synthesized / routed | 28,094 / 33,281 | 28,094 / 32,344 |
| cell area, routed | 5,822.7 um2 | 5,797.5 um2 |
| power, TT | 53.4 mW | 53.5 mW |
| wire length | 196.0 mm | 204.0 mm |

The spare cells (`make fast-spares`, `make fast-check-spares`):

| Figure | Value |
|---|---|
| group | 2 SDFHx1, 2 NAND2x1, 2 NOR2x1, 2 INVx1, AOI22x1, OAI22x1, XOR2x1, TIEHIx1, TIELOx1, RVT; 6.372 um in one row, 1.720 um2 |
| groups | 59, on a 14.4 um grid over the standard-cell area, fixed before global placement |
| cells, area | 767 (118 flip-flops, 531 gates, 118 tie cells), 101.5 um2, 0.63% of the core |
| groups in a 30 x 30 um window of the standard-cell area | at least 4 (14,973 windows) |
| gate inputs | tied to the group's tie-high or tie-low net; gate outputs open |
| flip-flops | SE on `scan_en`, SI and QN in the chains, D tied low, clocked from 67 ungated leaves |
| groups within 20 um of a unit's cells, least / mean | lanes 2 to 3 / 4.5 to 6.0; banks 1 to 3 / 3.3 to 5.7; estimator 2 / 5.0; channels 2 / 5.4 |

## Release 2.2: broadcast writes in metal alone

The change on the grade's routed layout of release 2.1, from the release
run below (spare use from the edit's table, routing from its report, slack
from `make broadcast-slack` on the views' extraction, the rest from
sign-off):

| Figure | Value |
|---|---|
| cells used, by type | 8 NAND2x1, 6 NOR2x1, 7 INVx1, 2 AOI22x1, 1 OAI22x1 and 1 SDFHx1 (BROADCAST.accept), in groups 18, 19, 20, 30, 31 and 33, 2.2 to 12.7 um from the cells they join |
| spares left | 117 SDFHx1, 110 NAND2, 112 NOR2, 111 INV, 57 AOI22, 58 OAI22, 59 XOR2; 53 of 59 groups full |
| cells added, removed, moved, resized | 0, 0, 0, 0 (sign-off's goals) |
| nets rerouted | 53 (18 existing, 24 new, a scan link, 10 tie nets); 375.1 um of wire added; 0 router violations |
| layers changed | M1 to M6 and V1 to V5; V6 to M9, the base layers, the clock tree and the pins unchanged (sign-off's frozen check) |
| setup at SS, changed endpoints, before / after | stage 2 bit 27 +181.6 / +124.4 ps, bit 28 +230.8 / +153.6 ps, bit 31 +210.4 / +110.2 ps, write state +256.3 / +187.5 ps |
| worst through a net that gains a load, SS setup / FF hold, after | +75.7 ps (`not rst`) / +33.7 ps (stage 1 `id` bit 28) |
| setup, func, SS / TT / FF | +23.9 / +128.9 / +184.5 ps (grade +25.3 / +128.5 / +184.2 ps); shift +2.55 ns at SS |
| hold SS / TT / FF | +30.9 / +18.4 / +12.2 ps (as the grade) |
| power, TT | 53.5 mW (estimate, as the grade) |
| IR drop, the grade's worst alignments | VDD 1.62%, VSS 1.55% (estimate, as the grade) |
| equivalence of the routed netlist with the patched RTL | proved (`make broadcast-equiv-final`) |
| sign-off under the release bars | SIGNOFF PASS, 31 passed, faults 12 of 12, goals 8 of 8, frozen 13 of 13 |
| own checks | 12 of 15 (the Liberty and views misses that every layout has) |

## Release 3.0: the grade's second spin

The spin against release 2.2, from the release run below (power by class
and unit from `make power-table` on each sign-off run, the rest from
sign-off and the own checks):

| Figure | Release 2.2 | Release 3.0 |
|---|---|---|
| power, TT, workload at 853.3 ps (goal at most 36.5 mW) | 53.53 mW | 34.99 mW |
| SRAM figures of the specification (constants) | 20.79 mW | 20.79 mW |
| SRAM models, clock power at every edge (estimate) | 16.40 mW | 0.93 mW |
| logic: clock / sequential / combinational | 3.81 / 8.40 / 4.13 mW | 3.31 / 5.87 / 4.09 mW |
| flip-flops on the free clock / behind a gate | 3,921 (7.05 mW) / 4,720 (1.19 mW) | 1,852 (4.24 mW) / 6,790 (1.46 mW) |
| clock gates / clock buffers | 160 / 755 | 268 / 1,099 |
| estimator / packet unit / each history SRAM | 1.41 / 0.57 / 3.33 to 3.37 mW | 0.21 / 0.27 / 0.21 to 0.26 mW |
| cells synthesized / starting utilization | 28,076 / 52.68% | 26,652 / 52.09% |
| every new gate's enable, setup at SS at the gate's clock pin | none | +99.2 ps at worst (`make low-power-enable-slack`) |
| hold at the SRAM inputs, FF | | +22.5 ps at worst (`make low-power-hold-report`) |
| IR drop, worst of the twelve alignments | 1.62% (VDD), 1.55% (VSS) | 1.03% (VDD), 0.99% (VSS) |
| sign-off under the release bars | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed, goals 4 of 4, faults 17 of 17 |
| own checks | 12 of 15 | 11 of 14 (the Liberty and views misses that every layout has) |

The SRAM saving rests on the SRAM model, which spends its clock power at
every edge whatever its chip enable; a compiled SRAM that gates its own
clock would give less, so that saving is an estimate and is kept apart
from the logic's 3.07 mW. The tree spends part of the logic's saving back:
balancing 108 more gates took its own buffers from 84 to 322, while the
leaf buffers of the free flip-flops fell from 2.30 to 1.06 mW.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: sizes, units, arithmetic, memories, clocking, floorplan, budgets, the 150 GBd grade, its broadcast change and its second spin |
| `doc/interface.rst` | ports, registers, packet format, reset timing, conflicts |
| `doc/integration.rst` | array, boundary timing, pins and edges, reset, supply, the views |
| `doc/design_review.rst` | the review table: each finding, its fix and the test or run that covers it |
| `tests/README.rst` | the testbenches and their runs |
| `eco/README.rst` | the alarm ECO: patches, bench runs, ECO stage, its plan and what it leaves open |
| `fast/` and `runs/fast_grade.rst` | the 150 GBd grade: its constraints, flow settings, sign-off design description and make targets, and the record of its first placement and flow |
| `runs/tape_out_base.rst` | the grade's tape-out base: the hold buffer measurement, scan order, hold margin and spare cells, and the runs that led to the layout |
| `broadcast/` and `runs/broadcast_writes.rst` | broadcast writes: the RTL and test patches, the netlist edit on spares and the routing of the changed nets, the slack table, spare use and routing report |
| `runs/shift_power.rst` | shift power of the grade at TT for the chains of release 2.0 and 2.1 |
| `runs/broadcast_clock_spacing.rst` | the broadcast change's coupling to the clock nets, the side-bus path's move, and the routing option that keeps the clock's spacing |
| `low_power/` and `runs/power_recovery.rst` | the grade's second spin: the power patch, its sign-off design description and make targets, release 2.2's power by class and unit with the ranking that chose the gated registers, and the spin's layout and power |
| `runs/low_power_mutants.rst` | the spin's surviving mutants and the mask bench that catches two of them |
| `runs/` | the table of runs (`runs.csv`), sign-off figures (`signoff.csv`) and a record of each deciding run |
| `tools/README.rst` | the design tools, their versions and which runs each step |

The sign-off limits in `signoff/` are the specification's, one file for each
configuration. `signoff/osnr_monitor_fast_parity.limits.toml` holds the
specification's limits for a parity-protected configuration of the grade's
second spin (34-bit SRAMs, an outline of its own, 853.3 ps, a power goal of
40.5 mW). No configuration and no layout use it yet; it is in the repository
because sign-off's lock check compares every locked file.

## What is closed and what is open

Closed, with the run that shows it:

- RTL at full size (`CHANNELS` = 40), reference model and self-checking
  bench of nine runs; bench, coverage and mutants in CI.
- Constraints for both modes, synthesis, floorplan, pins, power grid to M9,
  scan, clock tree with its SLVT trunk, routing on M1 to M6 and GDS.
- Sign-off of every corner and mode under the release bars: SIGNOFF PASS in
  the release 3.0 run for the five configurations, with sign-off's own
  checks all passing.
- IR drop within 2% on each rail at every alignment of the assumed bump
  array (`runs/power_grid_alignment.rst`), for the grade too, with its SRAM
  power scaled to its clock: worst 1.62% (VDD) and 1.55% (VSS) at the
  alignments that bound release 1.2, in release 2.0 and again on the
  layout of release 2.1 (`make fast-ir-alignments`, 24 min 32 s,
  `runs/tape_out_base.rst`).
- West and east edges: every packet pin meets its partner in layer and
  extent, and no other shape comes within half its layer's spacing of
  either edge (`make check-pins`, pin report in `runs/release_1_0.rst`); a
  picture of two abutted copies and the pin table are in the integration
  notes. Four abutted copies meet timing with the 40 ps clock window.
- The hand-off views (`make eco-views` for release 1.2, `make fast` for the
  150 GBd grade, `make views` for the released layout): GDS, the abstract LEF with M7 left to
  the chip but for the grid's landing pads, the netlist, SPEF and Liberty at
  SS, TT and FF, and the SDC of each mode, read back each in a session of
  its own (`runs/views_readback.rst`).
- Every port arc of the Liberty models within 2.35 ps of the extracted
  layout at every corner, and their clock pulse width within 5 ps at FF
  (3.80 ps).
- The floorplan, the clock plan and the timing budget are derived in the
  design plan, with the placed layout drawn by unit
  (`doc/images/placed.png`, `runs/placement_units.rst`), and the five worst
  setup and hold paths are named in the release 1.1 record.
- The project's own checks and the bench, each seen to fail on a planted
  fault (sign-off's `faults` in the release 3.0 run: 14 of 14 on the released
  configuration, 19 of 19 on the ECO's, 14 of 14 on the grade's, 12 of 12
  on the broadcast change's, 17 of 17 on the spin's; `make tools-confined` was seen to
  fail on commit 56b6afe, `tools/README.rst`); equivalence of the placed and routed netlists with
  the RTL (`runs/equivalence.rst`); RTL frozen at 18a50ed and locked.
- The alarm ECO (release 1.2): the RTL, model and bench patches in `eco/`,
  three new bench runs (`alarms`, `alarm_reset`, `alarm_meet`, the last
  aiming a clear at the edge of a result write from the ports, 10 meetings
  counted), the review findings E1 to E6 each with its cover
  (`doc/design_review.rst`), the scripted ECO stage on the released routed
  database (`make eco`, about a minute on 4 threads, byte for byte
  repeatable), the ECO's routed netlist proved equal to the patched RTL
  (`make equiv-eco-final`), sign-off's frozen check with no start cell
  moved, the ECO's own checks with its 64 new flip-flops on leaves that no
  clock gate drives, and its function checks in CI.
- Shift timing in a chip's timer, for the hand-off views: the ECO moves the
  scan-out gates behind the `scan_en` port buffer, and its shift SDC holds
  `scan_en` at the scan flip-flops' SE pins, so OpenSTA leaves no endpoint
  unconstrained in shift (4,841 before) and sign-off passes
  (`runs/shift_constraints.rst`, `runs/eco_alarm.rst`).
- Old values in the bench (release 1.3): the reference model passes its
  tracked values by value, since Verilator 5.046 hands a `ref` argument on
  an element of an array whose size is not a power of two a temporary that
  it never loads (`tests/cases/ref_element.sv`, `make ref-case`). The 97
  OSNR reads of the nine released runs that sign-off's bench left unchecked
  are now checked, `conflicts` reads the last result of a pass at the edge
  of its write and two cycles later, and a copy of the RTL that returns the
  new value there fails the bench in both configurations
  (`runs/bench_old_value.rst`).
- The alarm logic's faults: fourteen, each a patch of the ECO's RTL patch,
  are faults of the alarm configuration and fail its bench in sign-off's
  faults check (`runs/alarm_faults.rst`).
- Scan shift models of the ECO's views at SS, TT and FF
  (`osnr_monitor_shift_*.lib`, cell `osnr_monitor`), compared with the
  extracted layout under the shift SDC with the functional models' check
  and bound, read back, and described in the integration notes. Every port
  arc agrees within 2.36 ps (`runs/shift_models.rst`).
- The design tools' names, own commands, options and messages stand only in
  `tools/`: the clock trunk's layer range is set by a hook there, and `make
  tools-confined` searches every other committed file (one of the own
  checks).
- The size-barred cells (`*xp*`) in the layouts come from the stock
  floorplan step's setup repair, which runs before any stage sets the
  don't-use list. `FLOORPLAN_DONT_USE` in `flow/config.mk` sets the list
  there for new layouts, and is 0 so that the released layouts rebuild
  (`make dont-use-count`, `runs/dont_use_cells.rst`). The 150 GBd grade is
  built with 1 and holds none at any stage.
- The 150 GBd grade (release 2.0): its clock derived from the carrier rate,
  constraints at 853.3 ps with the port budgets of release 1.2 in time and
  the east outputs at 548.3 ps, a first placement of the unchanged alarm
  RTL whose setup slack by unit met every unit (`make fast-unit-slack`, the
  review's findings G1 to G5 each with its cover), the layout from
  synthesis with the repair stage on the routed database, its netlists
  proved equal to its RTL (`make fast-equiv-place`, `fast-equiv-final`),
  sign-off's function checks on its configuration in CI, its own checks
  with every pin compared with release 1.2's (`make fast-own-checks`), the
  views of both modes, and SIGNOFF PASS under the release bars
  (`runs/fast_grade.rst`, `runs/release_2_0.rst`). The released layouts
  still rebuild byte for byte.
- Make rules: every makefile is included so that a missing one stops make,
  a stage's stamp holds the settings in effect (thread count, the flow's
  command, flow settings on the command line, and the environment's values
  of the settings that the flow defaults itself), and the simulators'
  thread count is set once (`runs/fast_grade.rst`, section Make rules;
  `tools/README.rst`).
- The grade as a tape-out base (release 2.1): the hold buffers of release
  2.0 measured by the pin they drive, the stage that added them, the clock
  skew across each scan link and at each SRAM (`make fast-hold-report`);
  the chains ordered again after the clock tree (buffers at SI pins 1,881
  to 165, goal at most 939); the pre-route hold margin kept at 10 ps from
  the comparison of estimated and extracted hold slack; 59 spare groups
  with tied inputs and open outputs, their flip-flops in the chains on
  ungated leaves, held to the plan by `make fast-check-spares` (seen to
  fail on a removed spare and on a loaded spare output) and shown in
  `doc/images/fast_placed.png`; the floorplan check's starting utilization
  (seen to fail on a core one grid step lower); the placed and routed
  netlists proved equal to the RTL and the scan shift run through every
  chain; review findings T1 to T5 with their covers
  (`runs/tape_out_base.rst`, design plan section Tape-out base). The
  grade's routed layout rebuilds byte for byte at 8 threads.
- Broadcast writes as a metal-only change (release 2.2): the interface and
  integration text, the outcome of a packet cut by the reset of an
  instance in an array word by word (finding B5), the RTL patch and the
  test patch written from the interface by another author (cases in the
  runs `packets`, `framing` and `reset`, the chain bench's accept patterns,
  write edges and 28 reset cuts), six faults that each fail the bench, 30
  of 30 mutants on the patched copy, the four-state reset check on the
  patched RTL; the slack read before the change; the netlist edit on
  spares and the routing of the changed nets only, repeatable byte for
  byte; the spare check held to the edit's assignment (seen to fail on a
  used spare put back on its tie net); the abstract and pin table equal to
  release 2.1's; the routed netlist proved equal to the patched RTL;
  SIGNOFF PASS under the release bars with no cell added, removed, moved
  or resized; review findings B1 to B5 with their covers
  (`runs/broadcast_writes.rst`, design plan section Broadcast writes).
- Shift power of the grade at TT from a shift run's activity: 10.585 mW
  with release 2.0's chains and 10.567 mW with release 2.1's reordered
  ones, whose links gain wire but lose 1,765 repeaters
  (`make fast-shift-power`, `runs/shift_power.rst`).
- The grade's second spin (release 3.0): release 2.2's power measured by
  class and unit from sign-off's per-instance table (`make power-table`,
  seen to fail on five altered inputs) and its rarely changing registers
  ranked; the power patch after the alarm and broadcast patches with 108
  gates whose test enable is `scan_en`, each gated group with its
  assertion; release 2.2's bench unchanged on the spin's copy (12 runs,
  chain bench, four-state runs) and the four-state reset check; three
  faults of the gates (review findings P1 and P2, an SRAM gate without the
  indirect read) failing the bench; the starting utilization in the band
  (52.09%); every new enable read at its gate's clock pin; the clock tree
  with the SRAM gates within the insertion and skew limits; the placed and
  routed netlists proved equal to the RTL; SIGNOFF PASS under the release
  bars with the power goal met (34.99 mW against 36.5); review findings P1
  to P4 with their covers (`runs/power_recovery.rst`, design plan section
  Second spin, `doc/design_review.rst`).
- The broadcast change's clock coupling: its new wires add 5.3 fF of
  coupling to 15 clock nets and move no register's clock by more than
  0.913 ps at SS, so release 2.2's routed DEF stays as released; the
  side-bus path's move from +25.3 to +23.9 ps comes from the port budgets'
  reference register, which the coupling changed among 24 registers within
  0.05 ps of the mean arrival. The routing stage keeps the clock's
  non-default spacing with `BROADCAST_CLOCK_SPACING` = 1 (0 close pairs,
  0 router violations, repeatable at 4 threads), off for the released
  layout (`make broadcast-clock-coupling`, `runs/broadcast_clock_spacing.rst`).
- The interface specification states, for every release, what the design
  does where it was wrong or silent (sections Registers and Packets):
  STATUS.busy stays 1 while the estimator steps over masked channels up to
  channel C - 1, so it falls up to C - 2 cycles after the last result; a
  MASK bit cleared after the closing strobe does not stop that block's
  estimate; the four-cycle window of CTRL.enable and MASK writes; a write of
  the value a bit already holds changes nothing; clearing CTRL.enable stops
  results and busy one edge after the write takes effect; the estimator
  reads BANDWIDTH with FACTOR[ch]; and the three-cycle pass-through holds in
  functional operation. These were read against the RTL; the change is to
  documents alone, no run was made for it, and the figures
  above stand for the RTL and layouts of commit 96a9b47, which it leaves
  unchanged.

Open, each with its reason:

- The Liberty models' clock pulse width is 13.07 ps (SS) and 5.51 ps (TT)
  more pessimistic than OpenSTA's timing of the extracted layout, against
  the specification's 5 ps, after three attempts. The third took the
  reconvergence pessimism out of the models (28.02 ps before at SS). What
  is left is the scan flip-flop's two conditional pulse width groups, of
  which OpenSTA keeps the last one read and the models the larger, and
  more than 400 ps of pulse width slack remain (`runs/liberty_models.rst`).
  The ECO's shift models miss by the same 13.06 ps and 5.51 ps, and the
  150 GBd grade's functional and shift models by 13.05 ps and 5.41 ps,
  and those of its broadcast change alike, and the second spin's by
  12.94 ps (12.95 ps in shift) at SS, for the same cause
  (`runs/shift_models.rst`).
  `make check-liberty`, `make eco-check-liberty-shift` and the grade's
  `fast-check-liberty` and `fast-check-liberty-shift` fail on it, and it is
  listed in `signoff/pending`.
- The GDS holds the SRAMs as empty cells, because the kit's SRAM macros come
  as LEF and Liberty only, in every layout. The chip must merge their
  layout. The views check fails on it for each layout.
- For the released layout only: in OpenSTA its shift-mode SDC leaves the
  4,841 registers behind clock gates untimed, because the timer disables the gate's rising clock arc
  when `scan_en` is held at 1. Sign-off times them (no unconstrained
  endpoint in shift). Holding `scan_en` at the scan flip-flops' SE pins
  instead closes the gap in OpenSTA, but then `scan_en` switches in shift
  and sign-off finds its port driving the eight scan-out gates with no
  buffer, and marking the gates' SE pins unknown leaves them unconstrained
  (`runs/shift_constraints.rst`). The fix is a port buffer in front of the
  scan-out gates, which the alarm ECO makes. On the released layout `make
  check-views` fails on this and the GDS item, listed in `signoff/pending`.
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
- Hold at FF has 8.7 ps to spare in the ECO, on a scan link into
  `u_cfg.chan_mask[35]` whose leaf took new flip-flops, and 9.7 ps in the
  released layout, at a pilot input
  (`pilot_i[24]` into its lane's pin register), and the four worst hold
  paths after it are scan links at 9.9 to 10.2 ps, near the repair margin
  of 10 ps; the second spin has +12.5 ps. No flat timing of a chip top was run. The array's own figure is
  the FF hold of the port paths in the four-copy abutment run, +97.0 ps.
  The 150 GBd grade's repair stage pads hold to 10 ps on the router's
  extraction, and sign-off reads +12.2 ps at FF on a scan link into
  `g_lane[3].u_acc.old_sum[55]`; its setup margin at SS is +25.3 ps.
- The released layout's Liberty models cover the functional mode only, and
  only the ECO's views have shift models. No model holds power, their area is the cells' area, the three SPEF files hold the same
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
- The ECO's bench: the aimed meeting of a set and a clear, and the read at
  the edge of a result write in `conflicts`, rest on the estimator's timing
  repeating from pass to pass, which the interface does not promise. The
  write-edge read covers the last channel of one pass only, since no other
  channel's write edge shows at the ports. A threshold write during a pass
  is checked only at a measured result edge. In Verilator the alarm fault
  `alarm_clear_wins` is caught by the RTL's assertion alone, and four alarm
  faults are caught by one run each (`runs/alarm_faults.rst`). The faults
  were run on the RTL only.
- The ECO's cone carry judges an endpoint unchanged from random patterns
  when it reads no new register; only the equivalence run would catch a
  change hidden behind a rare decode, as it did once during the ECO's
  development (`runs/eco_alarm.rst`).
- The released layout and the ECO keep 3,450 size-barred cells, which break
  no slew or load limit (worst slew 175.8 ps against 320 ps, worst load
  7.37 fF against 46.08 fF) and set neither the worst setup nor the worst
  hold path (`make dont-use-harm`, `runs/dont_use_cells.rst`). Nothing fails
  a layout that holds them; the 150 GBd grade, built with
  `FLOORPLAN_DONT_USE` = 1, holds none.
- The 150 GBd grade's synthesized netlist takes 52.68% of the released
  core, 0.18 points beyond the floorplan check's band of 0.5 points around
  the specification's starting utilization of 52%: synthesis at 853.3 ps
  adds 48.5 um2 to the alarm ECO's netlist (52.38%), and the grade keeps
  the released outline, on which the released netlist reads 52.09%. The
  grade's floorplan check fails on it (listed in `signoff/pending`), and CI
  runs the grade's other floorplan items.
- The grade's spare groups reach fewer than four groups within 20 um from
  653 of bank 3's 1,055 cells, in the channel between the east SRAMs, where
  the 14.4 um grid fits one column of groups; a change there reaches groups
  below the SRAM row. Sign-off's structure check reports no finding on the
  spares, and an `[[allow]]` entry for them fails as a name that matches
  no finding, so the grade's configuration lists them in a comment.
- The 150 GBd grade's first placement met every unit, so it carries no RTL
  change, and the review's predicted deficits (G1, G3, G4) were not met by
  a fix but found absent (`doc/design_review.rst`). Its repair stage adds
  277 hold buffers on the router's extraction and keeps 25 ps of setup
  while it does; sign-off's hold at FF before it was not measured. The
  layout constraints' port-to-port path from `scan_en` to `scan_out` ends
  the repair with 7.9 ps of hold and 1.4 ps of setup on the router's
  extraction; the operating constraints hold it constant and shift gives it
  2 ns. Its layout constraints give the scan ports
  345 ps against 394 ps in operation, so that the port-to-port scan-out
  path fits in one cycle; the operating constraints hold that path
  constant. Sign-off's `rtl` check on the grade notes 72 of 26,332 compare
  points on random cycles; the project's proofs of the grade's placed and
  routed netlists cover every point.

- Release 2.2's routed layout keeps its 44 pairs of new and clock shapes
  closer than the clock's non-default spacing (18 nm against 36 nm, or
  24 against 48 nm, on M2 to M5), since their coupling moves no clock by
  more than 1 ps; the routing option that keeps the spacing was run on
  release 2.2's edit only, and no views or sign-off run were made of that
  layout (`runs/broadcast_clock_spacing.rst`).
- The spin's mutants: sign-off draws 30 and 20, and 28 and 20 were killed
  by release 2.2's locked bench. The two survivors (a mask bit held in the
  enable of a bank's `mask_line` gate and in that of its `mask_held` gate)
  are caught by the spin's own mask bench (`make low-power-mask-bench`,
  `make low-power-survivors`), which sign-off's mutant check does not run.
  A third mutant (`framed` held at 1 in one `t_prev` gate's enable)
  survived an earlier run; it is without effect by reasoning, sign-off's
  mutant check classes it as equivalent in the later runs, and the
  project's own proof of it (`make low-power-lane-proof`) ended undecided
  after 20 minutes (`runs/low_power_mutants.rst`).
- The spin's routed repair, under the layout constraints, ends the
  port-to-port path from `scan_en` to `scan_out` at -0.4 ps of hold on the
  router's extraction (the grade +7.9 ps); the operating constraints hold
  that path constant or give it 2 ns in shift, and sign-off's hold at FF is
  +12.5 ps. The spin's layout holds 1,269 hold buffers against the grade's
  1,142.
- The spin's scan enable checks count clock inverters (`CKINV*`) as
  inverting, which the placement repair put on the `scan_en` tree in some
  of the spin's builds; the other layouts' checks keep counting `INV*`
  only, which their layouts need (`CHECK_INVERTERS` in
  `low_power/grade.mk`).
- The broadcast edit reads ten existing nets of the start netlist, found by
  simulating its gates with random register states; the proof of the
  routed netlist covers their function. The proof's copy of the netlist
  gives the spare that holds BROADCAST.accept the register's name, since
  the equivalence checker found no relation between the registers without
  it (`tools/README.rst`).
- The broadcast bench: the strap 15 case is in the chain bench only (the
  sign-off bench's strap is 9); the mid-packet reset cuts reset instance 1
  only and carry FACTOR writes, the only registers whose write edge the
  side bus pins down; the chain bench's write edges are pinned for FACTOR
  alone (`broadcast/README.rst`). The IR drop of the change was judged at
  the grade's worst alignments only, not at all twelve.

## Running

The test command is

    make ci

which `.ci/run` calls on a clean checkout after installing what it needs.
It runs sign-off's function checks (lock, design, bench, coverage, mutants)
on the released design, synthesis and the flow through placement, the
equivalence of the placed netlist with the RTL, sign-off's early run on the
placed layout, and the floorplan check; then the same for the 150 GBd
grade and for its second spin (function checks with coverage on each
patched copy, the flow through placement, the placed netlist's proof, the
early run and the floorplan check), and prints `ci: N passed, M failed`.
The function checks of the alarm ECO and the broadcast change, whose
patches, benches and layouts are frozen, moved to `make signoff`, whose
whole runs of their configurations run the same bench and mutant checks
under the release bars; this keeps CI near 20 minutes. It took 19 min 10 s
(15 passed, 0 failed) on a clean clone of commit 96a9b47 with an empty
HOME, beside the release run of release 3.0.

Other targets:

| Target | What it does |
|---|---|
| `make` | every result from the committed files: the released layout's GDS and views, then the alarm ECO's, the 150 GBd grade's, its broadcast change's and its second spin's |
| `make signoff` | `make`, the whole sign-off run of the released layout under the release bars and every own check, then the same for the alarm ECO, the 150 GBd grade, its broadcast change and its second spin; prints `signoff: N passed, M failed` |
| `make signoff-whole` / `make own-checks` | either half of that |
| `make bench`, `make bench-4state`, `make chain` | the testbenches |
| `make synth`, `place`, `cts`, `route`, `final`, `gds`, `views` | one stage; each is redone when its inputs' content changes |
| `make check-...` | one own check (`checks/checks.mk`, `tools/checks.mk`) |
| `make eco-sources`, `eco`, `eco-views`, `eco-own-checks`, `eco-bench`, `equiv-eco-final` | the alarm ECO: patched copy, layout, views, own checks, bench, equivalence (`eco/README.rst`) |
| `make fast-sources`, `fast`, `fast-place`, `fast-views`, `fast-own-checks`, `fast-equiv-place`, `fast-equiv-final`, `signoff-fast-whole` | the 150 GBd grade: patched copy, layout and views, one stage, own checks, equivalence, sign-off under the release bars (`fast/fast.mk`) |
| `make unit-slack`, `unit-slack-routed` (`fast-unit-slack`, ...) | setup slack at SS by unit, on the placed layout with ideal clocks or the routed one with extracted parasitics |
| `make broadcast-sources`, `broadcast`, `broadcast-bench`, `broadcast-chain`, `broadcast-own-checks`, `broadcast-equiv-final`, `broadcast-slack`, `signoff-broadcast-whole` | the broadcast change: patched copy, layout and views, bench, chain bench, own checks, equivalence, slack table, sign-off under the release bars (`broadcast/README.rst`) |
| `make low-power-sources`, `low-power`, `low-power-place`, `low-power-bench`, `low-power-chain`, `low-power-own-checks`, `low-power-equiv-place`, `low-power-equiv-final`, `low-power-ir-alignments`, `signoff-low-power-whole` | the grade's second spin: patched copy, layout and views, one stage, bench, chain bench, own checks, equivalence, IR drop at the twelve bump alignments, sign-off under the release bars (`low_power/`) |
| `make power-table` (`broadcast-power-table`, `low-power-power-table`) | sign-off's cell power of a layout by class and unit, and the rarely changing registers on the free clock |
| `make low-power-enable-slack`, `low-power-mask-bench`, `low-power-survivors`, `low-power-lane-proof` | the spin's enable slack at each gate's clock pin, its mask bench and the mutants it must catch, and the proof attempt of the third mutant |
| `make broadcast-clock-coupling` | the broadcast change's coupling to the clock nets and the clock arrival at every register before and after |
| `make fast-shift-power` | the grade's shift power at TT from a shift run's activity |
| `make hold-report`, `make fast-hold-report` | hold buffers by the pin they drive and the stage that added them, clock skew across scan links and at the SRAMs, and estimated against extracted hold slack |
| `make fast-spares`, `make fast-check-spares` | the grade's spare cells with their places and nets and the groups within reach of each unit, and the check that holds them to the plan |
| `make fast-picture` | the grade's placed layout by unit and its routed layout |
| `make picture` | the pictures of the placed layout by unit, the routed layout and two abutted copies |
| `make placement-units` | each unit's cells, position and distance to its pins and SRAMs, placed and routed |
| `make clock-split` | the clock tree's trunk, tree and leaf figures and the outline's area, for the design plan |
| `make worst-paths` | the five worst setup paths at SS and hold paths at FF, each split into its parts (after sign-off) |
| `make pin-table` | the integration notes' pin table, from the routed layout |
| `make bump-sources` | the supply feed points of the worst bump alignment, written into the sign-off configuration |
| `make tools-present` | fails at the first program of `tools/README.rst` that is missing |
| `make tools-confined` | fails where a committed file outside `tools/` names a design tool or holds its own commands, options or messages |
| `make ref-case` | the reduced case of the simulator fault that lost the model's old values, in both simulators |
| `make dont-use-count`, `make dont-use-harm` | the size-barred cells by master and stage, and their drive, slew, load and slack in the routed layout |

Results go under `build/`. The machine must have the `signoff` command, the
design tools listed in `tools/README.rst`, OpenROAD, KLayout's Python
module and Verilator; only SIGNOFF PASS from `signoff` counts as signed off.
