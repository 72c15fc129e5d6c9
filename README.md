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

**The block is not signed off.** The RTL decodes every wavelet and depth and passes every
bench run. The partition of this RTL (R8) is routed, and with the fixes that its sign-off
run found its only failing check is size, with `rtl` open. The top of this RTL (T15) is
routed but misses timing, and its closure is the next work. The last top whose sign-off
failed nothing but mutants, levels and the legality check's own fault is T14, on the
earlier RTL that decoded LeGall 5/3 at depth 1 only. No release has been made.

![The routed top vdec of the whole envelope: standard cells in grey, the 48 SRAMs in blue and the signal pins in yellow, with the four partitions in a row and the output FIFOs above them (layout T15, wires and straps hidden)](doc/images/vdec_layout.png)

The specification is in `doc/` (reStructuredText): *Sevillana-VDEC implementation plan*
(`doc/plan.rst`, with the floorplan, clocking and the derived budgets), the coefficient
store, the partition synthesis, the physical plan, the interface, the stream syntax, the
constraints, the verification, the design review and the integration notes. Run records
are in `runs/`, and the tools that run each step are named in `tools/README.rst`.

## Targets and results

The RTL figures come from commit c9f6da1 (the bench and mutants) and the merge 16835c9
(coverage), the layout figures of the whole envelope from R8 and T15, built from 16835c9
in a scratch clone (`runs/envelope_layouts.rst`), and the figures marked T14 or R7 from the
earlier RTL of 5a58c68 (`runs/signoff_runs.rst`). Sign-off figures are at the slow corner
with 5% OCV unless named.

| Target | Required | Measured | Run, record |
|---|---|---|---|
| stream decoded | 1080p60 4:2:2 10-bit, LeGall 5/3 or 9/7, depth up to 3, at least 2:1 | every pair bit-exact in the bench, 1920 wide for each | bench runs `wavelets`, `config_change`, `workload`, `chroma` |
| one sample a core cycle a partition | 1.0 | 2.14 a cycle in each stripe while its output is taken; the store's model 988 to 991 cycles per 1,088-sample line | `doc/verification.rst`, `model/store_schedule.py` |
| line time on the workload (`bench_line_cycles`) | at most 1,525 core cycles | 1,336 (9/7 depth 3, 1920 x 128, full ingress rate) | sign-off bench, c9f6da1 |
| bench | self-checking, bit-exact | all 12 runs pass at both levels | sign-off bench, c9f6da1 |
| coverage | 90% of lines and branches | top 98.6% / 97.2%, partition 99.1% / 98.6% | sign-off coverage, 16835c9 |
| mutants | 26 of 30, and 14 of 20 in control logic | partition 27 of 30 and 16 of 20; **top 22 of 30** on the earlier RTL, not yet drawn on this one | `doc/verification.rst` |
| memories | 20 SRAMs | **48**: 11 a partition (6 store, 5 history) and 4 FIFOs, for capacity and ports | *Sevillana-VDEC implementation plan*, "Memories" |
| cells | about 84,000 | **R8 80,316 a partition, T15 33,574, about 355,000 in all**; partition synthesis 61,267 against the size check's 54,000 | R8, T15 |
| partition outline | 1:2 at 52% | 1,701.0 x 3,402.0 um at 52.3% | R8, `make utilization` |
| top outline, channels | 2:1, under 40 um | 8,149.92 x 4,074.84 um, 37.8 um | T15 |
| setup and hold, every mode and corner | met | partition: met, setup +0.030 ns, hold +0.068 ns (all 39 items, after the scan budgets were set for the taller partition); **top T15: recovery -2.389 ns, setup -0.329 ns, hold -0.044 ns**; T14 +0.665 / +0.081 ns | R8, T15, T14 |
| flat timing, clocks | met; `core_clk` 5.1 ns, skew 0.7 ns over the block | **T15: insertion 5.140 ns, skew 1.683 ns**; T14: 3.139 ns, 0.454 ns, all flat timing met | `runs/envelope_layouts.rst`, `runs/flat.rst` |
| `rx_clk`, `vid_clk` | 2.7 ns, 0.5 ns skew | T15: 1.46 and 1.42 ns | T15 |
| hold buffers and delay cells | at most 10% a level | R8 1.53%, T14 4.54% | `make hold-area` |
| static IR drop | 1.5% a level | R8 0.05%; T14 0.33% (T15 not solved) | sign-off `ir` |
| grid currents within the LEF's DC limits | met, vias read per um2 of cut | R8 met (worst via stack 39.8%); **T14 174%** on the earlier grid | `make current-density`, `runs/area.rst` |
| drc, lvs | clean | R8 clean; T14 clean | sign-off `drc`, `lvs` |
| scan | eight chains, every one shifts | every chain of R7 and T14 shifts; the new layouts were not simulated | `runs/sim.rst` |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | `make views` builds them from R7 and T14 | `doc/integration.rst` |

