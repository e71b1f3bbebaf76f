Power recovery of the grade's second spin
=========================================

Release 3.0 recovers the power that the 150 GBd grade spends on clocks that
do no work: it gates the five SRAM clocks on their chip enables and 2,070
flip-flops that hold in most cycles behind 108 new gates, in a new layout
from synthesis with release 2.2's function. This record first splits
sign-off's power of release 2.2's layout at TT on the workload by class of
cell and by unit, and ranks the registers on the free clock that change in
few cycles, which decided what was gated. It then gives the spin's layout
and its power against release 2.2's.

Release 2.2 measured
--------------------

What was read
~~~~~~~~~~~~~

The figures come from a whole sign-off run of release 2.2's layout (the
broadcast change, SIGNOFF PASS, 53.53 mW): its per-instance power table,
the activity of the workload on the routed netlist and its report. The workload ran the clock at 0.854 ns, so the
clock pins toggle at 2.34192e9 transitions per second. The routed netlist
and DEF are those of the change's layout (DEF MD5
207ddeae84eee11b97680605a29144ba), and the SRAM constants are the
``[power] macro_mw`` entries of the change's limits. ``make power-table``
ran ``flow/scripts/power_table.py`` on them with the defaults of
``low_power/power.mk`` in 4 s.

The script classifies every cell as follows:

- Clock cells are found from connectivity. The trace starts at port
  ``clk`` and follows buffers and the clock pins of the gates down to the
  clock pins of flip-flops and SRAMs. The trunk is the chain of buffers up
  to the first net with more than one load (the four
  ``clock_trunk_buffer_*``, ending at ``clock_tap``). Every buffer behind a
  gate is a leaf of gated flip-flops. A free buffer that drives a flip-flop
  or SRAM clock pin is a leaf of free flip-flops, and the other free
  buffers form the tree. Of these, 38 carry leaf names but drive only
  gates and further tree buffers. A flip-flop is gated when a gate lies on
  its clock path.
- Hold buffers are the cells named ``hold*``, the names that the repair
  stages give to the buffers that they insert for hold. Each is checked to
  be a buffer that the DEF marks ``SOURCE TIMING``. The other buffers that
  repair inserted (1,441 ``rebuffer*``, 154 ``input*``, 35 ``output*`` and
  3 ``load_slew*``) are counted as logic.
- Spares are the cells named ``spare_*``, those used by the broadcast
  change included. Fill, decap and tap cells are those of LEF class
  ``CORE SPACER`` and ``CORE WELLTAP``, and all of them draw 0 mW.
- A cell belongs to the unit in its instance name, which synthesis keeps
  for registers, gates, SRAMs and some tie cells. Free clock buffers form
  the unit ``clock tree``, the buffers behind a gate go to the gate's unit
  and the spares to ``spares`` (10,353 cells in all). The other 21,996
  cells (logic, hold and repair buffers) take the unit that holds most of
  their loads, followed through other such cells. Cells that mostly drive
  output ports fall to the rest.

The unit table's columns match sign-off's own groups, which find registers
and the clock network by their timing arcs: its flip-flop, clock and logic
columns equal ``sequential_power_mw``, ``clock_power_mw`` and
``combinational_power_mw`` exactly.

Power by class
~~~~~~~~~~~~~~

Sign-off gives 53.53 mW. Of it, 20.79 mW are the SRAM constants (4.62 mW
for each of the four ``fakeram_256x64`` and 2.31 mW for the
``fakeram7_128x64``), and the cells' own 32.74 mW split as follows:

====================================  ======  ==========  ======
class                                 cells   power (mW)  share
====================================  ======  ==========  ======
SRAM models                           5       16.400      50.1%
flip-flops behind a clock gate        4,720   1.185       3.6%
flip-flops on the free clock          3,921   7.049       21.5%
clock trunk buffers                   4       0.075       0.2%
clock tree buffers                    84      0.912       2.8%
clock leaf buffers, gated flip-flops  472     0.426       1.3%
clock leaf buffers, free flip-flops   195     2.297       7.0%
clock gates                           160     0.095       0.3%
logic                                 20,879  3.762       11.5%
hold buffers                          1,142   0.371       1.1%
spare cells                           767     0.168       0.5%
fill, decap and tap                   45,434  0.000       0.0%
total                                 77,783  32.741      100.0%
====================================  ======  ==========  ======

