First layouts of the whole envelope
===================================

R8 and T15 are the first partition and top built from the RTL that decodes every wavelet
and depth (merge 16835c9: six coefficient and five history SRAMs and three parsers a
partition, the eleven-SRAM floorplan). Both were built with ``make gds`` and ``make
abstract top-gds`` in a scratch clone of that state, and judged there. The RTL changed once
after them (c9f6da1, a part-select that Yosys writes out wrongly, proved equivalent), so
``make`` on the present commit gives another netlist.

Partition, R8
-------------

The flow took 17 minutes to GDS at eight threads. The outline is 1,701.0 x 3,402.0 um,
45 strap pitches wide, with the SRAMs as the physical plan sets them (run F16 there).

===================================  ==================================================
Figure                               R8
===================================  ==================================================
cells without fill, SRAMs included   80,316
standard-cell area without fill      1,376,197 um2, 52.3% of the free core (42 to 55%)
flow's slack after fill              setup +0.223 ns, hold +0.063 ns
hold buffers and delay cells         21,067 um2, 1.53%
static drop                          0.05% (VDD)
worst via stack, per um2 of cut      0.0575 of 0.1444 mA (39.8%), every layer met
===================================  ==================================================

The whole sign-off run (``runs/excerpts/R8_vdec_stripe_signoff.txt``, 64 minutes at
``-j 6``) passed 21 checks, among them drc, lvs, ir, power (89.6 mW), gatesim, antenna,
placement, grid, macros, routing, equiv, crossings, clocks, electrical, coverage and the
bench, with hold +0.068 ns. ``rtl`` stayed open: 16 registers differ and 43 are undecided,
1,838 find no partner because the RTL reader names unpacked arrays flat and the netlist
two-dimensionally, and 128 inputs of ``u_coef5`` are unmatched behind the shared
write-data register. It failed:

* ``size``: 61,267 cells without buffers and ties against at most 54,000 (1.5 times the
  planned 36,000).
