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

Sign-off
--------

The whole ``signoff run`` was run on the final layout twice, base variant,
both modes at the ss, tt and ff corners, eight jobs, with ``--record``.
The first run was stopped after every check except DRC had reported; it
showed the stale pending rows of r3. With those rows
removed (commit dd6426e), the second run, on the same layout and with
sign-off 1.6d, went to a verdict in 4,452 s and recorded
``runs/signoff.csv``::

    SIGNOFF OPEN wexford_dmd-base (not signed off): 26 passed; open: slack,
    clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its verdict lines (times in seconds from the start)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 26 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 34 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  crossings    5 of 5 items passed, 365 s
    PASS  antenna      1 of 1 items passed, 372 s
    PASS  gatesim      20 of 20 items passed, 433 s
    PASS  grid         7 of 7 items passed, 441 s
    PASS  macros       7 of 7 items passed, 564 s
    PASS  mutants      2 of 2 items passed, 567 s
    PASS  power        5 of 5 items passed, 1125 s
    PASS  placement    4 of 4 items passed, 1152 s
    PASS  parasitics   3 of 3 items passed, 1310 s
    OPEN  electrical   7 of 19 items passed, 1312 s
    OPEN  slack        32 of 42 items passed, 1313 s
    PASS  corners      12 of 12 items passed, 1314 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  constrained  19 of 19 items passed, 1562 s
    PASS  exceptions   3 of 3 items passed, 1562 s
    OPEN  clocks       18 of 22 items passed, 1562 s
    PASS  sdc          22 of 22 items passed, 1563 s
    PASS  routing      6 of 6 items passed, 2084 s
    PASS  rtl          7 of 7 items passed, 2423 s
    PASS  lvs          10 of 10 items passed, 2424 s
    PASS  drc          3 of 3 items passed, 4452 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared

DRC ran the kit's KLayout deck on the merged GDS for about 68 minutes of
the run. It notes that the SRAMs are black boxes, not checked inside, and
that density was not checked. Each OPEN check has its row in
``signoff/pending``, and every miss it printed stands under that row with
the figures above. The first run's other checks gave the same results, and
each of its FAIL lines had one failing item, the stale r3 row.

The equivalence check of the RTL against the final netlist
notes that 45 of 35,171 compare points rest on 20,000 random cycles rather
than a proof (estimator lane 1's ``energy`` registers), and it compares with
``scan_en`` and ``scan_mode`` at 0 only.

Timing (``runs/11_worst_paths.txt``) misses by about the margin that the
routed-database repair removed on r3's routes. Setup misses at ss only
(-1.210 ns, 133 endpoints, detector state metrics), hold at every corner
(-1.003 ns at ss, the combiner's prior entries into the detector's scan
data pins), and removal on three reset pins of the detector fed from the
core reset synchronizer. The electrical misses are the scan enable tree's
leaves (up to 1.94 ns of slew at the scan flops), the ``scan_mode`` port
net, which drives its loads with no buffer (2.76 ns), and 87 SRAM
read-data pins loaded beyond the macro's 27.56 fF.

Own checks
----------

``make -k final_layout final_clock final_scan final_power`` and
``make final_xprop`` on the same layout:

==================================  ========================================
check                               result
==================================  ========================================
flow checks and floorplan           pass, utilization 47.1% (limit 46 +- 2)
clock insertion and skew            fail (table above)
scan flush                          pass, 8 chains of 1,407 or 1,408 flops
idle power                          pass, 9.3% (8.10 of 86.70 mW at ss)
reset X-propagation (RTL)           pass, 844 cycles
==================================  ========================================

What is open
------------

* timing, slew and the clock tree, as listed in ``signoff/pending``; the
  routed-database repair must come back in the flow, which costs a reroute
  of about 10,000 nets (over an hour at four threads on r3's routes)
* the scan enable tree's leaves and the ``scan_mode`` net need buffering
  to the same slew as the tree above them
* the detector's clock branch after routing (two gates in series)
* the routed-database stage's antenna loop must stop once a round removes
  nothing (35 minutes spent here on one net)
* the repair trial on r4's routes was not run in the flow; the only
  measurement of the routed-database repair in this record is on r3's
  routes
* DRC density is not checked by sign-off, and the SRAMs are black boxes
  to DRC and LVS
