Run r14: the touch-up on r13's routes, and an incremental ECO
=============================================================

Run r14 is run r13's routed database (``runs/20_run_r13.rst``) taken
through a new stage, the touch-up (``flow/route_touch.tcl``, commit
ed400c9), and finish. Nothing before the routed-database stage changed;
that stage's database is r13's, kept by the touch-up as
``5_4_route_fix.odb``. The ECO revision is run e12, ``make eco`` on r14
with the incremental ECO of commit f5f0161.

The cause of the stuck incremental routes
------------------------------------------

Since run r6 every incremental route of an edited, routed database had
stayed at hundreds of violations (544 and 1,645 on the routes of r6 and
r10, 817 in ECO trial e5, 157 in trial rt7), so the routed-database stage
and the ECO routed every signal net again, and each full reroute moved
setup by tenths of a nanosecond on long nets. Two single-pass routes of
r13's unchanged database in sessions of their own, at four threads, found
the cause::

    no edit, rules as written       [INFO DRT-0199]   Number of violations = 148.
    no edit, 102 rules taken off    [INFO DRT-0199]   Number of violations = 0.

All 148 were metal spacing on met1 and met2, between nets that the tree
builder had built for ``axi_clk``, ``fe_clk`` and the gates on them, or
leaves beside them, and their neighbours or the rails (37 on VSS, 24 on
VDD). The tree builder gives those 102 nets a ``CTS_NDR`` rule with twice
the LEF spacing (0.28 um on met1 and met2, 0.6 um on met3 and met4). The
session that routed them reported none of these, and sign-off's DRC, which
holds every net to the LEF's rules, passed r13. A router started on the
database holds the kept wires to the rule and cannot move them, so it never
converged. Both the touch-up and the ECO now take the rules off for each
detailed route and put them back before the database is written
(``flow/route_rules.tcl``); a new wire then keeps the LEF spacing to these
nets, as the kept wires already do in those places.

The touch-up
------------

r13's worst path lost 0.78 ns in one wire, from the ``buf_12`` ``gain2614``
to one of its ten loads, a net that the stage's last full reroute had drawn
anew. The touch-up reads the routed-database stage's database and its
closing extraction, and then:

* reads every path within ``TOUCH_SETUP_MARGIN`` of failing setup, one for
  each endpoint, point by point, and lifts each signal net whose wire to a
  path load takes more than ``TOUCH_WIRE_DELAY`` (its wire removed, its
  global route moved to met3 and met4 by ``flow/clock_layers.tcl``);
* sizes and swaps pins on the failing paths and buffers hold endpoints, as
  the routed-database stage does;
* removes the wires of every changed net, routes them globally in the
  incremental mode and routes the changed and lifted nets in detail with
  every other wire kept;
* repairs antennas, fills and extracts each corner again.

Two settings were run on r13's routes by ``make route_touch``, eight
threads, about 27 minutes each: trial rt8 and then r14. Figures are the
stage's closing extraction, both corners loaded::

    rt8: margin 0.10 ns, wire 0.15 ns   8 paths, 1 net lifted (net2613, 0.780 ns)
        4 resized, 3 pin swaps, 2 hold buffers; 13 nets routed again
        router 80, 6, 5, 0 violations
        worst slack max -0.006   worst slack min 0.059
    r14: margin 0.15 ns, wire 0.05 ns   15 paths, 9 nets lifted
        7 resized, 4 pin swaps, 2 hold buffers; 19 nets routed again
        router 241, 8, 6, 0 violations; antennas 0
        worst slack max 0.124    worst slack min 0.059    tns max 0.000

After rt8, the worst path (-0.006 ns) ran from
``u_sequencer.proc_bank`` through 20 ``buf_16`` repeaters to estimator
lane 0; a probe of the paths within 0.2 ns of failing on those routes read
its wires at 0.05 to 0.12 ns each (19 nets over 0.05 ns, 6 over 0.1 ns),
which set r14's settings, the Makefile's.

The ECO on r14
--------------

The ECO moved the decoder pins and then routed every signal net again (run
e9). With the rules taken off, its changed nets alone are routed again
(trial e11, the script of commit f5f0161 from a scratch copy at four
threads, then run e12 by ``make eco`` at six). e10, the earlier script with
its full reroute on r14, was stopped once e11 had finished. Closing
extraction of the script, both corners loaded:

==========================  ===================  ===================
item                        e9 on r13            e12 on r14
==========================  ===================  ===================
nets routed again           every signal net     203
router passes               full route           1,383, 188, 134, 6, 0
instances changed           0.362%               0.091%
setup                       +0.015 ns            +0.124 ns
hold                        +0.048 ns            +0.059 ns
decoder ports setup / hold  +1.119 / +0.209 ns   +1.102 / +0.210 ns
run time                    about 85 minutes     about 37 minutes (e11)
==========================  ===================  ===================

Setup and hold of the ECO are now the base's, since the base's routes stay.

Sign-off
--------

The whole ``signoff run`` of each revision in both modes at every corner
(``runs/signoff.csv``), beside the previous revisions. Our clock report is
``scripts/clock_report.sh`` with the final SPEF.