* ``slack``: ``scan_out`` in ``shift`` at the slow corner, -1.167 ns on 5 of 60
  endpoints. The lockup latch opens on the falling edge and its output crosses the
  3.4 mm partition to the east edge, which the 35% output budget did not allow. The
  budget is now 25% out and 75% in (*Sevillana-VDEC constraints*, section "Partition
  port budgets"). With 75% on ``scan_en`` too, its tree across the partition missed by
  0.700 ns, so ``scan_en`` keeps 65%. With both, ``signoff run --only
  sdc,constrained,exceptions,slack`` on R8 passes all 39 slack items (setup +0.030 ns,
  hold +0.068 ns) and the exceptions, once the configuration holds the scan inputs to
  ``scan_en``'s 65%.
* ``structure``: an ``[[allow]]`` for an unread ``cfg_wavelet``, which the new back end
  reads; the entry is gone.
* ``exceptions``: the shift constraints were edited while the run was going, so the check
  read a line number that had moved; it passes when run again.
* ``mutants`` stopped with an error: the baseline runs fail on the RTL as Yosys writes it.
  The cause was ``parked_blocks[6*park_select +: 6]`` in ``synth_ctrl``, which Yosys writes
  with a negative base that Verilator simulates wrongly. With the fix of c9f6da1 the
  partition's mutants are 27 of 30 caught and 16 of 20 in control logic, both over their
  bars (run with ``--only design,bench,mutants``).

The grid of 4.0 um TopMetal1 straps at 37.8 um, with ten-cut stacks, takes the worst via
stack from 393% of its per-area limit on R7 to 39.8%.

Top, T15
--------

The top is 8,149.92 x 4,074.84 um (2:1), with the four partitions in a row and 37.8 um
channels. The flow took 35 minutes. The partitions' own tree now reaches its registers
at about 3.3 ns from their pin, so the ECO stage's leaf balancing read a latest arrival
of 4.312 ns and put 3,678 buffers in front of the top's sinks.

Sign-off was run on the timing, layout and power groups only
(``runs/excerpts/T15_vdec_partial_signoff.txt``):

============================================  ==========================================
Item                                          T15
============================================  ==========================================
recovery, ``func``, slow                      -2.389 ns, core reset to the composer, 41 ends
setup, ``func`` and ``shift``, slow           -0.127 ns and -0.329 ns (``s_axis_tlast``)
hold, both modes, fast                        -0.044 ns, 8 ends
slew, slow                                    2.646 ns against 2.507 ns, 4 composer pins
clock slew at typical                         204.5 ps against 150 ps, 18 composer pins
flat ``core_clk`` insertion, skew             5.140 ns against 5.1, 1.683 ns against 0.7
============================================  ==========================================

Three causes are read from the reports:

* The core reset crosses about 4 mm from ``u_clock_reset`` in the south strip to the
  composer in the north strip through some 40 buffers that slew repair strung, and hold
  repair put delay cells on it. The reset and ``scan_en`` nets are rebuilt at the tree
  stage, but the ECO stage's repair strings them again.
* The leaf balancing measures the partitions' latest register from their timing views'
  late clock tree path, which sits above where flat timing puts their registers (3.46 to
  about 4.0 ns), so the top's sinks were pushed past them to 5.14 ns. On T14 the same
  rule came out right because the partition's tree was 1 ns shorter.
* The leaf delay buffer (``sg13g2_buf_2``) drives all the sinks of a net, which breaks the
  clock slew limit on the largest leaves.

The next top run needs the balancing target taken from the views' early and late tree
paths together, a stronger leaf delay cell, and the reset net kept out of the ECO stage's
repairs. None of this was tried in this run.

Top closure, T16 to T22
-----------------------

T16 to T22 were built in the project's build folder on R9, which is R8's flow run again
on c9f6da1 after the build machine was replaced (the same slack to the picosecond,
+0.223 and +0.063 ns), each from the stitched placement with ``make top-gds``, and judged
with ``signoff run signoff/vdec.toml --only corners,parasitics,slack,clocks,electrical``.
The partition's RTL changed after them, so none of them is a layout of the final RTL.

==========  =====================================================  ================================================
Run         Change to the flow                                     Result
==========  =====================================================  ================================================
T16         reset and ``scan_en`` nets kept after the tree stage;  leaf balancing 117 nets, 120 buffers; setup,
            leaf balancing aimed from the partitions' measured      hold and slew met; recovery -2.909 ns
            register spread, ``sg13g2_buf_8`` leaf buffers          (``vid_rst_n``), shift setup -0.015 ns, clock
                                                                    slew 204.35 ps at 126 pins
T17         all fences released; reset ports rebuilt; shift         flow -8.761 ns: 77 delay cells on the core mux,
            setup repaired in the ECO stage                         about 18 ns late in ``shift``; clock slew met
T18         shift delay cells counted from the gap                  flow -1.480 ns after detailed routing in the
                                                                    slice dealer, 2,152 shift hold buffers
T19         only the video fence released                           setup +0.111, hold +0.141 ns, every slack, slew
                                                                    and clock slew item met; ``vid_clk`` port
                                                                    without a buffer, shift port skew 2.22 ns
T20         no copies of clock muxes                                the partitions' pins 0.7 ns later, flow
                                                                    -1.531 ns, 1,362 leaf buffers
T21         copies back, and they take the shift delay cells        recovery -0.271 ns, setup -0.625 ns (dealer),
                                                                    ``vid_clk`` port without a buffer
T22         the tree's root buffers kept                            recovery -0.458 ns, setup -1.877 ns, the
                                                                    partitions' registers at 4.155 to 4.560 ns
==========  =====================================================  ================================================

Two faults in the fences explained most of T15's and T16's misses. The legalizer keeps
every cell that is not in a fence's group outside the fence, so the leaf buffers of the
video FIFO's registers stood 670 um away (``clkbuf_leaf_111`` at (4650, 3634) um for
registers near (4215, 3870) um), and the repair buffers of ``vid_rst_n``, whose port and
synchronizer are 22 um apart, wandered through 80 buffers in the north strip. Releasing
the video fence after placement cured both. Releasing the front fence too (T17, T18)
crowded the south strip, where the dealer's paths then lost 1.5 ns in detailed routing.

