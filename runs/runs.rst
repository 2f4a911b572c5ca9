Runs
====

One row for each flow run that decided something. Slack figures are the slow
corner for setup and the fast corner for hold, in ns; hold before the clock
tree is with ideal clocks. Area is the standard-cell, tap and macro area that
the flow reports.

=====  =======  ===============  =======  =========  ======  ========  =====  ==============  ====================
run    commit   stage reached    WNS      TNS        hold    overflow  DRC    area (um2)      record
=====  =======  ===============  =======  =========  ======  ========  =====  ==============  ====================
s1     7dae2e6  synthesis only   -        -          -       -         -      620,749         01_window_length.rst
p1     aa16392  placement        -0.25    -5.08      -       -         -      3,839,018       02_placement.rst
p2     7e1506b  placement        -0.02    -0.13      -0.26   -         -      3,857,750       02_placement.rst
c1     7e1506b  clock tree       -0.13    -0.29      +0.15   -         -      -               03_clock_tree.rst
c1     7e1506b  global route     -        -          -       0         -      -               04_global_route.rst
f1     c0df116  placement        -0.50    -8.18      -0.24   -         -      -               05_fences.rst
r1     c0df116  clock tree       -0.58    -1.39      +0.12   -         -      3,902,114       09_first_route.rst
r1     c0df116  global route     -2.74    -9.76      -0.12   0         -      3,952,400       09_first_route.rst
t1     cb0dc30  clock tree       +0.001   0          +0.15   -         -      -               06_clock_trunk.rst
r2     0f32192  clock tree       -2.03    -51.5      -       -         -      -               06_clock_trunk.rst
t2     eb6811a  clock tree       +0.253   0          -0.235  -         -      -               06_clock_trunk.rst
r3     4c0731e  placement        +0.03    0          -       -         -      3,783,254       10_second_route.rst
r3     4c0731e  clock tree       +0.010   0          +0.150  -         -      -               10_second_route.rst
r3     4c0731e  global route     -1.316   -101.7     -0.764  0         -      -               10_second_route.rst
r3     4c0731e  GDS              -0.948   -39.8      -0.733  0         4,978  -               10_second_route.rst
t3     -        clock tree       -        -          -       -         -      -               10_second_route.rst
r4     deb94da  placement        +0.02    0          -       -         -      3,783,555       11_third_route.rst
r4     deb94da  clock tree       +0.016   0          +0.150  -         -      3,810,303       11_third_route.rst
r4     deb94da  global route     -        -          -       0         -      3,842,661       11_third_route.rst
r4     deb94da  GDS              -0.956   -25.7      -0.790  0         0      3,846,495       11_third_route.rst
r5     3cb0e1d  clock tree       +0.165   0          +0.144  -         -      3,817,690       12_closure.rst
r5     624450b  global route     -0.636   -4.55      -0.292  0         -      3,923,870       12_closure.rst
r6     d708148  global route     -0.039   -0.0       +0.100  0         -      -               13_closure_r6.rst
r6     d708148  sign-off timing  -0.241   -          -0.020  -         0      -               13_closure_r6.rst
r9     eb13976  global route     -0.014   -0.014     +0.101  0         -      -               15_run_r9.rst
r9     eb13976  sign-off timing  -0.861   -30.54     -0.015  -         0      -               15_run_r9.rst
r9     b9a435f  routed stage     -0.890   -32.3      -0.020  -         2,183  -               15_run_r9.rst
r10    e3d38d2  global route     -0.014   -0.014     +0.101  0         -      -               16_run_r10.rst
r10    e3d38d2  sign-off         -0.912   -33.72     -0.050  0         0      3,833,823       16_run_r10.rst
rt1    -        routed repair    -0.014   -          +0.051  -         1,645  -               16_run_r10.rst
rt2    -        routed repair    -        -          -       -         1,645  -               16_run_r10.rst
rt3    -        routed repair    -0.359   -4.80      -0.143  0         0      -               16_run_r10.rst
ct4b   194424c  global route     -0.533   -          -0.419  0         -      -               14_clock_tree_ct3.rst
r11    dece373  global route     -0.068   -0.205     +0.058  0         -      -               17_run_r11.rst
r11    dece373  sign-off         -0.801   -35.32     -0.027  0         0      -               17_run_r11.rst
e5     153153b  ECO on r11       -0.704   -16.45     -0.392  0         0      -               17_run_r11.rst
rt5    344d16e  routed repair    -0.038   -0.080     +0.025  0         0      -               18_run_r12.rst
r12    344d16e  sign-off         -0.041   -0.089     +0.023  0         0      -               18_run_r12.rst
e6     0cce211  ECO on r11       -0.596   -20.82     -0.048  0         0      -               18_run_r12.rst
e7     0cce211  ECO on r12       -0.174   -          +0.043  0         0      -               18_run_r12.rst
rt6    3a9570c  clock lift       -1.553   -85.40     -0.089  -         0      -               19_trial_rt6.rst
r13    ae17d98  routed repair    -0.556   -1.622     +0.043  0         0      -               20_run_r13.rst
r13    ae17d98  sign-off         -0.561   -1.645     +0.016  0         0      -               20_run_r13.rst
rt7    -        routed repair    -0.009   -          +0.059  -         157    -               20_run_r13.rst
e8     9af9a7d  ECO on r12       -0.174   -0.533     +0.043  0         0      -               20_run_r13.rst
e9     9af9a7d  ECO on r13       +0.015   0          +0.048  0         0      -               20_run_r13.rst
e9     9af9a7d  sign-off         +0.006   0          +0.021  0         0      -               20_run_r13.rst
rt8    -        touch-up         -0.006   -0.006     +0.059  -         0      -               21_run_r14.rst
r14    ed400c9  touch-up         +0.124   0          +0.059  -         0      -               21_run_r14.rst
r14    ed400c9  sign-off         +0.136   0          +0.016  0         0      -               21_run_r14.rst
e10    ed400c9  ECO on r14       -        -          -       -         -      -               21_run_r14.rst
e11    -        ECO on r14       +0.124   0          +0.059  -         0      -               21_run_r14.rst
e12    f5f0161  ECO on r14       +0.124   0          +0.059  -         0      -               21_run_r14.rst
e12    f5f0161  sign-off         +0.136   0          +0.016  0         0      -               21_run_r14.rst
ct5a   -        clock tree       -        -          -       -         -      -               22_run_r15.rst
ct5b   -        global route     -0.541   -7.07      +0.023  0         -      -               22_run_r15.rst
r15    4d7e3df  global route     -0.068   -0.205     +0.058  0         -      -               22_run_r15.rst
r15    4d7e3df  routed repair    -0.137   -0.987     -0.390  0         0      -               22_run_r15.rst
r15    4d7e3df  touch-up         +0.020   0          -0.470  -         0      -               22_run_r15.rst
r15    4d7e3df  sign-off         +0.012   0          -0.543  0         0      -               22_run_r15.rst
rt9    -        touch-up         -        -          -       -         -      -               22_run_r15.rst
r16    12603b3  touch-up         +0.021   0          +0.051  -         0      -               22_run_r15.rst
t4     -        routed repair    -0.128   -0.27      +0.027  -         0      -               12_closure.rst
t4     -        sign-off timing  -0.525   -9.37      +0.040  -         -      -               12_closure.rst
e1     -        ECO on r4        -0.956   -25.8      -0.790  -         0      -               eco_trial.rst
e2     2b94648  ECO on r4        -0.956   -25.7      -0.790  -         0      -               eco_trial.rst
e4     -        ECO on r4        -0.956   -25.7      -0.790  -         0      -               eco_trial.rst
r16    c192da6  sign-off         +0.013   0          +0.005  0         0      -               23_run_r16.rst
e13    f5f0161  ECO on r16       +0.025   0          +0.049  -         0      -               23_run_r16.rst
e13    c192da6  sign-off         +0.017   0          +0.005  0         0      -               23_run_r16.rst
r17    8f70279  global route     -0.126   -0.140     +0.026  0         -      3,922,604       24_run_r17.rst
r17    8f70279  detailed route   -        -          -       0         0      -               24_run_r17.rst
r17    cf5d44f  routed round 2   -1.420   -27.552    +0.023  -         0      -               24_run_r17.rst
r17    92e3470  routed round 2   -0.098   -0.278     +0.049  -         0      -               24_run_r17.rst
r17    92e3470  routed round 3   +0.092   0          +0.055  -         0      -               24_run_r17.rst
r17    92e3470  routed repair    -0.034   -0.034     -0.046  -         0      -               24_run_r17.rst
r17    92e3470  touch-up         +0.168   0          +0.052  -         0      3,973,420       24_run_r17.rst
r17    fdbfb9f  sign-off         +0.176   0          +0.048  0         0      -               24_run_r17.rst
e14    f5f0161  ECO on r17       +0.171   0          +0.052  -         0      -               24_run_r17.rst
e14    408d7d5  sign-off         +0.176   0          +0.048  0         0      -               24_run_r17.rst
r18    -        global route     -        -          -       1,880     -      -               24_run_r17.rst
ct6    -        clock tree       -        -          -       0         -      -               25_run_r19.rst
ct7    -        clock tree       -        -          -       0         -      -               25_run_r19.rst
ct8    71e1366  clock tree       -        -          -       0         -      -               25_run_r19.rst
r19    71e1366  global route     -0.114   -0.256     -0.015  0         -      -               25_run_r19.rst
r19    b765f23  global route     -0.114   -0.256     -0.015  0         -      -               25_run_r19.rst
r19    b765f23  detailed route   -        -          -       0         0      -               25_run_r19.rst
r19    b765f23  routed round 1   -0.909   -31.285    +0.018  -         0      -               25_run_r19.rst
r19    b765f23  routed round 2   -0.031   -0.031     +0.054  -         0      -               25_run_r19.rst
r19    b765f23  routed round 3   -0.259   -0.473     +0.052  -         0      -               25_run_r19.rst
r19    b765f23  routed repair    +0.011   0          -0.081  -         0      -               25_run_r19.rst
r19    537e5e4  global route     -0.114   -0.256     -0.015  0         -      -               25_run_r19.rst
r19    537e5e4  detailed route   -        -          -       0         0      -               25_run_r19.rst
r19    537e5e4  routed round 1   -0.909   -31.285    +0.018  -         0      -               25_run_r19.rst
r19    537e5e4  routed round 2   -0.031   -0.031     +0.054  -         0      -               25_run_r19.rst
r19    537e5e4  routed round 3   -0.259   -0.473     +0.052  -         0      -               25_run_r19.rst
r19    537e5e4  routed repair    +0.011   0          -0.081  -         0      -               25_run_r19.rst
r19    537e5e4  touch-up         +0.051   0          +0.051  -         0      3,959,421       25_run_r19.rst
e15    537e5e4  ECO on r19       +0.051   0          +0.051  -         0      -               25_run_r19.rst
r19    7c4e819  sign-off         +0.050   0          +0.046  0         0      -               25_run_r19.rst
e15    7c4e819  sign-off         +0.049   0          +0.046  0         0      -               25_run_r19.rst
=====  =======  ===============  =======  =========  ======  ========  =====  ==============  ====================

