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

**The block is not signed off.** The RTL decodes every wavelet and depth at one sample a
core cycle and passes every bench run, and it is frozen again at c1a75f8. `make signoff`
was run once from a clean clone of 68cf1a5 (`make -j2 signoff THREADS=5`, the release
run, partition R10 and top T23). It gives SIGNOFF FAIL at both levels. On the partition
22 checks pass, among them size (50,135 cells against 54,000), rtl, equiv, mutants,
coverage, gatesim, electrical, clocks, power and ir, and five fail: the reset's recovery
(-1.368 ns), and the routing, DRC, LVS and antenna faults that the ECO stage's reroute
left in the crowded south band. The top fails its slack, by the partition's
recovery inside its timing view and by -0.274 ns on the tester's inputs in `shift`, and
its LVS cannot take the partitions as clean; its routing and antenna checks pass, and its DRC had not
ended after 70 minutes when these figures were taken. After that run the
partition's bands were packed at 55% instead of 65%, and its flow (R11, not a release run)
then passes 25 checks, drc and lvs among them, and fails only recovery (-0.295 ns) and
four pins over their slew or load limits. No release has been made.

![The routed top vdec: standard cells in grey, the 48 SRAMs in blue and the signal pins in yellow, with the four partitions in a row and the output FIFOs above them (layout T23 of the release run, wires and straps hidden)](doc/images/vdec_layout.png)

The specification is in `doc/` (reStructuredText): *Sevillana-VDEC implementation plan*
(`doc/plan.rst`, with the floorplan, clocking and the derived budgets), the coefficient
store, the partition synthesis, the physical plan, the interface, the stream syntax, the
constraints, the verification, the design review and the integration notes. Run records
are in `runs/`, and the tools that run each step are named in `tools/README.rst`.

## Targets and results

Every figure comes from the release run on 68cf1a5 unless another run is named: the
partition R10 and the top T23, judged by the sign-off command and the project's checks
(`build/so/` of that run, excerpts in `runs/excerpts/`). Timing is at the slow corner with
5% OCV unless named. R11 is the partition with the bands at 55% (commit a934906), which no
top has been built on.