## Closed and open

Closed: the specification and its documents, the reference model, its cycle models of the
store and the synthesis schedule and the test encoder with the generated cases; the RTL
of both levels for every wavelet and depth, with a reviewed memory plan (*Design review*,
"Review of the memory plan for the whole envelope"); the self-checking bench, coverage and
the partition's mutants; the constraints of both levels in both modes, with the scan
ports timed from their clock pins; the flow of both levels from RTL to GDS (`make
signoff`) and the hand-off views (`make views`); the project's own checks (flat timing and
clock trees, scan shift, four-state reset, hold area and hold table, utilization and
channels, current density read per um2 of cut area); and CI.

Open, each with its figure in `signoff/pending`:

- The top of the new RTL (T15) misses timing: the core reset's recovery (-2.389 ns) across
  the 8 mm top, setup and hold by up to 0.33 and 0.044 ns, slew on four composer pins and
  clock slew on 18, and flat `core_clk` insertion and skew (5.140 ns, 1.683 ns). The
  causes and the next changes are in `runs/envelope_layouts.rst`.
- The partition has 61,267 cells against the size check's 54,000 (1.5 times the planned
  36,000), and the block about 355,000 cells and 48 SRAMs against the planned 84,000 and 20.
  Three parsers, the store's six SRAM ports and a back end for every pair set the size
  (*Sevillana-VDEC implementation plan*, "Levels and names").
- The top's mutants have not been drawn on the new RTL (22 of 30 on the earlier one).
- The partition's `rtl` check on R8 leaves 16 registers differing and 43 undecided, and
  pairs no register of 1,838, because the RTL reader names unpacked arrays flat and the
  netlist two-dimensionally (the equivalence checker's proof and sign-off's `equiv`
  stand in). The top's placement legality run stops without a verdict (a `tool:` row,
  with the flow's `check_placement` standing in), and the top's `levels` check follows
  the partition's run.
- The top's grid of T15 has not been solved for drop and current; on T14 its strips' via
  stacks carried 174% of the per-area limit.
- The layouts R8 and T15 were built from 16835c9 in a scratch clone; the RTL has since
  changed by one proved-equivalent line (c9f6da1), so `make signoff` now rebuilds both.

The tables in *Design review* (`doc/design_review.rst`) list every case found in review and
after it, with the test or run that covers it.

## Test

`make ci` runs the checks of continuous integration: the lock of the specification's
limits, the bench at both levels and the partition's mutants, bench coverage with a
deliberately cut run list that must fail, the partition's flow through stitching with its
abstract and timing views from that placement, its equivalence with the RTL after
stitching, the early sign-off of both levels, the partition's scan shift simulation on
the stitched netlist, the four-state reset runs, the planted faults of the project's
checks, the top's synthesis, and the floorplan and scan target check with its deliberate
bad case. The top's mutants, routing and everything on routed layouts run in `make
signoff`. `.ci/run` installs what it needs and calls it; from a clean clone of b680e7e
with an empty HOME it passed all 16 steps in 15 minutes.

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
project's checks (`PROJECT_CHECKS`), writing each verdict to `build/so/`.
`make views` writes the hand-off views of both levels from the routed databases into
`build/views/` and fails on any that is missing or empty (*Sevillana-VDEC integration
notes*). The RTL freeze declared at 5a58c68 was reopened for the whole envelope and has not
been declared again; the outlines of the new partition and top are in *Sevillana-VDEC
physical plan*.
