Design review
=============

The plan was reviewed against the requirements by reading, before any design
work, and again later from cases worked by hand. Each finding below was shown
on a concrete case. The table gives the fix that the plan and the
specification carry and the test or run that covers it. Runs are the
testbench's plusargs runs (tests/README.rst lists them) and the flow's records
in runs/. Where the cover is not in place yet, the column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - Signal taken as c̄² instead of c̄²/2: a noise-free full-scale pilot gave negative noise and saturated; ū unhalved read 8.7 dB high at a 3 degree phase error; a dark channel read best
     - S = c̄²/2, correlated noise ū/2, N = p̄ - S - ū/2; the result is 0 when S F K is 0
     - bench run ``review``: noise-free full scale, dark channel, phase error 0 and 3 degrees with equal linear noise
   * - R2
     - major
     - Smoothing raw sums turns a 1 dB power step into noise, 2.9 dB low for about 50 blocks
     - S and N are formed per block, then smoothed in two state words
     - bench run ``review``: 1 dB power step against the model
   * - R3
     - major
     - A partial first block after reset or enable was loaded into the state; a missing strobe wrapped the sums
     - Pilot counter per lane; only blocks of exactly 256 pilots per channel opened by a strobe are stored; the counter saturates; dropped blocks are counted
     - bench runs ``framing`` and ``reset``; gate simulation from random starts (sign-off gatesim)
   * - R4
     - major
     - Reset never reached flip-flops behind clock gates, so OSNR reads after reset returned X
     - The internal reset is ORed into every gate enable
     - bench run ``reset``: every OSNR and factor register read in the first accepted cycle; four-state reset check
   * - R5
     - major
     - A block-end write won the history port while the estimator read, and it latched an old word
     - The estimator holds while its request is not granted; an assertion in the estimator
     - bench run ``framing``: strobe on an estimator read; RTL assertion
   * - R6
     - critical
     - Gates driving 78 flip-flops with 300 ps slew and unbalanced gated branches, 84 ps of skew
     - Every gate drives at most 40 flip-flops; the tree builder balances every leaf from one tap
     - trial clock tree on the placed netlist, insertion and skew script (runs/)
   * - R7
     - major
     - RVT tree from the south-west corner over the 350 ps insertion limit
     - SLVT trunk on M5 and M6 at double width; budget 90, 160 and 50 ps
     - the same trial tree and script
   * - R8
     - major
     - Gaps of 8 to 12 µm beside SRAMs get no taps
     - SRAM row on the north edge, outer macros flush, four equal gaps of at least 14 µm
     - tap rule of the early sign-off run; the floorplan check in CI
   * - R9
     - minor
     - 50,000 cells cannot be reached at any C in range without adding logic
     - C set nearest 50,000 after the first count; no logic added to reach a size
     - first synthesis counted per unit (runs/)
   * - R10
     - minor
     - A 20-block workload counted 19 blocks and printed 3,800 pilots per kilocycle
     - The workload ends with one more strobe and counts written blocks from the first to the last
     - bench run ``workload``: FIGURE pilots_per_kcycle at least 4,000

One finding was not taken. It proposed bounding the sign-off command's clock
latency, clock skew and utilisation figures in place of the project's own
scripts. Those clock figures count registers alone and leave out the SRAM
clock pins, which the specification's insertion and skew limits cover, so the
project's own script measures them. The routing layer limit is already among
the specification's limits.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - major
     - The plain reading c̄ = Σc >>> 8 loses 0.9 of a count at Σc = 153,830 and reads 2.9 dB low at 25 dB; a model from the same text agrees
     - Σc is squared in full and rounded once when S and N are formed with four fraction bits (plan, Estimator)
     - bench run ``review``: Σc = 153,830 against the model
   * - S2
     - major
     - Rotation not tied to the strobe: reset released mid-stream labels channel 0 as channel 20 for ever, with every block complete
     - A valid cycle with the strobe is position 0 and restarts the rotation; pilots before the first strobe are ignored
     - bench run ``framing``: reset released at every rotation position
   * - S3
     - major
     - Packet hold between abutted instances leaves 16 ps for any clock arrival difference between neighbours
     - An allowed clock-arrival difference between neighbours, added to the packet ports' minimum and maximum delays (integration notes)
     - abutment timing script; packet port constraints
   * - S4
     - major
     - Resetting one instance in mid-packet made the next instance write data words into the wrong registers
     - After reset, words are discarded up to the next start; a start abandons an open packet
     - chain bench: each instance reset alone in mid-packet
   * - S5
     - major
     - An early strobe just after a complete block overwrote the sums of channels not yet written
     - A pending bit per channel: the old sums are written on the channel's next load, and the estimator starts after the last pending write
     - bench run ``framing``: early strobe three valid cycles after a complete block

