# Sevillana-VDEC

Sevillana-VDEC is the SMPTE VC-2 low-delay video decoder of a studio monitoring chip, in
IHP SG13G2 at 103 MHz. It takes a VC-2 stream on a 32-bit AXI4-Stream input, decodes
4:2:2 10-bit pictures of up to 1920 x 1080 and sends them out two pixels per `vid_clk`
cycle. The top level `vdec` parses the stream and deals its slices to four identical
hardened partitions `vdec_stripe` (`u_stripe0` to `u_stripe3`), each of which stores the
compressed slices of a 480-pixel stripe with 32 pixels of overlap on each side, decodes
them and runs the inverse wavelet transform line by line. The top joins the four stripes
through four two-port SRAM FIFOs. The block holds 20 SRAMs.

**The block is not signed off.** Both levels are routed to GDS and have each had one whole
sign-off run, listed below with every item that does not pass. The block decodes LeGall
5/3 at transform depth 1 only, and drops every other wavelet and depth with a `vid_error`
pulse (see "Open").

**RTL freeze.** The RTL of both levels is frozen at commit 5a58c68. A later change to
`rtl/` needs a reason from a report, a review or a failing test. The outlines derived from
the routed layouts of this RTL are in *Sevillana-VDEC implementation plan*, section
"Outlines at RTL freeze".

![The routed top vdec: standard cells in grey, the 20 SRAMs in blue and the signal pins in yellow, with the four partitions in a row and the output FIFOs above them (layout T13, wires and straps hidden)](doc/images/vdec_layout.png)

The specification is in `doc/` (reStructuredText): *Sevillana-VDEC implementation plan*
(`doc/plan.rst`, with the floorplan, clocking and the derived budgets), the interface,
the stream syntax, the constraints, the verification, the design review and the
integration notes. Run records are in `runs/`.

## Targets and results

Layout run R7 is the routed partition that the flow wrote at 23:21 UTC with the flow of
commit ff0ffb2, and layout run T13 the routed top that the flow wrote at 01:50 UTC with
the RTL of 5a58c68 and the flow of 19bfacd (`runs/runs.csv`). Sign-off figures come from
the whole run on each (`runs/signoff_runs.rst`), at the slow corner with 5% OCV unless
named; the other figures name their record. `make signoff` from a clean checkout of
b411375 ran in 112 minutes: it rebuilt the partition and the top with DEFs equal byte for
byte to R7's and to the earlier top layout T12's, and its sign-off runs and project
checks gave the results of R7 and T12 (`runs/signoff_runs.rst`). T13's changes were built
with the same make targets.

| Target | Required | Measured | Run, record |
|---|---|---|---|
| stream decoded | 1080p60 4:2:2 10-bit, LeGall 5/3 or 9/7, depth up to 3, at least 2:1 | LeGall 5/3 at depth 1 only; the five other pairs are dropped with `vid_error` | `model/history_map.py`, `model/store_map.py`, bench run `wavelets` |
| line time on the workload (`bench_line_cycles`) | at most 1,525 core cycles | 1,400, on a 1920 x 128 LeGall 5/3 depth-1 picture at 2:1 (the 9/7 depth-3 picture of the workload is dropped) | sign-off on R7 and T13 |
| bench | self-checking, bit-exact against the reference model | every run passes at both levels | sign-off on R7 and T13 |
| coverage | 90% of lines and branches | top 98.2% / 96.5%, partition 98.7% / 98.0% | `runs/ver.rst` |
| mutants | 26 of 30, and 14 of 20 in control logic | **top 22 of 30** and 18 of 20, **partition 25 of 30** and 17 of 20 | sign-off on R7 and T13, `runs/ver.rst` |
| setup, both modes, every corner | met | partition +0.444 ns, top +0.451 ns | sign-off on R7 and T13 |
| hold, both modes, every corner | met | partition +0.080 ns, top +0.067 ns | sign-off on R7 and T13 |
| flat timing across the hierarchy | met in both modes at three corners | met: worst setup +0.165 ns, worst hold +0.037 ns (`shift`, fast) | T13, `runs/flat.rst` |
| `core_clk` insertion | 2.4 ns to a partition pin, 2.7 ns inside, 5.1 ns to any sink | 0.94 to 1.03 ns, 2.08 ns, 3.14 ns | T13, `runs/flat.rst` |
| `core_clk` skew | 0.5 ns in a partition, 0.7 ns over the block | 0.333 ns; **1.031 ns over the block** | T13, `runs/flat.rst` |
| `rx_clk`, `vid_clk` | 2.7 ns, 0.5 ns skew | 1.12 and 1.33 ns, 0.09 and 0.21 ns | T13, `runs/flat.rst` |
| trees in `shift` | within 0.5 ns | 0.282 ns apart | T13, `runs/flat.rst` |
| hold buffers and delay cells | at most 10% of standard-cell area a level | partition 1.13%, top 4.59% | R7, T13, `runs/area.rst` |
| hold table per level, corner and path class | delivered | every class met at both levels; at the top, fast corner: crossing +0.117 ns, SRAM pin +0.162 ns, scan shift +0.055 ns, port +0.226 ns, video outputs +0.534 ns | R7, T13, `runs/area.rst` |
| utilization, channels | 52% planned; channels under 40 um | partition 49.0%; channels 37.8 um | R7, T13, `runs/area.rst` |
| static IR drop | 1.5% a level, 3% in all | partition 0.54%; top 0.33% | sign-off on R7 and T13 |
| grid currents within the LEF's DC limits | met | worst 55.8% of a Metal1 limit at either level, vias read per cut | `runs/area.rst` |
| scan | eight chains, every one shifts | every chain of both routed levels shifts its pattern with no mismatch | R7, T13, `runs/sim.rst` |
| control outputs after reset | known | known at both levels, RTL and routed netlists | `runs/sim.rst` |
| cells and SRAMs | about 84,000 cells, 20 SRAMs | 56,199 a routed partition and 28,712 at the routed top (about 254,000 in all), 20 SRAMs | R7, T13 |
| sign-off | SIGNOFF PASS at every level | partition: 26 checks pass, `rtl` and `mutants` open; top: 25 checks pass (`ir` among them, reported failed only on a stale pending row), `mutants` and `levels` open, and `equiv`, `rtl` and `placement` open on `tool:` rows | R7, T13, `runs/signoff_runs.rst` |

