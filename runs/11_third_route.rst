Third pass to GDS
=================

Run r4 took the frozen RTL through the flow of commit 6bb1b62 at eight
threads, from the placement of r3's floorplan on. It carries the fixes that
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
none in seven passes.