The shift-tree balancing measured each new delay cell on unrouted wires at about a
twentieth of its delay. It now counts the cells from the gap at 0.236 ns each. The tree
builder copies the ``vid_clk`` mux, and the copies must take the same cells, or their
registers arrive 2.2 ns early in ``shift``.

The top's result moves by up to 0.7 ns of clock arrival at the partitions between runs
that differ only in which buffers the repairs after the tree keep (T19 against T21 and
T22). T19 met every timing item on R9, and T21 and T22, whose flow is the one that the
final layouts use, missed recovery and setup by 0.3 to 1.9 ns. This sensitivity is not
solved. The ECO stage now buffers a clock port whose root buffer was taken out.

Partition trials on the trimmed RTL
-----------------------------------

Three trials placed and routed the partition in scratch clones while the area work went
on.

=======  ==============================================  ==========================================
Trial    RTL                                             Result
=======  ==============================================  ==========================================
int4     gated store, trimmed parsers and back end       global route failed (GRT-0232): 1,712 nets
                                                         across the south band's edge against 1,170
                                                         tracks
int5     trimmed parsers and back end                    flow setup +0.222 ns, hold +0.080 ns; ten
                                                         pins over slew or load after the ECO stage;
                                                         sign-off ``rtl`` and ``size`` met (50,135
                                                         cells counted against 54,000)
int6     int5 with two ECO rounds                        seven pins left over
=======  ==============================================  ==========================================

The gated store was taken out. On int5 the sign-off's ``rtl`` check paired every
register with the RTL for the first time, because synthesis now names the bits of
unpacked arrays as the RTL reader does: 443 of 33,237 compare points, all in the DC
prediction's multiply, rest on 20,000 random cycles, and the rest are proved. The pins
left over after two ECO rounds sit at fixed SRAM capture flops (``u_store/rdata``) and at
tied inputs of ``u_coef0``. A trial that put a buffer beside each such pin in the last
round did not help, because the legalizer found no free site within 90 to 280 um of
them (the buffer for ``u_store/rdata[12]`` at (384, 310) um, its flop at (576, 397) um),
so the rows around the capture flops and ``u_coef0``'s pins are full. It was dropped, and
the cure is in placement, which was not tried.

The first ``make -j2 signoff`` from a clean clone of 2145b3d was stopped in the top's
flow, because its partition came out of the flow with -1.527 ns of recovery from
``u_reset_sync/held`` to 226 reset pins of the store: the repairs after the tree had
strung the reset tree into a chain of some 60 buffers (``load_slew`` and ``rebuffer``
cells across the partition). int5 and int6 had met it by 0.222 ns and missed it by
0.233 ns with the same RTL, so it depends on which buffers each run's repairs keep. A
second clean run (d7a5326) built the partition's reset tree and ``scan_en`` once at the
tree stage and kept them from later repairs, as the top does. It removed 1,291 chain
buffers and kept 1,410, but its global route then failed at the south band's edge
(GRT-0232: 793 nets across the band's lower edge against 703 tracks, up to 163% near
(1180.8, 360.0) um), where the gated store had failed before. That change and the second
ECO round were taken out again, and the final run uses the partition flow of int5, at
the same five threads.

Release run, R10 and T23
------------------------

``make -j2 signoff THREADS=5`` ran from a clean clone of 68cf1a5 with an empty build
folder, from synthesis to the sign-off of both levels and the project's checks. The
partition's flow took about 25 minutes, the top's about 35, the partition's sign-off 55
and the top's over 80 (``runs/excerpts/R10_vdec_stripe_signoff.txt`` and
``runs/excerpts/T23_vdec_signoff.txt``).

==========================================  ==========================================
Item                                        Release run
==========================================  ==========================================
partition outline                           1,663.2 x 3,326.4 um, 49.0% of its free core
partition synthesis                         53,318 cells, 50,135 without buffers and ties
partition sign-off                          FAIL: 22 checks pass; slack (recovery
                                            -1.368 ns), routing (66), drc (20), lvs (15
                                            shorts) and antenna (8 nets) fail
