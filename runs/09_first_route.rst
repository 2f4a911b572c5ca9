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