Run s1 is a Yosys count outside the flow, with its cell area only. Runs p1
and p2 were stopped after placement, so overflow and DRC were not measured
there. Run c1 was stopped in the repair after global route.

Run f1 is the ``clk`` group after the placement repair on r1's floorplan.
Run r1's clock-tree row is from our own single-corner OpenSTA sessions with
the SDC of commit c5d84e7; its global-route row is the flow's own report
with the SDC of commit c0df116, in which one scan link from a lockup latch
was timed across asynchronous clocks at -2.7 ns. Run t1 is an OpenROAD
session on r1's placement with the scripted trunk, both corners loaded. Run t2 repeats r2's
tree in such a session with the balancing of commit eb6811a, setup at ss
and hold at ff each from a single-corner session. Run r2 is the flow at the
frozen RTL with synthesis clock gating, its tree at
commit 31744ab, timed in a single-corner session at ss; it was stopped
after the tree. Run r1 was in detailed routing at the time of writing: the
router's first pass left 99,576 violations.

Run r3's placement row has ideal clocks. Its tree row is the flow's own
repair report with both corners loaded, hold as the margin left above
0.15 ns. Its global-route row is from our single-corner sessions on the
global routes; hold there is the worse of ss (-0.764 ns) and ff
(-0.541 ns). Its GDS row is the extraction at the end of the
routed-database stage, both corners loaded, and the DRC column counts the
detailed router's violations. The flow SDC of every run before r3 lost the
``-to`` lists of its crossing exceptions after scan replacement, so the
flow's own repair in r1, r2 and t2 never saw hold on paths from ``clk``.
Trial t3 is the tree step on r3's placement with changed trunk scripts
that are not in the flow; it reached 3.875 ns of insertion at ss.

