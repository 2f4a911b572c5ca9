Run r10: a finished layout with antenna rounds in the router's session
=====================================================================

The build machine was replaced again, and run r10 rebuilt the block from a
clean checkout at commit e3d38d2, at eight threads. Up to detailed routing
its flow is r9's, and it repeated r9's figures exactly: the same tree
(``target 3.743 ns, 204 delay buffers on 117 branches``), the same global
route (19.72% used, no overflow) and the same repair there (setup -1.508 to
-0.014 ns, hold -1.023 to +0.101 ns). The change is in the antenna repair.
ORFS's rounds after detailed routing run again, in the router's own
session, at most three, and the routed-database stage only fills and
reports.

Stage times: synthesis 1.5 min, floorplan 1 min, placement 8 min, tree
6 min, global route with its repair 12 min, detailed routing 34 min, three
antenna rounds 33 min, routed-database stage and finish 8 min. The run took
1 h 44 min from synthesis to the GDS.

Antennas
--------

Each round inserted diodes and routed again in the same session, and each
converged to no router violations::

    [INFO GRT-0012] Found 206 antenna violations.
    [INFO GRT-0015] Inserted 386 diodes.
    [INFO GRT-0012] Found 18 antenna violations.
    [INFO GRT-0015] Inserted 61 diodes.
    [INFO GRT-0012] Found 6 antenna violations.
    [INFO GRT-0015] Inserted 24 diodes.
    [INFO ANT-0002] Found 3 net violations.

Three nets stay over the rule after the third round (sign-off lists
``net5725`` and ``net11744`` on met1 and ``net8242`` on met4 at a macro's
``web0``).

Sign-off
--------

The whole ``signoff run`` on r10's finished layout, both modes and every
corner, 37 minutes at six jobs, recorded in ``runs/signoff.csv``. Its
verdict is ``SIGNOFF FAIL``: 25 checks pass (DRC, LVS, routing,
equivalence, gate-level simulation, structure, IR drop among them), the
antenna check fails on the three nets above, and slack, clocks, electrical
and goals are open.

==================================  ===================  ===================
check                               r4 (commit deb94da)  r10 (commit e3d38d2)
==================================  ===================  ===================
setup at ss                         -1.210 ns, 133       -0.912 ns, 90
                                    endpoints            endpoints
hold at tt / ff                     -0.779 / -0.516 ns   -0.074 / -0.050 ns,
                                                         18 and 20 endpoints
slew pins at ss / tt / ff           19,444 at ss         1,846 / 550 / 184
SRAM dout pins over 27.56 fF, ss    87                   18 (worst 46.04 fF)
clock pins over 150 ps at tt        2,018                366 (worst 988.71 ps)
``clk`` port skew ss / tt / ff      0.897 ns at ss       1.504 / 1.170 / 0.774
antenna                             clean                3 nets
DRC, LVS                            clean                clean
==================================  ===================  ===================

The worst slew pins are the small clock gates' feed (``clock_gates_3_3/A``
3.689 ns at ss). The hold misses are short scan links into scan data pins
(``u_estimator.u_weight_unit.g_channel[1].remainder[0]`` to
``divisor[0]``, -0.074 ns at tt). The latest port register is
``u_extrinsic_sender.dec_extrinsic_valid``, 1.50 ns after the mean at ss.

Our clock report on the finished layout (``6_final.spef``, the platform's
nominal rules) gives ``clk`` insertion 5.571 ns and skew 2.335 ns at ss,
and 1.782 ns from ``clk`` to ``axi_clk`` at the crossings. This tree is
r9's and r5's. The tree of commit 194424c replaces it from run r11 on.

The setup miss
--------------

The same endpoint group misses as in r9. In a single-corner session at ss
with ``constraints/func.sdc``, the global routes of r10 read -0.058 ns and
the routed-database stage's extraction (maximum RC) reads -0.909 ns. The
worst path starts at ``u_sequencer.proc_bank`` and crosses the die to the
estimator lanes and LLR scaling through a chain of sixteen ``buf_16``
repeaters, each driving 0.1 to 0.3 pF of wire, which takes 8.5 ns of the
path. Its endpoints sit in the estimator's lane 0 and in
``u_llr_scaling.product``. So the loss from global route to sign-off is
the wire of one broadcast net that runs across the die. A repair on the
extracted routes reaches it (below), and a register per destination near
its loads would remove it at the cause.

Routed-database repair on r10 (trial rt1)
-----------------------------------------

Trial rt1 ran the routed-database stage on r10's routes with its repair on
(``ROUTE_FIX_REPAIR=1``), at three threads, in a build folder of its own.
Two findings:

* The check of commit 254f38c's legalization failed first on a tie cell
  within its padding (``u_prior_mem.u_macro_175``), which the ECO script
  already excuses. The trial checked legality without the tie cell's
  padding, as the ECO does.
* The repair on the extraction took setup at ss from -0.909 to -0.014 ns
  and hold from -0.059 to +0.051 ns (both corners in one session), and 435
  nets were routed again. The router stayed at 1,645 violations from its
  fourth pass to its thirtieth::

      Viol/Layer         li1   mcon   met1   met2   met3   met4   via4   met5
      Cut Spacing          0      1      0      0      0      0      2      0
      Metal Spacing       18      0    263     34     32     10      0      3
      Short                0      0    648    413    145     68      0      8

  The stage then failed with ``Detailed routing ended with 1645
  violations``, as commit e3d38d2 made it do. Before that commit it wrote
  such a database and passed (r9).

The violations name 1,626 signal nets besides the supplies, among them
clock nets of resized registers. The routed database keeps every net's
global-route guides (112,138 nets with guides, 186 without, the same in
``5_1_grt.odb`` and ``5_3_fillcell.odb``).

Two more trials on the same routes, in build folders of their own:

* rt2 took the signal nets named in the router's report (771), removed
  their wires and routed again. The second route ended at exactly 1,645
  violations as well. So the violations do not come from wires that the
  router keeps in place.
* rt3 ran a full global route after the repair and legalization, on a
  design with every signal wire removed, and then a full detailed route at
  six threads. Global route left no overflow (19.76% used), and detailed
  routing converged to no violations in 36 minutes (76,253, 47,268, ...,
  23, 0). The stage's closing extraction read setup -0.359 ns and hold
  -0.143 ns, both corners loaded, against -0.909 and -0.059 ns before the
  repair. The new routes undo part of the repair, and the hold repair,
  made on the old routes, is lost to them. rt3 repaired no antennas.

The ECO on r10 (``make eco``, four threads) hit the same fault. Its
reroute of 229 changed nets stayed at 817 violations, and the run was
stopped. Commit ef9f931 makes the ECO fail on violations left as well.

So the incremental route after an edit on these routes does not
converge, for a cause still unknown, and a full route after the edit does.
The routed-database repair can therefore run with a full reroute, at
about 40 minutes more, and it needs a second repair on the new routes.

Not checked
-----------

* Our idle power, scan flush, X-propagation and layout checks on r10 were
  not run.
* The cause of the stuck incremental reroute is not known.
