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

====  ========  ================================================  ====================================================  ==========================================
Id    Severity  Failing case                                      Fix                                                   Covered by
====  ========  ================================================  ====================================================  ==========================================
R1    critical  Signal taken as c̄² instead of c̄²/2: a          S = c̄²/2, correlated noise ū/2,                     bench run ``review``: noise-free full
                noise-free full-scale pilot gave negative noise   N = p̄ - S - ū/2; the result is 0 when S F K is 0     scale, dark channel, phase error 0 and 3
                and saturated; ū unhalved read 8.7 dB high at a                                                         degrees with equal linear noise
                3 degree phase error; a dark channel read best
R2    major     Smoothing raw sums turns a 1 dB power step into   S and N are formed per block, then smoothed in two    bench run ``review``: 1 dB power step
                noise, 2.9 dB low for about 50 blocks             state words                                           against the model
R3    major     A partial first block after reset or enable was   Pilot counter per lane; only blocks of exactly 256    bench runs ``framing`` and ``reset``;
                loaded into the state; a missing strobe wrapped   pilots per channel opened by a strobe are stored;     gate simulation from random starts
                the sums                                          the counter saturates; dropped blocks are counted     (sign-off gatesim)
R4    major     Reset never reached flip-flops behind clock       The internal reset is ORed into every gate enable     bench run ``reset``: every OSNR and factor
                gates, so OSNR reads after reset returned X                                                             register read in the first accepted cycle;
                                                                                                                        four-state reset check
R5    major     A block-end write won the history port while the  The estimator holds while its request is not          bench run ``framing``: strobe on an
                estimator read, and it latched an old word        granted; an assertion in the estimator                estimator read; RTL assertion
R6    critical  Gates driving 78 flip-flops with 300 ps slew and  Every gate drives at most 40 flip-flops; the tree     trial clock tree on the placed netlist,
                unbalanced gated branches, 84 ps of skew          builder balances every leaf from one tap              insertion and skew script (runs/)
R7    major     RVT tree from the south-west corner over the      SLVT trunk on M5 and M6 at double width; budget 90,   the same trial tree and script
                350 ps insertion limit                            160 and 50 ps
R8    major     Gaps of 8 to 12 µm beside SRAMs get no taps       SRAM row on the north edge, outer macros flush,       tap rule of the early sign-off run; the
                                                                  four equal gaps of at least 14 µm                     floorplan check in CI
R9    minor     50,000 cells cannot be reached at any C in range  C set nearest 50,000 after the first count;          first synthesis counted per unit (runs/)
                without adding logic                              no logic added to reach a size
R10   minor     A 20-block workload counted 19 blocks and         The workload ends with one more strobe and counts     bench run ``workload``: FIGURE
                printed 3,800 pilots per kilocycle                written blocks from the first to the last             pilots_per_kcycle at least 4,000
====  ========  ================================================  ====================================================  ==========================================

One finding was not taken. It proposed bounding the sign-off command's clock
latency, clock skew and utilisation figures in place of the project's own
scripts. Those clock figures count registers alone and leave out the SRAM
clock pins, which the specification's insertion and skew limits cover, so the
project's own script measures them. The routing layer limit is already among
the specification's limits.

Second review
-------------

====  ========  ================================================  ====================================================  ==========================================
Id    Severity  Failing case                                      Fix                                                   Covered by
====  ========  ================================================  ====================================================  ==========================================
S1    major     The plain reading c̄ = Σc >>> 8 loses 0.9 of a    Σc is squared in full and rounded once when S and N   bench run ``review``: Σc = 153,830
                count at Σc = 153,830 and reads 2.9 dB low at     are formed with four fraction bits (plan, Estimator)  against the model
                25 dB; a model from the same text agrees
S2    major     Rotation not tied to the strobe: reset released   A valid cycle with the strobe is position 0 and       bench run ``framing``: reset released at
                mid-stream labels channel 0 as channel 20 for     restarts the rotation; pilots before the first        every rotation position
                ever, with every block complete                   strobe are ignored
S3    major     Packet hold between abutted instances leaves      An allowed clock-arrival difference between           abutment timing script; packet port
                16 ps for any clock arrival difference between    neighbours, added to the packet ports' minimum and    constraints
                neighbours                                        maximum delays (integration notes)
S4    major     Resetting one instance in mid-packet made the     After reset, words are discarded up to the next       chain bench: each instance reset alone in
                next instance write data words into the wrong     start; a start abandons an open packet                mid-packet
                registers
S5    major     An early strobe just after a complete block       A pending bit per channel: the old sums are written   bench run ``framing``: early strobe three
                overwrote the sums of channels not yet written    on the channel's next load, and the estimator starts  valid cycles after a complete block
                                                                  after the last pending write
====  ========  ================================================  ====================================================  ==========================================
