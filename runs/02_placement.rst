First placements at full size
=============================

Both runs use the flow of commit 7e1506b on eight threads, ``WINDOW_LENGTH``
20, scan flops swapped in after the floorplan, the four clock gates, 5% early
and late derates, 10% on the macros and 0.4 ns of setup uncertainty, with
ideal clocks. Figures are the slow corner (ss, 1.60 V, 100 C) with parasitics
estimated from placement.

Run p1, RTL of commit aa16392
-----------------------------

The flow's report after detailed placement::

    wns max -3.57
    tns max -558.72
    Startpoint: u_detector.backward_first[0]$_DFFE_PN0P_
    Endpoint: u_detector.beta_acquired[3][8]$_DFFE_PP_
    ... 11 buffers    3.79   (fan-out of about 150 loads)
    ... 33 cells     15.06   data arrival time

Two causes stood out in the path list. In the detector, Yosys had merged the
acquisition and backward window-start flags into one register, whose buffer
tree (3.8 ns) sat in front of the metric update, and the update itself took
about 10.8 ns of NAND2 and NOR2 levels into scan enable flops with 0.9 ns of
setup. In ingest, the preamble multiply-add shared a cycle with the framing
decode and a 6 ns wire (``sum_correlation_r``, -3.27 ns).

The fixes went into the RTL (commits 108bb74 and 1632e93): start metrics
loaded a step early, normalization applied on read, the correction carry
selecting pre-incremented upper halves, a registered branch stage and LLR
product, and the preamble terms in two registered stages. The pass grew by
two cycles to 2,170.

Run p2, RTL of commit 32f5db7
-----------------------------

==========================================  =========  =========
figure                                      p1         p2
==========================================  =========  =========
WNS after detailed placement (ns)           -3.57      -1.35
TNS after detailed placement (ns)           -558.72    -19.05
WNS after the post-placement repair (ns)    -0.25      -0.02
TNS after the post-placement repair (ns)    -5.08      -0.13
cells in the synthesized netlist            93,340     93,408
utilization (cells, taps, macros / core)    48%        46.0%
==========================================  =========  =========

The remaining worst path runs from the framing state to the enable of the
sample pair register ``hold_r`` (30 wire buffers across the die), 0.02 ns
short. Placed slow-corner timing is therefore within the 0.64 ns that the
plan allows at this stage. The excerpt in ``02_placement_paths.txt`` lists the
worst endpoints and the fast-corner hold misses before the clock tree, which
are the 0.55 ns hold uncertainty between ``clk`` and ``axi_clk`` and are
repaired after the tree.

The layout picture (``placed.png``) shows almost all logic in the central
band. The north and south strips are nearly empty, because nothing yet ties
the estimator lanes and FIFOs to them. That is the first floorplan change for
the next run, together with the ingest write path.

Not run here: clock tree, routing, sign-off timing. The die is 3,691.04 x
2,306.56 um (8.514 mm2), the core 3,670.80 x 2,284.80 um, and the east strip
has 707.5 um beyond the macro rows.