Review of the alarm ECO
-----------------------

The per-channel alarm (THRESHOLD, ALARM0 and ALARM1) was added as an ECO on
the released layout. The findings below concern the ECO's plan, and each is
given with its fix and the test or run that covers it. The ECO's records
are the run records of the alarm ECO and of its own checks, and its bench
runs are listed in the ECO's notes (``eco/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - major
     - A new flip-flop clocked from a leaf behind a channel's result clock gate sets once and then misses every clear, and a THRESHOLD flip-flop there never loads
     - Every new flip-flop hangs on a leaf buffer that the clock port reaches through buffers alone, at most two new sinks a leaf and at most 42 sinks on any leaf, and no tree cell moves
     - the ECO's clock tree check, which names the 64 new sinks and their leaves and fails on a sink behind a gate (seen to fail on a planted one, sign-off fault ``eco_clock_new_sink_on_gated_leaf``); sign-off's ``frozen`` check on the clock tree; bench runs ``alarms`` and ``alarm_reset`` (clears and threshold writes)
   * - E2
     - major
     - New scan links and leaf loads move hold at FF, where the release keeps +9.7 ps
     - Hold is repaired at FF on extracted parasitics after the ECO's routing, on failing endpoints only, with the start cells locked, and every new chain link is padded to the release's worst hold
     - sign-off's hold at FF on the ECO's layout (run record of the alarm ECO)
   * - E3
     - minor
     - The floorplan check's utilization item fails on any routed layout (55.3% routed against 52 +/- 2%)
     - The floorplan check's utilization and keep-out items are judged on the release's placed layout, which the ECO does not change, and its chain items on the ECO's layout
     - ``make eco-own-checks`` (run record of the ECO's own checks)
   * - E4
     - minor
     - Seven new bench runs would exceed sign-off's twelve
     - The alarm cases are gathered into three runs, ``alarms``, ``alarm_reset`` and ``alarm_meet``, after the nine released runs
     - sign-off's ``bench`` check on the patched copy, twelve runs
   * - E5
     - minor
     - The set and the clear meeting at one edge can't be aimed from the ports unless the model predicts the write edge, so a run could check nothing and a mutant in which the clear wins would survive
     - ``alarm_meet`` measures each channel's result edge from the ports and aims clears at it, and fails when no meeting is counted; the patched RTL asserts that a bit met by a set and a clear ends set
     - bench run ``alarm_meet`` from the ports (10 meetings counted); sign-off's ``mutants`` on the patched copy; the RTL assertion as a second cover
   * - E6
     - minor
     - The ECO configuration has no rows in the sign-off record, so its release run fails the record check; the scan shift simulation, the four-state reset check and a first-cycle read of the new registers were not named
     - The ECO's figures are recorded with ``--record`` before its release run; the ECO's own checks include the scan shift simulation and the four-state reset check on the patched RTL; ``alarm_reset`` reads THRESHOLD, ALARM0 and ALARM1 in the first accepted cycle after reset
     - sign-off's ``record`` check of the ECO configuration; ``make eco-own-checks``; bench run ``alarm_reset``

150 GBd grade
-------------

The request for the 150 GBd grade was reviewed before the work began. The
findings were predictions from the release's figures; the first placement
of the grade (run record of the 150 GBd grade) measured them.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - major
     - The release placed at 53.3% of the 16,068 um2 core; a lane stage with a carry-save cut, a longer enable and mask delay line and the alarm would add 436 scan flip-flops (159 um2, 54.3%) before any gate or sizing
     - No register is added: synthesis at 853.333 ps sized the released alarm RTL, and its first placement met every unit at SS (worst +12.1 ps), so retiming, sizing and SLVT came first and sufficed. The grade's cells take 5,822.7 um2 against the release's 5,659.2 um2; the 64 alarm flip-flops and the sizing for the shorter period are the whole difference
     - the grade's floorplan check (utilization 53.9%, within 52 +/- 2%); sign-off's ``size`` check
   * - G2
     - major
     - Budgets scaled by the period would take 53, 59 and 46 ps from the chip's side and cut the east hop to 229 ps
     - The grade keeps the locked budgets in time (394, 443 and 345 ps in, 345 ps out) and holds the east outputs to 853.333 - 345 + 40 = 548.333 ps
     - sign-off's port slacks at SS and FF (``slack``); the abutment check at 853.333 ps on the grade's SS and FF views
   * - G3
     - major
     - Stage 1 to stage 2 of the packet path used 824.1 ps at release; the grade allows 823.3 ps
     - No change: synthesis at the grade's period restructured the read multiplexer; the stage 2 endpoints have +92.4 ps at the first placement and +54.9 ps on the routed layout
     - setup slack by unit at SS (``make fast-unit-slack``, ``make fast-unit-slack-routed``, unit ``packet``); bench runs ``packets`` and ``conflicts`` on the grade
   * - G4
     - minor
     - The release's worst slack per unit less the 131.3 ps that the period loses: lane product -103, estimator -94, bank 1 -70, bank 3 -58, history SRAM pins -18, bank 2 -12 ps
     - The subtraction does not hold once synthesis targets the shorter period: the first placement gave lanes +12.1 to +35.3 ps, estimator +15.9, banks +88.7 to +117.9, history SRAM pins +151.6 to +233.0 ps, so no RTL change has a path to start from
     - setup slack by unit at the first placement (``make fast-unit-slack``); sign-off's setup slack on the routed grade
   * - G5
     - minor
     - The result bound 16 + 56 C counts from the block's last history write, not from the closing strobe
     - The grade keeps the release's estimator and its cycle counts, so the bound stands as the interface states it
     - the locked bench's deadline reads, on the grade (sign-off's ``bench``)

