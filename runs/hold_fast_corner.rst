Hold at the fast corner after extraction
========================================

The flow repairs hold once, after the clock tree, with the slow and the
fast corner loaded together and wires estimated from the placement. On
commit 18a50ed (CHANNELS = 40) it ended with a worst hold slack of +10.0 ps,
its margin. The extracted layout, timed at FF alone in the views session
under the functional constraints, then missed hold:

::

    u_chan.side_select[35]$_SDFF_PP0_/SI     -16.45 (VIOLATED)
    g_lane[1].u_lane.s1_q_ll[8]$_DFF_P_/SI   -11.86 (VIOLATED)
    g_lane[2].u_hist.u_ram/wd_in[48]          -8.63 (VIOLATED)
    g_lane[3].u_hist.u_ram/ce_in              -8.21 (VIOLATED)

The flip-flop misses are the first flip-flops of scan chains, reached from
``scan_in`` through one or three cells. Their input delay counts from the
mean clock arrival, and these flip-flops are clocked 11 to 17 ps after it.
The SRAM misses are data and enable pins whose hold needs about 55 ps.

A hold margin of 30 ps in place of 10 ps cut the SRAM misses to -2.8 ps but
left the chain heads unchanged (the path delays did not move, so the flow's
own timing did not see them fail), and it grew the design area from 8,934 to
9,606 um2 and cut setup slack from +19.9 to +10.9 ps after the tree. It was
not kept. Reading the constraints again only after the wires are estimated
changed nothing either.

The misses stand. The next attempts are a hold repair in a session of the
fast corner alone after global routing, and a delay cell between each
``scan_in`` port buffer and its chain's first flip-flop. Sign-off, which
times every corner with extracted parasitics, was not run on this layout.

Cause
-----

The same kind of misses, of the same size, came back when the routed layout of commit 6cdb006
was timed at FF with no wires annotated: the place-and-route tool's
extraction reaches its timer only once the SPEF is written and read back,
and a session that extracted and reported without that saw pin loads alone.
With the wires annotated the same layout had no hold miss at FF.

::

    no wires annotated   worst hold -15.95 ps  g_lane[2].u_hist.u_ram/wd_in[15]
                                   -12.36 ps  g_lane[1].u_lane.t_prev[4][3]$_SDFFE_PP0P_/SI
                         total     -211.75 ps
    extracted, own STA   worst hold  +6.8 ps
    sign-off, FF         hold_slack_func_FF_ns 0.00742

The SRAM inputs need their 50 ps of hold, and the flow's hold repair after
global routing meets it with the extracted wires too (+19.1 ps at
``wd_in[15]``). A hold repair of the fast corner alone was therefore not
added.

Sign-off's first full run found one real miss instead, at a chain head, in
both modes and every corner:

::

    fail hold/func/FF: -0.004892 ns (at least 0), scan_in[3] to u_chan.side_select[32]$_SDFF_PP0_/SI
    fail hold/func/SS: -0.000161 ns (at least 0), scan_in[3] to u_chan.side_select[32]$_SDFF_PP0_/SI

The head sat behind the port buffer alone, which drove 10.0 fF of wire
towards the centre of the die. The input delay counts from the register
closest to the mean clock arrival (130.6 ps at FF), and the head was clocked
at 150.6 ps. The hold repair before detailed routing saw that long wire as
slower than the extraction did, so it added no buffer there.

Fix
---

Two BUFx2 delay buffers now follow each ``scan_in`` port buffer, placed at
the pin by the stitching script. Setup on these
paths has over 2 ns to spare in shift and 400 ps in operation.

=========================  ==========  ==========
Sign-off, func and shift   Before      After
=========================  ==========  ==========
hold at FF                 -4.9 ps     +9.5 ps
hold at TT                 -1.8 ps     +17.8 ps
hold at SS                 -0.2 ps     +31.6 ps
failing hold endpoints     1           0
setup at SS                +33.7 ps    +31.4 ps
=========================  ==========  ==========

Before is the layout of commit 2615115, after the layout with the delay
buffers. Both were placed and routed afresh, so other paths moved as well.
The hold margin left at FF is small, and a hold repair on the extracted
routed layout is still the better fix if later layouts miss again.

Third delay buffer
------------------

After the power grid was rebuilt (commit 2ec7c0f), the same chain head was
again the worst hold path at FF, at +5.4 ps, with the next paths at +8.9 ps:

::

    scan_in[3] to u_chan.side_select[32]$_SDFF_PP0_/SI       0.0054 slack (MET)
    u_cfg.cfg_out_data[8] to g_lane[2].u_acc.g_chan[7].sum_low[18]   0.0089 slack (MET)

A third BUFx2 now follows each ``scan_in`` port buffer (commit ce96fcb).
Sign-off's slack check on the rebuilt layout:

=========================  ==========  ==========
Sign-off, func             Two         Three
=========================  ==========  ==========
hold at FF                 +5.4 ps     +9.7 ps
hold at TT                 +11.7 ps    +19.7 ps
hold at SS                 +20.8 ps    +30.1 ps
setup at SS                +29.5 ps    +28.2 ps
clock skew                 22.4 ps     15.7 ps
=========================  ==========  ==========

The worst hold path at FF is now a pilot input into its pin register
(``pilot_i[24]`` to ``g_lane[2].u_lane.pin_i[4]``, +9.7 ps). The layout was
placed and routed afresh, so the clock tree and other paths moved as well.