Run r4 was built from a clean checkout. Its tree row is the flow's own
repair report with both corners loaded, hold as the margin left above
0.15 ns. Its global-route row has no timing, because the repair after global
route is skipped. Its GDS row is the extraction at the end of the
routed-database stage, both corners loaded, with the routed-database repair
switched off, and the DRC column counts the detailed router's violations.

Run r5 starts from r4's placement, whose inputs it shares. Its tree and
global-route rows are from our single-corner OpenSTA sessions, setup at ss
and hold as the worse of ss, tt and ff; at global route the parasitics come
from the router's guides. Trial t4 runs the routed-database repair of
``flow/route_fix.tcl`` on r4's routes, and its row is OpenRCX's extraction
at the end of that stage, both corners loaded, after the reroute; its
second row is sign-off's slack check on that database.

Runs e1, e2 and e4 are the ECO revision on r4's routed database, with
different repair margins; their figures are OpenSTA sessions, one corner
each, on OpenRCX's extraction, and they carry the base's open misses.

Runs r6 and r9's global-route rows are the flow's own report after the
hook's repair, both corners loaded. Their sign-off rows are sign-off's slack
check on the route stage's database, with no routed-database stage; hold is
the worst of tt and ff. r9's routed-stage row is that stage's extraction,
both corners loaded, and its DRC column is the router's violations left.