The class table of release 2.1 in the plan's section on the grade's
second spin gives the same figures on its coarser classes. It counts the 118
spare flip-flops as flip-flops (8.234 + 0.168 = 8.40 mW), the other spare
cells as logic, and leaves the 143 tie cells out (20,879 + 649 - 143 =
21,385 logic cells). Its 755 clock tree buffers at 3.71 mW are the sum of
the four buffer classes here, which shows where they go: 2.30 mW in the
195 leaf buffers of the free flip-flops, 0.91 mW in the tree and 0.43 mW
behind the gates.

Of the 8,641 functional flip-flops, the 3,921 on the free clock draw
7.05 mW (1.80 uW each) and the 4,720 behind the 160 gates of the channel
sums, factors and results draw 1.19 mW (0.25 uW each).

Power by unit
~~~~~~~~~~~~~

The SRAM column holds each model's power in the table, without the
constant that sign-off adds:

===================  ======  ==========  =====  =====  ======  ======  ======
unit                 cells   flip-flops  clock  logic  SRAM    total   share
===================  ======  ==========  =====  =====  ======  ======  ======
g_lane[0].u_acc      2,506   0.796       0.110  0.410  0.000   1.316   4.0%
g_lane[0].u_hist     158     0.000       0.000  0.052  3.280   3.332   10.2%
g_lane[0].u_lane     1,777   0.767       0.000  0.477  0.000   1.244   3.8%
g_lane[1].u_acc      2,480   0.790       0.120  0.393  0.000   1.303   4.0%
g_lane[1].u_hist     181     0.000       0.000  0.088  3.279   3.367   10.3%
g_lane[1].u_lane     1,769   0.763       0.000  0.467  0.000   1.230   3.8%
g_lane[2].u_acc      2,467   0.797       0.125  0.422  0.000   1.345   4.1%
g_lane[2].u_hist     198     0.000       0.000  0.090  3.280   3.370   10.3%
g_lane[2].u_lane     1,789   0.766       0.000  0.472  0.000   1.238   3.8%
g_lane[3].u_acc      2,503   0.785       0.128  0.411  0.000   1.324   4.0%
g_lane[3].u_hist     133     0.000       0.000  0.052  3.280   3.332   10.2%
g_lane[3].u_lane     1,740   0.764       0.000  0.465  0.000   1.229   3.8%
u_cfg                2,554   0.525       0.000  0.041  0.000   0.566   1.7%
u_chan               3,166   0.130       0.039  0.206  0.000   0.375   1.1%
u_est                7,590   1.345       0.000  0.065  0.000   1.410   4.3%
u_rst                9       0.004       0.000  0.000  0.000   0.004   0.0%
u_state              86      0.000       0.000  0.003  3.281   3.284   10.0%
clock tree           283     0.000       3.284  0.000  0.000   3.284   10.0%
spares               819     0.168       0.000  0.004  0.000   0.172   0.5%
rest                 141     0.000       0.000  0.014  0.000   0.014   0.0%
fill, decap and tap  45,434  0.000       0.000  0.000  0.000   0.000   0.0%
total                77,783  8.401       3.806  4.134  16.400  32.741  100.0%
===================  ======  ==========  =====  =====  ======  ======  ======

