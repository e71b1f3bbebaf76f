Pin report
==========

The pin check (``make check-pins``, ``checks/pins.tcl``) read the routed DEF
of the release run, ``make signoff`` on a clean checkout of commit 6290aa8
(run record of release 1.0). It gives every ``cfg_in_*`` pin on the west
edge beside its ``cfg_out_*`` partner on the east edge, with the offset of
the pin's centre above the south-west corner, its layer and its width. Both
edges carry the same 35 offsets, all on M4 and 24 nm wide, so abutted copies
join each pair. The check also holds every pin to its edge and the rest of
the layout away from both edges.

::

      west               offset um layer   width   east                offset um layer   width
      cfg_in_data[0]        46.716    M4   0.024   cfg_out_data[0]        46.716    M4   0.024
      cfg_in_data[1]        46.236    M4   0.024   cfg_out_data[1]        46.236    M4   0.024
      cfg_in_data[2]        45.756    M4   0.024   cfg_out_data[2]        45.756    M4   0.024
      cfg_in_data[3]        45.276    M4   0.024   cfg_out_data[3]        45.276    M4   0.024
      cfg_in_data[4]        44.796    M4   0.024   cfg_out_data[4]        44.796    M4   0.024
      cfg_in_data[5]        44.316    M4   0.024   cfg_out_data[5]        44.316    M4   0.024
      cfg_in_data[6]        43.836    M4   0.024   cfg_out_data[6]        43.836    M4   0.024
      cfg_in_data[7]        43.356    M4   0.024   cfg_out_data[7]        43.356    M4   0.024
      cfg_in_data[8]        42.876    M4   0.024   cfg_out_data[8]        42.876    M4   0.024
      cfg_in_data[9]        42.396    M4   0.024   cfg_out_data[9]        42.396    M4   0.024
      cfg_in_data[10]       41.916    M4   0.024   cfg_out_data[10]       41.916    M4   0.024
      cfg_in_data[11]       41.436    M4   0.024   cfg_out_data[11]       41.436    M4   0.024
      cfg_in_data[12]       40.956    M4   0.024   cfg_out_data[12]       40.956    M4   0.024
      cfg_in_data[13]       40.476    M4   0.024   cfg_out_data[13]       40.476    M4   0.024
      cfg_in_data[14]       39.996    M4   0.024   cfg_out_data[14]       39.996    M4   0.024
      cfg_in_data[15]       39.516    M4   0.024   cfg_out_data[15]       39.516    M4   0.024
      cfg_in_data[16]       39.036    M4   0.024   cfg_out_data[16]       39.036    M4   0.024
      cfg_in_data[17]       38.556    M4   0.024   cfg_out_data[17]       38.556    M4   0.024
      cfg_in_data[18]       38.076    M4   0.024   cfg_out_data[18]       38.076    M4   0.024
      cfg_in_data[19]       37.596    M4   0.024   cfg_out_data[19]       37.596    M4   0.024
      cfg_in_data[20]       37.116    M4   0.024   cfg_out_data[20]       37.116    M4   0.024
      cfg_in_data[21]       36.636    M4   0.024   cfg_out_data[21]       36.636    M4   0.024
      cfg_in_data[22]       36.156    M4   0.024   cfg_out_data[22]       36.156    M4   0.024
      cfg_in_data[23]       35.676    M4   0.024   cfg_out_data[23]       35.676    M4   0.024
      cfg_in_data[24]       35.196    M4   0.024   cfg_out_data[24]       35.196    M4   0.024
      cfg_in_data[25]       34.716    M4   0.024   cfg_out_data[25]       34.716    M4   0.024
      cfg_in_data[26]       34.236    M4   0.024   cfg_out_data[26]       34.236    M4   0.024
      cfg_in_data[27]       33.756    M4   0.024   cfg_out_data[27]       33.756    M4   0.024
      cfg_in_data[28]       33.276    M4   0.024   cfg_out_data[28]       33.276    M4   0.024
      cfg_in_data[29]       32.796    M4   0.024   cfg_out_data[29]       32.796    M4   0.024
      cfg_in_data[30]       32.316    M4   0.024   cfg_out_data[30]       32.316    M4   0.024
      cfg_in_data[31]       31.836    M4   0.024   cfg_out_data[31]       31.836    M4   0.024
      cfg_in_end            30.396    M4   0.024   cfg_out_end            30.396    M4   0.024
      cfg_in_start          30.876    M4   0.024   cfg_out_start          30.876    M4   0.024
      cfg_in_valid          31.356    M4   0.024   cfg_out_valid          31.356    M4   0.024
      pass  packet pin pairs: 0 of 35 cfg_in/cfg_out pairs differ in edge, layer or extent (35 pairs expected)
      pass  edge clearance: 0 shapes other than the packet pins lie within half the minimum spacing of the west or east edge (M1 0.009, M2 0.009, M3 0.009, M4 0.012, M5 0.012, M6 0.016, M7 0.016, M8 0.020, M9 0.020 um; 586815 wire shapes, 134141 supply shapes, 203 other pin shapes and 77648 cells looked at)
    PASS pins: 2 items; west and east edges abut cleanly

The same check failed on two planted faults: ``cfg_out_data[5]`` moved one
pitch north (``MISMATCH (extents differ)`` and a wire left at the east edge,
``TOO CLOSE``), and an M6 supply stub run out to the west edge
(``west M6 strap of VDD at x 0.000 to 3.000, y 49.856 to 50.144  TOO
CLOSE``). Sign-off's fault list plants both.