Run r10's global-route row is the flow's own report, as for r9, and its
sign-off row is the whole ``signoff run`` on its finished layout (hold the
worst of tt and ff, area the flow's design area). Trial rt1 is the
routed-database repair on r10's routes, both corners loaded on the stage's
own extraction; its DRC column is the router's violations left, at which
the stage failed.

Trial rt3 is the routed-database repair on r10's routes with a full global
and detailed route after it; its row is the stage's closing extraction,
both corners loaded. Trial ct4b's row is a plain global route of its tree
on r10's placement with no repair, in single-corner sessions (setup at ss,
hold at ff). Run r11's rows are read as r10's.

Trial rt5 is the routed-database stage with its repair on, in two rounds,
on r11's routes; its row is the stage's closing extraction, both corners
loaded. Run r12 is rt5's database through finish, and its sign-off row is
the whole ``signoff run`` (hold the worst corner). Trials e6 and e7 are the
ECO with the clock wires kept, read as e5.

Trial rt6 is the routed-database stage of commits 3a9570c and d5fea17 on
r11's routes; its row is the stage's extraction of the lifted routes
before any repair, both corners loaded (hold the worst corner).

Run r13 is trial rt6's third round run again from its second round's
database with the stage of commit ae17d98, then finish. Its routed-repair
row is the stage's closing extraction, both corners loaded, and its
sign-off row the whole ``signoff run`` (TNS as sign-off's sum of misses,
hold the worst corner). Trial rt7 is a sizing repair on r13's routes with
an incremental route, stopped with 157 violations; its slacks are the
repair's own estimate. Trials e8 and e9 are the ECO script of the current
commit, read as e5.

