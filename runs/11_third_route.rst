Third pass to GDS
=================

Run r4 took the frozen RTL through the flow of commit deb94da at eight
threads, from synthesis on. A first attempt, with the flow of commit
6bb1b62, was lost with its machine in the routed-database stage. The
rebuild from a clean checkout repeated every figure of that attempt up to
the end of the route stage, as expected at a fixed thread count, and only
the routed-database stage's antenna repair differs (see below). It carries the fixes that
r3's reports called for:

* the ``clk`` taps of 40 registers and the small synthesis gates drive
  their registers straight from the scripted inverters (trial t3), and the
  tree builder works only on ``axi_clk`` and ``fe_clk``
* the scan enable tree takes every load, the RTL gates' test enables too,
  and ends in one root, driven from a buffer beside the pin
* detailed routing runs until it converges (at most 30 passes), with
  antenna repair after it, and global route repairs antennas a second time
  with a 30% ratio margin
* the routed-database stage repairs slew and capacitance and then timing,
  reroutes a net whose pin loses its access point (DRT-1231), and repairs
  antennas after its own route

Placement and tree
------------------

Placement repeats r3's (3,783,555 um2, 46% of the core, setup +0.02 ns with
ideal clocks). The scan enable now reaches 11,384 loads under 556 buffers
in five levels, and one buffer at the pin drives the root.

The tree step took 9 minutes. Its repair met setup (+0.016 ns) and put in
1,465 hold buffers (1,825 in r3). ``scripts/clock_report.sh`` on the tree's
database, parasitics estimated from placement, the active edge only:

=====================================  ========  ========  ========  =======
figure (ns)                            r3 ss     r4 ss     r4 ff     limit
=====================================  ========  ========  ========  =======
``clk`` insertion, registers           4.709     3.840     1.828     3.5
``clk`` skew, registers                0.608     0.690     0.580     0.7
``clk`` insertion, macros              4.670     3.729     1.664     3.5
``axi_clk`` insertion, registers       -         3.974     1.536     3.5
``clk`` to ``axi_clk`` at crossings    0.621     0.773     0.375     0.7
=====================================  ========  ========  ========  =======

The r3 column was taken over both edges, which for ``axi_clk`` read the
falling edge of its non-inverting root delay (4.781 ns), an edge that no
register uses. The report now reads the active edge. Trial t3 had 0.399 ns
of skew and 0.543 ns at the crossings on r3's placement, so the balancing
loses about 0.3 ns on this one.

Global and detailed route
-------------------------

Global route took 2.4 minutes after 7.9 minutes of pin access (27 and 14 in
r3) and ended with no overflow after nine extra iterations. No clock net
lost its non-default rule. The platform's antenna repair found 765 nets
over the rule and left 9 after 1,258 diodes and 700 jumpers. The second
repair, with a 30% margin, found 534 nets within that margin and left none
after 964 diodes and 463 jumpers.

======  ===================  ==========
layer   demand / resource    overflow
======  ===================  ==========
met1    348,519 / 1,301,269  0
met2    231,147 / 1,109,470  0
met3    130,470 / 841,136    0
met4    32,268 / 520,738     0
met5    8,167 / 113,699      0
======  ===================  ==========

Detailed routing converged in eleven passes and 64 minutes:

=========  ===========  ===========
pass       r3           r4
=========  ===========  ===========
0          75,679       73,744
1          47,335       45,987
2          44,560       42,787
3          4,978        4,881
4          -            327
5          -            112
6          -            61
7          -            54
8          -            54
9          -            1
10         -            0
=========  ===========  ===========

The detailed routes still broke the antenna rule on 223 nets, so the
margin on the global routes was not enough. The repair after detailed
routing put in 412 diodes, and the reroute took 9,788 violations back to
none in seven passes. Four more rounds followed (23 nets and 76 diodes, 4
and 24, 3 and 18, 1 and 11), each of them rerunning the router's first
passes, and one net was left (GRT-0243, no repair on a net that already has
diodes). The route stage took 2 hours 39 minutes, about an hour of it in
the antenna rounds.

Routed-database stage and GDS
-----------------------------

The routed-database stage ran with its repair switched off
(``ROUTE_FIX_REPAIR`` = 0). In the first attempt its antenna repair still
took the global route's 30% margin, which turned the one net left over the
rule into 194 nets and 375 diodes, and the reroute stood at 801 violations
after three passes when the machine was lost. The stage now repairs the
detailed routes without a margin, for at most three rounds. Here each round
found the same one net, which already had its diodes (GRT-0243), and each
reroute converged to no violations in four or five passes. The three rounds
took about 35 of the stage's 49 minutes, so the loop must stop once a round
removes nothing.

The extraction at the end of the stage, both corners loaded::

    worst slack max -0.956
    worst slack min -0.790
    tns max -25.699

The whole flow, synthesis to GDS, took 4 hours 34 minutes at eight
threads: synthesis 4 minutes, floorplan 2, placement 17, tree 13, global
route 21, route stage 159 (about an hour of antenna rounds), routed-database
stage 49 and finish 9.

Clock tree after routing
------------------------

``scripts/clock_report.sh`` with r4's SPEF, the active edge only:

=====================================  ========  ========  ========  =======
figure (ns)                            r3 ss     r4 ss     r4 ff     limit
=====================================  ========  ========  ========  =======
``clk`` insertion, registers           5.183     4.809     2.349     3.5
``clk`` skew, registers                1.312     1.757     1.104     0.7
``clk`` insertion, macros              4.534     3.921     2.050     3.5
``axi_clk`` insertion, registers       4.675     3.868     1.492     3.5
``clk`` to ``axi_clk`` at crossings    0.774     0.682     0.836     0.7
=====================================  ========  ========  ========  =======

Routing added about a nanosecond to the detector's subtree alone. Its 6,273
registers reach their clock at 4.14 to 4.81 ns at ss, LLR scaling's at 4.20
to 4.62 ns, while the estimator (3.34 to 3.79 ns), the combiner (3.32 to
3.65 ns) and the macros' capture registers (3.29 to 3.69 ns on bank 0) stay
close to the tree's estimate. The detector and LLR scaling pass two gates in
series. The balancing on placement estimates therefore no longer holds
after routing, and the skew comes from that one subtree. Which part of its
path (trunk wire, the two gates or the leaves) took the extra nanosecond
was not broken down in this run.
