Clock tree trials ct1 to ct3
============================

The ``clk`` tree of run r5 reached 4.01 ns of insertion at ss on the
placement estimates, against the specification's 3.5 ns. The trials below
rebuild only the tree stage on r5's placement, which is r4's, with edited
copies of the tree scripts, at three threads. The flow's other settings are
those of commit 994641e. Trial ct3's change to ``flow/clock_trunk.tcl`` was
an uncommitted patch in the build folder, and it was lost with the build
machine. It was written again from this record as trial ct4b (last
section), which the flow has from commit 194424c. Run r7 took its tree through global route.

Where r5's insertion goes
-------------------------

Each register's clock path on r5's tree database was
split into its stages in an OpenSTA session at ss with ``constraints/func.sdc``
and parasitics estimated from placement. The natural arrival leaves out the
balancing delay cells.

=================  =========  ==========  ==========  ==========  ==========
stage at ss (ns)   small      detector    free        lane l, r   combiner
                   gates                  groups
=================  =========  ==========  ==========  ==========  ==========
registers          1,779      6,612       573         404, 470    585
pin inverter       0.50       0.50        0.50        0.50        0.50
feed               0.38       0.43        0.39        0.41, 0.46  0.40
levels to gates    1.27       -           -           -           -
gate or stage      0.51       0.52        0.41        0.39, 0.37  0.53
levels below       0.37       1.13        1.22        1.00, 0.84  0.86
clusters           0.18       0.03        0.13        0.09, 0.05  0.03
balancing delay    0.39       0.92        0.89        1.17, 1.30  1.27
natural, mean      3.21       2.61        2.65        2.39, 2.22  2.32
natural, latest    4.01       3.73        3.44        3.02, 2.56  2.84
=================  =========  ==========  ==========  ==========  ==========

The small gates on ``clk`` hung below one feed and two levels of inverters
toward them. Each level drove four runs of up to 3 mm, so the two levels took
1.27 ns on average and up to 1.67 ns (``clock_gates_3`` 0.73 ns, then
``clock_gates_3_2`` 1.08 ns, a 2.3 mm net to four gates). Of the 35 taps
within 0.3 ns of the balancing target, 27 belong to small gates and 8 to the
detector. The latest tap was ``clock_enable_gate_40_clone_3_b`` (natural
3.99 ns), which no balancing can bring down. The rest of the block was
delayed by about 0.9 ns to reach the target::

    [INFO FLW-0931] Clock tree: target 3.721 ns, 197 delay buffers on 117 branches.
    [INFO FLW-0932] Clock tree: round 0, target 3.716 ns, 1018 delay buffers on taps.

Within the detector, eight small nested gates hung two stages above its taps
loaded one inverter (``clock_u_gate_detector_u_cell_1``) with runs across the
detector, 0.46 ns against 0.23 ns for its siblings. Its subtree held the
detector's latest taps.

Changes
-------

All changes are in ``clock_trunk.tcl``. ``clock_tree.tcl`` and
``cts_post.tcl`` are unchanged.

* Every small gate on ``clk``, and every nested gate with fewer registers than
  a tap, stands at the centre of its registers. The nested ones are merged
  with their parent (the AND gate stands beside the nested gate) and join the
  small gates on ``clk`` (39 merged gates against 19).
* The small gates are grouped by place (46 groups within 500 um). Each group
  has a ``clkinv_16`` run of its own from the pin, behind the feed and six
  splitting inverters, and the run drives the group's gates directly.
* A run over 2.8 mm has its driver moved toward its group. In trial ct1 the
  tree builder's net repair put three ``buf_16`` repeaters on each of three
  runs of 3.2 to 3.5 mm, at 0.5 ns each.
* A branch of up to four taps (small gates, small nested gates) has one
  inverter beside its gate, which drives an inverter at the centre of each
  leaf group of at most 24 registers within 250 um. The fan-out of four with
  clusters below had three stages after the gate.
* Upper inverters stand beside their parent (``clock_reach`` 0.0 in place of
  0.15).
* Leaf clusters use ``clkbuf_16`` in place of ``clkbuf_8``.

