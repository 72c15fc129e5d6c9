# Sevillana-VDEC

Sevillana-VDEC is the SMPTE VC-2 low-delay video decoder of a studio monitoring chip, in
IHP SG13G2 at 103 MHz. It takes a VC-2 stream on a 32-bit AXI4-Stream input, decodes
4:2:2 10-bit pictures of up to 1920 x 1080 and sends them out two pixels per `vid_clk`
cycle. The top level `vdec` parses the stream and deals its slices to four identical
hardened partitions `vdec_stripe` (`u_stripe0` to `u_stripe3`), each of which stores the
compressed slices of a 480-pixel stripe with 32 pixels of overlap on each side, decodes
them and runs the inverse wavelet transform line by line. The top joins the four stripes
through four two-port SRAM FIFOs. The block holds 20 SRAMs.

**The block is not signed off.** It decodes LeGall 5/3 at transform depth 1 only, and
drops every other wavelet and depth with a `vid_error` pulse (see "Open" below). The
partition is routed to GDS and has had one whole sign-off run; the top is placed and not
routed.

![The partition vdec_stripe routed, with its four SRAMs on the west side](doc/images/vdec_stripe_routed.png)

The specification is in `doc/` (reStructuredText): *Sevillana-VDEC implementation plan*
(`doc/plan.rst`, with the floorplan, clocking and the derived budgets), the interface,
the stream syntax, the constraints, the verification, the design review and the
integration notes.

## Targets and results

Figures come from the runs named in `runs/runs.csv` and the records beside it; the commit
of each is given. "Placement" figures use ideal clocks at the slow corner with 5% OCV.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| stream decoded | 1080p60 4:2:2 10-bit, LeGall 5/3 or 9/7, depth up to 3, at least 2:1 | LeGall 5/3 at depth 1 only; the five other pairs are dropped with `vid_error` | `model/history_map.py`, `model/store_map.py`, bench run `wavelets`, 1fc2510 |
| line time on the workload (`bench_line_cycles`) | at most 1,525 core cycles | 1,400, on a 1920 x 128 LeGall 5/3 depth-1 picture at 2:1 (the 9/7 depth-3 picture of the workload is dropped) | bench run `workload`, 5df53e0 |
| output under a stream paced at 1080p60 | every line one unbroken burst | met | bench run `paced`, 1fc2510 |
| bench | self-checking, bit-exact against the reference model | 12 of 12 runs pass, 35.6 s in all | sign-off `bench`, 1fc2510 |
| coverage | 90% of lines and branches | 97.7% of lines, 94.1% of branches | sign-off `coverage`, 3a0a116 |
| mutants | 26 of 30, and 14 of 20 in control logic | top 22 of 30 (control passes), partition 25 of 30 (control passes) | sign-off `mutants` in CI, 1fc2510 |
| partition equivalence, netlist to RTL | proved | equivalent, stitched netlist | `make equiv-stripe`, 54a839f |
| setup, partition | met in both modes at slow with OCV | met in both modes, worst +0.055 ns (`func`, slow) | sign-off on R6, c31d0c9 |
| setup, top | met in both modes at slow with OCV | +1.180 ns at placement, `func` | T10, 9385e5a |
| placed timing within 5% of the period | no worse than -0.49 ns | partition +0.02 to +0.5 ns, top +1.18 ns | S11, T10 |
| hold, all corners | met | partition met at slow, typical and fast, worst +0.082 ns (fast); top not repaired (-0.632 ns at placement) | sign-off on R6, c31d0c9; T10 |
| hold buffers and delay cells | at most 10% of standard-cell area | partition 0.44% in hold cells and 0.48% in delay cells, by the flow's count; top not measured | R6, c31d0c9, `runs/routing.rst` |
| `core_clk` insertion and skew in a partition | 2.7 ns, 0.5 ns | 1.84 to 2.01 ns, 166 ps skew by the tree builder (396 ps by the timer with derates), slow corner; clock checks met at sign-off | R6, c31d0c9, `runs/routing.rst` |
| `core_clk` over the block, `rx_clk`, `vid_clk` | 5.1 ns port to sink, 0.7 ns skew; 2.7 ns, 0.5 ns | not measured (top has no tree) | |
| static IR drop | 1.5% a level, 3% in all | partition 0.61% on VDD and 0.37% on VSS; top not measured | sign-off on R6, c31d0c9 |
| grid currents within the LEF's DC limits | met | not checked | |
| partition outline | 1:2 at 52% | 1,247.4 x 2,494.8 um | S11 |
| top outline, channels | 2:1, channels under 40 um | 6,335.52 x 3,167.64 um, channels 37.8 um | T10 |
| cells and SRAMs | about 84,000 cells, 20 SRAMs | about 56,000 a partition routed and 24,600 at the top placed (about 249,000 in all), 20 SRAMs | R6, T10 |
| hold table per level, corner and path class | delivered | not built | |
| sign-off | SIGNOFF PASS at every level | partition: one whole run; every timing, layout, LVS, power, IR and gate-level check met; `structure` failed on the unread `cfg_wavelet` (now allowed with its reason, not rerun), `rtl` could not run, DRC shows 3 markers of M1.e under `u_hist` with four decks unfinished; top: not run | `runs/routing.rst`, R6 at c31d0c9 |