Tape-out base of the 150 GBd grade
----------------------------------

The request for the tape-out base of the grade (release 2.1) was reviewed
before filing. The run record of the tape-out base and the release run of
release 2.1 measured each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - The floorplan check counted every placed cell against 52 +/- 2%; the grade placed at 53.94%, 10 um2 below the edge, so any useful spare set would fail it
     - The check judges the specification's starting utilization, the synthesized netlist (flip-flops as SDFHx1) with its SRAMs in the floorplan stage's core, within 0.5 points of 52%, and reports the placed figure with the spares beside it; routability is judged by the global route's overflow and the router's violations. The released netlist reads 52.09%. The grade's reads 52.68%, since synthesis at 853.333 ps adds 48.5 um2 to the alarm ECO's netlist (52.38%) and the outline is the released one, so the grade misses the band by 0.18 points; the miss is listed (``signoff/pending``, starting_utilisation) and CI runs the grade's other floorplan items
     - the floorplan check on the grade (``make fast-check-floorplan``) and on the released layout; sign-off fault ``floorplan_core_one_step_smaller`` (a core one grid step lower reads 53.39% and fails)
   * - T2
     - serious
     - A spare flip-flop with SE tied low would load its tied D on every shift edge and blank its chain, and shift timing would not show it
     - Spare flip-flops take ``scan_en`` on SE and sit in the chains (SI and QN); only D is tied, to the group's tie-low net
     - the scan shift simulation through every chain of the routed netlist (``make fast-check-scan``, chains of 1,094 and 1,095 flip-flops); the floorplan check's scan items; the spare check's chain and scan enable items
   * - T3
     - serious
     - Flat timing of an array reads a block's internal hold a few ps worse than alone, and the metal-only change that follows can add no buffer, so sign-off hold at FF must stay at least +8 ps
     - The routed repair keeps its 10 ps hold margin on extracted wires, and the pre-route margin stays 10 ps (run record of the tape-out base, section Hold margin)
     - sign-off's hold at FF (+12.2 ps on the working build)
   * - T4
     - minor
     - The reorder touches scan links only, so its goal is on buffers at SI pins, from 1,881 to at most 939
     - The chains are ordered again after the clock tree, by clock leaf and from later to earlier arrival; buffers at SI pins fell to 165 and all hold buffers from 2,822 to 1,142
     - the hold buffer report before and after (``make fast-hold-report``), in the run record of the tape-out base
   * - T5
     - minor
     - The spares are sized for up to 8 register bits and 40 gates inside one unit within about 20 um
     - 59 groups of two flip-flops and nine gates on a 14.4 um grid, at least four in every 30 x 30 um window of the standard-cell area, 101.5 um2. The channels between the SRAMs take one column of groups, so bank 3's cells in its channel reach fewer than four groups within 20 um (653 of 1,055); a change there reaches groups below the SRAM row
     - the spare check (``make fast-check-spares``) and the spare report with the groups within reach of each unit (``make fast-spares``)

Broadcast writes on the tape-out base
-------------------------------------