## Closed and open

Closed: the specification and its documents, the reference model and encoder with the
generated cases, the RTL of both levels at full size (frozen), the self-checking bench
and its runs, coverage, the constraints of both levels in both modes, the flow of both
levels from RTL to GDS (`make signoff`), the project's own checks (flat timing and clock
trees, scan shift, four-state reset, hold area and hold table, utilization and channels,
current density), and CI.

Open, each with its figure in `signoff/pending`:

- Only LeGall 5/3 at depth 1 fits the partition's history SRAM under the synthesis
  schedule as built (3,264 of 4,096 coefficients; 4,352 to 10,744 for the other pairs).
  Deslauriers-Dubuc 9/7 at depth 3 at 2:1 also overflows the coefficient store (3,943 of
  3,072 words). These modes are flagged and dropped. LeGall 5/3 at depth 2 and 9/7 at
  depth 1 would fit the four SRAMs together (*Design review*, R-M2-1).
- The partition reconstructs 0.78 samples a cycle, not one, because its DC prediction
  takes two cycles a value. The line time still meets its limit with 8% in hand.
- The block is about three times the planned cell count.
- Mutants: the top catches 22 of 30 and the partition 25 of 30, against 26. The
  survivors and the reason for each are in *Sevillana-VDEC verification*, section
  "Mutants".
- The `core_clk` skew over the block is 1.031 ns against 0.7 ns: the top's own sinks
  span 0.875 ns and arrive ahead of the partitions' flops.
- The partition's sign-off run predates the top's last RTL change, which leaves the
  partition unchanged, so the top's `levels` check fails.
- Three items stay open because the sign-off command cannot serve the design (rows that
  begin with `tool:`), each with the project's own check standing in: the partition's
  `rtl` check pairs no register of an unpacked array (the equivalence checker's proof of
  the stitched netlist and sign-off's own `equiv` stand in); the top's `equiv` and `rtl`
  checks compare the eight partition `scan_in` pins that stitching rewires (the scan
  shift simulation stands in); the top's placement legality run stops without a verdict
  (the flow's `check_placement` after fill stands in).
- The DC current limits of the vias are read per cut. Read per square micron of cut area
  they would be about 28 times tighter, and the kit's rule text was not read.

The tables in *Design review* (`doc/design_review.rst`) list every case found in review and
after it, with the test or run that covers it.

## Test

`make ci` runs the checks of continuous integration: the lock of the specification's
limits, the bench and mutants at both levels, bench coverage with a deliberately cut run
list that must fail, the partition's flow through routing and its abstract, its
equivalence with the RTL after stitching, the early sign-off of both levels, the
partition's scan shift simulation, the four-state reset runs, the planted faults of the
project's checks, and the floorplan and scan target check with its deliberate bad case.
`.ci/run` installs what it needs and calls it.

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