## Closed and open

Closed: the specification, the interface and stream documents, the reference model and
encoder with the generated test cases, the RTL of both levels at full size, the
self-checking bench (written from the specification) and its twelve runs, coverage, the
constraints of both levels in both modes, the partition's flow through scan, clock tree,
routing and GDS, the top's flow through placement, and CI.

Open, each with its figure in `signoff/pending`:

- Only LeGall 5/3 at depth 1 fits the partition's history SRAM under the synthesis
  schedule as built (3,264 of 4,096 coefficients; 4,352 to 10,744 for the other pairs).
  Deslauriers-Dubuc 9/7 at depth 3 at 2:1 also overflows the coefficient store (3,943 of
  3,072 words). The required SRAM set is kept, so these modes are flagged and dropped.
  The review of this change found that LeGall 5/3 at depth 2 and 9/7 at depth 1 would fit
  the four SRAMs together, which is the next work on the envelope.
- The partition reconstructs 0.78 samples a cycle, not one, because its DC prediction takes
  two cycles a value. The line time still meets its limit with 8% in hand.
- The block is about three times the planned cell count (two parsers and the store's own
  logic in each partition), and the outlines have grown to match.
- Mutants: the top level catches 22 of 30 and the partition 25 of 30, against 26.
- The top is not routed: no clock trees, hold repair, flat timing, hold table, IR drop or
  current-density check at the top yet.
- Every item of the partition's sign-off run that does not pass.

The tables in *Design review* (`doc/design_review.rst`) list every case found in review and
the test or run that covers it.

## Test

`make ci` runs the checks of continuous integration: the lock of the specification's
limits, the bench and mutants at both levels, the partition's flow through scan stitching,
its equivalence with the RTL, the early sign-off of both levels, and the floorplan and scan
target check with its deliberate bad case. `.ci/run` installs what it needs and calls it.
A dry run from a clean clone with an empty HOME at 1fc2510 passed all eleven steps in
24 minutes.

## Tools

The project needs the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, Python 3.11 with NumPy,
OpenROAD (layout pictures), KLayout (GDS merge) and the sign-off command `signoff`, which
judges every level. It also needs a synthesis tool, a place-and-route tool that takes
OpenROAD's commands, a simulator and an equivalence checker: `tools/README.rst` names
them, gives their versions and says which tool runs each step.

## Build

`make` synthesizes and places the partition and writes its abstract; `make gds` takes it
on through scan stitching, clock tree, routing and GDS; `make top-place` places the top.
`make signoff` and the top's routing are not written yet.
