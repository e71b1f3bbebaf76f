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