Free registers that change rarely
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register on the free clock (clock pin at the full rate in the
activity) is grouped by its RTL name, with the bit index and the synthesis
suffix stripped and the lanes and channels folded (``g_lane[*]``). The 118
spare flip-flops are left out, since they stay on ungated leaves. The
change share is the output's toggle rate over the workload's cycle rate
(half the clock pin's rate, 1.17096 GHz), averaged over the group. The
table lists the groups whose change share is under 0.05 and whose power is
over 0.005 mW, by power, with their rank by change share among them.

The saving if gated is the group's flip-flop power, less 0.21 uW for each
gated flip-flop, plus its share of the leaf buffers, less 0.5 uW for each
gate. A free leaf buffer's power is shared equally among the clock pins on
its output net (flip-flops, SRAM and gate clock pins), and each flip-flop
takes one share. This is an upper estimate, since a leaf buffer goes only
when the tree is built again with fewer free sinks. One gate of up to 40
flip-flops serves each word in each lane or channel, an array's words
counted apart because each is written on its own (``t_prev`` takes 40
gates of 12). Where words share one enable, as the estimator's multiplier
rows do, fewer gates serve.

The enable is the condition under which the register's always block in the
broadcast change's patched RTL assigns it. "Every cycle" marks a register
that is assigned in every cycle although it changes rarely. Those of the
estimator are stages that run freely from held inputs and are read only
while a channel is in flight, so ``busy`` can serve as their validity
enable.

===========================  ==========  ==========  ============  ==========  ===============  =====  ===========  ======
register                     flip-flops  power (mW)  change share  share rank  leaf share (mW)  gates  saving (mW)  enable
===========================  ==========  ==========  ============  ==========  ===============  =====  ===========  ======
g_lane[*].u_lane.t_prev      480         0.668       0.0315        58          0.257            40     0.804        ``!framed || (s1_valid && s1_pos == k)`` for word k
u_est.product_rows           176         0.242       0.0046        36          0.095            8      0.295        every cycle, from held ``scaled`` and ``bandwidth``; read only in a channel (``busy``)
g_lane[*].u_acc.mask_line    160         0.227       0.0000        7           0.079            16     0.265        every cycle, a delay line of ``chan_mask``
u_est.scaled_rows            112         0.150       0.0089        51          0.058            4      0.183        every cycle, from held ``mean_signal`` and ``factor``; read only in a channel (``busy``)
u_est.square_rows            97          0.129       0.0050        37          0.052            4      0.159        every cycle, from held ``magnitude``; read only in a channel (``busy``)
u_cfg.mem_data               64          0.086       0.0082        49          0.033            2      0.105        ``rst || (mem_capture && !write_mem_addr)``
u_est.product                56          0.076       0.0079        48          0.029            2      0.093        every cycle, from held rows; read only in a channel (``busy``)
u_cfg.chan_mask              40          0.057       0.0000        8           0.021            1      0.069        ``rst || write_mask0`` (channels 0 to 31), ``rst || write_mask1`` (32 to 39)
g_lane[*].u_acc.mask_held    40          0.057       0.0000        9           0.020            4      0.066        every cycle, ``strobe ? mask_now : mask_held & mask_now``
u_chan.side_select           40          0.057       0.0000        21          0.028            1      0.075        every cycle, the decode of ``nef_valid`` and ``nef_channel``
u_cfg.alarm                  40          0.057       0.0000        1           0.022            1      0.070        every cycle as written; bit ch changes only under ``rst || alarm_set[ch] || alarm_clear[ch]``
g_lane[*].u_acc.pending      40          0.057       0.0005        28          0.021            4      0.067        ``rst || !enable_now || close_complete || write``
g_lane[*].u_acc.est_ok       40          0.056       0.0000        10          0.020            4      0.066        ``rst || close_complete``
u_est.written                40          0.056       0.0000        11          0.020            1      0.067        bit ch: ``rst || !enable || !chan_mask[ch] || (in_channel && step == STEP_NOISE_WRITE && st_gnt && channel_select[ch])``
u_est.scaled                 40          0.056       0.0099        52          0.020            1      0.067        every cycle, from held rows; read only in a channel (``busy``)
u_est.square                 37          0.049       0.0051        39          0.021            1      0.061        every cycle, from held rows; read only in a channel (``busy``)
g_lane[*].u_acc.est_base     32          0.042       0.0001        25          0.017            4      0.050        ``rst || close_complete``
g_lane[*].u_acc.slot_base    32          0.042       0.0001        27          0.017            4      0.050        ``rst || close_complete``
u_est.noise_block            26          0.036       0.0107        53          0.013            1      0.043        every cycle, from held ``block_p``, ``block_u`` and ``square``; read only in a channel (``busy``)
u_est.state_noise            26          0.036       0.0035        31          0.013            1      0.043        ``state_take && state_take_noise``
u_est.mean_noise             26          0.035       0.0036        33          0.013            1      0.043        ``rst || (in_channel && step == STEP_SMOOTH)``
u_cfg.threshold              24          0.034       0.0000        2           0.014            1      0.042        ``rst || write_threshold``
u_est.mean_signal            24          0.032       0.0054        47          0.013            1      0.040        ``rst || (in_channel && step == STEP_SMOOTH)``
u_est.state_signal           24          0.032       0.0052        44          0.013            1      0.039        ``state_take && !state_take_noise``
u_est.signal_block           24          0.032       0.0052        45          0.013            1      0.039        every cycle, from held ``square``; read only in a channel (``busy``)
u_est.res_value              24          0.032       0.0050        38          0.014            1      0.040        ``rst || !enable || (in_channel && step == STEP_RESULT)``
u_est.noise_step             23          0.031       0.0149        55          0.012            1      0.037        every cycle, from held ``noise_block`` and ``state_noise``; read only in a channel (``busy``)
u_est.block_u                22          0.030       0.0036        32          0.012            1      0.036        ``hist_take``
u_est.block_p                22          0.029       0.0052        43          0.012            1      0.036        ``hist_take``
u_est.magnitude              20          0.029       0.0052        41          0.011            1      0.034        every cycle, from held ``block_c``; read only in a channel (``busy``)
u_est.signal_step            21          0.028       0.0113        54          0.011            1      0.034        every cycle, from held ``signal_block`` and ``state_signal``; read only in a channel (``busy``)
u_est.block_c                20          0.027       0.0052        42          0.010            1      0.032        ``hist_take``
g_lane[*].u_acc.slot         20          0.026       0.0001        24          0.010            4      0.030        ``rst || close_complete``
u_est.bandwidth              16          0.024       0.0000        4           0.008            1      0.029        ``in_channel && step == STEP_HIST_READ``
g_lane[*].u_acc.enable_line  16          0.023       0.0000        12          0.008            4      0.025        every cycle, a delay line of ``enable``
u_cfg.k_value                16          0.022       0.0000        5           0.009            1      0.027        ``rst || write_bandwidth``
u_est.factor                 16          0.022       0.0054        46          0.008            1      0.027        ``in_channel && step == STEP_HIST_READ``
u_cfg.good_count             16          0.022       0.0000        22          0.009            1      0.027        ``rst || (block_good && !(&good_count))``
u_cfg.dropped_count          15          0.022       0.0000        3           0.008            1      0.026        ``rst || (block_dropped && !(&dropped_count))``
u_cfg.words_left             8           0.012       0.0235        56          0.005            1      0.015        ``rst || header || (body && (write_active || read_active))``
u_cfg.reg_addr               8           0.012       0.0237        57          0.006            1      0.015        ``rst || header || (body && (write_active || read_active))``
u_est.hist_base              8           0.011       0.0001        26          0.004            1      0.012        ``rst || !enable || (mode == MODE_WAIT && wait_done)``
u_cfg.mem_word               8           0.010       0.0051        40          0.004            1      0.012        ``rst || write_mem_addr``
u_est.res_ch                 6           0.008       0.0037        34          0.003            1      0.009        ``rst || !enable || (in_channel && step == STEP_RESULT)``
u_est.channel                6           0.008       0.0037        35          0.003            1      0.009        ``rst || !enable || (mode == MODE_WAIT && wait_done) || (mode == MODE_SCAN && !channel_ok && !last_channel) || (in_channel && step == STEP_RESULT && !last_channel)``
u_cfg.mem_request            5           0.007       0.0082        50          0.003            1      0.008        ``rst || write_mem_addr || mem_granted``
g_lane[*].u_acc.est_slot     5           0.007       0.0001        23          0.003            1      0.008        ``rst || close_complete``
u_est.wait_count             4           0.006       0.0022        30          0.002            1      0.006        ``rst || !enable || mode == MODE_IDLE || mode == MODE_WAIT``
g_lane[*].u_lane.enable_q    4           0.006       0.0000        13          0.002            4      0.005        every cycle, the pin register of ``enable``
g_lane[*].u_lane.framed      4           0.006       0.0000        14          0.002            4      0.005        ``rst || !enable_q || (pin_valid && pin_start)``
u_cfg.strap_id               4           0.006       0.0000        6           0.003            1      0.007        every cycle, the pin register of ``inst_id``
g_lane[*].u_acc.block_open   4           0.006       0.0000        15          0.002            4      0.005        ``rst || !enable_now || strobe``
g_lane[*].u_acc.a_write      4           0.006       0.0006        29          0.002            4      0.005        every cycle (valid pipeline)
g_lane[*].u_lane.s1_valid    4           0.005       0.0000        16          0.002            4      0.005        every cycle (valid pipeline)
g_lane[*].u_lane.s2_valid    4           0.005       0.0000        17          0.002            4      0.005        every cycle (valid pipeline)
g_lane[*].u_lane.pin_valid   4           0.005       0.0000        18          0.002            4      0.005        every cycle (valid pipeline)
g_lane[*].u_lane.pv_valid    4           0.005       0.0000        19          0.002            4      0.005        every cycle (valid pipeline)
g_lane[*].u_acc.a_valid      4           0.005       0.0000        20          0.002            4      0.005        every cycle (valid pipeline)
the other 67 groups          1,816       4.146       0.3725                    0.983
listed (58 groups)           2,105       2.902                                 1.115            175    3.488
===========================  ==========  ==========  ============  ==========  ===============  =====  ===========  ======

Grouped by the kind of enable, the 58 listed groups give:

=========================================  ======  ==========  ==========  ===========
enable                                     groups  flip-flops  power (mW)  saving (mW)
=========================================  ======  ==========  ==========  ===========
exact, from the always block               34      1,145       1.582       1.900
validity (``busy``), estimator stages      11      632         0.857       1.046
every cycle, slow inputs                   7       304         0.432       0.514
every cycle, valid bits                    6       24          0.032       0.028
=========================================  ======  ==========  ==========  ===========

The exact enables alone give about 1.9 mW, more than the 1.6 mW that the
power goal needs from the logic. The registers that are assigned in every
cycle from slow inputs (``mask_line``, ``mask_held``, ``side_select``,
``alarm``, ``enable_line``, ``enable_q`` and ``strap_id``) need an enable
that the RTL does not hold yet, such as the write of the register that
they follow. The single valid bits are not worth a gate. The other 67
groups (1,816 flip-flops, 4.15 mW) are the lanes' and banks' pipeline
registers, the packet stages and the divider, which change in 6% to 50% of
cycles, and small control registers under 0.005 mW.

Checks
~~~~~~

The script fails when an instance cannot be classified or a sum is off by
more than 0.1%. On this run it printed:

::

    sum of the instance rows against power_mw less the SRAM constants: 32.7409 mW against 32.7409 mW, 0.0000% (ok)
    sum of the class table: 32.7409 mW against 32.7409 mW, 0.0000% (ok)
    sum of the unit table: 32.7409 mW against 32.7409 mW, 0.0000% (ok)
    SRAM model rows against macro_power_mw less the SRAM constants: 16.3998 mW against 16.3998 mW, 0.0000% (ok)
    flip-flops column against sequential_power_mw: 8.4013 mW against 8.4013 mW, 0.0000% (ok)
    clock column against clock_power_mw: 3.8058 mW against 3.8058 mW, 0.0000% (ok)
    logic column against combinational_power_mw: 4.1340 mW against 4.1340 mW, 0.0000% (ok)
    power_mw 53.5309 mW, SRAM constants 20.7900 mW (1 x fakeram7_128x64 at 2.31 mW, 4 x fakeram_256x64 at 4.62 mW)
    clock: 755 buffers, 160 gates, 8759 registers and 5 SRAMs reached from port clk
    registers at the full clock rate (2.34192e+09 transitions/s): 4039, 4720 slower
    power table: PASS

Every register that the trace puts behind a gate has a slower clock pin in
the activity, and every other one toggles at the full rate.

The script was seen to fail, with exit status 1, on altered copies of the
inputs:

::

    instance table cut at 3,000,000 bytes:
    power table: FAIL .../power/instances.tsv line 51072: 4 fields, expected 6

    instance table cut at 60,000 lines:
    power table: FAIL _44941_ of the netlist has no power row

    a row added for a NAND2x1 that the netlist does not hold:
    power table: FAIL eco_probe_0 (NAND2x1_ASAP7_75t_R) has a power row but is not in the netlist, so it cannot be classified

    one flip-flop's clock pin moved to a logic net:
    power table: FAIL register g_lane[0].u_acc.a_addr[0]$_DFF_P_ is not clocked from port clk

    power_mw raised by 0.05 mW:
    sum of the instance rows against power_mw less the SRAM constants: 32.7409 mW against 32.7909 mW, 0.1525% (FAIL)
    power table: FAIL sums off by more than 0.1%: sum of the instance rows against power_mw less the SRAM constants; sum of the class table; sum of the unit table

The spin
--------

What was gated
~~~~~~~~~~~~~~

The ranking above decided the gated groups (design plan, section Second
spin, with the table of groups and enables). All 34 groups with an exact
enable above 0.01 mW and the estimator's 11 stages are gated, and so are
``mask_line``, ``mask_held`` and ``side_select``, which are assigned in
every cycle but change only when their input does, by an enable that opens
on a change. The valid bits, ``enable_line``, ``enable_q`` and ``strap_id``
stay on the free clock. The estimator's stages are gated on the step of a
channel at which their input becomes final rather than on ``busy``, which is
high in about 60% of cycles. The result registers take an exact enable that
contains ``res_we`` (design review, P2). In all, 108 new gates hold 2,070
flip-flops and the five SRAMs.

Release 2.2's bench passes on the spin's copy unchanged: 12 of 12 runs, the
chain bench and the four-state runs, with 4,000 pilots per kilocycle and a
pass-through of 3 cycles (12 across four instances). The three faults of the
gates each fail it: ``t_prev`` gated on its write alone (P1) at the
assertion ``t_prev_held`` in the run ``packets``, the result registers
without ``res_we`` (P2) at ``result_held`` in the run ``workload``, and an
SRAM gate without the indirect read request by 4,638 mismatches of the words
read through MEM_DATA.

A first power patch wrote the gated words of ``t_prev`` and of the
estimator's multiplier rows as words of one array, each on its own gated
clock. Simulation, synthesis and the proofs took it, but sign-off's RTL read
made each array a memory with write ports on several clocks, which it could
not map (``rtl`` check: "these cells are in no Liberty file and no
[[macro]]: $mem_v2"). Each gated word is now a register of its own in its
generate block, and the check passes.

Layout
~~~~~~

The spin is built by the grade's flow and settings, unchanged, from its
own synthesis. The figures below are those of the working build of commit
cefacc1 and of its sign-off run, whose routed DEF
(fab1a8b42b39ba4640ec50067dd9dd08) the release run rebuilt.

::

    pass  starting utilisation: 26657 cells and SRAMs of the synthesized netlist 8370.1 um2 in a core of 16068.3 um2, 52.09% (52% within 0.5 points)
    enable slack: 268 gates, 0 below zero, 0 without a timed enable, table in build/low_power/enable_slack/gates.tsv
    PASS clock_tree: 4 items; SS, 6_final.def, extracted parasitics of osnr_monitor_SS.spef, insertion 221.7 to 249.0 ps, skew 27.3 ps

Every new gate's enable has setup slack at SS against the gate's own clock
pin on the clock tree stage (``make low-power-enable-slack``); the worst are
the history SRAM of lane 3 at +99.2 ps, from the estimator's channel
register, and ``side_select``'s gate at +106.8 ps, from ``nef_valid``. The
tree builder gives each SRAM gate a leaf tree of one or two buffers, and the
SRAM clock pins arrive at 220.8 to 236.3 ps at SS, within the flip-flops'
range. Hold at the SRAM inputs at FF after the tree is at least +22.5 ps
(``make low-power-hold-report``). The router reports no violation, and the
layout holds 1,269 hold buffers (1,142 in release 2.1).

======================================  =====================  =====================
Figure                                  Release 2.2            Release 3.0
======================================  =====================  =====================
cells synthesized                       28,076                 26,652
starting utilization                    52.68%                 52.09%
cells placed and routed                 32,344                 31,389
cell area, routed                       5,797.5 um2            5,745.4 um2
wire length                             204.4 mm               211.2 mm
clock gates                             160                    268
clock buffers                           755                    1,099
setup, func, SS / TT / FF               +23.9 / +128.9 /       +28.6 / +124.6 /
                                        +184.5 ps              +168.7 ps
hold, SS / TT / FF                      +30.9 / +18.4 /        +30.9 / +19.0 /
                                        +12.2 ps               +12.5 ps
setup, shift, SS                        +2.55 ns               +2.55 ns
insertion at SS, every sink / skew      213.9 to 237.1 ps /    221.7 to 249.0 ps /
                                        23.2 ps (grade)        27.3 ps
SLVT share                              6.8% (grade)           9.1%
IR drop, sign-off's feed points         1.62%                  1.03%
======================================  =====================  =====================

Power after
~~~~~~~~~~~

Sign-off gives the spin 34.99 mW at TT on the workload at 853.3 ps, against
the goal of 36.5 mW and release 2.2's 53.53 mW. ``make power-table`` on the
spin's run splits it as follows; the SRAM saving rests on the SRAM model's
clock power, which a compiled SRAM that gates its own clock on its enable
would mostly not spend, so it is an estimate and stands apart from the
logic's:

========================================  ===========  ===========  ==========
Sign-off figure (mW)                      Release 2.2  Release 3.0  Change
========================================  ===========  ===========  ==========
power, TT                                 53.53        34.99        -18.54
SRAM constants of the specification       20.79        20.79        0
SRAM models (estimate)                    16.40        0.93         -15.47
logic: clock                              3.81         3.31         -0.49
logic: sequential                         8.40         5.87         -2.53
logic: combinational                      4.13         4.09         -0.05
logic in all                              16.34        13.27        -3.07
internal / switching / leakage            26.63 /      8.65 /       
                                          5.39 / 0.71  4.83 / 0.73
========================================  ===========  ===========  ==========

By class of cell:

====================================  ===============  ===============
Class                                 Release 2.2      Release 3.0
                                      cells, mW        cells, mW
====================================  ===============  ===============
SRAM models                           5, 16.400        5, 0.932
flip-flops behind a clock gate        4,720, 1.185     6,790, 1.464
flip-flops on the free clock          3,921, 7.049     1,852, 4.235
clock trunk buffers                   4, 0.075         4, 0.075
clock tree buffers                    84, 0.912        322, 1.526
clock leaf buffers, gated flip-flops  472, 0.426       583, 0.488
clock leaf buffers, free flip-flops   195, 2.297       190, 1.063
clock gates                           160, 0.095       268, 0.160
logic                                 20,879, 3.762    19,344, 3.690
hold buffers                          1,142, 0.371     1,269, 0.397
spare cells                           767, 0.168       767, 0.167
total                                 32,349, 32.741   31,394, 14.197
====================================  ===============  ===============

By unit (cells' own power, SRAM models included):

==================  ============  ============
Unit (mW)           Release 2.2   Release 3.0
==================  ============  ============
each lane           1.23 to 1.24  1.14 to 1.15
each bank           1.30 to 1.35  1.17 to 1.21
each history SRAM   3.33 to 3.37  0.21 to 0.26
state SRAM          3.28          0.28
estimator           1.41          0.21
packet unit         0.57          0.27
channel registers   0.38          0.32
clock tree          3.28          2.67
spares              0.17          0.17
==================  ============  ============

The 2,070 newly gated flip-flops take the free flip-flops from 7.05 to
4.24 mW. The tree spends part of that back: balancing 108 more gates
against the free flip-flops took the tree's buffers from 84 to 322 (0.91 to
1.53 mW), while the leaf buffers of free flip-flops fell from 2.30 to
1.06 mW. The logic saves 3.07 mW in all, 1.9 times the 1.6 mW that the goal
needed beyond the SRAM gates. The estimator, whose registers hold between
the steps of a channel and between passes, falls from 1.41 to 0.21 mW.

Not checked
-----------

- The SRAM models' power rests on the typical model's energy at every
  clock edge, so the SRAM saving of 15.47 mW is an estimate; a compiled
  SRAM that gates its own clock would give a smaller one.
- The activity leaves glitches out, and the savings in the ranking are
  estimates from the formula above; the spin's own figures are sign-off's.
- Cells without a unit in their name are assigned by their loads, which
  puts shared logic (a read multiplexer, a buffered reset) in the unit that
  takes most of it.
- The power of the spin was measured at the IR check's feed points of the
  grade's worst alignment and at the twelve alignments by ``make
  low-power-ir-alignments`` in the release run; no chip top was timed.
