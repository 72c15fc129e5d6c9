Partition congestion
====================

A trial global route of the placed partition (``make congestion-vdec_stripe``) reads its
congestion before the clock tree exists. It uses the layer adjustments that the routing
stage will use (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). Overflow below
is the sum over all congested gcell edges of the tracks that they lack, counted from
``5_congestion.rpt``. All runs are at the slow corner with the functional constraints.

Where it is crowded
-------------------

On commit 5a2bc92 (two parsers) the route lacked 16,665 tracks on 4,981 gcell edges. The
overflow lies in two places: the east mouth of the channel between ``u_coef0`` and
``u_coef1`` (x 600 to 800 um, y 800 to 900 um), through which every wire between those
SRAMs and the store's logic in the east column passes, and the north-east corner of the
south band (x 700 to 1,100 um, y 300 to 500 um), where the parsers' wires turn up into the
east column. Two thirds of it is vertical. Later RTL (the rework of the parser's pointer
loop and of the slice input's addressing, commit 4aae75b with uncommitted edits to
``synth_ctrl.sv``) raised it to 31,800 tracks on the same floorplan, with 7% of the die
over capacity and up to 207% near (748.8, 504.0) um, at the band's corner.

Trials
------

==========================================  ==========  =========  ========  ============
Run (same RTL unless stated)                Cells       WNS        Overflow  Congested
                                                                             edges
==========================================  ==========  =========  ========  ============
two parsers, flow as committed (baseline)   44,795      +0.490 ns  31,800    9,486
baseline with routability-driven placement  44,795      +0.490 ns  31,800    9,486
one parser, flow as committed               36,593      +1.119 ns  8,920     2,203
one parser, spare rows given to channels    36,593      -3.608 ns  55,386    14,544
==========================================  ==========  =========  ========  ============

Routability-driven placement changed nothing, because the placer already estimates routes
and inflates crowded cells by default. One parser (``make BUILD=build/p1 PARSERS=1``) cut
the overflow by more than two thirds and gave 0.6 ns of slack back, since the south band
shrinks from 442 to 276 um and the parsers' traffic into the east column halves. The rest
is at the mouth of the ``u_coef0`` and ``u_coef1`` channel.

Giving the rows left beside the stack to the two SRAM channels instead (217 um each) made
both congestion and timing much worse. Those rows are where the store's own logic meets
the parsers, and without them that logic was pushed into the east column next to the band's
corner, with paths from ``u_store/u_input/held[0]`` to ``u_store/sram_wdata[*]`` at
-3.6 ns. The change was undone, and the spare rows stay beside the stack.

On commit 84ceb09 the partition had grown to 746,796 um2 of synthesized cells and its
outline to 1247.4 x 2494.8 um, which leaves 293 um of spare rows beside the stack. The
band corner was then clear, and all of the remaining overflow (10,246 tracks on 2,970 edges,
run S9) was at the mouth of the ``u_coef0`` and ``u_coef1`` channel (x 500 to 800 um,
y 900 to 1,000 um). That run used stand-in delays for the new ``dc_`` ports, which the
committed constraints do not cover yet. With lighter layer adjustments (0.3 on Metal2, 0.2
on Metal3, 0.1 above) the same placement still lacked 3,456 tracks on 894 edges, all at
that mouth, so the crowding there is real and not an artefact of the reserved tracks.

Channel mouths
--------------

Global placement had filled the channel mouths with the store's logic, so the SRAM wires
turning north and south there found no room. Soft placement blockages now cover each
mouth, 60 um into the channel and 60 um beyond the SRAMs' halo, over the channel's height.
The global placer keeps off them, while legalization and repair may still put cells there.
The capture flops stay in the rest of the channel, next to the SRAM pins.

==============================  ==============  ==============
Figure (commit 84ceb09)         S9              S10, blockages
==============================  ==============  ==============
tracks over adjusted capacity   10,246          7,866
gcell edges over                2,970           3,374
over the free tracks            yes             no
worst setup slack               +0.473 ns       +0.338 ns
==============================  ==============  ==============

The trial route of S10 ends without congestion: its edges exceed only the share of tracks
that the layer adjustments hold back. The 0.135 ns lost is on a path from
``u_synth_ctrl/edge_head[0]`` to ``u_lift_v/prediction[15]``, which S9 met with 0.551 ns.

Open
----

The RTL of commit 7271629 (run S11, same flow) brought the congestion back: 8,450 tracks
on 2,993 edges, again mostly at the ``u_coef0`` and ``u_coef1`` mouth, and this time over
the free tracks. With two parsers the partition is at the edge of routability. One parser, which is also the count that
``runs/parsers.rst`` chooses, would leave more room. The trial route has not been checked
against a detailed route, and the blockages have not been tried on the smaller outlines of
the earlier runs.
