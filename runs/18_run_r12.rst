Run r12: timing repair on the routed database, with the clock wires kept
========================================================================

Run r12 is run r11's routed database taken through the routed-database
stage again, now with its timing repair on. Nothing before detailed routing
changed, so r11's placement, tree and routes are its start. The stage ran
at eight threads.

The cause
---------

r11 missed setup by 0.80 ns at ss on a broadcast from
``u_sequencer.proc_bank`` across the die and hold by 0.027 ns on short scan
links. The repair on the routes' own extraction had taken r10 from -0.909
to -0.014 ns of setup (trial rt1), but no reroute after it converged
incrementally, and a full reroute gave back most of it (trial rt3: setup
-0.359 ns, hold -0.143 ns).

The ECO showed why. Trial e5 routed every net of r11 again, clock nets
included, and hold at ff fell from -0.027 to -0.359 ns. On the worst path
the capture leaf's inverter took 0.792 ns where its sibling took 0.242 ns,
because the trunk net above it kept its 0.48 pF while its sibling's fell
from 0.49 to 0.19 pF in the new routes::

    net                                 wire cap r11   wire cap e5
    clock_enable_gate_85_3_0_out        0.525 pF       0.475 pF
    clock_enable_gate_85_2_1_out        0.486 pF       0.190 pF

The global router gives a long clock net another topology each time, and
the tree was balanced on the first one.

The fix
-------

* The full reroute destroys the wires of signal nets only, and the 2,313
  clock nets keep theirs (commit 0cce211). The detailed router left them in
  place.
* The stage repairs in rounds, each in an OpenROAD session of its own. A
  second repair in the session that had routed the first stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``, so the rounds now
  hand a database from one session to the next. A later round repairs only
  while setup or hold is still negative on the new extraction.
* The stage's own antenna rounds are on again (three), because after a full
  reroute they converged in the ECO.

Round 1 ran in the first form of the stage, with both rounds in one
session, and stopped at the start of round 2's repair. Its database was
kept, and round 2 ran in the new form from it. Both rounds use the same
commands.

Figures
-------

The stage's own figures, on its per-corner extraction with both corners
loaded::

    round 1: setup -0.798 ns, hold -0.027 ns
    [INFO RSZ-0051] Resized 124 instances: 123 up, 1 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 26 hold buffers.
    round 1: 301 nets changed, routing every signal net again
    round 2: setup -0.111 ns, hold 0.034 ns
    [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 6 hold buffers.
    round 2: 47 nets changed, routing every signal net again

Each full detailed route took about 26 minutes and converged with no
violations.

The stage's three antenna rounds took 336 nets over the rule to 31, 12 and
9. Its closing extraction, both corners loaded, read setup -0.038 ns and
hold +0.025 ns. ``make finish`` then wrote the GDS.

Sign-off
--------

The whole ``signoff run`` on r12's finished layout, both modes at every
corner, six jobs, recorded in ``runs/signoff.csv``. Its verdict is
``SIGNOFF FAIL``: 25 checks pass, antenna fails on 9 nets, and slack, clocks,
electrical and the outline goal are open.

==================================  ====================  ====================
check                               r11 (commit dece373)  r12 (commit 344d16e)
==================================  ====================  ====================
setup at ss                         -0.801 ns, 170        -0.041 ns, 3
hold, worst corner                  -0.027 ns at ff       +0.023 ns at ff
slew pins at ss                     817                   952
clock pins over 150 ps at tt        291                   311
``clk`` port skew at ss             0.518 ns              0.522 ns
antenna nets                        3                     9
cell area                           1,039,540 um2         1,042,890 um2
==================================  ====================  ====================

The three setup misses are still the ``u_sequencer.proc_bank`` broadcast to
the estimator lanes. Hold, removal and recovery are met at every corner in
both modes for the first time. Of the 952 slew pins at ss, 394 are clock tree
inputs on the long trunk runs, as in r11, and 418 are antenna diodes that the
stage's rounds put on nets that were already slow, which is most of the rise
over r11. The 9 antenna nets are runs on met3 and met4 to SRAM address and
chip-select pins (7), a decoder write-data register and a scan data pin.
Each already has a diode, and ``repair_antennas`` adds no second one
(``GRT-0243``).

Our own checks on r12: the scan flush passes on all 8 chains, the reset
X-propagation run passes, utilization is 48.7% (limit 46% within 2 points,
failed), and the clock report at ss gives ``clk`` insertion 4.207 ns and
skew 1.436 ns (0.575 ns from ``clk`` to ``axi_clk`` at the crossings). Idle
power runs again (commit e41ebf6): Verilator's gate optimization is off,
because with tracing on it stopped in V3Localize on the traced clock-tree
nets, and only the design is traced, because a testbench real in the VCD
stopped OpenSTA's reader. It reads 12.80 mW idle against 101.70 mW loaded at
ss, 12.6% against 15%.

ECO revision on r12 (trial e7)
------------------------------

Trial e6 ran the ECO on r11 with the clock wires kept (commit 0cce211).
Against e5 it held the design's hold at -0.048 ns instead of -0.392 ns, with
the decoder ports at +0.862 ns of setup and +0.182 ns of hold and 5 antenna
nets. Sign-off's frozen check passed on it once the moved cells were listed.

Trial e7 is ``make eco`` on r12, six threads, about 95 minutes. The script's
own figures, on its per-corner extraction::

    [INFO FLW-0954] base 183174 instances: 490 added, 38 moved, 106 resized, 0 removed, 0.346% changed (limit 2.0%)
    extracted: worst port setup 0.955 ns (dec_extrinsic_ready), worst port hold 0.175 ns (dec_extrinsic_data[3])
    worst slack max -0.174
    worst slack min 0.043

Two nets are left over the antenna rule. The design's setup reads 0.13 ns
worse than the base's on the same extraction, because every signal net is
routed again and the base's last repair round was judged on the old routes.

The ECO's whole ``signoff run``, recorded in ``runs/signoff.csv``, gave
``SIGNOFF FAIL`` on the 2 antenna nets, with 26 checks passed, frozen,
equivalence, DRC and LVS among them. Slack (setup -0.177 ns at ss, 12
endpoints, hold met), clocks (port skew 0.536 ns at ss, 323 clock pins over
at tt), electrical (944 slew pins at ss) and the outline goal are open as in
the base. Sign-off counts 0.148% of the instances as added, moved or
resized, against the 2% goal. The ECO's SDC holds all 68 decoder ports at
7.0 ns (``scripts/check_eco_sdc.py``). Our clock report on e7 gives
``clk`` insertion 4.232 ns and skew 1.456 ns at ss, and utilization is
48.7%.

What was not done
-----------------

* A third repair round, which the three setup misses call for, was not run.
* The clock tree was not changed, so insertion, skew, clock slew and the
  port skew stay as in r11.
* Idle power was not run on the ECO revision.
* ``signoff run --release`` was run on neither revision.
* r12 is not a rebuild from an empty folder. Its round 1 ran in the stage's
  first form (both rounds in one session), which the committed stage
  replaces with one session a round.
