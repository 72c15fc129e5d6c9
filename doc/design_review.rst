Design review
=============

*Sevillana-VDEC implementation plan* was reviewed before design work began, apart from
the work that made it and from the requirements and the plan alone. The review worked
concrete cases through it step by step, recomputed its budgets across boundaries and
corners, and reported only faults that it could show with a failing case. The plan was
then fixed. Each fault is listed below with its severity, the fix or the reason for none,
and the test or run that covers it. Runs marked "next phase" belong to flow stages that do
not exist yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With 8-line slice rows, output line 8r+3 of Deslauriers-Dubuc 9/7 at depth 3 needs
       the coarsest band of slice row r+3. Rows r to r+3 decoded are 8,704 words a
       partition against 3,072 in the coefficient SRAMs (4,096 with the history SRAM), and
       the 1920 x 48 workload deadlocked at output line 1.
     - serious
     - The rows ahead stay compressed (680 words a row at 2:1) and are parsed in stages.
       The store's memory map sets the supported envelope. 9/7 at depth 3 at 2:1 is a
       listed miss, which the block flags and drops.
     - ``model/store_schedule.py``, ``model/history_map.py``, the occupancy assertion, bench
       runs ``workload`` and ``wavelets``
   * - R2
     - The partitions are loaded one after another but synthesize in lockstep.
       ``u_stripe0`` must take all of row r+2 before ``u_stripe3`` gets its part of it,
       which needs 3,604 to 4,828 words against 3,072, so the dealer stalls the stream for
       good. Parsing at arrival would need 2.42 codes a cycle in one partition.
     - serious
     - Slices are stored compressed on arrival and all four partitions parse in parallel
       as the synthesis needs them, 0.71 codes a cycle each. Two parsers leave 64% of
       margin.
     - bench run ``workload`` at the full ingress rate (``FIGURE line_cycles``,
       ``s_axis_tready`` never low for longer than one slice row)
   * - R3
     - The 32-pixel overlap is 16 chroma samples in 4:2:2, and 9/7 at depth 3 reaches
       further. Chroma samples 1, 2, 3, 5, 235, 237, 238 and 239 at each inner stripe edge
       read outside the window, 48 wrong samples a line.
     - serious
     - Every supported configuration has a horizontal reach within the 32-pixel overlap
       (16 chroma samples). 9/7 at depth 3 (reach 22 chroma samples) is
       outside the memory envelope, so no extra chroma slice is dealt.
     - ``model/windows.py``, bench run ``chroma`` (bit-exact across x = 480, 960 and
       1440)
   * - R4
     - A stream paced over the frame delivers a slice row every 12,716 cycles while the
       active output takes one every 12,207. With the 28-line look-ahead a raster-locked
       output would lag by about 74 line times, about nine slice rows of buffer.
     - serious
     - Output follows decoding. The composer sends each line as one burst once all four
       stripes hold it, and the SDI formatter's buffer rebuilds the raster.
     - bench run ``paced`` (every line one unbroken burst)
   * - R5
     - The synthesis load left out levels 2 and 3, which add 272 and 68 samples to the
       1,088 of a line.
     - minor
     - The lifting datapath sustains 1.31 samples a cycle.
     - bench run ``workload`` (``bench_line_cycles``)
   * - R6
     - One static configuration per partition, but two pictures are in flight at each
       picture boundary. Picture N's last rows would be lifted with N+1's wavelet and
       depth, or N+1's first rows dequantized with N's matrix.
     - serious
     - A load-side configuration set sampled at a picture's first slice, and a
       synthesis-side set moved by a picture-start marker that travels through the store.
     - bench run ``config_change`` (wavelet, depth, matrix and width change on every
       picture at the full ingress rate, bit-exact)
   * - R7
     - A reset of one domain alone corrupts the crossing FIFOs. An ``rx_rst_n`` with the
       ingress FIFO empty at pointer 9 (Gray 01101) clears three bits at once and the core
       side can see 23 to 31 words. A ``core_rst_n`` alone leaves ``s_axis_tready`` high
       for 2 to 3 ``rx_clk`` cycles while the logic behind it is in reset.
     - serious
     - ``s_axis_tready`` is low during either reset and rises only after the core side
       runs again. The FIFO reset itself was changed again under C2.
     - bench runs ``reset_core``, ``reset_rx`` and ``reset_vid`` (each reset alone at
       random phases with the FIFO empty, part full and full, and a transfer in the first
       cycle after release)
   * - R8
     - A lockup latch at the partition's ``scan_out`` changes it at 20.5 ns against the
       18.8 ns that a 50% budget allows (-1.6 to -1.9 ns on eight outputs of each
       partition, about -1.0 ns in ``func``). At the top, ``u_stripe3``'s latch drives
       3 to 4 mm back to the ``scan_out`` pins and arrives at 22.4 to 23.0 ns against
       22.8 ns.
     - serious
     - The partition's scan ports are half-period paths (output delay 40%, input delay
       60% of the period). Every chain ends in a top flop at its ``scan_out`` pin. In
       ``func`` the scan ports are false paths, because ``scan_en`` = 0 closes every path
       through them.
     - partition sign-off in both modes (met on R7); flat timing of the top: the scan
       hand-overs in ``shift`` have at least 16.4 ns of setup and 20.2 ns of hold (T12), and
       every flat item meets on T13 (``runs/flat.rst``)
   * - R9
     - Clocking the SRAMs 0.4 ns early leaves 0.1 ns of the 0.5 ns partition skew for all
       flops, and the 5% derate takes back about 0.25 ns of the gain, to save about 1% of
       area.
     - serious
     - SRAM clock pins are balanced with the flops, and two delay cells on each driven
       net (about 0.8 ns at the slow corner) are budgeted, 2.4% of a partition's area and
       2.5% of the top's.
     - flat clock check: each partition SRAM clock pin within 0.013 ns of its registers,
       each output FIFO within 0.021 ns (T12); hold table on T13: SRAM pins hold +0.162 ns
       at the fast corner (``runs/flat.rst``, ``runs/area.rst``)
   * - R10
     - A south band of 150 x 1,000 um at 52% holds about 78,000 um2, while three or four
       parsers with slice buffers need 1.1 to 1.7 times that.
     - serious
     - The compressed store removes the slice buffers, and the core height left by the
       SRAM stack is shared between the two bands by the synthesized area of their units.
     - per-unit area against the bands, placed density map
   * - R11
     - With 0.3 ns of ``vid_clk`` insertion at the fast corner the video outputs launch at
       0.46 ns against 1.05 ns required, -0.59 ns on 43 outputs.
     - minor
     - Delay on each video output or a minimum ``vid_clk`` insertion.
     - hold table on T13: the video outputs hold +0.534 ns at the fast corner in
       ``func`` beyond the 1.0 ns that the output delay counts (``runs/area.rst``)
   * - R12
     - In ``shift`` the ``rx_clk`` and ``vid_clk`` trees run 2 to 3 ns ahead of
       ``core_clk``, and about 45 endpoints between them would need 2.6 to 3.4 ns of hold
       delay each.
     - minor
     - Delay on the ``scan_clk`` branches into the ``rx_clk`` and ``vid_clk`` muxes, so
       that the three trees arrive within 0.5 ns in ``shift``.
     - flat clock check in ``shift``: the tree means are 0.282 ns apart on T13, after the
       ECO stage balanced them again on the routed wires (1.202 ns on T12); ``shift`` hold
       met at sign-off, with the hold table's crossing class at +0.117 ns at the fast
       corner (``runs/flat.rst``, ``runs/area.rst``)

