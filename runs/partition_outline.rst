Partition outline and bands
===========================

The first placements of ``vdec_stripe`` decided how the outline and the bands are sized.
All runs used the functional constraints (``constraints/vdec_stripe_func.sdc``) at the slow
corner, the RTL default of two parsers, and the flow of commits bd4f9b7 to 7095fa1 with
the edits named below. The RTL came from the working tree while the front end was being
written, so the cell counts moved between runs by a few percent.

Fixed outline (run S1)
----------------------

The planned outline of 1020.48 x 2041.2 um held 675,334 um2 of synthesized cells (43,520
cells), 74.9% of the core less the SRAMs and halos against the 52% target. The south band
held the whole store, and global placement stopped::

    band south    1000.3 x   313.3 um,  30194 cells
    utilization 74.9% (cells 675334 um2, free core 901896 um2)
    [ERROR GPL-0301] Utilization 165.530 % exceeds 100% in region south.

The partition is 2.4 times the planned 18,000 cells, so the outline cannot stay. The
floorplan now derives it from the synthesized area: the grown area (1.15 times) at 52% of
the free core, plus the SRAMs with their halos, at 1:2. The width is an odd multiple of
37.8 um, so that with a 37.8 um channel the partitions sit on the top's 75.6 um strap pitch.
The south band now holds only ``u_store/u_input`` and ``u_store/g_parser*`` (input,
parsers and dequantizers), and the store's own logic finds its place beside the SRAMs.

Fences (runs S2 and S3)
-----------------------

The bands are regions whose members must stay inside. The placer also keeps every other
cell out of them, which the first derived outline (1171.8 x 2343.6 um) showed with an east
column fenced for ``lift_vertical``. The cells outside every band took 253,642 um2 and the
rows outside the bands held 128,810 um2::

    [ERROR GPL-0301] Utilization 196.912 % exceeds 100% in region top-level.

The east column fence was dropped (S3), so the store, the schedule and the vertical lifting
share the channels and the east column. With the bands splitting the free height by their
areas, S3 placed, but the south band was half empty while the east column was crowded,
and legalization moved a cell 1,150 um.

Bands sized by area (run S4)
----------------------------

Each band is now as tall as its units need, and the rows left over go beside the stack,
half above and half below. At 52% the bands would not fit beside the 1,562 um stack::

    error: the bands need 759.8 um beside the stack, and 743.1 um are left

so the bands are packed at 65% (``band_utilization``) while the whole stays at 52%.

=============================  ==============  ==============  ==============
Figure                         S3              S4              5a2bc92
=============================  ==============  ==============  ==============
south band height              513.6 um        400.7 um        366.7 um
north band height              229.4 um        189.0 um        230.6 um
worst setup slack, placed      +0.388 ns       +0.355 ns       +0.805 ns
largest legalization move      1,150.8 um      407.2 um        366.8 um
utilization over the rows      70.8% (DPL)     70.2% (DPL)     50.2%
=============================  ==============  ==============  ==============

The detailed placer's figure for S3 and S4 counts the SRAMs; the last column counts
standard cells over the rows only, as ``5_place_area.txt`` now reports. The run on commit
5a2bc92 is the clean reference in ``runs.csv``. Hold was not repaired in any of them, as
the clock tree is not built yet.

Unit areas against the bands
----------------------------

Finding R10 of *Sevillana-VDEC design review* asks for the synthesized area of each unit
against its band. On commit 5a2bc92 (``runs/excerpts/5a2bc92_unit_cells.txt``) the south
band's members take 236,739 um2 of cell outlines: ``u_store/u_input`` 927 cells, two parsers
of about 5,430 cells each and two dequantizers of about 1,770. The north band's take
148,229 um2: ``u_lift_h`` 5,786 cells and ``u_pack`` 3,203. The store's own logic (about
10,000 cells beside its units), ``u_lift_v`` (4,726) and ``u_synth_ctrl`` (1,602) are outside
the bands. With the band heights of the table above, each band holds its members at 56%
before growth, which is 65% once grown by 1.15. The placed density map was read only as the
picture in ``doc/images/vdec_stripe_placed.png`` and as the trial route's congestion
(``runs/congestion.rst``).