Before the balancing, on the same session as above, the latest natural tap
fell from 3.97 to 3.38 ns and the 97th percentile from 3.57 to 3.21 ns. The
flow's own balancing target fell from 3.721 to 3.405 ns::

    [INFO FLW-0928] Clock trunk: 92 small gates in 46 groups of at most 500 um.
    [INFO FLW-0924] Clock trunk: 39 nested gates merged with their parents.
    [INFO FLW-0931] Clock tree: target 3.406 ns, 191 delay buffers on 117 branches.
    [INFO FLW-0932] Clock tree: round 0, target 3.405 ns, 541 delay buffers on taps.
    [INFO FLW-0932] Clock tree: round 1, target 3.405 ns, 108 delay buffers on taps.

Results
-------

Single-corner OpenSTA sessions on each tree's database, ``constraints/func.sdc``,
parasitics estimated from placement. Clock figures are from
``scripts/clock_report.tcl``. Port registers are those on paths from and to
the ``dec_*``, ``scan_in`` and ``scan_out`` ports (83 in both), against the
mean ``clk`` arrival of sign-off's SDC helper.

=========================================  ==========  ==========
figure                                     r5          ct3
=========================================  ==========  ==========
``clk`` insertion at ss, registers (ns)    4.010       3.536
``clk`` insertion at ss, macros (ns)       3.652       3.320
``clk`` skew at ss (ns)                    0.604       0.429
``clk`` skew at ff (ns)                    0.370       0.223
``clk`` insertion at ff (ns)               1.721       1.457
``axi_clk`` insertion at ss (ns)           3.980       3.557
``clk`` to ``axi_clk`` at crossings, ss    0.500       0.376
``clk`` to ``axi_clk`` at crossings, ff    0.165       0.142
clock pins over 150 ps at tt               400         69
worst clock pin slew at tt (ns)            0.512       0.355
port registers from the mean, ss (ns)      0.212       0.151
port registers from the mean, tt (ns)      0.190       0.093
port registers from the mean, ff (ns)      0.178       0.078
setup WNS at ss (ns)                       +0.165      +0.184
hold WNS at ff (ns)                        +0.144      +0.144
hold WNS at ss (ns)                        +0.384      +0.484
pins over the 0.5 ns slew limit at ss      230         147
hold buffers                               1,562       1,567
=========================================  ==========  ==========

Insertion at ss still misses by 36 ps on the estimates. 19 of 10,423
registers lie above 3.5 ns, all of them in the detector. ``axi_clk`` follows ``clk``, since its root
delay is matched to the ``clk`` mean. The 69 clock pins over 150 ps at tt
are on leaves of the free groups that carry macro clock pins and balancing
delay (37), on the ``fe_clk`` tree of the tree builder (23) and on the tree
builder's net below one gate of the other clocks (9). None of them is on a small gate's leaf.

Failed attempts
---------------

* In a session with the trunk alone, runs fed by six feeds of their own at
  the pin made the pin inverter 0.14 ns slower for every register.
* Placing upper inverters at 0.35 or 0.6 of the way to their sinks, at every
  level or only above the taps, made the latest tap 0.1 to 0.3 ns later than
  placing them beside the parent.
* Leaf groups of 40 registers behind one ``clkbuf_16`` gave 180 ps of slew at
  tt (107 pins). Groups of 24 removed them.
* Trial ct1 built the tree with runs of up to 3.5 mm. The repeaters that the
  tree builder added to three of them made those nets look like taps to the
  balancing, which delayed them, and 177 registers arrived at 5.5 to 5.9 ns.
* Trial ct2 counted ``buf_*`` repeaters as tree cells in the balancing. That
  also walked through buffers on data nets at the ports, so the ``axi_clk``
  mean fell to 0.04 ns and the rounds kept adding the same 632 cells. It was
  stopped during repair. Capping the run length, as in ct3, keeps the
  repeaters away instead.

Not checked
-----------

* Global and detailed routing of the new tree, and extracted parasitics. The
  46 runs from the pin hold about 78 mm of clock wire (half-perimeter), where
  r5's two levels held 22 mm, and r4's feed showed that a run's route can cost
  far more than its estimate.
* Sign-off's equivalence check on the 20 newly merged nested gates, and
  idle power with the added runs, which toggle while the gates are closed.
* The scan shift mode.
* A lower balancing target. The 97th percentile stays, and the detector's
  latest taps were not sped up.

