Stock clock tree on the p2 placement
====================================

Run c1 continues run p2 (commit 7e1506b) with the flow's stock tree builder:
no scripted trunk, no matched ``axi_clk`` root delay and no scan chains yet.
After the tree the committed SDC is read again with ``clock_tree_built`` set,
and setup and hold are repaired. Figures below are from our own OpenSTA
session on ``4_cts.odb`` with propagated clocks and parasitics estimated from
placement, both corners loaded.

=====================================  ===========  ===========  ==========
figure                                 c1 at ss     c1 at ff     target
=====================================  ===========  ===========  ==========
setup WNS (ns)                         -0.13                     0
setup TNS (ns)                         -0.29                     0
hold worst slack (ns)                               +0.15        0
``clk`` insertion, registers (ns)      7.22         2.83         3.5
``clk`` skew, registers (ns)           1.37         0.54         0.7
``clk`` insertion, macros (ns)         8.05         3.12         3.5
``clk`` skew with macros (ns)          2.20         0.83         0.7
``axi_clk`` insertion, skew (ns)       1.69, 0.04   0.67, 0.02
``fe_clk`` insertion, skew (ns)        2.19, 0.15   0.87, 0.06   3.5, 0.7
``clk`` to ``axi_clk`` at crossings    5.56         2.16         0.7
=====================================  ===========  ===========  ==========

Slack figures are from one OpenSTA session with both corners loaded. The
clock figures are from ``scripts/clock_report.sh``, which loads one corner a
session, because with both loaded the latencies mix corners. An earlier
reading of this run from the two-corner session gave 2.07 to 8.05 ns and a
skew of 5.98 ns, which set a fast minimum against a slow maximum.

The tree step's own report shows WNS -2.50 ns, which is the slack before the
post-tree repair.

The stock tree puts the ten macros' clock pins at the end of the ``clk``
tree, 8.05 ns from the pin at ss, and every ``clk`` register lies between 5.85
and 7.22 ns. The insertion and skew targets are missed by far, and the
``axi_clk`` registers, at 1.69 ns, sit 5.56 ns ahead of the ``clk`` registers
they exchange data with. This is the case that the
plan's scripted trunk to the clock gates and the balancing of gated against
free branches are meant for, and the macro clock pins need to be taken off the
tree builder's macro tree and hung on the register tree. Not done yet: the
trunk, the ``axi_clk`` root delay and timing with extracted parasitics.

Worst setup endpoints after repair::

    u_sequencer.count_truncated[15]   17.41   17.54   -0.13 (VIOLATED)
    u_sequencer.count_truncated[14]   17.42   17.51   -0.08 (VIOLATED)
    u_sequencer.count_dropped[15]     17.39   17.47   -0.07 (VIOLATED)
    u_detector.beta_backward[49]      17.35   17.35    0.00 (MET)