| Target | Required | Measured | Run, record |
|---|---|---|---|
| stream decoded | 1080p60 4:2:2 10-bit, LeGall 5/3 or 9/7, depth up to 3, at least 2:1 | every pair bit-exact in the bench, 1920 wide for each | bench runs `wavelets`, `config_change`, `workload`, `chroma`, both levels |
| one sample a core cycle a partition | 1.0 | the store's model 988 to 990 cycles per 1,088-sample line (641e5d8); 2.14 samples a cycle in each stripe while its output is taken (c9f6da1) | `model/store_schedule.py`, `doc/verification.rst` |
| line time on the workload (`bench_line_cycles`) | at most 1,525 core cycles | 1,336 (9/7 depth 3, 1920 x 128, full ingress rate) | sign-off bench |
| bench | self-checking, bit-exact | every run passes at both levels, and on both netlists from four starts | sign-off bench, gatesim |
| coverage | 90% of lines and branches | partition 99.2% / 98.7%; the top passes | sign-off coverage |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 16 of 20; top passes both bars in the release run (26 of 30 and 16 of 20 in its draw on 8afd508) | sign-off mutants, `doc/verification.rst` |
| memories | 20 SRAMs | **48**: 11 a partition (6 store, 5 history) and 4 FIFOs, for capacity and ports | *Sevillana-VDEC implementation plan*, "Memories" |
| cells | about 84,000; the size check 54,000 a partition | partition synthesis 53,318 (50,135 without buffers and ties, size passes), 67,847 placed; block about 233,000 synthesized | sign-off size, placement |
| partition outline | 1:2 at 52% | 1,663.2 x 3,326.4 um (44 strap pitches) at 49.0% of its free core | R10, `make utilization` |
| top outline, channels | 2:1, under 40 um | 7,998.72 x 3,999.24 um, 37.8 um channels | T23 |
| setup and hold, every mode and corner | met | **partition: recovery -1.368 ns** (R11: -0.295 ns), every other item met, hold +0.060 ns; **top: -0.968 ns minimum period from the partition's view, -0.274 ns on the tester's inputs in `shift`**, every other item met | sign-off slack |
| flat timing, clocks | met; `core_clk` 5.1 ns, skew 0.7 ns over the block, 0.5 ns in a partition | **`core_clk` insertion 5.527 ns** (port to partition pins 3.27 to 3.36 ns against a budget of 2.4, inside a partition 2.17 ns), skew 0.611 ns over the block and 0.348 ns in a partition; **flat setup -1.431 ns in `func`** (the partition's reset) and -0.227 ns in `shift`; typical 3.533 ns and 0.386 ns | `make flat-timing flat-clocks` |
| `rx_clk`, `vid_clk` | 2.7 ns, 0.5 ns skew | `rx_clk` 1.580 ns, 0.123 ns; `vid_clk` 0.996 ns, 0.014 ns | `make flat-clocks` |
| hold buffers and delay cells | at most 10% a level | partition 2.22%, top 4.82% of cell area; every class of the hold table met at every corner | `make hold-area` |
| static IR drop | 1.5% a level | partition 0.06%, top 0.46% | sign-off ir |
| grid currents within the LEF's DC limits | met, vias read per um2 of cut | met at both levels: worst via stack 49.6% of its limit in the partition, 36.3% at the top, no segment over | `make current-density` |
| drc, lvs, routing, antenna | clean | **partition: 20 DRC markers, 15 LVS shorts, 66 router violations and 8 antenna nets** from the ECO stage's reroute (R11: all four clean); top: routing and antenna clean, LVS cannot take R10 as clean, DRC not ended | sign-off drc, lvs, routing, antenna |
| power | reported | partition 80.97 mW (the bench's workload at the 9.708 ns period); the top's power check passes, and its total comes with the run's report, which had not ended | sign-off power |
| scan | eight chains, every one shifts | every chain of both levels shifts (release run's netlists) | `make scan-shift-stripe scan-shift-top` |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | **not built from the release run**: `make views` stops at the partition's extraction, which refuses R10's 41 shorted nets; the target built every view from R7 and T13 | `make views`, `doc/integration.rst` |

## Closed and open

Closed: the specification and its documents, the reference model, its cycle models of the
store and the synthesis schedule and the test encoder with the generated cases; the RTL of
both levels for every wavelet and depth at one sample a cycle, with a reviewed memory plan
(*Design review*, "Review of the memory plan for the whole envelope") and a partition
within the size check after its area work (50,135 cells counted); the self-checking
bench, coverage and the mutants of both levels, with every survivor answered by a test or
a reading (*Design review*, "Logic that mutants show to be redundant", mutant 91 still
without a test); the constraints of both levels in both modes, with the scan ports timed
from their clock pins; the rtl check of the partition, which now pairs every register;
the flow of both levels from RTL to GDS (`make signoff`) and the hand-off views (`make
views`); the project's own checks (flat timing and clock trees, scan shift, four-state
reset, hold area and hold table, utilization and channels, current density read per um2
of cut area); and CI.

Open, each with its figure in `signoff/pending`:

- The partition of the release run (R10) misses the reset's recovery by 1.368 ns, and
  the ECO stage's reroute left 66 router violations, 20 DRC markers, 15 LVS shorts and 8
  antenna nets beside `u_coef0` at the south band's lower edge. The bands are now packed
  at 55%, and that flow (R11) passes drc, lvs, routing and antenna and misses recovery by
  0.295 ns on six pins,
  with four pins over their slew or load limit at `u_coef0` and the shared read bus. No
  top has been built on R11.
- The top (T23) misses its minimum period by 0.968 ns only through the partition's view,
  which carries the partition's recovery miss, and the tester's inputs in `shift` by
  0.274 ns. Its LVS cannot judge the partitions inside it until they are clean.
- The top's timing moves by up to 0.7 ns of clock arrival at the partitions from one run
  to the next (*First layouts of the whole envelope*, T16 to T22).
- The block holds about 233,000 cells and 48 SRAMs against the planned 84,000 and 20, for
  the reasons in *Sevillana-VDEC implementation plan*, "Levels and names".
- The hand-off views of the release run could not be written, because extraction refuses
  R10's shorted nets.
No release has been made: a block with routing faults in its partition is not handed off.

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
of 3edf8f8 with an empty HOME it passed all 16 steps in 20 minutes, beside the release run.

## Tools

The project needs the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, Python 3.11 with NumPy,
OpenROAD (layout pictures), KLayout (GDS merge) and the sign-off command `signoff`, which
judges every level. It also needs a synthesis tool, a place-and-route tool that takes
OpenROAD's commands, a simulator and an equivalence checker: `tools/README.rst` names
them, gives their versions and says which tool runs each step.

## Build

`make gds` builds the partition from its RTL to GDS, `make abstract` writes its LEF and
one timing view a corner from the routed database, and `make top-gds` builds the top to
GDS with the routed partitions merged in. `make signoff` does all of that from a clean
checkout, runs the sign-off command on the partition and then on the top, and runs the
project's checks (`PROJECT_CHECKS`), writing each verdict to `build/so/`. The layouts are
repeatable at a fixed thread count, and the figures above come from `THREADS=5`.
`make views` writes the hand-off views of both levels from the routed databases into
`build/views/` and fails on any that is missing or empty (*Sevillana-VDEC integration
notes*).

The RTL is frozen again at c1a75f8, with the partition's outline at 1,701.0 x 3,402.0 um
and the top's at 8,149.92 x 4,074.84 um (*Sevillana-VDEC physical plan*).