The request for broadcast writes as a metal-only change of the grade's
tape-out base (release 2.2) was reviewed before filing. The run record of
the broadcast change and the release run of release 2.2 measured each
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - serious
     - With the accept bit in CTRL bit 1, every enable toggle (a write of 0, then 1) would clear it, and the next broadcast write would pass that instance by while ``answered`` still read set from the others
     - BROADCAST is a register of its own at 0x07, which only a write to 0x07 changes; CTRL keeps its released meaning and reset value
     - the bench run ``framing`` (CTRL.enable written 0 then 1, then a broadcast write that must be taken, with BROADCAST read back unchanged) and the chain bench's last accept pattern, after an enable toggle in every instance; sign-off fault ``broadcast_accept_cleared_by_enable``; the four-state reset check's reads of every register after reset on the patched RTL, CTRL among them
   * - B2
     - serious
     - Read-back at bits 1 and 16 would share the read multiplexer with every FACTOR and OSNR word, on the packet unit's tightest path (+54.9 ps routed in release 2.0), and an OR in x1 spares costs about 55 to 64 ps with no buffer allowed
     - Read-back at bits 31 and 28, which only six registers use, and the slack read before the change
     - the slack table before and after the change (``make broadcast-slack``; bit 31 from +210.4 to +110.2 ps, bit 28 from +230.8 to +153.6 ps at SS); sign-off's setup at SS and hold at FF on the change's layout
   * - B3
     - serious
     - A change derived from a resynthesis by the cones that differ (the alarm ECO's method) carries most of two bit multiplexers, beyond the spares in reach, and removing the old cones fails ``placement`` and ``base_layers``
     - The edit is written incrementally on the start netlist: every old cone stays, the new terms OR in at the changed D pins and reuse existing nets (24 gates and one flip-flop)
     - the spare use table (run record of the broadcast change); sign-off's frozen check with ``placement`` and ``base_layers`` kept and its goals of no cell added, removed, moved or resized; the proof of the routed netlist against the patched RTL (``make broadcast-equiv-final``)
   * - B4
     - minor
     - The spare gates, tie cells and tie nets carry the do-not-touch flag in the start database, which refuses a connect or disconnect on them
     - The edit clears the flag on what it uses, lists it in its log and sets it again
     - the edit's log (24 spare cells and 10 tie nets listed); the spare check held to the edit's assignment (``make broadcast-check-spares``)
   * - B5
     - minor
     - The integration notes said that a packet cut by the reset of an instance upstream is not applied downstream, but the instances downstream take the words that passed before the cut
     - The interface specification (section Reset) and the integration notes give the outcome word by word, for addressed and broadcast packets
     - the chain bench's 28 cases that reset instance 1 in mid-packet, from one edge before the header reaches it to the end word, for writes to instances 2 and 3, a broadcast write and a read of instance 3, with the words out of instance 1 and at the east end and every instance's registers checked word by word (``make broadcast-chain``)

Second spin of the grade (release 3.0)
--------------------------------------

The plan's section on the grade's second spin, which folds broadcast writes
into the RTL and gates the clocks that do no work, was reviewed against the
requirements, the plan, the lane, estimator and SRAM wrapper RTL, the SRAM
models and their Liberty, and a per-instance power table of the grade's
release layout. The release run of release 3.0 measured each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - Gating each lane's ``t_prev`` on the channel's write (with reset) misses the clear that the lane makes in every cycle in which ``framed`` is 0. With CTRL.enable cleared while ``t_prev[1]`` holds +37, the gated register keeps +37, and the next pilot of channel 4 after enable and the strobe reads u = 37 t instead of 0. A one-cycle ``rst_n`` pulse fails alike, since ``rst`` is gone by the clearing edge
     - The enable of a gated register is the OR of every condition under which its always block assigns it, clears included (``!framed`` or the channel's write for ``t_prev``), with an RTL assertion that the ungated next state equals the register whenever the gate is off
     - the bench runs ``framing`` and ``reset`` of release 2.2's bench, unchanged, on the spin's copy; the assertion of each gated group; sign-off fault ``low_power_t_prev_gate_without_unframed``
   * - P2
     - serious
     - Gating the estimator's registers while no channel is in flight holds ``res_we`` at 1 after the last result of a pass, for about 2,500 cycles: STATUS.busy reads 1 between passes, and the alarm's set term stays asserted for channel 39, so a THRESHOLD raised above its result sets ALARM1 bit 7 with no new estimate
     - The result registers are gated on ``busy``, which includes ``res_we``; pipeline registers read only while a channel is in flight take a validity enable, with an assertion at each read
     - the bench's busy and alarm checks, unchanged, on the spin's copy; the assertions; sign-off fault ``low_power_result_gate_without_res_we``
   * - P3
     - minor
     - The state SRAM is accessed at four steps per channel (signal and noise, read and write), 160 accesses in 2,560 cycles or 6.25%, not two; the saving moves by about 0.1 mW
     - Four accesses per channel, about 6% of cycles, in the power estimate
     - sign-off's macro power before and after (run record of the power recovery)
   * - P4
     - minor
     - Capture runs with ``scan_en`` at 0, so a newly gated register captures only when its functional enable is on, and faults in its D cone are caught only by patterns that also open the gate
     - Shift clocks every flip-flop through the gates' test enable; capture follows the functional enables, as behind the channel gates
     - the scan shift simulation through every chain of the spin's routed netlist (``make low-power-check-scan``)
