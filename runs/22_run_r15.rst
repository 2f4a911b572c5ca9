Run r15: the flow from an empty build folder
============================================

The build cache of earlier runs was gone, so run r15 is ``make signoff``
on commit 4d7e3df, started in an empty build folder with the Makefile's
defaults: 12 flow threads and sign-off at 8 jobs. It is the first run of
the whole flow, routed-database stage and touch-up included, by one make
command. Run r14, the base revision, was not rebuilt by it.

Stage by stage
--------------

Up to global route the flow repeated run r11 exactly (the same slack
before and after the global-route repair), so nothing before the
routed-database stage has changed since commit dece373. Stage times at 12
threads:

==========================  ===========
stage                       time
==========================  ===========
synthesis to placement      11 min
clock tree                  5 min
global route with repair    27 min
detailed route, antennas    42 min
routed-database stage       2 h 7 min
touch-up                    23 min
finish and GDS              about 10 min
==========================  ===========

The routed-database stage ran its three rounds from the same start as
trial rt6, but its repairs differed from rt6's, whose first two rounds had
an earlier version of the stage. Each round's figures are its own
extraction, both corners loaded (setup at ss, hold the worst corner)::

    round 1: setup -1.553 ns, hold -0.089 ns
    [INFO RSZ-0051] Resized 162 instances: 159 up, 3 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    round 1: 267 nets changed, routing every signal net again
    round 2: setup -1.134 ns, hold 0.050 ns
    [INFO RSZ-0051] Resized 71 instances: 71 up, 0 up match, 0 down, 0 VT
    round 2: 175 nets changed, routing every signal net again
    round 3: setup -0.566 ns, hold 0.039 ns
    [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
    round 3: 38 nets changed, routing every signal net again
    [INFO FLW-0946] Antenna buffer round 1: 5 buffers, 0 nets over the rule left.
    worst slack max -0.137
    worst slack min -0.390

The touch-up then lifted 28 slow nets, resized 44 cells, swapped pins on
11 and added 57 hold buffers, and routed 223 nets again (477 violations to
0 in four passes)::

    worst slack max 0.020
    worst slack min -0.470

The hold miss
-------------

Every hold miss of r15 ends in the detector behind one trunk net,
``clock_enable_gate_85_3_2_out``. Its tap ``clock_enable_gate_85_3_2_3``
took 2.00 ns at ss, where its siblings took 0.44 ns, so
``u_detector.alpha_stage[3][69]`` was clocked 1.7 ns after its neighbour
``alpha_stage[3][15]``, which feeds it through two ``nand2_1``. The net's
wire, read layer by layer from each database of the run:

==============================  ======================================
database                        wire of ``clock_enable_gate_85_3_2_out``
==============================  ======================================
detailed route                  676 um on met1 and met2, 549 above
routed-database stage, lifted   105 um on met2, 3,255 on met3 and met4
after the touch-up              1,855 um on met1 and met2, 1,563 above
==============================  ======================================

The touch-up had not named the net: the detailed router ripped it up
beside the nets that it routed, in the antenna rounds as run r16 showed
below, and drew it again on met2 (3.7 kOhm in the
touch-up's extraction at ss). One other lifted clock net,
``clock_enable_gate_55_3_out``, grew from 14 to 484 um on met1 and met2.
The same stage on r13's routes (run r14) had left every clock net in place.

The touch-up now reads the wire on met1 and met2 of every lifted clock net
(those whose pins span more than ``ROUTE_FIX_CLOCK_LIFT_UM``) before it
routes, and after its routes and again after its antenna rounds lifts and
routes again each net that gained more than 100 um there, up to three
times. Read over r15's databases before and after its touch-up, the
measure names exactly these two nets.

Sign-off of r15
---------------

The whole ``signoff run`` on r15 in both modes at every corner, beside
r14's. Its record in ``runs/signoff.csv`` was not kept, since r14 stays the
base revision.

==================================  ==============  ==============
item                                r14             r15
==================================  ==============  ==============
verdict                             OPEN, 27 pass   FAIL, 25 pass
failed                              -               slack, rebuilt
setup at ss                         +0.136 ns       +0.012 ns
hold at ss / tt / ff                +0.016 (ff)     -0.461 / -0.543 / -0.444 ns
slew pins over at ss / tt / ff      823 / 113 / 22  827 / 158 / 22
worst slew at ss                    1.822 ns        2.656 ns
clock pins over 150 ps at tt        212             279
``clk`` port skew at ss             0.693 ns        0.584 ns
utilization                         48.7%           48.7%
DRC, LVS, antenna, IR               clean, 0.066%   clean, 0.066%
==================================  ==============  ==============

The worst slew pins at every corner are the inputs of the taps on
``clock_enable_gate_85_3_2_out``. The rebuilt check compares the committed
models, which are r14's, with r15's: about 400 entries differ at each
corner, the ``clk`` arc among them (4.48 ns against 3.82 ns at ss).

Run r16
-------

The touch-up of commit 12603b3 was edited while the sign-off of r15 ran,
and the own checks of the same ``make signoff`` read the changed stamp, so
make ran the touch-up and finish again on r15's routed-database stage
before them. That is run r16, at 12 threads. Its first route moved no
lifted clock net; its antenna rounds moved two, and the check after them
lifted and routed them again::

    [INFO FLW-0966] Clock pass 1: 0 clock nets with more than 100 um more on met1 and met2.
    [INFO FLW-0966] Clock pass 1: 2 clock nets with more than 100 um more on met1 and met2.
    [INFO FLW-0966] Clock pass 2: 0 clock nets with more than 100 um more on met1 and met2.
    worst slack max 0.021
    worst slack min 0.051
    tns max 0.000

No antenna was over the rule after the last route. r16 then went through
``make finish``, and two of our own checks ran on it before this record's
stop: ``scripts/clock_report.sh`` with its SPEF gave ``clk`` insertion
4.229 ns and skew 1.455 ns at ss and skew 1.119 ns at ff (r14: 4.058,
1.283 and 0.641 ns), ``clk`` to ``axi_clk`` 0.580 ns at the crossings, and
``scripts/check_floorplan.py`` 48.7% utilization (fail). The same touch-up at
three threads in a scratch folder (trial rt9) had found no moved clock net
after its first route and was stopped during its antenna rounds.

Not done
--------

* r16 had not been through sign-off or the rest of our own checks (idle
  power, X-propagation, scan flush), and the ECO had not been run on it.
* r15 is not a clean-checkout run of one commit to the end: its own
  checks and everything after them ran on r16.
* The hand-off models of r15 and r16 were not committed.

Tree trials ct5a and ct5b
-------------------------

The late ``clk`` registers of r13 and r14 sit behind ``clkinv_16`` stages
that each drive several runs of a millimetre or more. Trials ct5a and ct5b
tried repeaters on those runs, a fourth tree design after r4's stock tree,
ct3 and ct4b. Both rebuilt only the tree stage on this run's placement, at
three threads, with an edited copy of ``flow/clock_trunk.tcl`` in a scratch
checkout. A new step after the leaf clusters walked every net of the
``clk`` trunk and gave the clock cells that stand more than a set distance
from their driver a ``clkbuf_16`` of their own beside the driver, and a
repeater for each run step along the way.

* ct5a: every group of clock cell loads over 300 um away got its own buffer,
  with a repeater every 1 mm (276 runs, 407 buffers).
* ct5b: only a driver with two or more such groups over 400 um, and 2 mm
  of runs in all, got a buffer for each run, and a run over 1.5 mm got
  repeaters (70 runs, 75 buffers).

Figures are ``scripts/clock_report.sh`` at ss in single-corner sessions,
at the tree with placement estimates and at global route with the global
router's parasitics (``estimate_parasitics -global_routing``, written to a
SPEF in a scratch session). The tree stage's balancing target is the 97th
percentile of the natural tap arrivals.

==========================================  ==========  ==========  ==========
figure at ss                                r15 (ct4b)  ct5a        ct5b
==========================================  ==========  ==========  ==========
balancing target at the tree (ns)           3.374       4.435       3.750
``clk`` insertion at the tree (ns)          3.496       -           4.188
``clk`` skew at the tree (ns)               0.436       -           0.758
``clk`` insertion at global route (ns)      4.231       -           4.692
``clk`` skew at global route (ns)           1.335       -           1.326
setup after global route repair (ns)        -0.068      -           -0.541
hold after global route repair (ns)         +0.058      -           +0.023
==========================================  ==========  ==========  ==========

Each ``clkbuf_16`` repeater took 0.38 to 0.50 ns at ss with 0.20 to 0.24 pF
of load, where a ``clkinv_16`` with 0.20 pF took 0.28 ns, so a buffer
costs more than the slew that it saves on the next stage. ct5b's latest
register (``u_llr_scaling.extrinsic[0][14]``) passed three of them. At
global route the late tail stays where it was: the latest ``clk`` register
of r15 (``u_detector.alpha_stage[5][9]``, 4.231 ns) sits behind
``clock_enable_gate_85_2_3``, which drives four runs with 0.73 pF, and its
tap ``clock_enable_gate_85_2_3_3`` reads 1.37 ns with the wire of a run
that the global router put on met1 and met2. The routed-database stage
lifts such runs to met3 and met4. 683 registers are above 3.5 ns at global
route, 525 of them in the detector, while the middle 94% of the registers
lie between 3.01 and 3.56 ns.

Neither trial was routed further, and the flow keeps the ct4b trunk.