top outline                                 7,998.72 x 3,999.24 um, 37.8 um channels
top flow                                    setup +0.989 ns, hold +0.098 ns; leaf
                                            balancing 274 nets, 1,604 buffers
flat ``core_clk``                           insertion 5.527 ns, skew 0.611 ns; partition
                                            pins 3.27 to 3.36 ns from the port
hold cells                                  partition 2.22%, top 4.82%
==========================================  ==========================================

The partition's failures share one place, the south band's lower edge beside ``u_coef0``.
The detailed route left it clean, but the ECO stage's reroute of the nets that its slew
and load repair changed ended with 52 violations there, and the reset tree that the
repairs strung through the band missed recovery. The top's slack fails only through the
partition's timing view, which carries that recovery miss as the minimum period of each
partition's clock pin, and on the tester's inputs in ``shift`` (-0.274 ns, 32 ends), where
hold cells take the ports past their budget. The top's tree reaches the partitions' pins
later than the 2.4 ns budget (3.27 to 3.36 ns), because the leaf balancing now follows
the partitions' registers and the partitions' pins come late, so the insertion is 5.527 ns
against 5.1 while the skew meets its limit.

R11 is the partition's flow with the bands packed at 55% (a934906, built in a scratch
clone at five threads, whole sign-off ``runs/excerpts/R11_vdec_stripe_signoff.txt``). Its
ECO stage reroutes clean, 25 checks pass among them routing, antenna, drc and lvs,
recovery misses by 0.295 ns on six
pins, and three slew and one load pin at ``u_coef0`` and ``u_store/rdata[0]`` are over
their limits. No top was built on it.

Trials on R11 and T23
---------------------

Four trials in scratch clones took R11's or T23's databases through the changed stages
and judged them with ``signoff run --only`` (slack and electrical, with clocks at the
top); none of them is kept.

=====  =================================================  ==================================================
Trial  Change, stages rerun                               Result
=====  =================================================  ==================================================
B      R11 from its routed database: two ECO rounds,      flow 0 pins over limits; sign-off one slew pin
       buffer in front of a block input still over its    (``u_coef0`` A_DIN[16], 0.6004 ns against 0.5952),
       limit                                              recovery -0.615 ns on 11 ends
A      R11 from its stitched database: as B, and the      flow setup +0.266 ns; sign-off recovery -0.114 ns
       reset tree and ``scan_en`` rebuilt and kept         (the chain after the bypass NOR stayed), nine slew
                                                          and two load pins on kept ``scan_en`` nets
A2     as A, the rebuild through the bypass NOR, only     flow setup +0.290 ns, hold +0.093 ns, 0 pins over;
       the reset kept, a kept net released where it       sign-off slack (recovery met), electrical and
       breaks a limit after routing (97b62ab)             antenna pass; global route 69 tracks over, none short
T      T23 from its stitched database with R10's views:   top's registers at a mean of 3.13 ns, partition
       the partitions' clock branch, ``rx_clk`` 0.35 ns    pins 1.35 to 1.54 ns; sign-off electrical and clocks
       late in ``shift`` (a827678)                        pass, every slack item but R10's minimum period,
                                                          setup +0.421 ns, hold +0.103 ns
=====  =================================================  ==================================================

A2 ran its tree stage and later at six threads on R11's placement at five, so a clean run
at one thread count need not repeat it exactly.

Run of 51de99d
--------------

``make -j2 signoff THREADS=6`` ran from a clean clone of 51de99d. The partition R12 gave
SIGNOFF PASS with 27 checks (``runs/excerpts/R12_vdec_stripe_signoff.txt``): setup
+0.258 ns, hold +0.096 ns, reset recovery met, routing, drc, lvs and antenna clean, 0.048%
of static drop and 80.92 mW. Its final DEF is byte for byte that of the trial A2's flow
at six threads. The top T24, on the new clock branch, met every clock check but missed
setup by 0.492 ns on 26 ends, from ``u_header_parser/picture_start`` through the enable
logic of ``u_config_regs``, and hold by 0.047 ns at nine ingress inputs, where the flow's
own extraction had read +0.448 ns and +0.054 ns. The nets on that path run along the
5 mm south strip on ``sg13g2_inv_1`` and ``sg13g2_inv_2`` cells with 300 to 364 fF of load,
and sign-off's slow corner scales the extracted capacitance by 1.12.

