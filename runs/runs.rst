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
=====  =======  ===============  =======  =========  ======  ========  =====  ==============  ====================

Run s1 is a Yosys count outside the flow, with its cell area only. Runs p1
and p2 were stopped after placement, so overflow and DRC were not measured
there. Run c1 had reached global route at the time of writing, without
timing after it.
