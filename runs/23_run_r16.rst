Run r16 signed off, ECO run e13 and release 1.0
===============================================

Run r16 is run r15's routed-database stage (``runs/22_run_r15.rst``) taken
through the touch-up of commit 12603b3 and finish by ``make``, at 12
threads. Every stage before the touch-up has the inputs of commit 4d7e3df,
on which r15 built it from an empty folder, and the touch-up's inputs have
not changed since 12603b3, so r16 is what ``make`` builds from the current
files. This record covers its sign-off, the ECO on it (run e13), a new
bench for a surviving mutant, and the release run.

Sign-off of r16
---------------

Hand-off models were written from r16 with ``make handoff_models`` and
committed (commit ef0ab35) before the whole ``signoff run`` of ``make
signoff`` on commit 007a38b, both modes at every corner::

    FAIL  rebuilt      4 of 5 items passed, 0 s
            fail pending/*: nothing fails under the pending row wexford_dmd:rebuilt: remove the row
    OPEN  electrical   13 of 19 items passed, 591 s
    FAIL  slack        42 of 43 items passed, 600 s
            fail pending/*: nothing fails under the pending row wexford_dmd:slack: remove the row
    OPEN  clocks       19 of 22 items passed, 848 s
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL wexford_dmd-base (not signed off): 25 passed; failed: slack, rebuilt; open: clocks, electrical, goals

Slack and the hand-off models pass, and both checks failed only on their
pending rows, which were then removed. The slack figures::

    setup/func/ss_100C_1v60 pass 0.01253 ns, u_sequencer.proc_bank$_DFFE_PN0P_/Q to u_estimator.g_lane[0].u_lane.inactive_q[0][1]$_DFF_P_/D
    hold/func/ss_100C_1v60  pass 0.32925 ns
    hold/func/tt_025C_1v80  pass 0.060412 ns
    hold/func/ff_n40C_1v95  pass 0.004831 ns, u_detector.branch_sum[3][14]$_DFFE_PP_/Q to u_detector.gamma[3][1]$_DFFE_PP_/D
    removal/func/ff_n40C_1v95 pass 0.14392 ns

==================================  ==============  ==============  ==============
item                                r14             r15             r16
==================================  ==============  ==============  ==============
verdict                             OPEN, 27 pass   FAIL, 25 pass   FAIL, 25 pass
failed                              -               slack, rebuilt  pending rows
setup at ss                         +0.136 ns       +0.012 ns       +0.013 ns
worst hold (corner)                 +0.016 (ff)     -0.543 (tt)     +0.005 (ff)
slew pins over at ss / tt / ff      823 / 113 / 22  827 / 158 / 22  828 / 153 / 22
worst slew at ss                    1.822 ns        2.656 ns        2.280 ns
clock pins over 150 ps at tt        212             279             229
``clk`` port skew at ss             0.693 ns        0.584 ns        0.591 ns
utilization                         48.7%           48.7%           48.7%
IR drop (VDD)                       0.066%          0.066%          0.066%
DRC, LVS, antenna                   clean           clean           clean
==================================  ==============  ==============  ==============

The worst slew pins of r16 at every corner are the inputs of the taps on
``clock_enable_gate_85_3_0_out``, a trunk run below the detector's gate,
which the routed-database stage had lifted and the touch-up left in place.
Setup has 13 ps and hold at ff 5 ps to spare. Both margins are thin and
belong to this layout only, since a rebuild at another thread count
routes differently.

Our own checks on r16, from the same ``make signoff``:

================================  ===================================  ========
check                             figure                               verdict
================================  ===================================  ========
``scripts/check_floorplan.py``    utilization 48.7% (46% within 2)     fail
``scripts/clock_report.sh``       ``clk`` 4.229 ns, skew 1.455 ns at   fail
                                  ss; skew 1.119 ns at ff; ``clk`` to
                                  ``axi_clk`` 0.580 ns
``scripts/idle_power.py``         13.00 of 102.70 mW, 12.7%            pass
``scripts/xprop_reset.sh``        844 cycles, no unknown control       pass
``scripts/scan_flush.sh``         8 chains, 11,258 flops               pass
================================  ===================================  ========

Surviving mutants
-----------------

Sign-off's mutant check caught 26 of the 30 mutants drawn over all modules
and 20 of 20 in control logic. The four survivors were read one by one:

* 18, the detector's clock gate enable stuck at 1. The detector's
  registers load only on their own enables, so no port shows an open gate,
  but the idle limit rests on it. A bench of its own (``tb/idle_gates_tb.sv``
  with ``tb/idle_gate_watch.sv``) runs the workload and fails on any rising
  edge of the four unit gates' clocks inside the workload's idle window,
  and when a gate never runs before or after it. It is listed under
  ``[[extra_bench]]`` in both sign-off configurations, so it counts for
  coverage and mutants but not at a release. With it, mutant 18 is caught
  (``gated clock rose at 470687.3 ns inside the idle window``), as is the
  same bench with the detector's or a lane's enable forced to 1 by hand.
* 22, ``read1_pending`` of one sample memory wrapper without its reset.
  The flag only loads the capture register, whose value nothing reads
  before the next read of that port, and the core reset lasts at least two
  clock cycles with the port's enable low, which clears the flag in any
  case. No test can show it.
* 23, a select of the extrinsic memory's write address mux in LLR scaling
  stuck at 1. It changes the address only in cycles without a write, when
  the memory is deselected, so no test can show it.
* 28, bit 10 of ``forward_index`` in the detector stuck at 1. The index is
  read only as a test for 0 to 2,047 and by its bits 7 and 6. Forcing bit
  10 moves an index of 0 to 1,023 up by 1,024, which stays in range, and
  leaves every negative index from -1,024 up and every index above 1,023
  as it was, so no test can show it.

The tool's own proof of equivalence stopped undecided on 22, 23 and 28,
which therefore stay survivors. Coverage lists the branch at
``rtl/llr_scaling.sv`` line 143, the tail lane's word with no word held
and no main lane word, as never reached by any run.

ECO run e13
-----------

``make eco`` on r16 with the script of commit f5f0161, at 12 threads::

    [INFO FLW-0950] Moved 68 pins to the north edge.
    before repair: worst port setup 0.861 ns (dec_extrinsic_ready), worst port hold 0.409 ns (dec_extrinsic_data[24])
    after repair: worst port setup 1.196 ns (dec_prior_valid), worst port hold 0.404 ns (dec_extrinsic_data[3])
    [INFO FLW-0952] 202 nets changed and routed again.
    [INFO FLW-0954] base 183339 instances: 34 added, 36 moved, 98 resized, 0 removed, 0.092% changed (limit 2.0%)
    extracted: worst port setup 0.917 ns (dec_extrinsic_ready), worst port hold 0.171 ns (dec_extrinsic_data[3])
    worst slack max 0.025
    worst slack min 0.049

Its moved cells were written into the frozen table by ``make
eco_frozen`` and its hand-off models committed (commit 007a38b).

Its whole ``signoff run``, both modes at every corner, gave ``SIGNOFF
OPEN`` with 28 checks passed, among them the frozen table (8 of 8) and the
ECO's share of instances at 0.141%, against 0.092% by the script, which
leaves out the antenna diodes. Clocks, electrical and the outline goal are
open as on the base. Setup at ss is +0.017 ns (the same path from
``u_sequencer.proc_bank`` as on the base), hold at ff +0.005 ns, and the
decoder ports at 55% have 3.07 ns of setup at tt from
``dec_extrinsic_ready``. ``scripts/check_eco_sdc.py`` passed (68 ports at
7.000 ns). Our own checks on e13: clock report as on r16 (``clk`` 4.229
and 1.455 ns at ss, skew 1.120 ns at ff), floorplan with the north pins
48.7% (fail on utilization only), scan flush of 8 chains passed.
``scripts/idle_power.py``, which ``make signoff`` runs on the base only,
was run by hand on e13 beside the release run's base sign-off: 13.20 of
102.70 mW, 12.9%.

Release run
-----------

Release 1.0 is commit c192da6: the pending rows above, the clock gate
bench, and r16's and e13's committed models. Its ``make signoff``, in a
clean checkout with the build folder of r15 and r16 at 12 flow threads,
found every stage and both revisions' hand-off views current, and ran the
two sign-offs and our own checks::

    SIGNOFF OPEN wexford_dmd-base (not signed off): 27 passed; open: clocks, electrical, goals; not applicable: frozen, levels, faults, record
    FAIL utilization 48.7% is not within 2.0 points of 46.0%
    clock_report: FAIL
    idle_power: PASS idle 13.00 mW is 12.7% of load 102.70 mW (limit 15%)
    xprop_reset: PASS 844 clk cycles checked, no unknown control output after reset (rtl)
    scan_flush: PASS 8 chains, 1440 cycles, 11258 flops
    SIGNOFF OPEN wexford_dmd-eco (not signed off): 28 passed; open: clocks, electrical, goals; not applicable: levels, faults, record
    check_eco_sdc: passed, 68 ports at 7.000 ns on clk
    FAIL utilization 48.7% is not within 2.0 points of 46.0%
    clock_report: FAIL
    scan_flush: PASS 8 chains, 1440 cycles, 11258 flops

Both sign-offs repeated every figure of the first ones on commit 007a38b
to the last digit (setup +0.01253 ns, hold +0.004831 ns on the base), but
for the RTL simulation time and the mutant share, and
``runs/signoff.csv``, which both record, came out unchanged. With the
clock gate bench, 27 of the 30 mutants are caught (90.0%);
sign-off notes that at a release only the main bench binds, which
catches 26 (86.7%, bar 85%). make ends with an error, from the two own
checks that fail on the items held in pending.

Release bars on e13
-------------------

``signoff run signoff/wexford_dmd_eco.toml -j 8 --release`` on e13, after
the release's ``make signoff``, with nothing allowed to stay open::

    FAIL  electrical   13 of 19 items passed, 658 s
    PASS  slack        42 of 42 items passed, 661 s
    FAIL  clocks       19 of 22 items passed, 837 s
    PASS  drc          3 of 3 items passed, 2514 s
    FAIL  goals        4 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL wexford_dmd-eco (not signed off): 29 passed; failed: clocks, electrical, goals; not applicable: levels, faults

It fails on exactly the items that pending holds open for the ECO, and no
check failed there that the ordinary run passes. The record check
compares the figures with ``runs/signoff.csv`` and passed. At a release
only the main bench counts for mutants, so survivor 18 is listed again
there, with 26 of 30 caught.

Not done
--------

* The base revision's ``signoff run --release`` was not run on r16. On
  r14 it failed on exactly the items that pending holds open
  (``runs/21_run_r14.rst``).
* The release's ``make signoff`` resumed from the stages that r15 built
  from an empty folder. A second build from an empty folder has shown the
  flow to repeat up to global route (r11 and r15), not through the
  routed-database stage and the touch-up.
* Setup at ss (+0.013 ns) and hold at ff (+0.005 ns) have little margin,
  and they hold for r16's routes only.
* No new attempt was made on the clock tree, slew or utilization in this
  record; their rows stand with the figures above.
* Survivors 22, 23 and 28 rest on the reading above, not on a proof, and
  the coverage hole at ``rtl/llr_scaling.sv`` line 143 was not looked
  into.