The review found the following sound: the ingress bandwidth, the composer's rate, the
output FIFO depth, ingress and ``s_axis_tready`` setup, both outlines, the pin counts and
channel contents, the clock insertion split, the IR drop and current density on the
planning estimate, and the hold-buffer area. They did not check corrupted or truncated
slices, SRAM bank conflicts, the width of the ``slc_`` bus, or the SRAMs' fast view,
which is characterized at -55 C rather than -40 C. The bench runs ``corrupt`` and
``truncated`` were added for the first two.

Second review
-------------

A second review of the plan, after the fixes above, found five more cases. Each held for
the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - Deslauriers-Dubuc 9/7 at depth 3 at 2:1 needs about 5,100 words a partition at
       output line 8r+3 against the 4,096 of its four SRAMs, yet it is a required mode and
       the configuration of the throughput workload.
     - serious
     - None. The required SRAM set (three coefficient SRAMs and one history SRAM a
       partition, 20 in all) is kept, so the mode is flagged and dropped. It stays a
       listed miss. The workload run measures ``line_cycles`` on a LeGall 5/3 depth-1
       picture of the same size instead (1,400 cycles).
     - ``model/store_map.py`` (3,943 words against 3,072 in the store alone), bench run
       ``workload`` (drop and error pulse checked)
   * - C2
     - A raw reset of one domain clears flops in another domain's running logic
       asynchronously. The async FIFO pointers and the full and empty flags change inside
       the setup window of the composer or the header parser.
     - serious
     - Each FIFO side takes the other side's reset through a synchronizer, closes its
       handshake, clears its pointers synchronously and reopens after both sides have seen
       each other.
     - bench runs ``reset_core``, ``reset_rx`` and ``reset_vid`` (pass), FIFO unit bench
       (60 one-sided resets at each clock ratio)
   * - C3
     - A picture cut short by an ``rx_clk`` reset cannot be dropped from the partitions,
       so the store fills and the block hangs.
     - serious
     - ``slc_abort`` from the dealer to every partition clears the store and the
       synthesis state, and the composer discards the rest of that picture.
     - bench run ``reset_rx`` (pass)
   * - C4
     - The composer uses the next picture's size for the last lines of the current one.
     - serious
     - The picture flag travels in bit 31 of each FIFO word, and the composer takes each
       picture's size from a queue when it reads that flag.
     - bench runs ``config_change`` and ``shapes`` (pass)
   * - C5
     - Scan inputs are timed from the mean register arrival, while the tester is timed
       from the ``scan_clk`` pin. A 1.0 ns minimum input delay then arrives about 4 ns
       early at the first scan flop.
     - serious
     - Settled in the constraints. The tester changes ``scan_in`` and ``scan_en`` on the
       falling edge, with input delays to match. The locked limit times the scan ports
       from the mean arrival and cannot be changed by the project, so it is listed as a
       limit that misstates the timing reference.
     - ``shift`` sign-off timing of the scan ports, met on R7, T12 and T13, with ``scan_en``
       given two periods at the top

