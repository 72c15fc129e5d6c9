Scan shift and reset simulation
===============================

The routed netlists of both levels were shifted through their scan chains, and the RTL
and the routed netlists were reset from an unknown state, in a four-state simulation with
the kit's cell and SRAM models. The models run with their specify blocks off, so the
netlists simulate without delays. The checks are ``checks/scan_shift.py`` and
``checks/reset_x.py``, the make targets are in ``flow/checks_sim.mk``, and the simulator
is named in ``tools/``. The figures below come from the checks of commit bf9ef86 and the
RTL of commit 25dceca. Each input is named by the first twelve digits of its SHA-256, which
every check prints.

Scan shift
----------

The testbench holds ``scan_mode``, ``scan_en`` and every functional reset at 1, as the
tester does, and ties every other input low. The scan clock has a 40 ns period on the port
that carries it in shift (``core_clk`` at the partition, ``scan_clk`` at the top). The
inputs change on the falling edge, and ``scan_out`` is strobed 1 ns before the rising edge.

Every chain gets a pattern of its own: a pseudo-random sequence as long as the longest
chain, runs of zeros and ones of 1 to 256 bits (inverted on the odd chains), and random
bits up to twice the longest chain plus the 1,022 bits of the runs. The expected length of
chain k is the count in the stitch report, to which the top adds four times the
partition's count of chain k. The check also traces each chain in the netlist, from
``scan_out[k]`` back through buffers, inverters, lockup latches, the ``SCD`` pins of the
scan flops and, at the top, the partition instances. The seen length is the smallest delay
at which ``scan_out[k]`` matches ``scan_in[k]`` over the whole pattern. A chain passes when
the report, the trace and the simulation agree with no mismatch at the expected length, and
when ``scan_out[k]`` changes only in the phase that its last stage allows: the low phase
after a lockup latch, the high phase after a flop.

=======  ===========  ================  ==============  =========  ==========  ==========
Level    Chain        Report            Trace and seen  Pattern    Mismatches  Result
=======  ===========  ================  ==============  =========  ==========  ==========
stripe   0, 2, 5      978               978             2,978      0           pass
stripe   1, 3, 4,     977               977             2,978      0           pass
         6, 7
top      0            532 + 4 x 978     4,444           9,932      0           pass
top      1            534 + 4 x 977     4,442           9,932      0           pass
top      2            531 + 4 x 978     4,443           9,932      0           pass
top      3            533 + 4 x 977     4,441           9,932      0           pass
top      4            532 + 4 x 977     4,440           9,932      0           pass
top      5            540 + 4 x 978     4,452           9,932      0           pass
top      6            541 + 4 x 977     4,449           9,932      0           pass
top      7            547 + 4 x 977     4,455           9,932      0           pass
=======  ===========  ================  ==============  =========  ==========  ==========

The inputs were:

- partition: ``build/vdec_stripe/final.v`` (32927a074a2f) of the partition rebuilt after
  R6, and its stitch report (3a4cc4c11429);
- top: the routed ``build/vdec/final.v`` (adae841a1734) of the route committed at 6bf708a
  and its stitch report (81c7470765ea), with the same partition netlist.

The partition ran 4,020 shift cycles in 3.4 s of simulation (12 s for the whole target),
and the top 14,451 cycles in 37 s (48 s for the target), with four threads. The same check
passed on every earlier netlist it was run on: R6 and an earlier rebuild of the partition,
the top's stitched netlist (``6_stitch.v``) and two earlier routes of the top. The stitched
netlist and the first route had one flop more or less in the top's own segments of chains
2, 5, 6 and 7, and the seen lengths followed.

Every lockup latch (``sg13g2_dllrq_1``) is open while the clock is low. It passes the new
value of the flop before it after the falling edge and holds that value through the next
high phase, so the next stage samples the same bit as it would at the flop. Each partition
chain ends in such a latch, and each top chain passes seven of them (the ends of the
``rx_clk``, ``vid_clk`` and ``core_clk`` segments at the top and one in each partition)
and ends in a top flop. In the simulation every delay equals the chain's flop count, so
none of the latches adds a cycle. ``scan_out`` changed only in the low phase at the
partition (967 to 1,025 changes a chain) and only in the high phase at the top (4,353 to
4,516 changes a chain).

Bad input
~~~~~~~~~

``make scan-shift-bad`` has ``checks/scan_shift_break.py`` copy the partition netlist to
``build/checks/sim/scan_bad/`` with the flop in the middle of chain 3 bypassed (the next
flop's ``SCD`` takes the bypassed flop's scan input). The check fails on chain 3 alone::

    chain 3  expected 977  netlist 976  seen 976  mismatches 1000 of 2978  ends in a low latch, changes low 1001 high 0  FAIL

The target passes only when the check exits 1, chain 3 shows mismatches and no other chain
fails.

