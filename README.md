# Sevillana-VDEC

Sevillana-VDEC is the SMPTE VC-2 low-delay video decoder of a studio monitoring chip, in
IHP SG13G2 at 103 MHz. It takes a VC-2 stream on a 32-bit AXI4-Stream input, decodes
4:2:2 10-bit pictures of up to 1920 x 1080 in LeGall 5/3 or Deslauriers-Dubuc 9/7 at any
transform depth from 1 to 3, and sends them out two pixels per `vid_clk` cycle. The top
level `vdec` parses the stream and deals its slices to four identical hardened partitions
`vdec_stripe` (`u_stripe0` to `u_stripe3`). Each stores the compressed slices of a
480-pixel stripe with its overlap in six single-port SRAMs, parses them with three
parsers when the synthesis needs them, and lifts every level line by line on five more.
The top joins the four stripes through four two-port SRAM FIFOs. The block holds 48 SRAMs.

**Both levels are signed off on the mended RTL, and release 1.1 is described in
*Sevillana-VDEC release 1.1* (`doc/release.rst`).** `make -j2 signoff THREADS=8`, run once
on commit 9db1458 in a clean clone with an empty build folder, gave SIGNOFF PASS on the
partition `vdec_stripe` (R14, 27 checks) and on the top `vdec` (T32, 29 checks, with the
partitions read as signed-off macros), and every project check passed. The sign-off's lock
check had nothing to compare in that clone; `signoff run --only lock` in the working tree
passed at both levels. The block is larger than planned (about 233,000 cells and 48 SRAMs
against 84,000 and 20), a row of `signoff/pending`. The commits after 9db1458 change only
documents, run records and the pending file.

![The routed top vdec: standard cells in grey, the 48 SRAMs in blue and the signal pins in yellow, with the four partitions in a row and the output FIFOs above them (layout T32 of the run of 9db1458, wires and straps hidden)](doc/images/vdec_layout.png)

The specification is in `doc/` (reStructuredText): *Sevillana-VDEC implementation plan*
(`doc/plan.rst`, with the floorplan, clocking and the derived budgets), the coefficient
store, the partition synthesis, the physical plan, the interface, the stream syntax, the
constraints, the verification, the design review and the integration notes. Run records
are in `runs/`, and the tools that run each step are named in `tools/README.rst`.

## Targets and results

Every figure comes from the run of 9db1458 unless another run is named: the partition R14
and the top T32, judged by the sign-off command and the project's checks (`build/so/` of
that run, excerpts in `runs/excerpts/`: `R14_9db1458_vdec_stripe_signoff.txt`,
`T32_vdec_signoff.txt`, `T32_project_checks.txt`). Timing is at the slow corner with 5% OCV
unless named.

