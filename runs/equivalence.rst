Equivalence of the placed partition
===================================

The placed netlist of ``vdec_stripe`` was proved equal to its RTL at commit 12eb39d. The
netlist is the one that the placement stage writes from the placed database
(``build/vdec_stripe/5_place.v``). It holds the scan flops of the scan stage and the
buffers of placement repair, and its chains are not stitched yet. The RTL is read with
the files of the partition's design file and ``PARSERS`` at its default of 2. CI runs the
check after placement through the target in ``tools/equivalence.mk``, and the tool's own
messages are kept in ``tools/logs/equivalence.txt``.

The proof holds under these conditions:

- ``scan_en`` is held at 0, because each scan flop shifts from its own output until the
  chains are stitched. ``scan_out`` is compared as the constant 0 that the RTL drives.
- Both designs start after four clocks with ``core_rst_n`` low, and every power-up state
  of the netlist must act as one of the RTL.
- Registers are matched by behaviour, not one to one.
- The four SRAMs are compared at their pins.
- A value that the RTL leaves undefined may be any value in the netlist. Six reads can
  pass the end of their array: ``rtl/coef_parser.sv`` lines 139 and 343, and
  ``rtl/synth_ctrl.sv`` lines 233, 569, 575 and 586.

Results
-------

The run used four threads, with the build folder set to ``build/eq/flow`` so that the
shared partition build was not touched.

===========================================  ==============================
Item                                         Value
===========================================  ==============================
cells in the placed netlist                  53,300 (7,812 scan flops)
registers, RTL and netlist                   7,872 and 7,815 bits
outputs compared                             60
SRAM pins compared                           1,144
register inputs compared                     39,069
result                                       equivalent, exit 0
check alone                                  29 s wall, 62 s CPU, 1.1 GB
target, with synthesis and placement rerun   67 s wall
===========================================  ==============================

The 57 register bits of the RTL without a partner are bits that nothing reads, such as
the top two bits of each parser's ``pending_addr`` (12 bits written, 10 used as the SRAM
address). They are not shown at any output, and the proof covers that.

Bad input
---------

A copy of the same placed netlist with one gate changed (``u_lift_h/_3743_`` from a
two-input NAND to a two-input NOR) was checked with ``EQ_NETLIST`` pointing at the copy,
which lies under ``build/eq/bad`` and is not kept.

=========================  ===============  ===============================================
Netlist                    Target           Result
=========================  ===============  ===============================================
as placed                  passes           equivalent after 29 s
one gate changed           fails            no answer at the 300 s wall budget, with 16
                                            points that differ and the changed gate named
                                            as the one suspect
=========================  ===============  ===============================================

The script also stops with a non-zero exit when an input is missing. Without the
synthesis stages it exits 1, and without the synthesis tool on the path it exits 127.

The changed gate did not end as a found difference, so a faulty netlist costs CI the full
five minutes of the budget before the step fails.

Open points
-----------

The scan paths are not checked. Once the chains are stitched, the scan outputs must be
taken off the reference and off a copy of the netlist, and ``scan_en`` stays at 0.

Before the functional constraints gave the ``dc_in_*`` and ``dc_out_*`` ports a delay, the
placement stage stopped on 36 unconstrained endpoints and no placed netlist was written.
The first trial runs used a private copy of the constraints with those ports added. The
run at 12eb39d used the committed constraints.

The check used somewhat more than four cores on average during the failed run (22 min of
CPU in 4 min 55 s), although its thread count is set to four.

The routed netlist is not checked, because the flow ends at placement.
