.. ===========================================================================
.. run-31.rst : steppings rebuilt with the derivative's scripts
.. ===========================================================================

==================================================
Run 31: Steppings Rebuilt with the Shared Scripts
==================================================

The derivative shares the flow scripts of A0, and several of them changed
for it: the outline and the floorplan check now take the outline and the
utilization band from each layout's setup, the clock trunk script builds
more than eight lane-crossing gates in groups, the tree step splits leaves
longer than 1,000 um, and the Makefile, the path report and the spare map
generator serve both layouts. A0 and A1 were rebuilt with those scripts in
a worktree whose ``build/`` held older stages (``make gds a1-layout
NUM_CORES=8``), and their final DEF and GDS were compared with run-27's.
The GDS files hold a time stamp, so they were compared by content with
KLayout's ``strmcmp``, which fails on A0 against A1.

1. Results
==========

The first rebuild, at commit b54f124, ran A0 from synthesis and A1's ECO
on it. The second, at commit b6f50f9, ran A0 from the tree step, since only
the tree scripts had changed since, and A1's ECO again; its tree step
reported ``Leaf buffers added for leaves across a channel: 0``. The
results are listed below.

==================  ================================  ================================  ================================
File                run-27 (commit b1f5e0a)           b54f124                           b6f50f9
==================  ================================  ================================  ================================
A0 6_final.def      7b4d9872cfdaa679408f89dc5a911988  7b4d9872cfdaa679408f89dc5a911988  7b4d9872cfdaa679408f89dc5a911988
A0 6_final.gds      8c73ca00f261e125255b36b41e8a180d  0e784aa043e9a7cb6a1d23525a6fa07b  892a8f40beadda37b25449347d05b540
                                                      strmcmp: identical                strmcmp: identical
A1 6_final.def      e0395dd3ee9636b7d7643834d073146a  e0395dd3ee9636b7d7643834d073146a  e0395dd3ee9636b7d7643834d073146a
A1 6_final.gds      d2357c4de762598d3df299f1739808c9  795725986dd9c427dea22cc91d90221b  5d064f967cc254b10a6c2ff2833b2643
                                                      strmcmp: identical                strmcmp: identical
==================  ================================  ================================  ================================

The files that the released configurations include
(``signoff/deming_lpm.limits.toml``, ``signoff/deming_lpm_power.toml``),
both configurations and ``eco/a1.patch`` are unchanged since commit
b1f5e0a (``git diff b1f5e0a -- signoff/deming_lpm.toml
signoff/deming_lpm_a1.toml signoff/deming_lpm.limits.toml
signoff/deming_lpm_power.toml eco/a1.patch`` is empty). Sign-off was not
run on these rebuilds, and the release run of all three layouts from a
clean checkout has not been made (README, section Status).
