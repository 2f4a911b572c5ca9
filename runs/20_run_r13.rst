Run r13: trial rt6 finished, and the ECO on it
==============================================

Run r13 is trial rt6 (``runs/19_trial_rt6.rst``) taken to the end: the
third round of the routed-database stage ran again from the second round's
database with the stage of commit ae17d98, at eight threads, and the
database went through ``make finish``. It started from the same extraction
as before (``round 3: setup -0.640 ns, hold 0.049 ns``, 238 nets to lift),
so the rerun repeated the earlier third round up to its antenna buffers.
r13 is now the base revision, in place of r12, because it is the layout
of the current stage and misses fewer of sign-off's items.

The last round
--------------

The antenna buffers numbered on past the first round's names and the
second round ended the loop::

    [INFO FLW-0946] Antenna buffer round 1: 3 buffers, 1 nets over the rule left.
    [INFO FLW-0945] Buffer antenna_buffer_3 beside antenna pin ...u_mem.u_macro/web0 of net net9357.
    [INFO FLW-0946] Antenna buffer round 2: 1 buffers, 0 nets over the rule left.

The stage's closing extraction, both corners loaded::

    worst slack max -0.556
    worst slack min 0.043
    tns max -1.622

Sign-off against r12
--------------------

The whole ``signoff run`` on r13 in both modes at every corner
(``runs/signoff.csv``), beside r12's. Our clock report is
``scripts/clock_report.sh`` with the final SPEF.

==================================  ==============  ==============
item                                r12             r13
==================================  ==============  ==============
setup at ss                         -0.041 ns, 3    -0.561 ns, 5
hold, worst corner                  +0.023 ns       +0.016 ns
antenna nets                        9               0
slew pins over at ss / tt / ff      952 / 264 / 123 831 / 116 / 25
worst clock tree input slew at ss   2.643 ns        1.284 ns
clock pins over 150 ps at tt        311             212
``clk`` port skew at ss             0.522 ns        0.690 ns
``clk`` insertion at ss             4.207 ns        4.057 ns
``clk`` skew at ss / ff             1.436 / 1.174   1.283 / 0.641
``clk`` to ``axi_clk`` at ss        0.575 ns        0.657 ns
DRC, LVS                            clean           clean
==================================  ==============  ==============

The 831 slew pins at ss are 347 clock tree inputs, 320 antenna diodes on
slow nets, 26 SRAM inputs and 135 other signal pins, the worst of them
``wire10242/A`` at 1.822 ns. Setup is worse than r12's. Its worst path
runs from ``u_estimator.g_lane[1].u_lane.inactive_q[0][3]`` through the
``buf_12`` ``gain2614``, which drives 0.436 pF of wire with 0.560 ns of
slew, to a ``nand2_1`` whose delay reads 1.417 ns with the wire. The
third round's repair had read +0.024 ns on its own input, and its full
reroute drew that net anew. Port skew at ss rose because the decoder port
register ``u_prior_receiver.mem_wdata[21]`` is now the latest at 3.756 ns.

The tree's late registers
-------------------------

558 registers of ``clk`` arrive later than 3.5 ns at ss on the second
round's routes. They sit below a few branches of the detector's gate and
of the free clusters (270 below ``clock_enable_gate_85_2`` and ``_85_3``,
about 140 below ``clock_free_1_2`` and ``_1_3``). On each, two or three
``clkinv_16`` stages in series drive runs of a millimetre or more, so each
stage takes its input with 0.6 to 0.9 ns of slew. The latest path, read
stage by stage (rising arrival at ss, ns)::

    enable_gate_121/GCLK                       1.546
    clock_enable_gate_121_2_0/Y                2.543   0.476 in the stage
    clock_enable_gate_121_2_0_1/A              2.793   0.250 of wire, 0.829 slew
    clock_enable_gate_121_2_0_1/Y              3.560   0.767 in the stage
    ..._121_2_0_1_out_cluster_9/X              4.224   0.126 of wire, 0.538 in the stage

At about 0.3 ns a stage, with 0.3 ns of input slew, this path would be
about 0.8 ns shorter (an estimate from the table, not a run). That needs repeaters along the trunk
runs, or shorter runs from more drivers, at the tree; the lift to met3 and
met4 took the resistance out but not the capacitance of the runs.

Touch-up trial rt7
------------------

A last repair on r13's routed database, without a full reroute, was tried
in a scratch session: the stage's sizing-only repair on the closing
extraction, then the changed nets routed again incrementally::

    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 3 instances.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    worst slack max -0.009
    touch: 13 nets changed

The detailed router started at 242 violations and stayed at 157 (148
metal spacing, 9 shorts) for its last 7 of 30 passes. Most lay between
kept clock nets (``fe_clk`` leaves and clock gate outputs) and other nets
or the rails, far from the edits, on wires that the stage's own routes had
left clean and that sign-off's DRC passed. Sign-off notes that it holds
nets with a non-default rule to the LEF's spacing; the router holds them to
the rule. The cause was not confirmed, and the trial gave no layout.

ECO trials e8 and e9
--------------------

The ECO script of the current commit (antenna buffers, the base's slow
nets lifted after its reroute) ran for the first time, on both bases, at
six threads. Figures are the script's closing extraction, both corners
loaded.

==========================  ===================  ===================
item                        e8 on r12            e9 on r13
==========================  ===================  ===================
instances changed           0.347%               0.362%
setup                       -0.174 ns            +0.015 ns
hold                        +0.043 ns            +0.048 ns
antenna rounds (nets)       17, 6, 2, 0          205, 11, 6, 4, 0
antenna buffers             2                    4
==========================  ===================  ===================

On r12 the script warned that the base had no list of lifted nets
(FLW-0953), so e8 lifted none. e9 is the ECO revision.

The whole ``signoff run`` of e9 meets setup and hold in both modes at every
corner, the first layout of this block to do so::

    setup/func/ss_100C_1v60 pass 0.006306 ns, u_sequencer.proc_bank to
        u_estimator.g_lane[0].u_lane.inactive_q[0][0]
    hold/func/ff_n40C_1v95 pass 0.021106 ns
    eco_changed_pct pass 0.14536 (at most 2)

Its verdict was ``SIGNOFF FAIL``, because ``signoff/pending`` still held
e7's setup row, under which nothing failed. The row was removed and the
slack check run again alone (``--only slack --record``). Clocks (243 clock
pins over 150 ps at tt, ``clk`` port skew 0.675 ns at ss), electrical (897
slew pins at ss) and the outline goal stay open, as on the base. The
frozen table, equivalence, DRC, LVS, antenna and IR drop passed.

The first attempt at e9's sign-off ran beside r13's and beside the idle
power check of r13, and the kernel killed it for memory
(``Out of memory: Killed process ... (python3)``, 14 GB resident) after
its macros check. It was run again alone at eight threads.

Not done
--------

* The rounds were run by hand with the make recipe's commands; no make
  run of the stage from start to end has been made on the current commit.
* rt7's incremental route was not tried again with the violating nets'
  wires removed.