Changes after review
--------------------

The reference model found two more faults after the reviews, and the sign-off runs on the
routed layouts found two more. M1 changes the architecture and M1 and M2 have had the
review below; S1 and S2 change no architecture and have not been reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The DC prediction of the LL band runs along whole rows across stripe edges, so a
       window decoded alone mismatches on stripes 1 to 3 at every wavelet and depth.
     - serious
     - Each partition passes the predicted LL value of the column left of its east
       neighbour's window on ``dc_out_``, joined directly to the neighbour's ``dc_in_``.
     - ``model/windows.py`` (passes with the left LL column), every bench run on
       1920-wide pictures (stripes 1 to 3 bit-exact, pass)
   * - M2
     - Under the present synthesis schedule the history SRAM holds only LeGall 5/3 at
       depth 1. Every other pair needs more than its 4,096 coefficients, up to about 10,600
       for 9/7 at depth 3.
     - serious
     - None yet. Pictures of the other pairs are flagged and dropped, and the pairs stay
       listed misses.
     - ``model/history_map.py`` (prints the peaks), bench run ``wavelets`` (five pairs
       dropped with one error each, pass)
   * - S1
     - The ingress cleared its ``s_axis_tready`` register with the raw ``core_rst_n``. On
       release the register can go metastable and drives the port directly, and the
       sign-off crossing check failed it as a reset synchronizer's first stage that feeds
       the port and the scan chain.
     - serious
     - A ``reset_sync`` clocked by ``rx_clk`` (``u_core_rx_reset``) takes the core reset to
       that register, asserting at once and releasing on ``rx_clk``.
     - sign-off ``crossings`` on the routed top, bench run ``reset_core``
   * - S2
     - The dequantizer built its factor and offset tables by calling a function inside the
       lookup loop. Synthesis folded them, but the sign-off RTL reader kept 57 dividers of
       64 bits and ran out of memory, so the ``rtl`` check could not run.
     - minor
     - The tables are localparams built by constant functions at elaboration. The
       synthesized partition is unchanged.
     - sign-off ``rtl`` (now runs), bench (pass)

Review of the changes after review
----------------------------------

M1 and M2 were reviewed apart from the work that made them, by working concrete cases
through the plan and recomputing the budgets that they touch.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R-M1-1
     - An inner stripe of a 1920-pixel picture predicts its 544 DC values at two cycles
       each, so the front of a step takes about 1,100 cycles where line ``2k - 2`` alone
       takes 414, and two lines take about 2,730 cycles. The partition then makes 1,088
       samples in 1,392 cycles (0.78 samples a cycle) against the one sample a cycle of
       the requirements. The 1,400 cycles of the workload leave 8% of the 1,525-cycle
       line time, where one sample a cycle would leave 29%.
     - serious
     - Interleave the chroma DC rows with the Y row value by value, in the same order in
       every partition, so that the two-cycle loop takes a value every cycle. The front
       then takes about 544 cycles and two lines about 2,180.
     - open
   * - R-M1-2
     - The ``dc_`` ports are budgeted at 50% on both sides and have no register at the
       top, so the segment between the partitions has no budget of its own. With both
       partitions at their budgets the flat path keeps 9.416 - 2 x 4.562 = 0.292 ns for
       the ``sg13g2_buf_4`` at y = 147.42 um and the wire down the channel and back. At
       the slow corner that buffer alone takes 0.38 ns with a 0.33 ns input slew and
       0.094 pF of load, so the flat setup check fails while each level meets its own
       budget. The partition's pin table gives no position for the ``dc_`` pins.
     - minor
     - Budget the ``dc_`` ports at 60% on each side (5.825 ns), which leaves 2.23 ns for
       the buffer and the wire, and place the ``dc_`` pins low on the side edges beside
       the scan groups to keep the detour to the buffer row short.
     - open
   * - R-M1-3
     - The interface says of ``s_axis_tready``, ``slc_ready`` and ``pix_ready`` that they
       are low in reset, but says nothing of ``dc_in_ready``, and none of the partition's
       unit cases offers an edge value during a reset or in the first cycle after it. A
       partition tested or integrated alone has no specified outcome for that value.
     - minor
     - State that ``dc_in_ready`` is low while the partition is in reset, and add the
       case to the partition's unit bench.
     - open
   * - R-M2-1
     - A 1080p60 feed in LeGall 5/3 at depth 2 or in Deslauriers-Dubuc 9/7 at depth 1,
       both within the wavelets and depths of the requirements, gives no picture and a
       ``vid_error`` pulse for each of its 60 pictures a second. The store and history
       peaks of these pairs add up to 3,591 and 3,910 words, within the 4,096 words of a
       partition's four SRAMs, although their history alone (1,088 and 1,632 words)
       exceeds the 1,024 of ``u_hist``.
     - serious
     - Let the history use the free words of the coefficient SRAMs, after a check of
       their port load, or serve predicted LL rows from the store, which brings LeGall
       5/3 at depth 2 to 4,080 coefficients in ``u_hist``. LeGall 5/3 at depth 3 (4,267
       words) and Deslauriers-Dubuc 9/7 at depths 2 and 3 (5,355 and 6,595 words) exceed
       the four SRAMs under this schedule and stay listed misses, which the hand-off must
       state.
     - open
   * - R-M2-2
     - The plan states that the lifting units handle both wavelets at depths 1 to 3,
       while the back end decodes LeGall 5/3 at depth 1 only, and the store keeps its
       depth 2 and 3 regions, cursor slots and index pass. A mutant in that logic, such as
       a wrong base of the level 0 region at depth 3, changes no output of any top-level
       run, because every such picture is dropped before it is dealt. These cells serve
       no supported picture and their mutants survive.
     - minor
     - Remove the logic of the dropped pairs and correct the plan, or bring the pairs
       back under R-M2-1, which makes it reachable again.
     - open