A copy with the scan inputs of the first flops of chains 2 and 5 swapped, made once in
``build/`` with a one-off edit, failed on both chains with 1,983 mismatches of 2,978
each and no delay that matched. The trace named the crossing (``scan_out[2] comes from
scan_in[5]``).

Reset from an unknown state
---------------------------

Every register and SRAM word starts at x. All resets of the level are held low for eight
periods of its slowest clock with every clock running, and are released together 0.3 ns
after an edge of that clock. The run goes on for 200 more periods. Every other input is
held idle: valids low, ``pix_ready`` and ``dc_out_ready`` high at the partition,
``scan_mode`` and ``scan_en`` low. Each output is sampled on the falling edge of its own
clock.

A control output fails if it is x or z in any sample from eight cycles after the release.
``slc_ready`` and ``s_axis_tready`` must also be low in reset from the third sample. A data
bus may stay x while its valid is low, and fails only if it is x while its valid is high.
``scan_out`` is judged in the RTL runs only, because the RTL drives it low and the chains
drive it in the netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Clocks (ns)
     - Control outputs judged
     - Result
   * - ``reset-x-stripe``
     - RTL of the partition's design file, 14 files (ad803c3bd39c)
     - 9.708
     - ``slc_ready``, ``pix_valid``, ``dc_in_ready``, ``dc_out_valid``, ``scan_out``
     - pass, all known from the first sample in reset
   * - ``reset-x-stripe-netlist``
     - ``build/vdec_stripe/final.v`` (32927a074a2f)
     - 9.708
     - the same without ``scan_out``
     - pass, all known from the first sample in reset
   * - ``reset-x-top``
     - RTL of the top's design file, 26 files (7e754c69ce1f)
     - 9.708, 16.0, 13.468
     - ``s_axis_tready``, ``vid_valid``, ``vid_frame``, ``vid_line``, ``vid_error``,
       ``scan_out``
     - pass, all known from the first sample in reset
   * - ``reset-x-top-netlist``
     - ``build/vdec/final.v`` with the partition's ``final.v`` (53e623212892)
     - 9.708, 16.0, 13.468
     - the same without ``scan_out``
     - pass, all known from the first sample in reset

The simulations took 0.2 s (partition RTL), 0.5 s (partition netlist), 0.2 s (top RTL)
and 1.9 s (top netlist), and each target 1 to 4 s.
Every data bus (``pix_data``, ``dc_out_data``, ``vid_data``) was still wholly x at the end
of each run, with its valid low throughout.

Bad input
~~~~~~~~~

``make reset-x-bad`` has ``checks/reset_x_break.py`` copy ``rtl/slice_input.sv`` with the
reset of ``beat_count`` removed. That counter drives ``slc_ready`` and counts from its own
value, so it never leaves x. The check fails on ``slc_ready`` alone::

    slc_ready        core_clk  in reset 0  known never  last x  FAIL unknown in 192 of 192 samples from cycle 8

Unknown link state in an earlier top placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the top was routed, ``reset-x-top-netlist`` was run on its placed netlist
(``SIM_TOP_NETLIST=build/vdec/5_place.v``). The placement that preceded the routed one
passes, but an earlier placement of the same RTL failed: every control output of the top
turned x within ten cycles of the release and stayed x to the end.

The x starts in the link state of both crossing FIFOs (``u_ingress/u_fifo`` and
``u_video_out/u_fifo``). The pointers have no reset. They are cleared at the first edge at
which the peer is seen closed, and at that same edge the link's next state reads the old,
unknown pointer. The RTL's ``if`` takes its else branch and the link stays down, while the gates
of that netlist gave x, which the handshake then kept. In silicon either next state is
harmless, because the pointer is zero after that edge. The same netlist came out of reset
in the simulator's two-state mode with three random start states (seeds 1 to 3), with
``s_axis_tready`` high seven ``rx_clk`` cycles after the release and every ``vid_`` output
low. Whether the gates keep the x depends on how synthesis builds the next-state logic, so
a later netlist can fail again. A reset flag that gates the link's step out of
``LINK_DOWN`` would remove the unknown from the handshake. That netlist has since been
overwritten, so the failure cannot be repeated.

Open items
----------

- RTL simulation is optimistic about x: an ``if`` on an unknown condition takes its else
  branch. The netlist runs have no such optimism and are the stronger test.
- The netlists run without delays. Hold races in the clock trees and the lockup latches'
  timing are left to static timing.
- The shift uses a single pattern and seed, and capture (``scan_en`` low for a cycle) is not
  simulated.
- The reset runs hold every input idle. A reset in the middle of traffic is left to the
  bench's reset cases.

Layout T13
----------

On the routed top T13 (commit 19bfacd), ``make scan-shift-top`` traced and shifted all
eight chains, 4,440 to 4,453 flops each, with no mismatch in 14,445 shift cycles (63.7 s
of simulation), and ``make reset-x-top-netlist`` passed with every control output known
after reset.
