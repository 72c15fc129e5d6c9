# Sevillana-VDEC

Sevillana-VDEC is the SMPTE VC-2 low-delay video decoder of a studio monitoring chip. It
decodes one 1080p60 4:2:2 10-bit contribution feed, compressed 2:1 or more, for the
monitor's confidence display, in IHP SG13G2 at 103 MHz. The top level `vdec` parses the
stream and deals its slices to four identical hardened partitions `vdec_stripe`, each of
which reconstructs a 480-pixel stripe. The block holds 20 SRAMs and was planned at about
84,000 cells.

The design is specified in `doc/` (reStructuredText): the implementation plan with its
floorplan and clocking, the interface, the stream syntax, the design review and the
integration notes.

The block is not signed off.

![The partition vdec_stripe after placement, with its four SRAMs on the west side](doc/images/vdec_stripe_placed.png)

## Targets and results

Runs are listed in `runs/runs.csv`. No layout is routed yet.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| throughput, 1920-pixel line (`bench_line_cycles`) | at most 1,525 core cycles | not measured yet | |
| output under a stream paced at 1080p60 | every line one unbroken burst | not measured yet | |
| setup, both modes, slow corner with OCV | met at 103 MHz | `func` at placement with ideal clocks: partition +0.805 ns, top -0.904 ns (`core_rst_n` to `s_axis_tready`); `shift` not measured yet | S5, T5 at 5a2bc92 |
| hold, both modes, slow, typical and fast corners | met | not repaired yet: -0.645 ns partition, -0.644 ns top at placement, slow corner | S5, T5 at 5a2bc92 |
| hold buffers and delay cells, each partition and the top | at most 10% of standard-cell area | not measured yet | |
| `core_clk` insertion | 5.1 ns port to sink, 2.7 ns within a partition | not measured yet | |
| `core_clk` skew | 0.7 ns over the block, 0.5 ns within a partition | not measured yet | |
| `rx_clk` and `vid_clk` insertion and skew | 2.7 ns, 0.5 ns | not measured yet | |
| static IR drop, each rail | 3% (1.5% top, 1.5% partition) | not measured yet | |
| grid currents | within the LEF's DC limits | not measured yet | |
| partition outline | 1:2 at 52% utilization | 1,171.8 x 2,343.6 um, 50.2% over the rows at placement | S5 at 5a2bc92 |
| top outline | 2:1 | 6,033.1 x 3,016.4 um | T5 at 5a2bc92 |
| channels between partitions | under 40 um | 37.8 um | T5 at 5a2bc92 |
| ingress port | inputs 0.8 to 10.4 ns, `s_axis_tready` 10.4 ns | not measured yet | |
| video port | output delay 6.1 ns, hold 1.0 ns | not measured yet | |
| coefficient read to output FIFO write | at most 32 core cycles without contention | not measured yet | |
| parser bit-pointer update | closed in one cycle | not measured yet | |
| hold table per level and corner, by path class | delivered | not built yet | |
| cells and SRAMs as placed | about 84,000 cells, 20 SRAMs | 47,173 a partition and 23,365 at the top (about 212,000 in all), 20 SRAMs | S5, T5 at 5a2bc92 |
| sign-off, every level | SIGNOFF PASS, hold met at all three corners | not run yet | |

## Closed and open

The plan has been reviewed, and the fixes of the twelve findings are in it. The ports and
their behaviour, the stream syntax and the reference model are written, and both levels
are synthesized and placed.

Open:

- Under the present synthesis schedule the history SRAM holds only LeGall 5/3 at depth 1.
  Pictures with any other wavelet and depth are flagged and dropped.
- Deslauriers-Dubuc 9/7 at depth 3 at 2:1 does not fit the four SRAMs of a partition. The
  throughput workload uses that configuration, so it gives no figure while this is so.
- The block is about 2.5 times the planned cell count, and the outlines have grown to match.
- Every target in the table above that is not measured yet or not met.
- The scan budgets of the top are locked against the mean register arrival, while the
  tester is timed from the clock pin.

The table in *Design review* lists every case found in review and the test or run that
covers it.

## Test

`make ci` runs the checks of continuous integration, and `.ci/run` calls it.

## Tools

The project needs the IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`, Python 3.11 with
NumPy, OpenROAD (for the layout pictures), KLayout and the sign-off command `signoff`. It
also needs a synthesis tool, a place-and-route tool that takes OpenROAD's commands, a
simulator and an equivalence checker. `tools/README.rst` names them, gives their versions
and says which tool runs each step.

## Build

`make` builds the partition from a clean checkout into `build/`, through placement and its
abstract views, and `make top-place` places the top. Routing, the hand-off views and
`make signoff` are not written yet.