The following were checked and found sound: the order in which the partitions serve LL
rows and the lag that it adds (about 1,400 cycles from ``u_stripe0`` to ``u_stripe3``,
within the 3.2 stripe lines of the output FIFOs), deadlock between the ``dc_`` chain, the
lockstep composer and the shared slices, the 16-entry receive queue (at most six values
wait), the edge value rate (three values a step), picture boundaries and changes of
width, ``slc_abort``, the core reset, pictures narrower than four stripes, the edge
columns of each window, and the envelope decision at the top against the partitions.
These cases rest on the plan, the interface and the stream syntax, and the RTL, the bench
and the flow were not read.

Review of the memory plan for the whole envelope
------------------------------------------------

The first layouts decoded LeGall 5/3 at depth 1 only, so the store and the back end were
planned again for every wavelet and depth at one sample a cycle (*Sevillana-VDEC
coefficient store* and *Sevillana-VDEC partition synthesis*). Before the RTL, three
reviews apart from the change read the requirements and the changed plan alone. One worked
ordinary operation at full load (OP), one limits, errors and mode changes (LM), and one the
budgets, area and floorplan (BU). Cases that more than one review found are merged, and IN marks a fault that reading the two plans together found. This
supersedes the listed-miss parts of R1, R-M1-1, R-M2-1 and R-M2-2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - OP-1, LM-1, BU-4, IN-1
     - At depth 3 the back end expected Cb and Cr rows of levels 0 and 1 to span 19 slices
       (38 beats) on an inner stripe, the store sent 17 (34 beats), and the dealer sent
       each slice to two partitions at most. Wider rows would also have overrun the store's
       regions: level 0 needs 36 of 34 words and level 1 108 of 102, 6 words into the even
       finest buffer. Without the extra slices 9/7 at depth 3 gave 5 to 27 wrong chroma
       samples a stripe in a 1920 x 8 row.
     - serious
     - The dealer sends stripe s the slice columns 15s-2 to 15s+16 that exist. The store
       keeps those slices' chroma at depth 3, with regions of 36 and 108 words and a ring
       of 3,956 words, and asserts that every band row stays in its region. The back end
       widens only 9/7 at depth 3, the one pair whose reach passes the overlap.
     - store model (24 runs); store unit bench with the planted short region; bench runs
       ``chroma``, ``workload`` and ``paced`` (9/7 depth 3, chroma detail across x = 480,
       960 and 1440)
   * - LM-2, OP-8
     - The top's envelope decision and the documents still allowed LeGall 5/3 at depth 1
       only, so a 9/7 depth 2 picture was dropped.
     - serious
     - Every pair of wavelet and depth from 1 to 3 is accepted.
     - bench runs ``wavelets`` and ``config_change``
   * - LM-3
     - At a picture boundary the store could decode the next picture's rows on top of rows
       the current one still needs (N at 9/7 depth 3, N+1 at LeGall depth 1: N+1's level 0
       row 0 at ``u_coef4`` 412-547 over N's level 2 rows 266 to 269).
     - serious
     - Band rows are decoded only for the picture on the synthesis side, every ready
       buffer is emptied at ``synth_pic_done``, and the next set moves across only when
       no decode is running.
     - store unit bench, picture change; bench runs ``config_change`` and ``wavelets``,
       in which every pair is followed by another
   * - LM-4
     - The store sampled ``cfg_`` when the ``slc_pic`` beat left its queue, so with six
       one-beat slices of a 96 x 16 picture queued the load side could take the next
       picture's set.
     - serious
     - A picture's configuration is held from the arrival of its first beat, and
       ``slc_ready`` stays low until that beat leaves the queue.
     - store unit vectors with two 96 x 16 pictures of one-beat slices, which fail with
       the change undone
   * - LM-5
     - The synthesis-side set could change before the old picture's last jobs ran.
     - serious
     - The back end copies the set when ``synth_pic_valid`` rises and starts a picture only
       after the previous picture's last job.
     - back-end unit case of a change of wavelet and depth; bench run ``config_change``
   * - LM-6
     - An abort did not clear the store's buffer states, row counters and band reader, or
       the back end's queues, so the next picture could wait forever or take an old row.
     - serious
     - Both plans list everything that an abort clears.
     - store and back-end unit benches with an abort of 9/7 depth 3; the back end's model
       replays an abort; bench runs ``truncated`` and ``reset_core``
   * - OP-2, LM-7, BU-7
     - The requirement bounds coefficient read to FIFO write at 32 cycles without
       contention. A line-based synthesis reads band row k long before lines 2k and
       2k + 1 leave (at depth 1 at least 300 cycles after the Cr read), so the bound can
       only be held from the last read that a word depends on.
     - serious
     - As in the first plan, which held it from the history read, the bound is held from
       the parked-line read (assertion ``latency_bound``), and the start of a parked line
       pair is bounded at 512 cycles while the packer has room, the partition's share of
       the lockstep drain. This departs from the requirement's wording, and the
       specification says so.
     - assertions in the back end, on in every bench run
   * - OP-3, BU-8
     - One sample a cycle was not shown: the store model allowed 1,102 to 1,110 cycles per
       1,088-sample line and passed at 1.05 times the window, with the back end's request
       order not modelled.
     - serious
     - The store model holds a line to the window's samples exactly and is driven by the
       back end's job order and burst rates. Six SRAMs keep the inner 9/7 depth-3 stripe
       at 990 cycles a line, where five give 1,215, so the store has six.
     - store model (24 runs, 988 to 991 cycles a line at the full ingress rate); bench
       figures ``samples_per_cycle_stripeN`` (2.137 to 2.144 on the workload)
   * - IN-2
     - The top-level workload (9/7 depth 3, 1920 x 128, full ingress rate) stopped with
       the store full after 21,164 of 76,817 words: the band requests spanned five slice
       rows.
     - serious
     - A depth-3 LL row is loaded just before the level 1 step that needs it, so the
       requests span at most four slice rows.
     - bench run ``workload`` (1,497 cycles a line against 1,525)
   * - BU-1, BU-2
     - Ten SRAMs in one west stack give a 2,003.4 x 4,006.8 um partition at about 15%
       utilization, far from 52%, and the top's outline did not follow the partition.
     - serious
     - Columns of four turned SRAMs flush with both sides, pins to the centre, an
       unturned SRAM at each end of the centre and, with the store's sixth SRAM, one in
       its middle; the rows above the columns beside the north SRAM are blocked. The top
       is derived from that partition (*Sevillana-VDEC physical plan*).
     - placement, tree and global route of the real netlist: 1,701.0 x 3,402.0 um at
       52.2% with no gcell edge short of tracks (run F16)
   * - BU-3, LM-9
     - The documents disagreed on the macro count, and the change from the requirements'
       20 SRAMs was not recorded.
     - serious
     - Ten SRAMs a partition and 44 in the block, with the capacity and port reasons, in
       *Sevillana-VDEC implementation plan*, section "Memories".
     - reading
   * - BU-5
     - The plan said two parsers; two give 1,319 cycles a line against 1,088.
     - serious
     - ``PARSERS`` = 3.
     - store model; bench run ``workload``
   * - BU-6
     - The planned 18,000 cells a partition did not follow the changed plan, which
       synthesizes to about 67,000.
     - serious
     - The specification corrects the planned size with its reason, and area that the
       jobs do not need is taken out.
     - synthesis cell table by unit; sign-off ``size``
   * - OP-4
     - The read latency was stated three ways, and the 9/7 column stage started a cycle
       before its operand reached the capture flop.
     - minor
     - One cycle table for the wrapper, and the operand formed a stage later.
     - back-end unit cases (9/7 pairs)
   * - OP-5
     - The documented pass schedule gave 809 to 860 cycles a line where the model gave 760
       to 833.
     - minor
     - The pass gaps of the model are stated, and the model keeps every pass apart as the
       RTL does (809 to 859 cycles a line on inner stripes).
     - back-end model
   * - LM-8, OP-6
     - At depth 3 the chroma DC rows are 34 or 38 values, 8.5 or 9.5 words, and the two
       prediction chains are not of equal length.
     - minor
     - Each component's DC and LL row is padded to whole words, and chain A waits for
       chain B at the end of a row.
     - back-end unit cases at depth 3
   * - OP-7
     - The DC stage held a three-input sum and a 19 x 18 constant multiply in one cycle of
       a two-cycle loop.
     - minor
     - The row-above pair is summed a cycle ahead, so the loop holds one sum and the
       multiply (synthesis slack 0.33 ns).
     - trial synthesis; partition sign-off ``slack``
   * - BU-9
     - The plan's power and via limits were stale (0.4 mA a cut, 30 to 40 mW).
     - minor
     - Limits read per um2 of cut area, and power restated from the layouts.
     - ``make current-density``
   * - BU-10
     - The history text said 1,904 columns and 2,380 words where the map holds 2,400.
     - minor
     - Text corrected.
     - reading
   * - LM-10
     - The store model asked for rows in another order than the back end does.
     - minor
     - The store model is driven by default with the back end's job order and burst
       rates.
     - store model

Findings of the closure runs
----------------------------

The closure runs on the RTL of the whole envelope found these faults in the flow and in
a change of the store. Each is recorded with its run in *First layouts of the whole
envelope*.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - CL-1
     - The legalizer keeps every cell that is not in a fence's group outside the fence. The
       video FIFO's leaf clock buffers stood up to 670 um from their registers (204.35 ps
       of clock slew at 126 pins, typical corner), and the repair buffers of
       ``vid_rst_n`` made a chain of 80 through the north strip (-2.909 ns of recovery).
     - serious
     - The video fence is released at the start of the tree stage. Releasing the front
       fence as well crowded the south strip (-1.480 ns after detailed routing), so it
       stays.
     - top sign-off ``clocks`` and ``slack`` (T19)
   * - CL-2
     - Repairs after the tree strung the reset and ``scan_en`` nets back into chains of
       small buffers and delay cells (-2.389 ns of core reset recovery on T15).
     - serious
     - At the top the reset ports, the synchronizer outputs and ``scan_en`` are rebuilt at
       the tree stage and kept from all later repairs. The same chain cost a run of the
       trimmed partition 1.527 ns of recovery; the same rebuild there made global routing
       fail at the south band's edge while the bands were packed at 65%, and routes at 55%
       (CL-7).
     - sign-off ``slack`` (recovery) at both levels
   * - CL-3
     - The leaf balancing aimed the top's sinks at the partitions' latest register from
       the view's late tree path and overshot to 5.14 ns, 1.683 ns of skew (T15).
     - serious
     - The partition's timing view session writes its registers' earliest, mean and latest
       arrival, and the top's sinks are aimed within 0.5 ns of both extremes.
     - ``make flat-clocks``
   * - CL-4
     - The shift-tree balancing measured each new delay cell on unrouted wires at about a
       twentieth of its delay and put 77 cells on the core mux (about 18 ns in ``shift``,
       T17).
     - serious
     - The gap is turned into a count of cells at their own delay of 0.236 ns.
     - top sign-off ``clocks`` (port skew in ``shift``)
   * - CL-5
     - The tree builder copied the ``vid_clk`` mux, and the copies took ``scan_clk`` past
       the delay cells, so 49 output registers came 2.22 ns early in ``shift`` (T19). The
       same copies left the ``vid_clk`` port without a buffer once repair removed the root
       buffer.
     - serious
     - The copies take the delay cells too, and every clock port's first buffer is kept.
       Building without copies moved the whole tree by 0.7 ns (T20), so copies stay.
     - top sign-off ``clocks`` and ``electrical`` (port buffers)
   * - CL-6
     - A store that registered the SRAM read data behind the parsers' shared bus and
       loaded its single-source registers through 26 clock gates (4,172 cells fewer)
       failed global routing of the partition: 1,712 nets crossed the south band's edge
       against 1,170 tracks.
     - serious
     - The change was taken out. The partition meets its size without it (50,146 cells
       counted against 54,000).
     - partition global route; sign-off ``size``
   * - CL-7
     - On the partition, repairs strung the reset from ``u_reset_sync`` into a chain of
       about 60 buffers, 9 ns long, that missed recovery by 0.295 ns at sign-off (R11). The
       rebuild of CL-2 stopped at the NOR gate that synthesis makes of the ``scan_mode``
       bypass, so on trial A the chain after it stayed (-0.114 ns), and keeping
       ``scan_en`` left two of its nets over the load limit (431 fF).
     - serious
     - The rebuild follows a NOR gate whose other input comes from the bypass port, the
       partition keeps its reset tree but not ``scan_en``, and the ECO stage releases a
       kept net that breaks a limit on the routed wires.
     - partition sign-off ``slack`` (recovery) and ``electrical`` (trial A2)
   * - CL-8
     - The router took nets at ``u_coef0``'s crowded pin edge up to 2.3 mm round, and three
       of its data pins missed the SRAM's slew limit (up to 1.093 ns against 0.595 ns, R11);
       one ECO round could not see the detours that its own reroute made.
     - serious
     - Two ECO rounds; in the second, a buffer just outside the halo in front of any block
       input still over its limit.
     - partition sign-off ``electrical`` (trials B and A2)
   * - CL-9
     - Balanced with the partitions' view insertion, the top's tree reached their clock
       pins through 20 levels at 3.27 to 3.36 ns against the plan's 2.4 ns, and its own
       registers at up to 5.527 ns against 5.1 ns (T23).
     - serious
     - The partitions' pins leave the tree builder's sinks and get a buffered branch from
       the root, delayed at each pin until the partitions' registers meet the top's mean.
       On the trial T the top's registers came at a mean of 3.13 ns.
     - ``make flat-clocks``; top sign-off ``clocks``
   * - CL-10
     - In ``shift`` the tester's functional inputs, timed from the mean register arrival,
       crossed the ``func`` hold cells at ``s_axis_tdata`` into an ``rx_clk`` tree that came
       0.27 ns before that mean, and missed setup by 0.274 ns (T23).
     - moderate
     - The shift balancing aims the ``rx_clk`` tree 0.35 ns after the latest tree.
     - top sign-off ``slack`` in ``shift`` (trial T)
   * - CL-11
     - The top's flow read its worst setup at +0.448 ns and sign-off at -0.492 ns (T24, the
       run of 51de99d): the enable nets of ``u_config_regs`` run along the 5 mm south strip
       on weak inverters, and sign-off's slow corner takes 1.12 times the extracted
       capacitance. Hold at the ingress inputs read 0.15 ns tighter at sign-off (-0.047
       ns).
     - serious
     - The top's finish stage writes ``10_fill``; sign-off extracts that layout alone
       (``--only parasitics``), and a last ECO repairs setup and hold on its SPEF files
       and reroutes the changed nets. On T24's layout it changed 55 cells.
     - top sign-off ``slack`` (trial T2, then the release run)
   * - CL-12
     - After routing, the shift balancing measures the latest tree with ``rx_clk``'s own
       0.35 ns offset in it, so where ``rx_clk`` is already the latest tree it gains one
       more delay cell (0.236 ns) each time (T24's ECO stage).
     - minor
     - The balancing takes each tree's own offset out before it takes the latest.
     - top sign-off ``slack`` and ``clocks`` in ``shift``
   * - CL-13
     - The top's tree builder hung the clock gate of the configuration registers where a
       register would hang. Its 567 registers span 4.7 mm of the south strip, and the
       builder delayed every other branch to the far end of the gate's subtree: the
       top's registers had a mean of 4.41 ns at the tree stage, and the flat
       ``core_clk`` insertion reached 5.376 ns, with the partitions' pins at 2.94 to
       3.02 ns (trial of 245dd0b).
     - serious
     - Each clock gate is placed in the middle of its registers before the tree, the
       builder ignores the time behind gates, and each gate then takes its clock from the
       net upstream that arrives earlier by its subtree's depth (mean 2.88 ns at the tree
       stage).
     - ``make flat-clocks``, top sign-off ``clocks``
   * - CL-14
     - The top's ECO on sign-off's parasitics repaired setup and hold only. One pin in
       ``u_slice_dealer`` read 2.923 ns of slew against 2.507 ns on those files, where the
       flow's own extraction had kept it inside the 25% margin of the ECO after routing
       (T26).
     - moderate
     - That ECO repairs slew and load limits before and after its timing repairs, with a
       15% margin for the nets it changes.
     - top sign-off ``electrical``
   * - CL-15
     - The partition's flow read its worst setup at +0.420 ns, sign-off at +0.033 ns and
       flat timing at -0.098 ns, on a path of weak gates in ``u_store``'s parser 2 (R13).
       The partition had no ECO on sign-off's own parasitics.
     - serious
     - The partition closes as the top does: sign-off extracts its filled layout, and the
       last ECO repairs limits, setup with a 0.2 ns margin, and hold on those files.
     - partition sign-off ``slack``; ``make flat-timing``
   * - CL-16
     - The scan stitch took the core reset's source in ``u_clock_reset``, whose net is
       kept from repairs once its tree is rebuilt, to the scan input of
       ``u_config_regs/width[3]``. Hold repair could not buffer the kept net, and that end
       missed fast hold by 0.406 ns on the first top built on the partition's own ECO.
     - serious
     - Where hold repair leaves an end on a kept net, the last ECO puts delay cells in
       front of the end's own pin (two there).
     - top sign-off ``slack``
   * - CL-17
     - On the same top, the partitions' registers came 0.287 ns later in flat timing than
       the window that their views give, so the flat ``core_clk`` skew was 0.716 ns against
       0.7 ns. Once the top's registers were balanced on sign-off's files, the func hold
       cells at ``s_axis_tdata[12]`` took shift setup to -0.076 ns in flat timing, whose
       tester reference lies about 0.5 ns later than the top session's.
     - moderate
     - The last ECO balances the top's registers within 0.35 ns of the partitions' window
       on sign-off's files, and repairs shift setup with a 0.6 ns margin after its hold
       cells (flat skew 0.629 ns, shift setup +0.062 ns).
     - ``make flat-clocks``, ``make flat-timing``
   * - CL-18
     - Each clock gate took its clock from the net on its own path up the tree that arrived
       earlier by its subtree's depth, wherever that net's driver stood. The tree reaches
       the south strip by way of the north strip, and on the first top built on the
       partition's own ECO the configuration registers' gate took a net driven 3.4 mm
       away. Its wire back loaded that half of the tree, the gate's clock had 1.7 ns of
       slew, and its 567 registers came 0.9 ns late at the slow corner and 1.1 ns at the
       fast one. The balancing after routing moved the top's other registers after them,
       the partitions' pins followed, and hold buffers and delay cells took 10.86% of the
       top's cell area against 10% (T30).
     - serious
     - The gate takes its clock from a net of the tree whose driver stands within 600 um
       of it, through a buffer at the gate, and delay cells in front of the gate bring its
       registers within 0.12 ns of the other registers' mean; these cells are kept from
       later repairs.
     - ``make hold-area``, ``make flat-clocks``

