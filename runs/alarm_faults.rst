Faults in the alarm logic
=========================

The alarm ECO's sign-off configuration holds fourteen faults in the alarm
logic, each of which sign-off plants in a copy of the project and which must
fail the bench there. Nine of them follow the faults that were put into the
alarm logic by hand while the ECO was developed and were not kept (Alarm ECO,
section Sign-off's function checks). Their code was lost, so they were
written again from those descriptions. Five more cover the register
behaviour that the interface gives for THRESHOLD, ALARM0 and ALARM1
(Interface, section Registers).

Form of a fault
---------------

The alarm logic exists only in the ECO's RTL patch ``eco/01-rtl-alarm.patch``.
The released ``rtl/`` has none of it, so a fault cannot be a patch of
``rtl/osnr_cfg.sv``. The configuration's bench reads the patched copy in
``build/eco/src``, which ``make eco-sources`` writes from ``rtl/``,
``tests/``, ``models/`` and the patches of ``eco/``. Each fault is therefore
a patch of the ECO's RTL patch, that is of the released RTL plus the ECO
patch. Sign-off applies it to the copy of the project with ``patch -p1``,
and the fault's build, ``make eco-sources``, finds the ECO patch changed by
its content and makes the copy again, with every hunk applied without fuzz.
A patch of ``build/eco/src`` itself would depend on what the copied build
folder holds. The earlier fault ``eco_reset_missing_on_alarm`` patches the
copy in its build command, which suits it because it drives the reset check
and not the bench.

::

    [[fault]]
    name = "alarm_clear_wins"
    patch = "checks/faults/alarm_clear_wins.patch"
    build = "make eco-sources"
    fails = "bench"

Run
---

The faults of commit 026f214 were run with the configuration's whole
``faults`` check. Sign-off's ``--only`` takes checks and groups, not single
faults, so the three earlier faults of the configuration ran as well.

::

    signoff run signoff/osnr_monitor_alarm.toml --only faults --out build/signoff/alarm_faults -j 4

    PASS  faults       17 of 17 items passed, 674 s
    SIGNOFF PARTIAL osnr_monitor_alarm (not signed off): 1 passed; not run: ...

Every fault failed the bench, and the clean copy passed it. The bench of
each fault ran in Verilator, as sign-off runs it. Two lines from the
fault runs' logs:

::

    FAIL  bench        14 of 15 items passed, 129 s
            fail run/test=alarm_meet: BENCH FAIL 1 model mismatches, 0 check failures, after: MISMATCH dut edge 17753: data of word from edge 17751 (register 0c): 00000000, expected 00000001 (or 00000001) care ffffffff

    FAIL  bench        14 of 15 items passed, 108 s
            fail run/test=alarm_reset: BENCH FAIL 3 model mismatches, 0 check failures, after: MISMATCH dut edge 4982: data of word from edge 4980 (register 06): 00277980, expected 00000000 (or 00000000) care ffffffff

The first is ``alarm_compare_new_threshold``, the second
``threshold_reset_lost``.

Faults and the runs that caught them
------------------------------------

The runs are those that failed in sign-off's run above. The difference is
the first one that the run printed, as read and as expected.

===============================  ==========================================  ========================  ==========================
Fault                            What it breaks                              Runs failed               First difference
===============================  ==========================================  ========================  ==========================
``alarm_compare_or_equal``       compare with less or equal, so a result     alarms, alarm_reset,      ALARM0 00000002 for
                                 equal to THRESHOLD sets its bit and a       alarm_meet                00000000 at threshold 0
                                 threshold of 0 sets the dark channel
``alarm_compare_new_threshold``  compare with a THRESHOLD write that takes   alarm_meet                ALARM0 00000000 for
                                 effect at the result's edge                                           00000001
``alarm_compare_old_result``     compare of the channel's OSNR register,     alarms, alarm_reset       ALARM0 991199de for
                                 which still holds the previous result                                 9991999e
``alarm_set_without_write``      set without the result write strobe         packets, alarms,          ALARM0 00000001 for
                                                                             alarm_reset, alarm_meet   00000000
``alarm_set_channel_width``      set of the wrong channel: channel k and     alarms, alarm_reset,      ALARM0 991199df for
                                 k + 32 set each other                       alarm_meet                991199de
``alarm_clear_wins``             a clear wins over a set at the same edge    alarm_meet                assertion
                                                                                                       ``alarm_set_wins``
``alarm_clear_on_zero``          ALARM0 bits cleared by writing 0, not 1     packets, alarms,          ALARM0 bcc94ea6 for
                                                                             alarm_reset, alarm_meet   4336b159
``alarm1_clear_from_alarm0``     ALARM1 writes clear nothing, and ALARM0     packets, alarms,          ALARM1 00000059 for
                                 writes clear channels 32 and up             alarm_reset, alarm_meet   000000ff
``alarm_not_sticky``             each result write clears its bit first, so  alarms                    ALARM0 1111118a for
                                 the bit follows the latest result                                     991199de
``alarm_words_swapped``          ALARM0 and ALARM1 read each other's bits    packets, alarms,          ALARM0 000000ff for
                                                                             alarm_reset, alarm_meet   4336b159
``alarm_reset_to_ones``          reset sets every alarm bit                  packets, alarm_reset      ALARM0 ffffffff for
                                                                                                       00000000
``threshold_top_bit_lost``       THRESHOLD bit 23 stuck at 0                 packets, alarms           THRESHOLD 007fffff for
                                                                                                       00ffffff
``threshold_wrong_bytes``        THRESHOLD taken from bits 31:8 of the       packets, alarms,          THRESHOLD 002e2537 for
                                 written word                                alarm_reset, alarm_meet   00253713
``threshold_reset_lost``         THRESHOLD keeps its value through a reset   alarm_reset               THRESHOLD 00277980 for
                                                                                                       00000000
===============================  ==========================================  ========================  ==========================

The nine faults of the development map to these as follows: a set that
loses to a clear (``alarm_clear_wins``), a compare with less or equal, a
compare with a threshold written at the same edge, a lost ALARM1 clear
(``alarm1_clear_from_alarm0``, which also clears the upper channels from
ALARM0), a threshold bit stuck at 0 (``threshold_top_bit_lost``), a set
without a result write, a clear on a written 0, a lost threshold reset and a
set of the wrong channel (``alarm_set_channel_width``).

Four-state simulator
--------------------

The same fourteen patches were applied one at a time to an export of commit
026f214, and the twelve runs were made in the four-state simulator:

::

    patch -p1 --forward --fuzz=0 -i checks/faults/NAME.patch
    make eco-bench-4state SIM_THREADS=4
    patch -p1 -R -i checks/faults/NAME.patch

Every fault failed the runs listed above, and the clean export passed all
twelve. Two faults failed more runs there, because the four-state simulator
starts from unknown values and draws other random numbers:
``alarm_reset_to_ones`` also failed ``random`` with seed 2, and
``threshold_reset_lost`` also failed ``packets``, ``reset`` and both
``random`` runs, where THRESHOLD read unknown before its first write.

Not covered
-----------

- In Verilator ``alarm_clear_wins`` is caught by the RTL's own assertion
  ``alarm_set_wins``, which stops the run at the first meeting before any
  alarm read. The four-state simulator goes on past the assertion, and there
  the ports show the fault as well: four ALARM0 and ALARM1 reads differ and
  the run counts 0 of 10 aimed meetings.
- ``alarm_compare_new_threshold`` and ``alarm_clear_wins`` are caught only
  by ``alarm_meet``, whose aimed writes rest on the estimator's timing
  repeating from pass to pass. ``alarm_not_sticky`` is caught only by
  ``alarms`` and ``threshold_reset_lost`` only by ``alarm_reset``.
- No fault survived, so the bench was not changed.
- The faults were run on the RTL alone. No fault was simulated on a netlist.
