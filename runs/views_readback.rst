Read-back of the hand-off views
===============================

Every hand-off view was read back by ``make check-views`` in the release
run (``make signoff`` on a clean checkout of commit 6290aa8), each view in
a fresh session of its own: the GDS in KLayout, the LEF in OpenROAD on the
platform's technology LEF, and the netlist, the SPEF and Liberty of SS, TT
and FF and the SDC of each mode in OpenSTA. The eleven sessions ran at most
four at once, one thread each. Of 56 items, 54 passed and two failed:

::

    FAIL  GDS SRAM cells: 2 SRAM masters, 2 without shapes, 0 placed a different number of times
    FAIL  shift check_setup: 1 findings on missing delays, clocks, unconstrained endpoints, loops and generated clocks
          Warning: There are 4841 unconstrained endpoints. (1 port, 4727 SI pin, 113 D pin)
    FAIL views: 2 of 56 items failed in 2 of 11 sessions (gds: GDS SRAM cells; sdc-shift: shift check_setup)

The first run, on commit 6e5b350, gave the same two failures on the views
of that time, whose abstract still blocked every layer over the whole die.
The check was seen to fail on a planted fault. With a ``source`` line added
to the func SDC (``plant.py sdc-source``), the func session failed on the
SDC's text (``source is not an SDC command``) and on its read (``can't read
"clock_period"``). The sign-off run of the fault list judged that fault
caught and passed on a clean copy.

Empty SRAM cells in the GDS
---------------------------

Both SRAM masters are placed in the GDS as often as the netlist instantiates
them (four ``fakeram_256x64``, one ``fakeram7_128x64``), but the cells hold
no shapes. The platform ships these memories as LEF abstracts and Liberty
only, with no layout, so the stream-out has nothing to merge. The standard
cells are complete: 218 masters, every logic master placed as many times as
in the netlist, and 45,990 tap, fill and decap cells. The miss stands,
because no layout of these memories exists to merge, and the integration
notes say that the GDS holds them as empty cells, by name only. It is
listed in ``signoff/pending``.

Unconstrained endpoints in shift
--------------------------------

In the shift mode, 4,727 scan inputs, 113 data inputs and ``scan_out[4]``
are unconstrained. These flip-flops sit behind clock gates. With
``scan_en`` held at 1, the timer decides the clock gate's conditional arcs
and then disables its unconditional arc, which is the only one that passes
a rising clock edge (``report_edges`` on an ICGx2 of the accumulators):

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 33.04:36.83
      v -> v 30.96:34.42
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 31.37:34.85
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 30.96:34.42

The gated flip-flops therefore see only falling clock edges in shift, launch
nothing and capture nothing. This is not a fault of the SDC view: the
project's own shift constraints, read on the same netlist and SPEF with
propagated clocks, give 4,720 unconstrained endpoints. In the func mode ``scan_en`` is 0, neither
condition is constant, and no endpoint is unconstrained. Sign-off's own
shift timing has no such gap: its ``constrained`` check reports
``endpoints/shift: 0 endpoints are unconstrained`` in the release run. The miss is listed
in ``signoff/pending`` and in the integration notes.

What was read and what was not
------------------------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read in
     - What was read
     - What was not read
   * - GDS
     - ``osnr_monitor.gds``
     - KLayout
     - One top cell ``osnr_monitor``. Bounding box equal to the die,
       185.76 x 92.88 um. Cells placed against the netlist's counts, shapes
       in every cell, 42 layers all named in the platform's layer map or
       table, 208 pin labels against the 206 ports and VDD, VSS.
     - SRAM layout (none exists). Design rules, connectivity and pin
       positions, which sign-off's DRC and LVS cover. Shapes were counted
       per layer but not compared with the DEF.
   * - LEF
     - ``osnr_monitor.lef``
     - OpenROAD
     - Macro ``osnr_monitor``, CLASS BLOCK, die size, origin (0, 0). 206
       signal pins (70 on M4, 136 on M5) against the netlist's ports by name
       and direction, VDD and VSS on M9, every pin with a shape inside the
       outline. Obstructions on 15 layers: M1 to M6, M8, M9 and the six
       threshold layers over the outline, M7 in 2,149 shapes over 2.0% of
       it (the grid's landing pads).
     - Pin positions against the GDS or the DEF, antenna data. The
       obstructions were reported, not judged.
   * - Netlist
     - ``osnr_monitor.v``
     - OpenSTA
     - Linked on the SS cell and SRAM Liberty with no message beyond the
       platform's own library warnings, and again at TT and FF in the SPEF
       sessions. 31,658 instances (5 SRAM, 27,244 RVT, 2,950 LVT, 1,459
       SLVT), no tap, fill or decap cell, 206 ports, 34,163 nets.
     - Function, which the equivalence check covers.
   * - SPEF
     - ``osnr_monitor_{SS,TT,FF}.spef``
     - OpenSTA, one corner a session
     - 34,127 nets per file, read with no message. Every driver of a net
       with loads annotated, none partially.
     - 36 nets whose only pin is a full adder's CON or SN output have no
       section and are counted, not failed. The parasitic values were not
       judged.
   * - Liberty
     - ``osnr_monitor_{SS,TT,FF}.lib``
     - OpenSTA, one corner a session
     - One library and one cell ``osnr_monitor`` per file, 206 pins equal to
       the netlist's ports. 161 setup and 161 hold arcs, 70 clock to output
       arcs on 35 outputs, clock period, width and tree path arcs.
     - Arc values, which ``make check-liberty`` compares with the layout.
       ``scan_en`` and ``scan_out`` have no arcs. The shift models came
       later, with the alarm ECO, and are read in sessions of their own
       (run record of the Liberty models of scan shift).
   * - SDC
     - ``osnr_monitor_{func,shift}.sdc``
     - OpenSTA, one mode a session
     - Text: 628 SDC commands, 410 port delays as plain numbers, no
       ``source``, no path, no variable. Read alone on the netlist with the
       SS Liberty and SPEF without a message. ``check_setup`` clean in func,
       4,841 unconstrained endpoints in shift. Worst slack at SS (figures
       only): func setup 21.2 ps and hold 30.7 ps, shift setup 4036.5 ps and
       hold 30.7 ps.
     - Readers other than OpenSTA. Slack was not judged. Timing at TT and
       FF.

Other findings
--------------

The three SPEF files carry the same parasitics. They differ in the last
printed digit on about a hundred of their lines (``diff`` of SS against TT
and FF), because the platform's extraction rules have one corner only.

The port delays of both SDC views count from one register's clock pin
(``-reference_pin`` on ``g_lane[1].u_acc.g_chan[0].sum_high[54]$_SDFF_PP0_/CLK``),
so the views read only on this flat netlist. They carry no ``set_units``,
and their numbers are in the picoseconds and femtofarads of the first
library read.

The view files carry the router's name and version in their headers. They
are not committed, so this was left as it is.