Global route (run r7)
---------------------

Run r7 takes ct3's tree database through global route with the hook of
``flow/grt_post.tcl`` as r6 ran it, plus a slew and capacitance repair
(``repair_design`` with the flow's 20% margins) on the global routes ahead
of the timing repair. That repair found 6,684 slew and 61 capacitance
violations and took 32 minutes::

    [INFO RSZ-0039] Resized 6114 instances.
    [INFO RSZ-0038] Inserted 883 buffers in 998 nets.

The same single-corner sessions as above, on the global routes
(``estimate_parasitics -global_routing``), against r6 (r5's tree, no slew
repair):

=========================================  ==========  ==========
figure at global route                     r6          r7
=========================================  ==========  ==========
``clk`` insertion at ss, registers (ns)    4.943       4.296
``clk`` insertion at ss, macros (ns)       3.782       3.793
``clk`` skew at ss (ns)                    1.655       1.238
``axi_clk`` insertion at ss (ns)           4.014       3.586
``clk`` to ``axi_clk`` at crossings, ss    1.045       0.431
clock pins over 150 ps at tt               484         97
worst clock pin slew at tt (ns)            0.761       1.003
pins over the 0.5 ns slew limit at ss      1,519       526
setup WNS at ss (ns)                       -0.035      -0.188
hold WNS at ss / tt / ff (ns)              +0.372 /    +0.357 /
                                           +0.132 /    +0.062 /
                                           +0.050      -0.057
port registers from the mean, ss (ns)      not run     0.339
=========================================  ==========  ==========

The global routes add 0.76 ns to ct3's insertion (0.93 ns to r5's), so
neither tree meets 3.5 ns there. ct3's skew, crossing and clock slew are
better, and the slew repair removed two thirds of the slow pins. Setup at
ss misses on the enable of a moved gate copy (``enable_gate_30_clone_11/GATE``,
a clock-gating check), since ct3 places the gates at their registers'
centre, away from their enable logic. r7 was not routed further.

Written again (trials ct4a to ct4c)
-----------------------------------

The changes above were written again into ``flow/clock_trunk.tcl`` and
tried on r10's placement with four threads, each tree stage from the same
placement. ct4a follows the record. Three details that the record does not
give were chosen anew: the runs are split among the six splitting
inverters by x in equal sets, a long run's driver moves toward its group in
steps of 5%, and leaf inverters are ``clkinv_16``. ct4a printed the trunk
lines above (92 small gates in 46 groups, 39 nested gates merged).

r7's fault, a gate copy at its registers' centre far from its enable
logic, is handled in ct4b and ct4c. Each small gate stays on the line from
its enable driver to its registers' centre, at most 300 um (ct4b) or 500 um
(ct4c) from the driver. ct4b held 45 of 92 gates back. Commit 194424c
takes ct4b.

Figures on a plain global route of each tree (no repair), single-corner
sessions, ``constraints/func.sdc``:

=========================================  ==========  ==========  ==========  ==========
figure at global route                     r10's tree  ct4a        ct4b        ct4c
=========================================  ==========  ==========  ==========  ==========
``clk`` insertion at ss, registers (ns)    5.146       4.146       3.994       4.251
``clk`` skew at ss / ff (ns)               1.886 /     1.149 /     1.035 /     1.383 /
                                           1.416       0.762       0.880       0.922
``clk`` to ``axi_clk`` at crossings, ss    1.289       0.279       0.457       0.408
clock pins over 150 ps at tt               405         62          130         131
port registers from the mean, ss (ns)      0.497       0.384       0.184       0.323
hold WNS at ff (ns)                        -0.784      -0.335      -0.419      -0.507
gate enables below zero at ss (worst)      3 (-0.459)  6 (-0.366)  1 (-0.008)  1 (-0.106)
=========================================  ==========  ==========  ==========  ==========

On placement estimates ct4b reads 3.523 ns of insertion at ss (r10's tree
4.010 ns). Its one enable below zero, ``enable_gate_17``, did not move; a
40-repeater wire inside its own enable logic sets it. ct4b costs more hold
buffers than the old tree (1,697 against 818 at the tree). Run r11 took
ct4b through routing (``runs/17_run_r11.rst``), and sign-off's equivalence
check passed on its merged gates there.
