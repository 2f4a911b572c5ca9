Second pass to GDS
==================

Run r3 took the frozen RTL through the current flow at eight threads:
synthesis with clock gating (93,872 cells), scan replacement, placement at a
density of 0.40, the scripted trunk and balanced tree, global and detailed
routing, the routed-database repair (``flow/route_fix.tcl``), fill and GDS.
Its flow is that of commit 4c0731e, with the SRAM's GDS named for the
merge as in commit 52df4a7. Two steps were restarted by hand from saved databases and are noted
below where they differ from a clean ``make``.

Widened exceptions in the flow's SDC
------------------------------------

The first placement repair of r3 reported 567 setup violations at -11.1 ns,
all on the ``GATE`` pins of ``fe_clk`` synthesis gates, which a session on
the committed SDC times at +25.8 ns. The SDC that ORFS wrote after the
floorplan had lost the ``-to`` lists of the crossing exceptions::

    set_max_delay -ignore_clock_latency -from [get_clocks {fe_clk}] 12.8200
    set_false_path -hold -from [get_clocks {clk}]

The floorplan hook rebuilds every flop as a scan flop, and OpenSTA drops
the deleted flops' pins from the exception lists. An exception left with
no ``-to`` pin covers every path from its clock. Every stage from the
floorplan on read that SDC, in runs r1, r2 and t2 as well: hold was never
checked on paths launched by ``clk`` in the flow's own repair, which is
where t2's hold miss of -0.235 ns at ff came from, and setup repair on
``fe_clk`` chased false misses. Sign-off and our own sessions read the
committed SDC and were not affected. The floorplan target now points
``2_floorplan.sdc`` at the committed SDC (commit 1303fae). Detailed
placement of r3 was rerun from its resized database with that SDC; global
placement and resizing do not time paths, so the rest of placement was
kept.

Placement and tree
------------------

* At 0.40 the logic spreads over most of the core outside the macros
  (``r3_placed.png``, against ``r1_placed.png`` at 0.55). The design area
  after placement is 3,783,254 um2, 46% of the core, and the placement
  repair left the worst setup slack at +0.03 ns with ideal clocks.
* The scan enable now reaches its 11,380 loads through 546 buffers in three
  levels, built by location after stitching.
* The tree step took 19 minutes. Its repair met setup (+0.010 ns, both
  corners, parasitics estimated from placement) and put in 1,825 hold
  buffers, against none for ``clk`` paths in the earlier runs.

``scripts/clock_report.sh`` on the tree's database (estimated parasitics):

=====================================  ========  ========  =======
figure (ns)                            ss        ff        limit
=====================================  ========  ========  =======
``clk`` insertion, registers           4.709     1.974     3.5
``clk`` skew, registers                0.608     0.404     0.7
``clk`` insertion, macros              4.670     1.911     3.5
``axi_clk`` insertion, registers       4.781     1.851     3.5
``clk`` to ``axi_clk`` at crossings    0.621     0.277     0.7
=====================================  ========  ========  =======

Trial t3 took the same placement through the tree step with changed trunk
scripts: taps of 40 registers driven straight from the scripted inverters
instead of tree-builder levels below every tap, nested gates given their
own branches from 40 registers, and delay chains ahead of gates built from
``clkbuf_4``. It reached 3.875 ns at ss (macros 3.733 ns), skew 0.399 ns
and 0.543 ns at the crossings, with ff within every limit. The detector's
registers still pass two gates in series, which take about 1.4 ns. These
scripts are not in the flow yet.

Global route
------------

With met1 and met2 derated by 0.45 and 0.35 and met3 by 0.1, global route
was still in its extra iterations after 40 minutes, and had given up the
non-default rule on three clock nets. The platform's 0.2 on every layer
routed the same database with no overflow (pin access 14 minutes, global
route 27 minutes, four clock nets without their rule, 70 diodes and 8 nets
left with antenna violations). That run used four threads, and the flow
continued from its database.

An own global route with five extra iterations showed where the overflow
sat: 202 nets on 1,197 tile entries, among them 18 nets running straight
over the two south-west macros (61 tiles each) and many more in the 60 um
channel between them (x = 743 to 803 um) and along the west edge. Those are
the south strip's estimator lane 1 and its clock, which the placer split
between the strip and the central band. Only met5 is free over a macro,
and it runs east to west.

======================  ========================  ==========
layer                   demand / resource         overflow
======================  ========================  ==========
met1                    365,388 / 1,302,322       0
met2                    242,372 / 1,109,470       0
met3                    127,871 / 841,136         0
met4                    30,186 / 520,738          0
met5                    6,698 / 113,699           0
======================  ========================  ==========

Timing on the global routes, our single-corner sessions with the committed
SDC: setup -1.316 ns (TNS -101.7 ns) at ss and +4.466 ns at ff, hold
-0.764 ns at ss and -0.541 ns at ff. The worst setup path runs from
``u_detector.parity_delay[2]`` through six wire buffers (about 2 ns) to
``u_detector.branch_total[139]``, launched 0.54 ns late by a balancing delay
ahead of its synthesis gate. The worst hold endpoints are the scan data pins
of estimator lane 1's ``sample_hold`` registers in the south strip.

