Run r9: the flow of commit eb13976 from a clean checkout
========================================================

The build machine was replaced, and the build folder with runs r6 to r8,
their databases and trial ct3's patch was lost. Run r9 rebuilt the block
from a clean checkout with the flow of commit eb13976 (r6's flow, with the
routed-database repair off), at eight threads, and its routed-database
stage with commit b9a435f's supply joining. Its tree is built by the
flow's scripts of that commit, not taken from r5, so r9 is not a repeat
of r6.

Stage times at eight threads: synthesis 1.3 min, floorplan 1 min,
placement 10 min, tree 7 min, global route with its repair 15 min,
detailed routing 32 min (0 violations after its last pass).

Figures
-------

The tree stage: ``Clock tree: target 3.743 ns, 204 delay buffers on 117
branches``; 95 cells resized and 818 hold buffers in the repair after the
tree.

Global route: no overflow, 19.72% of the resources used (met1 27.11%). The
hook's repair, in the flow's session with the slow and fast corners
loaded::

    worst slack max -1.508 / worst slack min -1.023 / tns max -67.114
    [INFO RSZ-0045] Inserted 85 buffers, 7 to split loads.
    [INFO RSZ-0051] Resized 459 instances: 459 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 87 instances.
    [INFO RSZ-0032] Inserted 206 hold buffers.
    worst slack max -0.014 / worst slack min 0.101 / tns max -0.014

After detailed routing, 206 nets were over the antenna rule.

Sign-off's slack, clocks, electrical and antenna checks were run on the
route stage's database (``5_3_fillcell.odb`` given as the final one; no
routed-database stage), as ``signoff run --only
slack,clocks,electrical,antenna``. Its verdict is ``SIGNOFF FAIL``
(antenna failed; slack, clocks and electrical open):

===============================  ============================================
check                            r9, route stage
===============================  ============================================
setup at ss, func                -0.861 ns, 88 of 23,209 endpoints
                                 (``u_sequencer.proc_bank`` to
                                 ``u_estimator.g_lane[0].u_lane.active_q[2][4]``)
hold at tt / ff                  -0.012 / -0.015 ns, 2 and 3 endpoints
                                 (``u_llr_scaling.mem_wdata[20]`` to
                                 ``u_extrinsic_mem.u_macro/din0[20]``)
slew pins at ss / tt / ff        1,830 / 575 / 169 (worst
                                 ``clock_gates_3_3/A`` 3.684 ns at ss)
SRAM dout capacitance at ss      16 pins (worst 45.24 fF, limit 27.56)
clock pin slew at tt             356 of 11,260 pins (worst 976.79 ps at
                                 ``u_ingest.wr_data_l[5]``)
``clk`` port skew ss / tt / ff   1.517 / 1.177 / 0.779 ns, latest
                                 ``u_extrinsic_sender.dec_extrinsic_valid``
antenna                          206 nets (the routed-database stage was not
                                 part of this database)
===============================  ============================================

Setup read -0.014 ns on the global routes and -0.861 ns at sign-off. r6,
on r5's tree, read -0.039 ns and -0.241 ns. The cause of the larger loss in
r9 was not read.

Routed-database stage
---------------------

Commit 4d1f2d0 joins new diodes and repair cells to the supplies before
each reroute, on the assumption that r6's antenna round had stuck on
diodes whose supply pins were on no net. On r9's routes the first round
inserted 386 diodes, and the reroute stayed at 2,183 violations from pass
to pass up to the pass bound; three rounds left 3 nets over the rule. So
unjoined supply pins were not the cause, and the cause is still not
known. The stage's closing report on its own extraction (both corners
loaded): setup -0.890 ns, hold -0.020 ns, TNS -32.265 ns.

The stage wrote ``5_route.odb`` and passed, although its detailed route had
2,183 violations left: the stage does not fail on the router's remaining
violations. That is a weakness of the stage, and the database is not a
valid final layout. Finish and the whole sign-off were not run on r9.