==================================  ==============  ==============  ==============  ==============
item                                r13             r14             e9 (ECO)        e12 (ECO)
==================================  ==============  ==============  ==============  ==============
verdict                             OPEN, 26 pass   OPEN, 27 pass   FAIL (1)        OPEN, 28 pass
setup at ss                         -0.561 ns, 5    +0.136 ns       +0.006 ns       +0.136 ns
hold, worst corner                  +0.016 ns       +0.016 ns       +0.021 ns       +0.016 ns
slew pins over at ss / tt / ff      831 / 116 / 25  823 / 113 / 22  897 / 146 / 46  796 / 114 / 22
clock pins over 150 ps at tt        212             212             243             212
``clk`` port skew at ss             0.690 ns        0.693 ns        0.675 ns        0.694 ns
``clk`` insertion / skew at ss      4.057 / 1.283   4.058 / 1.283   4.076 / 1.306   4.058 / 1.283
instances changed (sign-off)        -               -               0.145%          0.142%
DRC, LVS, antenna                   clean           clean           clean           clean
==================================  ==============  ==============  ==============  ==============

(1) e9's verdict failed only on a stale pending row of an earlier ECO
trial, under which nothing failed (``runs/20_run_r13.rst``).

r14's worst setup path runs from ``u_sequencer.proc_bank`` to
``u_llr_scaling.product[0][22]``; hold's worst is
``u_detector.branch_sum[3][14]`` to ``gamma[3][1]`` at ff (r13 read
+0.016 ns too). Our
own checks on r14: idle power 12.6% (12.90 of 102.70 mW), scan flush of 8
chains and reset X-propagation pass; utilization 48.7% and the clock
report (``clk`` insertion and skew at ss) fail, as in r13. On e12: idle
power 12.8% (13.10 of 102.70 mW), scan flush of 8 chains and the ECO's
7.0 ns budgets (``scripts/check_eco_sdc.py``) pass; utilization 48.7% and
the clock report fail, as on the base.

The first sign-off of r14 ran beside ECO run e10 and trial e11, and the
kernel killed it for memory after its rtl check; the first sign-off of e12
ran beside the second of r14 and was killed after its LVS check (both
``Out of memory: Killed process ... (python3)``, 12 to 14 GB resident).
Each was run again with nothing beside it but our own checks. Two
sign-offs of this block do not fit side by side in 47 GB.

Release bars on r14
-------------------

``signoff run signoff/wexford_dmd.toml -D variant=base -j 8 --release`` on
r14, the release bars with nothing allowed to stay open, after the whole
run above. Its check lines and verdict::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 16 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  crossings    5 of 5 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  placement    4 of 4 items passed, 247 s
    PASS  gatesim      20 of 20 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 354 s
    PASS  antenna      1 of 1 items passed, 456 s
    PASS  grid         7 of 7 items passed, 632 s
    PASS  macros       7 of 7 items passed, 723 s
    PASS  power        5 of 5 items passed, 725 s
    PASS  parasitics   3 of 3 items passed, 744 s
    FAIL  electrical   13 of 19 items passed, 744 s
    PASS  slack        42 of 42 items passed, 746 s
    PASS  corners      12 of 12 items passed, 746 s
    PASS  constrained  19 of 19 items passed, 950 s
    FAIL  clocks       19 of 22 items passed, 950 s
    PASS  exceptions   3 of 3 items passed, 951 s
    PASS  sdc          22 of 22 items passed, 951 s
    PASS  ir           2 of 2 items passed, 969 s
    PASS  rtl          7 of 7 items passed, 1243 s
    PASS  routing      6 of 6 items passed, 1273 s
    PASS  lvs          10 of 10 items passed, 1515 s
    PASS  drc          3 of 3 items passed, 2880 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL wexford_dmd-base (not signed off): 28 passed; failed: clocks, electrical, goals; not applicable: frozen, levels, faults

The release run fails on exactly the items that the pending list holds
open (clocks, electrical, the outline goal); no check failed there that
the ordinary run passes. The ECO revision's release run was not made.

Not done
--------

* The touch-up's rule handling is a copy of ``route_kept_rules`` in
  ``flow/route_rules.tcl``, and it still writes a list of lifted nets that
  no stage reads since the ECO stopped lifting them. The change tracking,
  the locked legalization and the changed-net list of the touch-up repeat
  those of the routed-database stage and the ECO (``duplicates`` lists four
  such pairs against commit ec84635). Folding them into shared files
  changes the inputs of the routed-database stage and the touch-up and
  reruns both.
* The comments on the incremental routes that did not converge (the
  routed-database settings in ``flow/config.mk`` and the full reroute in
  ``flow/reroute.tcl``) do not yet name the cause found here; both files
  are inputs of the routed-database stage.
* r14 is r13's routed database with the touch-up and finish run on it by
  ``make``; the routed-database stage's rounds of r13 were run by hand
  after two stops, so there is still no rebuild from an empty folder by
  one make command.
* No fourth tree design was tried: r14 keeps r13's tree and clock wires, so
  the clock, clock report and most of the slew misses stand as in r13.
* The ECO revision's ``signoff run --release`` was not run.
