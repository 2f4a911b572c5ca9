First pass to GDS
=================

Run r1 took the flow of commit c0df116 from its synthesis (93,398 cells,
no synthesis clock gates) through placement with scan chains, the stock
clock tree, routing and the GDS, at eight threads. Its SDC for the flow was
that commit's. Sign-off read the SDC and configuration of a later commit,
with the crossing exceptions ending on the receiving registers and the
lockup links bounded (commits f9aac16 and c5d84e7).

Placement, tree and global route
--------------------------------

* Placement took 28 minutes. The chains were stitched after global
  placement, eight of 1,407 or 1,408 flops with two lockup latches, and our
  floorplan check traced all eight from the placed DEF.
* The stock tree took 10 minutes and added 1,466 hold buffers. At ss it
  put the ``clk`` registers at 7.30 ns and the macros at 8.03 ns
  (``runs/06_clock_trunk.rst``).
* Global route cleared its overflow in 35.5 minutes of extra iterations
  (``runs/08_first_route_congestion.txt``). The repair after it then ran
  for 98 minutes (repair_design 22, repair_timing 75.5), because the flow's
  own SDC of that commit timed a scan link from a lockup latch into the
  other clock domain at -2.7 ns, which no repair could mend, and
  repair_timing kept working on it. 978 antenna diodes went in, and six
  nets were left for detailed routing.

Timing from our own OpenSTA sessions on the tree's database, one corner a
session, parasitics estimated from placement, with the later SDC:

=========================  =========  =========
figure                     ss         ff
=========================  =========  =========
setup WNS (ns)             -0.58      +4.11
setup TNS (ns)             -1.39      0
hold worst slack (ns)      +0.50      +0.12
unconstrained endpoints    0          0
=========================  =========  =========

The setup miss is AXI to core. The AXI reset flag
(``u_registers.u_reset_level.q``, ``axi_clk`` at 1.68 ns of latency) reaches
``u_sequencer.count_truncated`` (``clk`` at 6.12 ns) through ten
``dlygate4sd3`` hold cells, about 10 ns of delay that the flow added against
the 4.4 ns of skew between the two stock trees::

    1.683    1.683   clock network delay (propagated)
    1.182    3.520 v hold10450/X (sky130_fd_sc_hd__dlygate4sd3_1)
    ...
   -0.900   18.044   inter-clock uncertainty
                     -0.585   slack (VIOLATED)

The matched ``axi_clk`` root delay of the scripted trunk removes that skew.

Detailed route
--------------

Detailed routing started at eight threads after 2 hours 39 minutes of
global route and repair. Each of its first passes took about 30 minutes, and
the third barely gained:

=========  ===========
pass       violations
=========  ===========
0          99,576
1          65,935
2          62,112
=========  ===========

After pass 1 the violations were nearly all on met1::

    Viol/Layer        mcon   met1    via   met2   met3   met4   met5
    Cut Spacing        110      0      3      0      0      0      0
    Metal Spacing        0  10995      0   1448   1066     37     34
    Short                1  48152      4   3068    917     35     56

met1 also carried 2.30 of the 5.53 m of wire. Global route derated every
layer by the platform's stock 0.2, so it planned met1 as if four fifths of
its tracks were free, though cell pins and the rails take much of it, and
the cells are packed into the central band (``r1_placed.png``).

A trial global route on r1's tree database that reserved more of met1 and
met2 (0.45 and 0.35, with 0.1 on met3) was still in its extra iterations
after 48 minutes, against 35.5 for r1, so those adjustments alone make
global routing harder without showing that detailed routing gains. The next
run is to spread the central band (a lower placement density there, or the
strips fenced once the lanes register their control) before the layer
derating is raised.

Pass 3 was running when this record was written. The run could not finish
within this working session, so r1 has no GDS yet and the whole sign-off run
has not happened.
