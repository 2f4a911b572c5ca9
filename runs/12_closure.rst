Closure run r5
==============

Run r5 starts from run r4's placement (the placement stage's inputs are
unchanged) and changes the clock tree, the flow's constraints and the
repair after the tree and after global route. It is the first of the
closure attempts on r4's misses: setup -1.210 ns, hold -1.003 ns at ss,
19,444 slew pins at ss and 2,018 clock pins over 150 ps at tt.

The detector's extra nanosecond
-------------------------------

Sign-off's SPEF of r4 at ss against the tree's placement estimate, one
detector register (``u_detector.beta_acquisition[42]``, the launch of the
worst setup path), in OpenSTA sessions with one corner loaded:

====================================  ========  ========  ========
segment (ns)                          estimate  routed    added
====================================  ========  ========  ========
port to feed inverter output          0.859     0.663     -0.196
feed wire to the detector's gate      0.056     0.917     +0.861
detector gate, CLK to GCLK            0.743     1.168     +0.425
second gate (``enable_gate_121``)     0.598     0.614     +0.016
four inverter levels to the register  1.382     1.760     +0.378
register clock pin                    3.639     5.122     +1.483
====================================  ========  ========  ========

The feed is one 1.7 mm net from the inverter at the south pin to the gate at
the detector's centre. After routing it held 3,346 ohm and 0.477 pF: it was
routed partly on met1 and met2 with detours, and the antenna rounds of the
routed-database stage had given it 15 diodes at the gate. The gate then saw
the slow edge (+0.43 ns), and the last inverter level, which drives 25
registers behind a 0.49 pF net, added another 0.54 ns.

Changes
-------

* Nested gates with at least a tap of registers are merged with their
  parent: an ``and2_4`` forms the product of the two enables, and the nested
  gate moves to the parent's own clock (19 gates). Sign-off's equivalence
  check passed on the tree's database with the merged gates (6 of 6
  items, compared with ``scan_en`` and ``scan_mode`` at 0).
* Leaf nets whose registers spread over more than 250 um (half-perimeter)
  drive them through ``clkbuf_8`` cluster buffers (100 nets, 351 clusters).
* Clock runs over 1.5 mm get ``clkbuf_16`` repeaters (28). At a reach of
  0.9 mm there were 144, and every one cost about 0.5 ns at ss on the
  estimates.
* Taps are balanced to the arrival that 97% of them reach instead of the
  latest. Balancing to the latest put 2,274 delay cells into the tree and
  raised the target from 3.78 to 4.61 ns, because the registers of a few
  gates (``enable_gate_23`` in the sample ingest, the free group's
  ``clock_free_0_3_3``) spread over more than 1.5 mm.
* From the tree on, the flow reads ``flow/flow.sdc``: the functional
  constraints with ``scan_en`` and ``scan_mode`` free, so that repair
  buffers their nets and mends hold on the shift paths.
* Repair keeps 20% margin on slew and capacitance, and setup is repaired to
  0.2 ns above the target after the tree.
* After global route, slew and capacitance are repaired on the global
  routes before the antenna repair.
* The routed-database stage ends its antenna loop when a round leaves as
  many nets over the rule as before.

Tree
----

Single-corner OpenSTA sessions on the tree's database, ``constraints/func.sdc``,
parasitics estimated from placement. Clock figures are from
``scripts/clock_report.sh``.

=========================================  ========  ========
figure                                     r4        r5
=========================================  ========  ========
setup WNS at ss, ``clk`` (ns)              +0.006    +0.149
hold WNS at ss, ``clk`` (ns)               +0.404    +0.408
hold WNS at tt, ``clk`` (ns)               +0.213    +0.213
pins over the 0.5 ns slew limit at ss      11,331    215
pins over the 0.5 ns slew limit at tt      922       0
clock pins over 150 ps at tt               1,429     515
worst clock pin slew at tt (ns)            1.211     0.463
``clk`` insertion at ss (ns)               3.840     4.268
``clk`` skew at ss (ns)                    0.690     0.786
``clk`` to ``axi_clk`` at crossings, ss    0.773     0.714
hold buffers                               1,465     1,799
=========================================  ========  ========

Slew at the scan enable leaves and at the clock pins fell as planned. The
insertion and skew at ss got worse: the spread leaf sets above the target
now reach 4.27 ns, 0.49 ns behind the balanced taps. The tree still misses
3.5 ns of insertion at ss on the estimates.
