Surviving mutants of the second spin
====================================

The function check of the spin's sign-off configuration draws 30 mutants over
all modules and 20 in control logic. Three of them survived the locked bench
of release 2.2, although the check passed at 28 of 30 and 19 of 20. Line
numbers are those of the patched copy that ``make low-power-sources`` builds.

====  ===========================  ==============================================  ==========================
No.   Place                        Change                                          Outcome
====  ===========================  ==============================================  ==========================
10    ``osnr_acc_bank.sv:53``      bit 2 of ``chan_mask`` held at 0 in lane 3's    caught by the mask bench
                                   ``mask_line_load`` compare (channel 11)
24    ``osnr_acc_bank.sv:126``     bit 6 of ``~mask_now`` held at 0 in lane 1's    caught by the mask bench
                                   ``mask_held_load`` (channel 25)
100   ``osnr_lane.sv:151``         ``framed`` held at 1 in the ``t_prev[0]``       undecided, still a survivor
                                   write enable of lane 2
====  ===========================  ==============================================  ==========================

Mask changes
------------

Mutant 10 misses an unmask of channel 11 whenever no other mask bit of lane 3
changes with it, so the lane keeps the channel masked and never estimates it
again. A mask of the channel is still seen, because the held bit then equals
the new value. Mutant 24 misses a mask of channel 25 alone in its lane, so the
channel's ``mask_held`` bit stays set. The strobe reloads ``mask_held``, and a
block that still has the channel masked at its close leaves it out through
``mask_now`` anyway. The mutant therefore shows only when the channel is masked
and unmasked again inside one block.

The locked bench cannot reach mutant 24 with any seed of ``+test=random``,
because that test changes the mask at most once in a block (one case of its
draw per block). Mutant 10 needs a random mask word that sets bit 11 and leaves
the nine other bits of lane 3 as they were, which the draw gives only by
chance. No seeds were scanned for it.

The testbench ``low_power/mask_tb.sv`` drives ``osnr_monitor`` of the spin's
copy and the reference model of the locked bench's package with the same
inputs in every cycle, and the model checks every word on the east packet
port. It runs five blocks of 2,560 cycles:

#. Channel 11 is masked before the monitor is enabled.
#. After the first pass, channel 25 is masked alone, then unmasked, and then
   channel 11 is unmasked alone, all inside block 2 and clear of its pass and
   strobes.
#. Block 2 closes without either channel, and block 3 with both.
#. All 40 OSNR registers are read after each of the four passes, and each read
   must be exact.

``make low-power-survivors`` copies the spin's sources once for each mutant,
makes the same one-bit change in the instance of the named lane through its
``LANE`` parameter, and runs the testbench twice: with the RTL assertions of the
gated groups, and with them left out as sign-off's mutant runs read the RTL.
The target fails if a mutant passes either run.

=======================  ====================  =======================================================
Run                      Verdict               First failing line
=======================  ====================  =======================================================
spin                     pass                  (reads 162 exact, 0 either of two, 0 unchecked; 4 passes)
mutant 10, assertions    caught                ``mask_tb.dut.g_lane[3].u_acc.mask_line_held`` failed
mutant 10, model only    caught                OSNR of channel 11 (register 0x8B) read 0x000000,
                                               0x10F366 expected
mutant 24, assertions    caught                ``mask_tb.dut.g_lane[1].u_acc.mask_held_steady`` failed
mutant 24, model only    caught                OSNR of channel 25 (register 0x99) read 0x0EC934,
                                               0x0EAA48 expected
=======================  ====================  =======================================================

Output of ``make low-power-mask-bench``::

   reads 162 exact, 0 either of two, 0 unchecked; 4 passes; 12601 cycles
   BENCH PASS
   low-power-mask-bench: pass

Output of ``make low-power-survivors`` (the four builds and runs took
1 min 46 s at four threads)::

   mutant 10 assertions caught   [4260000] %Error: osnr_acc_bank.sv:367: Assertion failed in mask_tb.dut.g_lane[3].u_acc.mask_line_held: 'assert' failed.
   mutant 10 plain      caught   MISMATCH dut edge 9998: data of word from edge 9996 (register 8b): 00000000, expected 0010f366 (or 0010f366) care 00ffffff
   mutant 24 assertions caught   [4202000] %Error: osnr_acc_bank.sv:369: Assertion failed in mask_tb.dut.g_lane[1].u_acc.mask_held_steady: 'assert' failed.
   mutant 24 plain      caught   MISMATCH dut edge 7452: data of word from edge 7450 (register 99): 000ec934, expected 000eaa48 (or 000eaa48) care 00ffffff
   low-power-survivors: 0 survived

Lines 367 and 369 of the copy hold the assertions ``mask_line_held`` and
``mask_held_steady``, which the ``SYNTHESIS`` define leaves out.

The t_prev enable of lane 2
---------------------------

Mutant 100 stops the lane from clearing ``t_prev[0]`` while it is not framed.
By reasoning it changes no output. ``framed`` rises only at the edge that takes
a strobe pilot at position 0, and ``s1_t_prev`` is 0 at that edge. At the next
edge the pilot is in stage 1 and writes ``t_prev[0]`` in both designs, and a
pilot that reads position 0 at that edge takes the bypass from stage 1. Every
later read of ``t_prev[0]`` therefore sees the same value in both designs, and
this holds for ``pv_u`` in invalid cycles too.

``make low-power-lane-proof`` runs ``low_power/lane_mutant_proof.sh``. It
compares the lane and its mutant copy over every output in a miter, from a
start of zeros and under any inputs, ``scan_en`` and ``rst`` included. The
clock gate cell is modelled as a latch and an AND gate, every clock is made
explicit, and the miter is given to property directed reachability. Plain
induction cannot prove it, because ``t_prev[0]`` may differ for any number of
cycles while the lane is unframed. The run found no difference, but it did not
end within its 20 minute limit. Its last lines were::

   lane proof: engine_0: 8 : 0 72 82 92 50 123 127 136 149 ~1155   3  18  602.47 sec  T/O = 0  PRV = 0
   lane proof: engine_0: Timing out on output 0 in frame 8 (retrying in next anytime pass).
   lane proof: engine_0: 9 : 0 72 82 92 50 123 122 132 128 21 ~1155   0  18  603.09 sec  T/O = 1  PRV = 0
   lane proof: engine_0: terminating process

The proof is undecided, so the target fails and mutant 100 stays a listed
survivor with the reasoning above. The equivalence checker refused the lane's
SystemVerilog source as its golden design (a package comes before the
module), and a netlist of the lane was not tried with it.

Sign-off's later runs
---------------------

The numbers above are those of a sign-off run on an earlier power patch,
before each gated word of ``t_prev`` and of the estimator's rows became a
register of its own. On the committed patch, the whole sign-off run of the
working build (commit cefacc1) drew the same two mask changes as numbers
10 and 25, both survivors of the locked bench, and the ``t_prev`` change of
lane 2 as number 99 (``osnr_lane.sv:154``), which sign-off's mutant check
classed as equivalent. The mask bench catches the two survivors by their
description, whatever their number.

Not run or not checked
----------------------

- The locked bench was not run on the mutant copies, and no seeds of
  ``+test=random`` were scanned for mutant 10.
- The mutant copies are made from the source text. They were compared with
  sign-off's description of each mutant and not with its mutated netlist.
- Sign-off's mutant run was not repeated with the new testbench, which is not
  listed as an extra bench of the spin's configuration.
- The testbench was run in Verilator alone, not in the four-state simulator.
