Closure run r6
==============

Run r6 takes run r5's tree database (r4's placement with the tree of commit
3cb0e1d, whose stage inputs are unchanged) through global route, detailed
routing, the routed-database stage and the finish with the flow of commit
d708148. It is the second closure attempt on setup, hold and slew, and the
first routed measurement of r5's tree.

Extraction as sign-off extracts
-------------------------------

Trial t4 repaired r4's routes on OpenRCX's extraction with the platform's
one nominal rule set. It ended at -0.128 ns of setup there, and sign-off then
read -0.525 ns on the same database. Sign-off extracts the slow corner with
maximum RC and the fast corner with minimum RC, from the kit's calibre rule
sets. With those rules, each corner in an OpenROAD session of its own
(``flow/extract.tcl``), r4's finished database reads as sign-off read it:

=======================================  ===========  ===========
r4, ``6_final.odb``, both corners         setup (ns)   hold (ns)
=======================================  ===========  ===========
sign-off's slack check                   -1.210       -1.003
kit rules, max at slow and min at fast   -1.205       -0.995
platform's nominal rules (run r4)        -0.955       -0.790
=======================================  ===========  ===========

The routed-database stage and the ECO now extract that way before they
repair and again for their closing reports.

Repair on the global routes
---------------------------

r5 started detailed routing at -0.636 ns of setup at ss, on an ``axi_clk``
to ``clk`` path through two ``dlygate4sd3_1`` cells that the hold repair
after the tree had put on the stem behind ``u_registers.u_reset_level.q``,
and nothing repaired timing between the tree and the routed database. The
hook after global route (``flow/grt_post.tcl``) now repairs setup by sizing,
pin swaps and buffering with 0.1 ns of margin, then hold with 0.1 ns, on the
global routes' estimates, legalizes, and routes the edited nets again.

The first start of r6 stopped in that repair::

    [INFO GRT-0302] Inserted 1153 jumpers for 992 nets.
    ...
    [INFO RSZ-0099] Repairing 183 out of 183 (100.00%) violating endpoints...
    [ERROR EST-0104] inconsistent parasitics state

The stock antenna repair runs ahead of the hook, and its jumpers left the
estimate in a state that the repair's first edit could not update. r5's
slew repair in the same hook had stopped with the same message twice. The
stock antenna repair is now skipped (``SKIP_ANTENNA_REPAIR``), and the hook
repairs antennas itself after the timing repair, with its 30% margin.
ORFS's antenna rounds after detailed routing, which each route the whole
block again (two hours in r5), are skipped too, since the routed-database
stage repairs antennas net by net.

The repair in the flow's session (slow and fast corners loaded)::

       0* | ... |   -1.122 |  -24.6 |  -64.9 |  184 | u_detector.branch_total\[138\]$_DFFE_PP_/D
    final | ... |   -0.039 |   -0.0 |   -0.0 |    6 | u_detector.branch_total\[138\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 248 instances: 248 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 320 hold buffers.

Global route had no overflow (19.8% of the resources used, met1 27.1%). In
single-corner OpenSTA sessions on the global routes, with
``constraints/func.sdc``:

=============================  ===========  ===========
figure                         r5           r6
=============================  ===========  ===========
setup at ss (ns)               -0.636       -0.035
hold at ss / tt / ff (ns)      -0.292 / -   +0.372 / +0.132 / +0.050
                               / -0.253
slew pins over 0.5 ns at ss    299          1,519
clock pins over 150 ps at tt   n/a          484
=============================  ===========  ===========

So r6 met our rule for starting detailed routing. The slew pins at ss are
antenna diodes (189), clock pins and clock inverter inputs (about 240), and
data nets with up to 69 loads behind small drivers, since nothing repairs
slew after the tree. r5's count came from the router's guide file, which
misses the nets that the hook routed again, so the two are not alike.

Detailed routing converged to 0 violations in ten passes, in 60 minutes at
eight threads; global route with its repair and the antenna rounds took 23.

Routed-database stage
---------------------

On the detailed routes, extracted with the kit's rules::

    worst slack max -0.239
    worst slack min -0.024
    [INFO RSZ-0051] Resized 32 instances: 31 up, 1 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 32 hold buffers.
    worst slack max 0.028
    worst slack min 0.056

The repair itself worked, but its routes did not:

* The first start stopped at the reroute of the 449 changed nets, right
  after ``global_route -end_incremental``, with no routing progress in the
  log (``[ERROR GRT-0116] Global routing finished with congestion``).
  Global route had ended with no overflow, so the incremental router was
  allowed congestion there (commit d708148).
* The second start stopped in detailed routing with
  ``[ERROR DRT-1231] Pin u_ingest.u_fifo_l.g_pointer_sync\[2\].u_read_pointer.stage1$_DFF_PN0_/RESET_B
  does not have access point``. The stage's retry looked for the older
  wording of that error in the error's message, which carries only the ID,
  so it never fired. The router's output is now copied to a file by
  ``tee``, and the pin is read from there (commit 97008fb).
* The third start rerouted the pin's net (``net6579``) and routed the 449
  nets, but stayed at 911 violations (398 met1 shorts, 218 met1 spacing
  violations, many against ``VSS`` and ``VDD``) from the fifth pass to the
  thirtieth. The full legalization had moved cells that no repair touched
  (527 um in all, up to 10.9 um).
* The fourth start locked every unchanged cell during legalization
  (commit bd43c15). 207 nets were rerouted, and the router again stopped on
  the same pin, retried, and then stayed at 544 violations (316 shorts, 227
  spacing) for 25 passes. The violations are spread over the die, mostly
  between the rerouted nets and their fixed neighbours.

We stopped there. Both stuck reroutes follow an incremental global route
that reported congestion where global route had left none, and the guides
it gave the changed nets are the likely cause. The cause of that state is
not known. r4's routes, which trial t4 rerouted cleanly (2,413 nets), had
also been through an antenna repair with jumpers (665 in its first round),
but not through the timing repair and incremental global route of the hook,
and they had been through ORFS's antenna rounds after detailed routing. Run
r8 tries the same tree and flow with the antenna repair after global route
limited to diodes (``-diode_only``), which leaves the global routes' layers
as the timing repair left them.

The routed-database repair is switched off again (commit eb13976), and r6's
stage repairs antennas and fills.

Sign-off on the route stage's database
--------------------------------------

Sign-off's slack, clocks and electrical checks were run on r6's route-stage
database (``5_3_fillcell.odb`` as the final one, no routed-database stage,
209 nets over the antenna rule): setup -0.241 ns at ss and hold -0.020 ns;
clock pin slew at tt over at 317 of 11,260 pins (worst 814.94 ps at
``u_ingest.wr_data_l[5]``); ``clk`` port skew 0.684 ns at tt (34 of 83
port registers); electrical open. Those results were in the build folder,
which was lost with the build machine, so only these figures remain. Run
r8 (r6's tree, the antenna repair after global route with
``-diode_only``) routed to 0 violations with 133 antenna nets left; its
routed-database stage had not ended when its machine was lost.