Trial T2 took T24 through a last ECO on sign-off's own parasitics of the filled layout
(9e55f80): before it the flow's timer read -0.594 ns setup and -0.063 ns hold on those
files, after it +0.100 ns and +0.052 ns; 55 cells changed, 35 of them new buffers (34 for hold),
and 99 nets were rerouted clean. ``signoff run --only`` then passed slack (45 of
45), electrical and antenna on it. That stage is in the flow from 9e55f80 on.

Release run of 9e55f80
----------------------

``make -j2 signoff THREADS=6`` ran from a clean clone of 9e55f80 with an empty build folder
in 2 hours 13 minutes. R12's final DEF equals that of the run of 51de99d byte for byte,
the top's filled layout equals T24's, and its final layout (T25) equals trial T2's. Both
levels gave SIGNOFF PASS (``runs/excerpts/R12_vdec_stripe_signoff.txt``,
``runs/excerpts/T25_vdec_signoff.txt``), and nine of the ten project checks passed
(``runs/excerpts/T25_project_checks.txt``).

==========================================  =====================  =====================
Item                                        R10 and T23 (68cf1a5)  R12 and T25 (9e55f80)
==========================================  =====================  =====================
partition sign-off                          FAIL, 22 checks pass   PASS, 27 checks
partition reset recovery                    -1.368 ns              met
partition routing, drc, lvs, antenna        66, 20, 15, 8 faults   clean
top sign-off                                FAIL (slack, lvs)      PASS, 29 checks
top worst setup, hold                       -0.968 ns, met         +0.225 ns, +0.078 ns
``core_clk`` insertion, flat                5.527 ns               3.635 ns
partition pins from the port, flat          3.27 to 3.36 ns        1.33 to 1.50 ns
flat setup, worst                           -1.431 ns (``func``)   -0.028 ns (``shift``)
hold and delay cells, partition and top     2.22%, 4.82%           1.95%, 8.85%
static drop, partition and top              0.06%, 0.46%           0.048%, 0.456%
==========================================  =====================  =====================

The only project check that fails is flat timing, on one end in ``shift`` at the slow
corner (``s_axis_tdata[1]``), where the top's last ECO added two delay cells for ``func``
hold. The top's hold and delay cells rose to 8.85% of its cell area; 43,430 of its 43,936
um2 of delay cells were added by hold repair, and the cause of the rise was not traced.

Run of the mended RTL, R13 and T26
----------------------------------