Faults found after release 1.0
------------------------------

These faults were found in the RTL of release 1.0. Each has a test that fails on that
RTL and passes after the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RF-1
     - A unit cut by ``s_axis_tlast`` inside an exp-Golomb field left the parser's code
       half read, and the first field of the next unit continued it. The next picture
       read as unsupported and was dropped with a second error.
     - serious
     - The parser clears the code when it abandons a unit, as when a field completes.
     - bench run ``truncated`` (units cut inside a picture and a sequence header), unit
       bench ``front_top_tb``
   * - RF-2
     - ``slice_bytes_numerator`` and ``slice_bytes_denominator`` above 2\ :sup:`24` - 2
       both saturated, the ratio read as 1, and the picture was decoded from one-byte
       slices with no error.
     - serious
     - The envelope refuses a numerator or denominator at the saturated value, so the
       picture is dropped with one error.
     - bench run ``truncated`` (ratio of 40 bytes with a denominator of 2^25 + 3)
   * - RF-3
     - ``next_parse_offset`` was compared only once the syntax was complete, so a unit
       whose offset ended inside its slices or its header was read past the offset, and
       a stream that lost ``s_axis_tlast`` also lost the next unit.
     - serious
     - The word in which the offset ends closes the unit in every state, as
       ``s_axis_tlast`` does.
     - bench run ``truncated`` (offsets 60 and 16), unit bench ``front_top_tb``
   * - RF-4
     - After a ``core_rst_n`` pulse of 1 to 12 ns, or one with ``rx_clk`` stopped, the
       port copy of ``s_axis_tready`` rose while the ingress FIFO's write side was still
       open, and the handshaken word was then not written.
     - serious
     - A flag set by the core reset holds both copies of ready low until the write side
       has closed.
     - bench run ``reset_short``, unit bench ``ingress_tb``
   * - RF-5
     - A west partition that sends a ``dc_`` value two cycles after ``dc_in_ready`` can
       send five values after the queue count passes 12, and the 17th overflowed.
     - serious
     - ``dc_in_ready`` falls once 12 values are queued, which leaves room for the four
       still on their way.
     - unit bench ``stripe_dc_tb`` (``make units``)
   * - RF-6
     - At a core reset the ``vid_error`` toggle's clear reached the compare in the same
       cycle as the video FIFO's read side closed, so a link sampled an edge late made a
       pulse.
     - minor
     - The compare runs a stage later and only once the FIFO has been open for two
       cycles.
     - unit bench ``video_out_tb``

