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

**Both levels are signed off, and release 1.0 is commit 9e55f80 (tag `v1.0`).** `make -j2
signoff THREADS=6`, run once from a clean clone of that commit with an empty build folder,
gave SIGNOFF PASS on the partition `vdec_stripe` (R12, 27 checks) and on the top `vdec`
(T25, 29 checks, with the partitions read as signed-off macros). Two items stay open: one
of the project's own checks, flat timing, misses by 0.028 ns on one end in `shift` at the
slow corner, and the block is larger than planned (about 233,000 cells and 48 SRAMs
against 84,000 and 20). Both are rows of `signoff/pending`; the release note is
*Sevillana-VDEC release 1.0* (`doc/release.rst`).

![The routed top vdec: standard cells in grey, the 48 SRAMs in blue and the signal pins in yellow, with the four partitions in a row and the output FIFOs above them (layout T25 of the release run, wires and straps hidden)](doc/images/vdec_layout.png)

The specification is in `doc/` (reStructuredText): *Sevillana-VDEC implementation plan*
(`doc/plan.rst`, with the floorplan, clocking and the derived budgets), the coefficient
store, the partition synthesis, the physical plan, the interface, the stream syntax, the
constraints, the verification, the design review and the integration notes. Run records
are in `runs/`, and the tools that run each step are named in `tools/README.rst`.

## Targets and results

Every figure comes from the release run of 9e55f80 unless another run is named: the
partition R12 and the top T25, judged by the sign-off command and the project's checks
(`build/so/` of that run, excerpts in `runs/excerpts/`: `R12_vdec_stripe_signoff.txt`,
`T25_vdec_signoff.txt`, `T25_project_checks.txt`). Timing is at the slow corner with 5% OCV
unless named.

