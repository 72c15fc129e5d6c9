Equivalence of the partition netlist
====================================

The stitched netlist of ``vdec_stripe`` was proved equal to its RTL at commits fd5b187 and
971e47b. The netlist is the one that the scan stitching stage writes from its database
(``build/vdec_stripe/6_stitch.v``), which is the last netlist of the CI flow. It holds the
scan flops of the scan stage, the buffers of placement repair, the eight chains and their
lockup latches. The RTL is read with the files of the partition's design file and
``PARSERS`` at its default of 2. CI runs the check after stitching through the target in
``tools/equivalence.mk``, and the tool's own messages are kept in
``tools/logs/equivalence.txt``.

The proof holds under these conditions:

- ``scan_en`` is held at 0, so the scan data inputs and the chains are not compared.
- ``scan_out`` is taken off the reference and off a copy of the netlist, because the RTL
  ties it low and the chains drive it in the netlist.
- Both designs start after four clocks with ``core_rst_n`` low, and every power-up state
  of the netlist must act as one of the RTL.
- Registers are matched by behaviour, not one to one.
- The four SRAMs are compared at their pins.
- A value that the RTL leaves undefined may be any value in the netlist. Six reads can
  pass the end of their array: ``rtl/coef_parser.sv`` lines 139 and 343, and
  ``rtl/synth_ctrl.sv`` lines 233, 569, 575 and 586.

Results
-------

The runs at fd5b187 and 971e47b were made in a clean export of the commit with a plain
``build`` folder, from synthesis onwards, with four threads. Earlier runs on the placed
netlist (``5_place.v``, before the flow stitched the chains) passed at 12eb39d and 16b7deb
with the same conditions and ``scan_out`` compared as a constant. The last row gives the
whole target, with the flow stages that it had to rerun.

=================================  ===============  =================  =================
Item                               placed, 12eb39d  stitched, fd5b187  stitched, 971e47b
=================================  ===============  =================  =================
cells after placement              53,300           52,366             52,834
registers, RTL and netlist (bits)  7,872 and 7,815  7,872 and 7,823    7,879 and 7,830
outputs compared                   60               52                 52
SRAM pins compared                 1,144            1,144              1,144
register inputs compared           39,069           39,093             39,128
result                             equivalent       equivalent         equivalent
check alone, wall and CPU          29 s, 62 s       33 s, 68 s         31 s, 65 s
peak memory                        1.1 GB           1.1 GB             1.1 GB
whole target                       67 s             81 s               91 s
=================================  ===============  =================  =================

The 57 register bits of the RTL without a partner are bits that nothing reads, such as
the top two bits of each parser's ``pending_addr`` (12 bits written, 10 used as the SRAM
address). The proof shows that no output depends on them. The eight further registers
of the stitched netlists are the lockup latches, which only the chains read.

Bad input
---------

A copy of the netlist with one gate changed from a two-input NAND to a two-input NOR was
checked with ``EQ_NETLIST`` pointing at the copy, which lies under ``build/eq`` and is not
kept.

=====================================  ========  ===========================================
Netlist                                Target    Result
=====================================  ========  ===========================================
placed, 12eb39d, as written            passes    equivalent after 29 s
placed, ``u_lift_h/_3743_`` changed    fails     no answer at the 300 s wall budget, with
                                                 16 points that differ and the changed
                                                 gate named as the one suspect
stitched, fd5b187, as written          passes    equivalent after 33 s
stitched, ``u_lift_h/_3765_`` changed  fails     no answer at the 300 s wall budget, with
                                                 no point or suspect named
=====================================  ========  ===========================================

The script also stops with a non-zero exit when an input is missing. Without the
synthesis stages it exits 1, and without the synthesis tool on the path it exits 127.

Neither changed gate ended as a found difference, so a faulty netlist costs CI the full
five minutes of the budget before the step fails. The second run also named no suspect,
and the fault then has to be found by other means, for example with the gate-level
simulation of the partition.

Open points
-----------

The scan paths are not checked. A test-mode check with ``scan_en`` free would need a
reference that holds the chains.

Before the functional constraints gave the ``dc_in_*`` and ``dc_out_*`` ports a delay, the
placement stage stopped on 36 unconstrained endpoints and no placed netlist was written.
The first trial runs used a private copy of the constraints with those ports added. The
runs at 12eb39d and later used the committed constraints.

The check used somewhat more than four cores on average during the first failed run
(22 min of CPU in 4 min 55 s, against 14 min in 5 min for the second), although its
thread count is set to four.

The routed netlist is not checked yet. The routing stages are being added to the flow,
and the target will have to follow the last netlist that CI writes.