Logic that mutants show to be redundant
---------------------------------------

The mutant draws on the frozen RTL (*Sevillana-VDEC verification*, section "Mutants")
left survivors whose mutated logic cannot reach an output, or changes only when an output
appears. Each was read in the RTL. They are listed as design findings. None was changed,
and the draw was not changed to remove them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - Logic
     - Reason it reaches no output
     - Kind
   * - stripe 6
     - ``coef_parser.sv``, the third read tag's kind bit
     - The slot holds a read only when three are in flight, and the store returns every
       read three cycles after its grant, so the oldest has returned on the next edge.
     - redundant state
   * - stripe 15, top 21
     - ``clock_gate.sv``, the parser gate's test enable; ``clock_mux.sv``, the core clock's
       phase
     - An open gate only clocks idle registers that are reloaded before use. A
       half-period shift of ``core_clk`` meets the port clocks only through synchronizers.
     - power or phase only
   * - stripe 104, 108
     - ``dc_predict.sv``, ``chroma_above_late`` on an abort; ``coef_store.sv``,
       ``parser_part`` without reset
     - The row's first rotation reloads the value before any chroma value is predicted,
       and the job hand-over loads ``parser_part`` before it is read.
     - redundant reset or load
   * - top 18, 27, 28
     - the partition's ``reset_sync`` bypass OR; ``coef_store.sv`` ``group_valid`` and
       ``dequant.sv`` ``s3_valid`` reset values
     - The bypass differs only in two ``scan_clk`` cycles while the partition is still in
       reset, and both valid flags are held low by the reset before anything can load
       them.
     - redundant reset
   * - top 96, 97, 98
     - ``coef_parser.sv`` ``run_active``; ``coef_store.sv`` ``cfg_qmatrix`` load;
       ``synth_ctrl.sv`` ``west_extra``
     - ``run_active`` equals the ``RUN`` state, the matrix can change only once the dealer
       is empty, and ``west_extra`` is reloaded with the value it holds.
     - redundant logic
   * - stripe 24, 99; top 99
     - ``synth_ctrl.sv`` ``level_busy``; the band reader's ``fill_select``; parser 2's
       read-ahead
     - Every run gives the same words and ends later (99: 1,393 cycles a line against
       1,336, within the limit of 1,525). The specification bounds only the line time.
     - timing only
   * - stripe 91
     - ``synth_ctrl.sv`` ``parked_first``
     - Open: it changes an output only if an abort falls in a park cycle, which the bench
       cannot place.
     - no test yet