The RTL of 72b6d98 mends six faults found after release 1.0 (*Design review*, "Faults found
after release 1.0"). Only ``dc_predict`` changes in the partition. Both levels were laid
out again in the working tree with ``THREADS=8``, each stage redone only where its inputs
changed: the partition (R13) once from synthesis, and the top (T26) after the three
trials below. R13's final DEF and netlist came out byte for byte the same each time its
stages reran for a change of the flow's scripts that does not reach the partition.

The first top built on the mended RTL (trial of 245dd0b) failed flat clocks: the tree
builder hung the configuration registers' clock gate where a register would hang and
delayed every other branch to the far end of that gate's subtree. The same tree stage on
release 1.0's netlist, rebuilt here, kept the gate near the middle of the south strip.
Trials of the tree stage alone on the stitched top:

======================================================  ======================  ==========
Tree stage                                              ``core_clk`` latency    mean, top
======================================================  ======================  ==========
release 1.0's netlist (9e55f80), rebuilt                2.534 to 3.373 ns       3.078 ns
trial of 245dd0b                                        4.408 to 4.873 ns       4.724 ns
mended RTL, flow of 72b6d98                             4.151 to 4.543 ns       4.410 ns
``-max_skew 0.6``                                       4.006 to 4.593 ns       4.535 ns
``-no_timing``                                          4.639 to 4.994 ns       4.941 ns
``-clone_clock_gates``, ``-may_skew 0``                 unchanged               4.724 ns
``-distance_between_buffers`` 500 um, 800 um            4.240 to 5.253 ns       4.59, 5.16
gate in the middle of its registers                     4.062 to 4.398 ns       4.308 ns
the same, time behind gates ignored                     2.497 to 5.078 ns       3.320 ns
the same, gates take their clock upstream (5c1f9ad)     1.94 to 3.49 ns (top)   2.878 ns
======================================================  ======================  ==========

With the retap, flat clocks then missed by little in two places: the partitions' pins
stood 0.45 ns apart, because the aim lay below what the outer branches could reach, and
the shift trees were 0.649 ns apart, because the ECO's balancing counted each partition
as one register at its pin. 9539056 aims the pins at the latest of them and weighs each
partition's pin by its registers at their mean.

======================================  =====================  ====================
Flat check, slow corner                 first retap (5c1f9ad)  T26 (9539056)
======================================  =====================  ====================
``core_clk`` insertion                  3.791 ns               3.858 ns
``core_clk`` skew over the block        0.740 ns (fail)        0.648 ns
partition pins from the port            1.070 to 1.516 ns      1.449 to 1.506 ns
shift trees apart                       0.649 ns (fail)        0.418 ns
flat setup, ``shift``                   not read               +0.462 ns
flat setup, ``func``                    -0.098 ns              -0.098 ns
======================================  =====================  ====================

Flat ``func`` setup missed by 0.098 ns on one path inside each partition,
``u_store/g_parser[2].u_parser/end_slot[2]`` into ``u_store/sram_wdata[305]``. R13's own
sign-off met it by +0.033 ns (release 1.0's R12 had +0.258 ns of worst setup). The whole
sign-off of T26 failed two checks: ``electrical``, on one pin
(``u_slice_dealer/remap12550/A1``, 2.923 ns of slew against 2.507 ns, in both modes at the
slow corner), and ``mutants``, with 25 of 30 caught (83.3% against 85%). Setup was +0.341
ns and hold +0.084 ns.

Both levels on sign-off's parasitics, R14 and T27 to T30
--------------------------------------------------------

These runs were made on a new machine from an empty build folder, with ``THREADS=8``.
R13's layout, rebuilt there from 88c378a, gave the same partition figures and SIGNOFF PASS
with 28 checks, so the flow repeats across machines at a fixed thread count.

The two misses of T26 were answered first. The ECO on sign-off's parasitics repaired only
setup and hold, and the slew pin had been over its limit on sign-off's files before that
ECO ran. The ECO now repairs slew and load before and after its timing repairs (88c378a).
Of T26's five surviving mutants, one holds ``slice_bytes[3]`` of the header parser at zero
after its load. No case had a slice size with bit 3 set, so the 1440 x 16 picture of
``config_change`` now takes slices of 1130/4 bytes (282 and 283 in turn), and the mutant
fails that run (08aa4da). T27, the top on R13 with both changes, passed ``slack`` and
``electrical`` (setup +0.341 ns, hold +0.084 ns). Its whole sign-off was stopped for the
partition's change below.

The flat miss inside the partition came from the partition's own closure. Its flow read the
worst setup at +0.420 ns on its own extraction, sign-off at +0.033 ns, and flat timing, on
sign-off's files, at -0.098 ns. The partition now closes as the top does (8168a9c): its
finish stage writes ``10_fill``, sign-off extracts that layout, and the last ECO repairs
limits, setup with a 0.2 ns margin, and hold on those files. That ECO read the path at
-0.098 ns, as flat timing did, and changed 206 cells (R14).

Each top built on R14 needed one more change to its last ECO:

=====  ========  ================================================  ============================
Top    Commit    Change to the last ECO                            Result
=====  ========  ================================================  ============================
T28    4582639   delay cells at a hold end on a kept net           SIGNOFF PASS, 30 checks;
                                                                   flat skew 0.716 ns (fail)
T29    trial     the top's registers balanced within 0.35 ns of    flat skew 0.629 ns; flat
                 the partitions' window on sign-off's files        shift setup -0.076 ns (fail)
T30    62c422d   shift setup repaired with a 0.6 ns margin after   SIGNOFF PASS, 30 checks;
                 the hold cells                                    hold-area 10.86% (fail)
=====  ========  ================================================  ============================

On T28 the scan stitch had taken the core reset's source in ``u_clock_reset``, whose net
is kept from repairs once its tree is rebuilt, to the scan input of
``u_config_regs/width[3]``. Hold repair could not buffer that net, and the end missed fast
hold by 0.406 ns. Two delay cells in front of the scan input mended it. The partitions'
registers came 0.287 ns later in flat timing than the window of their views (4.597 against
4.310 ns), so the top's registers, balanced to that window after routing, left 0.716 ns of
flat skew. T29 balanced them again in the last ECO, on sign-off's files, within 0.35 ns of
the window. Its func hold cells at ``s_axis_tdata[12]`` then took flat shift setup to
-0.076 ns. The ECO reads that input at +0.430 ns in shift, because it counts the
partitions by their views, while flat timing takes the tester's reference from the mean
of every register, about 0.5 ns later. T30 repairs shift setup in the last ECO with a
0.6 ns margin.

======================================  ====================  ====================
Flat check, slow corner                 T28                   T30
======================================  ====================  ====================
``core_clk`` insertion                  4.597 ns              4.593 ns
``core_clk`` skew over the block        0.716 ns (fail)       0.629 ns
shift trees apart                       0.499 ns              0.499 ns
flat setup, ``func``                    +0.210 ns             +0.181 ns
flat setup, ``shift``                   +0.011 ns             +0.062 ns
flat hold, ``func``                     +0.054 ns             +0.056 ns
======================================  ====================  ====================

The top's tree came out about 1 ns deeper than T26's on the same RTL: the tree stage
measured the top's registers at a mean of 3.951 ns against 2.878 ns, and the partitions'
pins were aimed later to meet them (2.07 to 2.24 ns in flat timing against 1.45 to 1.51).
The insertion stays under its 5.1 ns limit. The cause of the deeper tree was not traced in
this run; the next section traces it. The shift trees stand 0.499 ns apart against a limit
of 0.5 ns.

The whole run of 62c422d (``make -j2 signoff THREADS=8``, 70 minutes, empty build folder)
rebuilt R14 with the same final DEF and gave SIGNOFF PASS on both levels, R14 with 28
checks and T30 with 30. Every project check passed but ``hold-area`` at the top: hold
buffers and delay cells take 61,564 um2 of 566,730 um2, 10.86% against 10% (the partition
2.20%). Most of the hold cells serve ``u_config_regs``, whose gated subtree reaches its
registers late. A trial (T31) with the hold margin of the ECO after routing at 0.05 ns in
place of 0.1 ns took 10.48% and was not kept. ``hold-area`` is a row of
``signoff/pending``.

The hold cells of the top traced to a clock gate's tap, T32
------------------------------------------------------------

The tree stage of the top was run again on R13 from 88c378a on this machine (T27 rebuilt
to the tree stage). It measured the top's registers at a mean of 2.878 ns as T26 had, so
the deeper tree of T30 came with R14's views through the top's new synthesis and
placement, not from the machine. Timed at the end of the tree stage (placement
parasitics, the slow and fast corners), the two tops differ in one place:

=========================================  ===================  ===================  ===================
Tree stage                                 T27 (R13)            T30 (R14, 62c422d)   T32 (R14, 9db1458)
=========================================  ===================  ===================  ===================
other registers' mean before the retap     2.931 ns             3.590 ns             3.590 ns
net that the configuration gate takes      the root's,          ``clknet_2_0_0``,    ``clknet_7_0_0``,
                                           at 1.380 ns          at 2.160 ns, driven  at 1.505 ns, driven
                                                                3.4 mm away          345 um away
``u_config_regs``, mean at slow and fast   2.041, 0.928 ns      4.415, 2.676 ns      3.413, 1.506 ns
``u_header_parser``, mean at slow, fast    2.663, 1.172 ns      3.480, 1.541 ns      3.525, 1.565 ns
hold repair of the tree stage              26,406 um2 (5.36%)   35,123 um2 (6.98%)   12,557 um2 (2.62%)
=========================================  ===================  ===================  ===================

Each clock gate took its clock from the net on its own path up the tree that arrived
earlier by its subtree's depth. The tree reaches the south strip by way of the north
strip: on T30 the path to the configuration gate runs from a root buffer at (3,502, 136)
up to ``clkbuf_2_0_0`` at (3,505, 3,500) and back down. The net chosen was that buffer's,
so the gate at (3,658, 64) was wired 3.4 mm back to it: 0.72 pF on an ``sg13g2_buf_8``,
1.7 ns of slew at the gate's clock pin, and the half of the tree behind that root buffer
came later too. The 567 gated registers came 0.94 ns after the south strip's other
registers at the slow corner and 1.13 ns at the fast one. The balancing after routing
then took the top's other registers up to them (a mean of about 4.05 ns at sign-off),
the partitions' pins were aimed later to match (2.07 to 2.24 ns in flat timing), and at
the fast corner the gated registers still came 0.37 ns after the south strip's. Of
T30's 5,124 hold cells, 2,134 stood in front of pins of ``u_config_regs``, most of them
at data and scan inputs.

9db1458 lets a gate take its clock only from a net of the tree whose driver stands within
600 um of it (else the nearest), the latest that arrives 0.25 ns before its aim, through
an ``sg13g2_buf_16`` at the gate, and then puts ``sg13g2_dlygate4sd1_1`` cells in front of
the gate until its registers come within 0.12 ns of the others' mean. On T32 the
configuration gate took a net 345 um away with three delay cells, and the composer's gate
a net 238 um away with one. Of T32's 2,723 hold cells, 99 stand in front of
``u_config_regs``.

The tree that the builder made is still about 0.66 ns deeper at the tree stage than T27's
(the other registers at 3.590 against 2.931 ns). Its trunk to the north strip is one
3.4 mm wire over the partitions in both; on T30's placement the clock mux stands 170 um
further west and drives the two first-level buffers itself, the north strip's far leaves
come 0.36 ns later, and the south strip's branches are stretched to match them (15
levels to ``u_slice_dealer`` against 9). That part was left as it is: the flat
``core_clk`` insertion of T32 is 4.366 ns against 4.593 ns in T30 and 3.858 ns in T26,
with a limit of 5.1 ns.

The whole run of 9db1458 (``make -j2 signoff THREADS=8`` in a clean clone with an empty
build folder, 69 minutes) rebuilt R14 with the same final DEF as 62c422d and laid out T32.
Both levels gave SIGNOFF PASS, R14 with 27 checks and T32 with 29: the lock check had no
copy of the specification's locked limits beside the clone, and ``signoff run --only
lock`` in the working tree passed at both levels. Every project check passed
(``runs/excerpts/T32_project_checks.txt``). The top's hold buffers and delay cells take
34,228.7 um2 of 542,630.8 um2, 6.31% (T30: 10.86%), and the partition's 2.20%.

======================================  ====================  ====================
Top, slow corner unless named           T30                   T32
======================================  ====================  ====================
sign-off setup, hold                    +0.305, +0.070 ns     +0.482, +0.087 ns
hold buffers and delay cells            10.86%                6.31%
routed cells                            33,283                31,192
``core_clk`` insertion, flat            4.593 ns              4.366 ns
partition pins from the port, flat      2.073 to 2.241 ns     1.721 to 2.013 ns
``core_clk`` skew over the block        0.629 ns              0.665 ns
shift trees apart                       0.499 ns              0.448 ns
flat setup, ``func`` and ``shift``      +0.181, +0.062 ns     +0.210, +0.146 ns
flat hold, worst mode and corner        +0.056 ns             +0.053 ns
power, typical corner                   363.3 mW              363.8 mW
======================================  ====================  ====================

The flat skew rose because the partitions' pins stand further apart: ``u_stripe0``'s pin
reached 1.570 ns at the tree stage against an aim of 1.707 ns, one delay cell took it to
1.860 ns, and the other three pins lie within 0.12 ns of the aim.