Detailed route
--------------

Detailed routing ran four passes (iterations 0 to 3, the limit of
``DETAILED_ROUTE_END_ITERATION`` being the last iteration), 15 to 19
minutes each at eight threads. The fourth pass cut the violations by nine
tenths, so the router was converging when the limit stopped it:

=========  ===========  ===========
pass       r1           r3
=========  ===========  ===========
0          99,576       75,679
1          65,935       47,335
2          62,112       44,560
3          -            4,978
=========  ===========  ===========

After pass 3, most of the 4,978 violations were met1 shorts and spacing
(2,817 and 1,498), spread along both edges of the central band, where the
combiner's capture registers sit at the macros' port-1 pins::

    Viol/Layer        mcon   met1    via   met2   via2   met3   met4   met5
    Cut Spacing          7      0      1      0      3      0      0      0
    Metal Spacing        0   1498      0    276      0     36      3     18
    Short                0   2817      0    280      0     18      0     11

Routed-database stage and GDS
-----------------------------

The repair on the routed database worked from the global routes. It met
setup (-1.316 to +0.001 ns: 261 cells resized, 48 buffers, 5 clones, 7
buffers removed) and hold (187 buffers, +0.051 ns). Its rerouting of the
1,433 changed nets then reached 90% of its one pass at 9,104 violations
and stopped with DRT-1231 (no access point) on
``u_sequencer.pass_cycles_max[4]/RESET_B``, a pin that no edit had
touched. The repair is therefore switched off for this pass
(``ROUTE_FIX_REPAIR = 0``), and the stage only joins the supplies of the
700 dont_touch clock cells, whose 2,800 supply pins ``global_connect`` had
skipped, and writes the database ahead of its extraction.

The first GDS merge failed because the flow did not name the SRAM's GDS.
``ADDITIONAL_GDS`` now points at the kit's file, and the merge was rerun on
its own. Changing the settings file made ``make`` rebuild r3 from
synthesis to the tree, at eight threads: the tree's database came out
bit-identical to the first one (SHA-1 cc5455b50fc34795d5bf), so r3 is
reproducible up to the tree.

Timing at the end of the routed-database stage (OpenRCX extraction, both
corners loaded): setup -0.948 ns (TNS -39.8 ns), hold -0.733 ns.

Our own checks on the finished layout
-------------------------------------

===========================  =========================================
check                        result on r3
===========================  =========================================
floorplan and scan chains    pass: utilization 47.4%, eight chains
reset X-propagation          pass: 844 cycles, no unknown control output
clock insertion and skew     fail: at ss 5.183 ns, skew 1.312 ns,
                             macros 4.534 ns, crossing 0.774 ns; at ff
                             skew 1.169 ns
idle power                   not run: Verilator rejects the netlist
scan flush                   not run: Verilator rejects the netlist
===========================  =========================================

The scan enable tree gave each buffer and its output net one name
(``scan_enable_tree_0_0``), which the netlist declares as both a cell and
a wire. Verilator and Yosys refuse that, so the idle-power and scan-flush
simulations and sign-off's netlist checks did not run on r3. The tree's
nets are named apart from commit b707ff9 on.

The skew grew from 0.608 ns on the tree's estimate to 1.312 ns after
routing at ss. The latest registers are estimator lane 1's
``sample_hold`` registers in the south strip (5.183 ns), the earliest
``u_extrinsic_sender.sent_count`` (3.871 ns). We have not yet traced the
lane's clock route, which global route had to take through the channel
east of the south-west macro or round it.

Sign-off
--------

The whole ``signoff run`` started on r3 at eight threads, both modes at
ss, tt and ff. Up to the time of writing it printed these results (lines in
``10_worst_paths.txt``):

* pass: lock, design, bench, coverage, mutants, size, grid (7 of 7, so
  every supply pin is on its net), macros, placement, corners, constrained,
  exceptions, sdc
* could not read the final netlist, because of the scan enable tree's
  names: rtl, structure, equiv, crossings, gatesim (the synthesized netlist
  passes), power and ir
* fail: antenna (286 nets), parasitics (the 546 tree nets), electrical
  (slew at the scan enable port's loads, up to 3.594 ns at ss; SRAM output
  load up to 39.4 fF), slack (setup -1.364 ns at ss; hold -1.195, -0.728
  and -0.421 ns at ss, tt and ff on lane 1's scan data pins) and clocks
  (clock slew at tt, and 0.604 ns of port skew at ss)

Routing then failed on the router's violations (2,582 met1 shorts in
sign-off's own check) and LVS on 437 shorts between nets. DRC was still
running, so the run has no verdict yet and ``runs/signoff.csv`` is not
recorded.

Next
----

* Rebuild from placement with the renamed scan enable nets, so that the
  netlist checks, power, IR and our simulations can read the netlist.
* Let detailed routing run to convergence: pass 3 took 44,560 violations
  to 4,978.
* Keep estimator lane 1 on one side of the south macro row, and buffer the
  scan enable at its port.
* Take trial t3's trunk scripts into the flow, and take the detector's
  registers off one of their two gates.
* Mend DRT-1231 in the routed-database repair by destroying the named net's
  wires and routing again, as the repair needs it for setup and hold.
