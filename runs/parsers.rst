Parser count of the partition
=============================

The partition was synthesized once for each value of ``PARSERS`` from 1 to 4 with
``make parsers``, on commit 529ebc7 with the front-end RTL from the working tree of that
afternoon (the store, the parsers and the dequantizer were not committed yet). Each run is
the full partition at the slow corner with the functional constraints.

=======  =============  =========  ================  ================
Parsers  Cells          Registers  Std-cell area     Estimated slack
=======  =============  =========  ================  ================
1        34,014         5,812      538,987 um2       +0.02 ns
2        43,135         7,060      671,437 um2       +0.08 ns
3        52,973         8,308      811,076 um2       +0.10 ns
4        62,255         9,556      943,786 um2       +0.14 ns
=======  =============  =========  ================  ================

Cells exclude the four SRAMs. Each added parser costs 9,100 to 9,800 cells and 132,000 to
140,000 um2. A parser is about 4,850 cells and a dequantizer about 1,870, so about 2,500
cells of each step are the store's own logic, which grows with the parser count
(``u_store`` is 20,639 cells with one parser and 29,838 with two).

No count comes near the 18,000 cells of the estimate, and one parser is nearest. One
parser is not enough, however. The staged scheme of the store parses every code twice
(an index pass that records each band's start, then the decoding pass), so a 1920-wide
slice row holds 15,232 parser steps against a budget of 12,208 cycles. The store's own
bench measured one parser at 166% of that budget (20,746 cycles a slice row) and two at
84% (12,408 cycles). ``PARSERS = 2`` is therefore kept as the RTL default, and the
partition is larger than planned by the second parser (about 9,100 cells) and by the
store's own logic.

The store's own logic (about 14,000 cells beside its units with two parsers) is the largest
single share of the partition and the first place to look for area.