| Target | Required | Measured | Run, record |
|---|---|---|---|
| stream decoded | 1080p60 4:2:2 10-bit, LeGall 5/3 or 9/7, depth up to 3, at least 2:1 | every pair bit-exact in the bench, 1920 wide for each | bench runs `wavelets`, `config_change`, `workload`, `chroma`, both levels |
| one sample a core cycle a partition | 1.0 | the store's model 988 to 990 cycles per 1,088-sample line (641e5d8); 2.14 samples a cycle in each stripe while its output is taken (c9f6da1) | `model/store_schedule.py`, `doc/verification.rst` |
| line time on the workload (`bench_line_cycles`) | at most 1,525 core cycles | 1,336 (9/7 depth 3, 1920 x 128, full ingress rate) | sign-off bench, goals |
| bench | self-checking, bit-exact | every run passes at both levels, and on both netlists from four starts | sign-off bench, gatesim |
| coverage | 90% of lines and branches | partition 99.2% / 98.7%, top 98.7% / 97.2% | sign-off coverage |
| mutants | 85% of all, 70% in control logic | partition 27 of 30 and 16 of 20; top 27 of 30 and 15 of 20 | sign-off mutants, `doc/verification.rst` |
| memories | 20 SRAMs | **48**: 11 a partition (6 store, 5 history) and 4 FIFOs, for capacity and ports | *Sevillana-VDEC implementation plan*, "Memories" |
| cells | about 84,000; the size check 54,000 a partition | partition 50,135 synthesized without buffers and ties (size passes), 66,718 routed; top 18,219 (size passes), 32,088 routed; block about 233,000 synthesized | sign-off size, `make hold-area` |
| partition outline | 1:2 at 52% | 1,663.2 x 3,326.4 um (44 strap pitches) at 48.5% of its free core | `make utilization` |
| top outline, channels | 2:1, under 40 um | 7,998.72 x 3,999.24 um, 37.8 um channels | `make utilization` |
| setup and hold, every mode and corner | met | partition setup +0.258 ns, hold +0.096 ns, reset recovery met; top setup +0.225 ns, hold +0.078 ns | sign-off slack |
| flat timing | met | **`shift` setup -0.028 ns on one end** (`s_axis_tdata[1]`, slow); `func` setup +0.026 ns and hold +0.061 ns, every boundary met | `make flat-timing` |
| `core_clk` tree | 5.1 ns; 2.4 ns to a partition pin, 2.7 ns inside; skew 0.7 ns over the block, 0.5 ns in a partition | insertion 3.635 ns, pins 1.325 to 1.495 ns, inside 2.140 to 2.208 ns; skew 0.576 ns and 0.210 ns; typical 2.339 ns | `make flat-clocks` |
| `rx_clk`, `vid_clk` | 2.7 ns, 0.5 ns skew | `rx_clk` 1.746 ns, 0.076 ns; `vid_clk` 0.944 ns, 0.044 ns | `make flat-clocks` |
| hold buffers and delay cells | at most 10% a level | partition 1.95%, top 8.85% of cell area; every class of the hold table met at every corner | `make hold-area hold-table` |
| static IR drop | 1.5% a level | partition 0.048%, top 0.456% | sign-off ir |
| grid currents within the LEF's DC limits | met, vias read per um2 of cut | worst via stack 32.8% of its limit in the partition, 37.2% at the top | `make current-density` |
| drc, lvs, routing, antenna | clean | clean at both levels | sign-off drc, lvs, routing, antenna |
| power | reported | partition 80.92 mW, block 364.2 mW (the bench's workload at the 9.708 ns period, typical corner) | sign-off power |
| scan | eight chains, every one shifts | every chain of both levels shifts on the routed netlists, 5,559 to 5,573 flops a chain at the top | `make scan-shift-stripe scan-shift-top` |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | every view of both levels from R12 and T25 | `make views`, `doc/integration.rst` |

## Closed and open

Closed: the specification and its documents, the reference model, its cycle models of the
store and the synthesis schedule and the test encoder with the generated cases; the RTL of
both levels for every wavelet and depth at one sample a cycle, with a reviewed memory plan
(*Design review*, "Review of the memory plan for the whole envelope") and a partition
within the size check after its area work; the self-checking bench, coverage and the
mutants of both levels, with every survivor answered by a test or a reading (*Design
review*, "Logic that mutants show to be redundant", mutant 91 still without a test); the
constraints of both levels in both modes; the flow of both levels from RTL to GDS, with
the top's last ECO on sign-off's own parasitics (`make signoff`); sign-off of both levels
(SIGNOFF PASS in the release run); the hand-off views, the hold table and the integration
notes (`make views`, *Sevillana-VDEC integration notes*); the project's own checks but
one; and CI.

Open, each with its figure in `signoff/pending`:

- Flat timing misses by 0.028 ns on one end in `shift` at the slow corner,
  `s_axis_tdata[1]` into `u_ingress/in_data[1]`. The top's last ECO added two delay cells
  there for `func` hold, and flat timing takes the tester's reference from the mean of
  every register, the partitions' included, which comes later than in the top's sign-off,
  where the path meets its budget. Every other flat item is met.
- The block holds about 233,000 cells and 48 SRAMs against the planned 84,000 and 20, for
  the reasons in *Sevillana-VDEC implementation plan*, "Levels and names".

Weaknesses that no check fails on, listed in *Design review*: the shift balancing after
routing counts `rx_clk`'s own offset in the latest tree (CL-12); the top's hold and delay
cells take 8.85% of its cell area against a limit of 10%; the top's flow read its long
south-strip nets about 1 ns faster than sign-off does, so a top changed later must go
through the ECO on sign-off's parasitics again (CL-11). `signoff run --release` was not
required, since the project's flat timing check does not pass; run once on the partition,
it passed 27 checks and failed only `record`, whose file in that clone still held the
figures of the earlier run of 68cf1a5 (*Sevillana-VDEC release 1.0*).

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
in `make signoff`. `.ci/run` installs what it needs and calls `make ci`. From a clean clone
of 7b60710 with an empty HOME it passed all 16 steps in 21 minutes.

## Tools

The project needs the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, Python 3.11 with NumPy,
OpenROAD (layout pictures), KLayout (GDS merge) and the sign-off command `signoff`, which
judges every level. It also needs a synthesis tool, a place-and-route tool that takes
OpenROAD's commands, a simulator and an equivalence checker: `tools/README.rst` names
them, gives their versions and says which tool runs each step.

## Build

`make gds` builds the partition from its RTL to GDS, `make abstract` writes its LEF and
one timing view a corner from the routed database, and `make top-gds` builds the top to
GDS with the routed partitions merged in; the top's last stage has the sign-off command
extract the filled layout (`signoff run --only parasitics`) and repairs on those files.
`make signoff` does all of that from a clean checkout, runs the sign-off command on the
partition and then on the top, and runs the project's checks (`PROJECT_CHECKS`), writing
each verdict to `build/so/`. The layouts repeat exactly at a fixed thread count, and the
figures above come from `THREADS=6`; the release run took 2 hours 13 minutes. `make views`
writes the hand-off views of both levels from the routed databases into `build/views/`,
with the hold table, and fails on any view that is missing or empty (*Sevillana-VDEC
integration notes*).

The RTL is frozen at c1a75f8, with the partition's outline at 1,663.2 x 3,326.4 um and the
top's at 7,998.72 x 3,999.24 um (*Sevillana-VDEC physical plan*).