Trial rt8 and run r14 are the touch-up (``flow/route_touch.tcl``) on r13's
routes, rt8 with a margin of 0.1 ns and 0.15 ns of wire and r14 with the
committed 0.15 ns and 0.05 ns; their touch-up rows are the stage's closing
extraction, both corners loaded, and r14's sign-off row the whole ``signoff
run`` (hold the worst corner). ECO run e10, the full-reroute script on r14,
was stopped during its reroute. Trial e11 and run e12 are the incremental
ECO script, read as e5.

Trials ct5a and ct5b are a tree with repeaters on the long trunk runs,
rebuilt on r15's placement; ct5b's row is its global route after the
repair there. Run r15 is ``make signoff`` from an empty build folder; its
routed-repair and touch-up rows are each stage's closing extraction, both
corners loaded, and its sign-off row the whole ``signoff run`` (hold the
worst corner). Trial rt9, the touch-up of commit 12603b3 on r15's
routed-database stage at three threads, was stopped once make ran it at 12
threads as run r16, whose row is its closing extraction.

Run r16's and ECO run e13's sign-off rows are the whole ``signoff run`` in
the ``make signoff`` of release 1.0 (commit c192da6), hold the worst
corner. e13's ECO row is the script's closing extraction, both corners
loaded.

Run r17 is ``make`` from an empty build folder on the mended RTL (commit
8f70279). Its global-route row is the hook's repair, both corners loaded,
with the area before that repair; its detailed-route row the router's end.
Its routed-round rows are each round's own extraction, both
corners loaded, before its repair: with the reroute at the platform's
layer adjustment (commit cf5d44f), where the stage then stopped, and at
0.1 (commit 92e3470). The third round was stopped in its antenna
rounds, and the next ``make`` ran it again from the second round's
database. The routed-repair row is the stage's closing extraction after
its antenna rounds, both corners loaded, and the touch-up row that stage's
own closing figures, with the flow's design area at finish. The sign-off
row is the whole ``signoff run`` of the base (hold the worst corner). ECO
run e14 is ``make eco`` on r17 with the script of commit f5f0161; its ECO
row is the script's closing extraction, both corners loaded, and its
sign-off row the ECO's whole ``signoff run`` on commit 408d7d5. Run r18 is r17's synthesis with the
frozen core of release 1.1 (``CORE_SIZE`` set), stopped by the global
route's overflow.

Runs ct6 to ct8 are trials of the tree script on r18's placement, the
clock tree stage alone at four threads; their overflow is a global route
of that stage's database without repair, as the flow's first global route
(``runs/25_run_r19.rst``). Run r19's global-route row is the first start
on commit 71e1366, the hook's repair with both corners loaded; that start
was stopped in detailed routing and the run began again from the tree on
commit b765f23, whose script differs only in a comment, with the same
figures at global route; its detailed-route row is the router's end.
Its routed-round rows are each round's own extraction, both corners
loaded, before its repair, in the run of the stage that started again
from its first round. The rows of commit 537e5e4 are ``make VARIANT=base
NUM_CORES=12 finish`` from an empty build folder, which repeated every
earlier figure of r19; its touch-up row is that stage's closing figures,
with the flow's design area at finish. ECO run e15 is ``make eco`` on
that r19 at 12 threads, with the script of commit f5f0161; its row is the
script's closing extraction, both corners loaded. The sign-off rows of
both are the whole ``signoff run`` of each revision in one ``make
signoff`` on commit 7c4e819.
