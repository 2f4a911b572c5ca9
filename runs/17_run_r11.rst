Run r11: the grouped clock trunk, fixed SRAM capture registers and slew repair on the global routes
===================================================================================================

Run r11 is the flow of commit dece373 from synthesis, at eight threads.
Against r10 it has three changes, each judged before the run:

* The clock trunk of commit 194424c (trial ct4b, below), which groups the
  small gates on runs of their own and keeps each within 300 um of its
  enable driver.
* Placement fixes the 576 SRAM read capture registers in the rows beside
  their macro's pins before the scan chains are stitched (commit 254f38c).
  On r10's placement this took the worst estimated dout load from 25.36 to
  4.52 fF and left no read net with a buffer (363 had one).
* The global-route hook repairs slew and capacitance before timing, with the
  flow's 20% margins (commit dece373), as run r7 did.

The routed-database stage of commit ef9f931 then filled and extracted the
routes. r11 took 1 h 48 min from synthesis to the GDS: placement 9 min,
tree 4 min, global route with its repairs 26 min, detailed routing with
its antenna rounds 58 min, the routed-database stage and finish 8 min.

The tree and global route
-------------------------

::

    [INFO FLW-0928] Clock trunk: 92 small gates in 30 groups of at most 500 um.
    [INFO FLW-0929] Clock trunk: 47 small gates held within 300 um of their enable.
    [INFO FLW-0931] Clock tree: target 3.374 ns, 190 delay buffers on 117 branches.
    [INFO RSZ-0032] Inserted 1711 hold buffers.

Global route used 19.93% with no overflow. The hook's repairs, with both
corners loaded::

    worst slack max -1.209 / worst slack min -0.789 / tns max -62.667
    [INFO RSZ-0034] Found 5173 slew violations.
    [INFO RSZ-0039] Resized 4815 instances.
    [INFO RSZ-0038] Inserted 580 buffers in 676 nets.
    [INFO RSZ-0032] Inserted 671 hold buffers.
    worst slack max -0.068 / worst slack min 0.058 / tns max -0.205

Detailed routing converged to no violations, with 10 nets over the antenna
rule (206 in r10). Three rounds left 3 nets (10, 5, 3).

Sign-off
--------

The whole ``signoff run`` on r11's finished layout, both modes and every
corner, 44 minutes at eight jobs, recorded in ``runs/signoff.csv``. Its
verdict is ``SIGNOFF FAIL``: 25 checks pass, the antenna check fails on
three nets, and slack, clocks, electrical and the outline goal are open.
The SRAM read-data capacitance passes for the first time.



==================================  ===================  ===================
check                               r10 (commit e3d38d2)  r11 (commit dece373)
==================================  ===================  ===================
verdict                             ``SIGNOFF FAIL``     ``SIGNOFF FAIL``
setup at ss                         -0.912 ns, 90        -0.801 ns, 170
                                    endpoints            endpoints
hold at tt / ff                     -0.074 / -0.050 ns   -0.025 / -0.027 ns,
                                                         5 and 7 endpoints
slew pins at ss / tt / ff           1,846 / 550 / 184    817 / 273 / 129
SRAM dout pins over 27.56 fF, ss    18 (worst 46.04 fF)  none
clock pins over 150 ps at tt        366 (worst 989 ps)   291 (worst 269 ps)
``clk`` port skew ss / tt / ff      1.504 / 1.170 /      0.518 / met / met
                                    0.774 ns             (9 of 83 registers)
antenna                             3 nets               3 nets
DRC, LVS                            clean                clean
==================================  ===================  ===================

Our checks on r11's finished layout:

==========================================  ==========  ==========  =========
figure (``scripts/clock_report.sh``)        r4          r10         r11
==========================================  ==========  ==========  =========
``clk`` insertion at ss, registers (ns)     4.809       5.571       4.232
``clk`` insertion at ss, macros (ns)        3.921       3.929       3.679
``clk`` skew at ss / ff (ns)                1.757 /     2.335 /     1.456 /
                                            1.104       1.988       1.201
``axi_clk`` insertion at ss (ns)            3.868       3.851       3.359
``clk`` to ``axi_clk`` at crossings, ss     0.68        1.782       0.591
``clk`` to ``axi_clk`` at crossings, ff     0.836       1.685       0.450
==========================================  ==========  ==========  =========

* Scan flush: passes on all eight chains (11,258 flops, 1,440 cycles).
* Reset X-propagation: passes.
* Flow checks on the finished layout pass, but the floorplan check fails on
  utilization: 48.6% against 46% within 2 points. r4 had 47.1%. r11 has
  2,382 hold buffers from the tree and global route (r10 1,024) and 580
  slew buffers, and those add the area.
* Idle power could not run. Verilator 5.046 on this machine stops with an
  internal error in V3Localize on the gate-level bench. With
  ``-fno-localize`` it faults, and with ``-O0`` its build ran past the
  script's 40-minute limit. The check therefore fails, and idle power
  was not measured on r10 or r11.

What remains
------------

* Setup: the same broadcast from ``u_sequencer.proc_bank`` as in r10
  (``runs/16_run_r10.rst``), -0.798 ns on the stage's own extraction.
* Slew: the worst pins are on the trunk's inverters above
  ``enable_gate_85`` (2.69 ns at ss), a run that the tree builder left long.
* Clock: insertion 4.23 ns and skew 1.46 ns at ss still miss 3.5 and 0.7 ns.
  Global route and detailed routing add about 0.7 ns to the estimate of
  trial ct4b (3.52 ns).
* Hold: short scan links in estimator lane 0 (``bhat_q[2][4]`` to the scan
  data pin of ``symbol_last[1]``), -0.027 ns at ff.

Not checked
-----------

* The scan shift mode was timed by sign-off only, and idle power not at all.
* The ECO revision was not built on r11 (see ``runs/16_run_r10.rst`` for
  its reroute on r10).

ECO revision on r11 (trial e5)
------------------------------

``make eco`` at eight threads ran on r11's finished layout with commit
153153b, which routes every net again after the ECO's edits. It took
about 75 minutes to the written database. Global and detailed routing
converged with no violations. Detailed routing left 319 nets over the
antenna rule, and three rounds in the same session left 7. The script's
own figures, on its per-corner extraction, both corners in one session::

    [INFO FLW-0954] base 182141 instances: 863 added, 53 moved, 150 resized, 0 removed, 0.585% changed (limit 2.0%)
    extracted: worst port setup 0.549 ns (dec_extrinsic_ready), worst port hold 0.077 ns (dec_extrinsic_data[3])
    worst slack max -0.704
    worst slack min -0.392

The decoder ports meet the 7.0 ns budgets with margin. Most of the added
instances are antenna diodes of the full reroute. The whole design reads
-0.704 ns of setup, against -0.798 ns on the base, and -0.392 ns of hold,
against -0.027 ns, because the new routes undo the base's hold repair, as
in trial rt3. The ECO's sign-off, its own checks and its hand-off views
were not run, and its ``[frozen]`` exceptions were not written again for
this base.
