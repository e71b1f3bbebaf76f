Equivalence of the layout's netlists
====================================

``make equiv-place`` and ``make equiv-final`` prove the placed and the routed
netlist equal to the RTL. The netlist is written from the database after
scan swap and stitching, the scan outputs are removed from that copy and from
the reference, and ``scan_en`` is held at 0. The reference's findings name
three array reads past the end (``t_prev``, ``pending`` and ``sums``, whose
index can reach 10 to 15 for 10 entries), so an unknown value of the
reference may take any value in the netlist.

Both passed on every layout of this series, the last on commit be055c6.
Both proved the netlists equivalent with exit 0 after 9 s each, with registers matched
freely rather than one to one, ``scan_en`` held at 0 and the five SRAMs
compared at their pins. The tool's own verdict lines are kept with its
notes in ``tools/README.rst``. The 2,144 instances that the netlist side
drops are the tap cells, which have no pins. The check was
seen to fail once on a bad input: an AND2 swapped for an OR2 in the placed
netlist gave exit 1 (not equivalent), with the first difference at
``g_lane[3].u_hist.u_ram.addr_in[1]``.

Not covered: shift mode, in which the chains are checked by the scan shift
simulation, and the outputs ``scan_out``. Sign-off's own equiv and rtl checks
compare the same netlist with ``scan_en`` at 0 too.

Compare points
--------------

The placed and the routed layout of commit 2ec7c0f were compared again with ``make
equiv-place`` and ``make equiv-final``. Both proved equivalence (exit 0)
with a checked certificate, and the report of each (``report.json``) lists
889 compare points of the reference, all compared, with none open, none
broken and none agreed open. The routed netlist drops 45,776 instances, the
tap, fill and decap cells, none of which has a logic pin.

The figure of 71 out of 26,140 compare points (72 and 74 in later whole runs)
that rest on 20,000 random cycles (lane pipeline registers such as
``g_lane[0].u_lane.s2_u[10]``) is a note of sign-off's own ``rtl`` check,
which compares the synthesized netlist with the RTL by its own method and
still passes. It is not a figure of the project's runs, whose registers are
free rather than paired, and that check is left to the sign-off command.

The routed layout of commit ce96fcb gave the same result with ``make
equiv-final``: 889 compare points compared, none open or broken.
