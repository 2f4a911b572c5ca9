Stock clock tree on the p2 placement
====================================

Run c1 continues run p2 (commit 7e1506b) with the flow's stock tree builder:
no scripted trunk, no matched ``axi_clk`` root delay and no scan chains yet.
After the tree the committed SDC is read again with ``clock_tree_built`` set,
and setup and hold are repaired. Figures below are from our own OpenSTA
session on ``4_cts.odb`` with propagated clocks and parasitics estimated from
placement, both corners loaded.

=====================================  ===========  ==============
figure                                 c1           target
=====================================  ===========  ==============
setup WNS at ss (ns)                   -0.13        0
setup TNS at ss (ns)                   -0.29        0
hold worst slack (ns)                  +0.15        0
``clk`` latency, min to max (ns)       2.07 - 8.05  at most 3.5
``clk`` skew, macros included (ns)     5.98         at most 0.7
``axi_clk`` latency (ns)               0.59 - 1.69  matched to clk
``fe_clk`` latency (ns)                0.73 - 2.19  at most 3.5
=====================================  ===========  ==============

The tree step's own report shows WNS -2.50 ns, which is the slack before the
post-tree repair.

The stock tree puts the ten macros' clock pins at the end of the ``clk``
tree, 8.05 ns from the pin, while the flops sit between 2.1 and 5 ns. The
insertion and skew targets are missed by far. This is the case that the
plan's scripted trunk to the clock gates and the balancing of gated against
free branches are meant for, and the macro clock pins need to be taken off the
tree builder's macro tree and hung on the register tree. Not done yet: the
trunk, the ``axi_clk`` root delay, our own insertion and skew report at ss
and ff, and timing with extracted parasitics.

Worst setup endpoints after repair::

    u_sequencer.count_truncated[15]   17.41   17.54   -0.13 (VIOLATED)
    u_sequencer.count_truncated[14]   17.42   17.51   -0.08 (VIOLATED)
    u_sequencer.count_dropped[15]     17.39   17.47   -0.07 (VIOLATED)
    u_detector.beta_backward[49]      17.35   17.35    0.00 (MET)