| Target | Required | Measured | Run, record |
|---|---|---|---|
| stream decoded | 1080p60 4:2:2 10-bit, LeGall 5/3 or 9/7, depth up to 3, at least 2:1 | every pair bit-exact in the bench, 1920 wide for each | bench runs `wavelets`, `config_change`, `workload`, `chroma`, both levels |
| one sample a core cycle a partition | 1.0 | the store's model 988 to 990 cycles per 1,088-sample line (641e5d8); 2.14 samples a cycle in each stripe while its output is taken (c9f6da1) | `model/store_schedule.py`, `doc/verification.rst` |
| line time on the workload (`bench_line_cycles`) | at most 1,525 core cycles | 1,336 (9/7 depth 3, 1920 x 128, full ingress rate) | sign-off bench, goals |
| bench | self-checking, bit-exact | every run passes at both levels, and on both netlists from four starts | sign-off bench, gatesim |
| coverage | 90% of lines and branches | partition 99.2% / 98.7%, top 98.9% / 97.6% | sign-off coverage |
| mutants | 85% of all, 70% in control logic | partition 27 of 30 and 16 of 20; top 26 of 30 and 15 of 20 | sign-off mutants, `doc/verification.rst` |
| memories | 20 SRAMs | **48**: 11 a partition (6 store, 5 history) and 4 FIFOs, for capacity and ports | *Sevillana-VDEC implementation plan*, "Memories" |
| cells | about 84,000; the size check 54,000 a partition | partition 50,031 synthesized without buffers and ties (size passes), 67,990 routed; top 18,350 (size passes), 31,192 routed; block about 233,000 synthesized | sign-off size, `make hold-area` |
| partition outline | 1:2 at 52% | 1,663.2 x 3,326.4 um (44 strap pitches) at 49.0% of its free core | `make utilization` |
| top outline, channels | 2:1, under 40 um | 7,998.72 x 3,999.24 um, 37.8 um channels | `make utilization` |
| setup and hold, every mode and corner | met | partition setup +0.362 ns, hold +0.070 ns, reset recovery met; top setup +0.482 ns, hold +0.087 ns | sign-off slack |
| flat timing | met | `func` setup +0.210 ns, hold +0.068 ns; `shift` setup +0.146 ns; every boundary met | `make flat-timing` |
| `core_clk` tree | 5.1 ns; 2.4 ns to a partition pin, 2.7 ns inside; skew 0.7 ns over the block, 0.5 ns in a partition | insertion 4.366 ns, pins 1.721 to 2.013 ns, inside up to 2.354 ns; skew 0.665 ns and 0.295 ns | `make flat-clocks` |
| `rx_clk`, `vid_clk` | 2.7 ns, 0.5 ns skew | `rx_clk` 1.686 ns, 0.089 ns; `vid_clk` 1.111 ns, 0.015 ns | `make flat-clocks` |
| hold buffers and delay cells | at most 10% a level | partition 2.20%, top 6.31% of cell area; every class of the hold table met at every corner | `make hold-area hold-table` |
| static IR drop | 1.5% a level | partition 0.072%, top 0.456% | sign-off ir |
| grid currents within the LEF's DC limits | met, vias read per um2 of cut | worst via stack 61.0% of its limit in the partition, 33.2% at the top | `make current-density` |
| drc, lvs, routing, antenna | clean | clean at both levels | sign-off drc, lvs, routing, antenna |
| power | reported | partition 80.99 mW, block 363.8 mW (the bench's workload at the 9.708 ns period, typical corner) | sign-off power |
| scan | eight chains, every one shifts | every chain of both levels shifts on the routed netlists | `make scan-shift-stripe scan-shift-top` |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | every view of both levels from R14 and T32 | `make views`, `doc/integration.rst` |

## Closed and open

Closed: the specification and its documents, the reference model, its cycle models of the
store and the synthesis schedule and the test encoder with the generated cases; the RTL of
both levels for every wavelet and depth at one sample a cycle, with a reviewed memory plan
(*Design review*, "Review of the memory plan for the whole envelope") and a partition
within the size check after its area work; the six faults found after release 1.0, each
mended with a test that fails on that RTL (*Design review*, "Faults found after release
1.0"); the self-checking bench, coverage and the mutants of both levels, with every
survivor answered by a test or a reading (*Sevillana-VDEC verification*, "Mutants", mutant
91 of the partition still without a test); the constraints of both levels in both modes;
the flow of both levels from RTL to GDS, each with a last ECO on sign-off's own parasitics
(`make signoff`); sign-off of both levels (SIGNOFF PASS in the run of 9db1458); every
project check, the top's hold buffers and delay cells among them (6.31% of its cell area
since the clock gates' tap was mended, *Design review*, CL-18); flat timing and the flat
clock trees; the hand-off views, the hold table and the integration notes
(`make views`, *Sevillana-VDEC integration notes*); and CI.

Open, with its figure in `signoff/pending`:

- The block holds about 233,000 cells and 48 SRAMs against the planned 84,000 and 20, for
  the reasons in *Sevillana-VDEC implementation plan*, "Levels and names".

Weaknesses that no check fails on: the flat `core_clk` skew is 0.665 ns against 0.7 ns,
because the one delay cell at `u_stripe0`'s pin (0.29 ns) takes it 0.25 ns past the other
three; the top's tree is still deeper than release 1.0's (flat insertion 4.366 ns against
3.635 ns), from the tree builder's own trunk on the new placement (*First layouts of the
whole envelope*, T32); the flow's own extraction reads both levels' paths and the
partitions' clock branches faster than sign-off does, so a level changed later must go
through the ECO on sign-off's parasitics again (CL-11, CL-15, CL-17); the top's last ECO
holds the top's registers within a window set from one run's measured offset (0.287 ns).
`signoff run --release` was not run, because `signoff/pending` is not empty.

The tables in *Design review* (`doc/design_review.rst`) list every case found in review and
after it, with the test or run that covers it.

## Test

`make ci` runs the checks of continuous integration: the lock of the specification's
limits, the bench at both levels and the partition's mutants, bench coverage with a
deliberately cut run list that must fail, the partition's flow through stitching with its
abstract and timing views from that placement, the equivalence checker's proof of the
stitched netlist against the RTL, the early sign-off of both levels, the partition's scan
shift simulation on the stitched netlist, the four-state reset runs, the planted faults of
the project's checks, the top's synthesis, and the floorplan and scan target check with
its deliberate bad case. The top's mutants, routing and everything on routed layouts run
in `make signoff`. `.ci/run` installs what it needs and calls `make ci`, which also runs the
unit benches of both levels (`make units`). From a clean clone of 88a3cfa with an empty
HOME it passed all 17 steps in 9 minutes.

## Tools

The project needs the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, Python 3.11 with NumPy,
OpenROAD (layout pictures), KLayout (GDS merge) and the sign-off command `signoff`, which
judges every level. It also needs a synthesis tool, a place-and-route tool that takes
OpenROAD's commands, a simulator and an equivalence checker: `tools/README.rst` names
them, gives their versions and says which tool runs each step.

## Build

`make gds` builds the partition from its RTL to GDS, `make abstract` writes its LEF and
one timing view a corner from the routed database, and `make top-gds` builds the top to
GDS with the routed partitions merged in. The last stage of each level has the sign-off
command extract the filled layout (`signoff run --only parasitics`) and repairs on those
files. `make signoff` does all of that from a clean checkout, runs the sign-off command on
the partition and then on the top, and runs the project's checks (`PROJECT_CHECKS`),
writing each verdict to `build/so/`. The layouts repeat exactly at a fixed thread count,
and the figures above come from `THREADS=8`; the run of 9db1458 took 69 minutes. `make
views` writes the hand-off views of both levels from the routed databases into
`build/views/`, with the hold table, and fails on any view that is missing or empty
(*Sevillana-VDEC integration notes*).

The RTL was last changed in 216fdad, with the partition's outline at 1,663.2 x 3,326.4 um
and the top's at 7,998.72 x 3,999.24 um (*Sevillana-VDEC physical plan*).
