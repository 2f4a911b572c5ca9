ECO trial on run r4
===================

The ECO revision moves both decoder buses (``dec_prior_*`` and
``dec_extrinsic_*``, 68 pins) from the upper east edge to the north edge
and raises their external delays to 7.0 ns (55% of ``clk``). We ran it on
run r4's routed database, the current base, with ``make eco NUM_CORES=4``.
``eco/eco.tcl`` reads ``build/base/results/6_final.odb``, moves the pins,
repairs the port paths, legalizes and reroutes only what changed, repairs
antennas, fills and writes ``build/eco``. The base is not timing-clean yet,
so the ECO is judged on the decoder port paths and on leaving every other
figure as the base has it. The final ECO will be run again on the closed
base.

Pin order
---------

``eco/pin_order.tcl`` follows each decoder port through its buffers to the
register behind it, in the base database:

* the prior registers (``u_prior_receiver.mem_wdata``) stand beside the
  prior macro's port 0, at x = 1,670 to 2,359 um and y = 1,346 to 1,360
  um, and ``valid_in`` and ``dec_prior_ready`` at x = 1,529 um, left of the
  macro, so the prior bus reaches them through the base's chains of six to
  eight repeaters along the north strip
* the extrinsic registers stand in the east strip, at x = 3,277 to 3,546
  um and y = 1,515 to 1,589 um

The floorplan puts the decoder port registers in the north-east corner, but
placement kept only the extrinsic ones there. The pins stand above the east
strip, from x = 2,988 to 3,583 um at a pitch of 8.74 um (19 met2 tracks),
the prior bus to the west, a gap of two pitches, then the extrinsic bus.
Within each bus the pins follow their registers from west to east. The
order is in ``eco/pins.csv`` and in the pin table of the integration notes,
both generated.

Repair held to the port paths
-----------------------------

Repair on the whole routed design would also work on the base's open slack
and slew misses, which are not the ECO's to fix. The script therefore sets
dont_touch on every cell and net except those between a moved pin and its
register (453 cells and 310 nets, registers and antenna diodes on those
nets included) and lifts it again after the repair. Parasitics come from
placement, since the moved nets have no routes yet.

The estimate and the extraction disagree on the port paths. Read alone at
ss with the base's own SPEF, ``dec_extrinsic_ready`` has 0.102 ns of setup
slack at 55%, while the placement estimate gives it 1.391 ns. Most of the
difference is the mean clock arrival that the port budgets count from,
3.515 ns estimated against 4.732 ns extracted. The trials differ only in
the repair's margins:

====  =============  ===========  ============================================
run   setup margin   hold margin  outcome
====  =============  ===========  ============================================
e1    1.6 ns         0.05 ns      ``dec_prior_data[3]`` at -0.091 ns
e2    2.2 ns         0.1 ns       ports met at ss, ``dec_extrinsic_ready``
                                  at -0.122 ns of hold at ff
e3    2.2 ns         0.5 ns       stopped after the repair (see below)
e4    2.2 ns         0.5 ns,      as e2, output hold at ss
                     setup kept   better
                     at 2.2 ns
====  =============  ===========  ============================================

In e1, ``dec_prior_data[3]`` lost 0.78 ns against the base. Its pin is now
890 um from the first repeater of its chain, the repair put two buf_8 on
that wire, and an underdriven repeater deeper in the chain (``input3578``,
buf_4 into 167 fF, 0.76 ns) stayed as the base had it. The larger setup
margin of e2 upsized 57 repeaters of the chains, ``input3578`` among them,
but it also swapped the base's delay cells on ``dec_extrinsic_ready``
(``hold12440``, dlygate4sd3_1) for a clkbuf_2, and the hold repair, which
read 0.1 ns of margin in the estimate, left the port at -0.122 ns at ff.
In e3 the hold repair at 0.5 ns put its buffers ahead of the clock gate
``enable_gate_56`` too, and the estimate's worst port setup fell from 2.04
to 0.35 ns, about -1.2 ns once extracted, so the run was stopped before
routing. e4 keeps the setup margin during the hold repair. It put 36 hold
buffers on the output paths, which took their hold at ss from -0.206 to
-0.095 ns, but it could not delay ``dec_extrinsic_ready`` within that margin,
and the port stayed at -0.122 ns at ff. The committed script keeps e2's
margins, and ``build/eco`` holds e2.

Results
-------

Slack is from our own OpenSTA sessions, one corner each, on the design's
OpenRCX SPEF, with ``constraints/eco_func.sdc`` read on the base as well.
Hold of the outputs is worst at ss, where every port's hold counts from the
late mean arrival. The design's worst slack and TNS are the whole design's,
open misses of the base included.

=========================================  ===========  ===========  ===========  ===========
figure                                     r4 base      e1           e2           e4
=========================================  ===========  ===========  ===========  ===========
worst ``dec_*`` setup at ss (ns)           0.102        -0.091       0.416        0.416
worst ``dec_*`` input hold at ff (ns)      0.086        0.038        -0.122       -0.122
worst ``dec_*`` output hold at ss (ns)     -0.248       -0.205       -0.206       -0.095
design setup at ss, WNS / TNS (ns)         -0.956 /     -0.956 /     -0.956 /     -0.956 /
                                           -25.699      -25.790      -25.744      -25.744
design hold at ss / ff (ns)                -0.527 /     -0.527 /     -0.527 /     -0.527 /
                                           -0.790       -0.790       -0.790       -0.790
instances added, moved, resized            -            18, 9, 35    20, 24, 63   56, 24, 63
share of the base's 178,406 instances      -            0.035%       0.060%       0.080%
nets routed again by the script            -            118          145          184
router violations after the reroute        -            0            0            0
antenna nets before the antenna round      -            5            7            7
signal wire length (um)                    5,261,156    5,284,830    5,284,295    5,284,559
=========================================  ===========  ===========  ===========  ===========

The script counts changed instances against the base's instances without
fill, and it fails above 2%. Fill is removed and placed again, so it is left
out. The base's worst setup endpoint is untouched in every trial. In e2
the same 79 endpoints miss setup at ss as in the base, and eight of them
(``u_detector.branch_total[138:159]``) lose 5 to 8 ps to nets that the
router rewired beside the changed ones.

The 55% budgets are checked by ``scripts/check_eco_sdc.py``, which reads
the ECO's SDC in OpenSTA and holds every ``dec_*`` port to an input and
output delay of at least 7.0 ns at ``-max`` and at most 0 at ``-min``. It
failed on ``constraints/func.sdc`` (68 ports at 5.128 ns) and passed on
``constraints/eco_func.sdc``. Sign-off cannot hold the ECO to 55% by
itself. The first ``[[timing.port]]`` entry that matches a port binds, and
the locked ``dec_*`` entry at 40% comes first. A run of sign-off's ``sdc``
check with a 7.0 ns ``dec_*`` entry in the ECO's own configuration passed
on the base SDC's 5.128 ns (``build/signoff/eco_bind``).

Sign-off on e2
--------------

``build/eco`` holds e2, and sign-off ran on it in parts:

======================================  =============================  ======================================
checks                                  out folder                     result
======================================  =============================  ======================================
frozen, placement, goals                ``build/signoff/eco_frozen``   frozen failed on 24 moved repeaters
the same, repeaters under except        ``build/signoff/eco_frozen2``  frozen and placement pass, goal
                                                                       ``eco_changed_pct`` 0.092% (at most 2)
equiv, structure, crossings             ``build/signoff/eco_logic``    pass, every register, output and
                                                                       macro input proved equal
corners, parasitics, sdc, constrained,  ``build/signoff/eco_timing``   slack, clocks and electrical fail,
exceptions, slack, clocks, electrical                                  the rest pass
routing, antenna                        ``build/signoff/eco_layout``   pass, no open, short or rule
                                                                       violation, no antenna violation
rtl                                     ``build/signoff/eco_rtl``      pass, 45 of 35,171 compare points
                                                                       on random cycles, as in the base
======================================  =============================  ======================================

The first frozen run failed on placement: legalization shifted 24 of the
resized repeaters by up to 30 um. They are now listed under
``frozen.except`` with the moved pins. ``goals`` fails in every partial run,
because the bench figures are missing, and on the outline goal of the
limits, which allows 8,292,160 um2 while the die measures 8,292,160.34
um2 in the base too.

Sign-off's slack and clocks figures equal the base's (setup -1.210 ns at
ss, hold -1.004 ns at ss and -0.516 ns at ff, ``clk`` port skew 0.897 ns).
Electrical is worse than the base by 18 slew pins at ss (19,462 against
19,444) and 2 capacitance pins (89 against 87). In the reports 30 slew
pins are new and 13 gone. The new misses are ``dec_extrinsic_valid`` (0.602 ns, driven by ``output3719``
through 680 um of wire), 28 pins up to 0.522 ns on nets beside the
upsized repeaters of the north strip, and ``dout0[8]`` and ``dout0[24]``
of the north row's fourth macro (31.0 and 29.4 fF), whose nets the router
rewired beside them. ``dec_prior_ready`` and the chain of
``dec_prior_data[3]`` no longer miss.

Our own checks on e2:

* ``scripts/check_floorplan.py --north-pins eco/pins.csv``: passed. The
  same DEF without the option fails on the 68 north pins, as the base's
  check must.
* ``scripts/clock_report.sh`` on the ECO's SPEF: the base's figures within
  2 ps at both corners (``clk`` 4.810 ns and 1.758 ns at ss), so it fails
  as the base does.
* ``scripts/scan_flush.sh`` with ``VARIANT=eco``: passed, eight chains of
  1,407 or 1,408 flops.

Trial e5: ports timed as sign-off times them
--------------------------------------------

The -0.122 ns of hold on ``dec_extrinsic_ready`` in e2 came from our own
timing session, not from the layout. That session read
``constraints/eco_func.sdc`` before the SPEF. ``at_mean_arrival`` picks the
register nearest the mean clock arrival as the reference pin of the port
budgets, and it does so on the timing graph as it stands when the SDC is
read. On the bare database it picked a register whose arrival at ff is
1.345 ns, against 1.606 ns for the register picked on the loaded graph.
Sign-off reads its SPEF first, and its timing run on e2
(``build/signoff/eco_timing``) gives the port +0.216 ns. The same
database read three ways at ff:

============================================  ==========================================
session on e2 at ff                           worst ``dec_*`` hold (ns)
============================================  ==========================================
nominal rules, SDC before the SPEF            -0.122 (``dec_extrinsic_ready``)
nominal rules, SDC after the SPEF             -0.007 (``dec_extrinsic_data[29]``)
minimum RC, SDC after the SPEF, as sign-off   0.083 (``dec_extrinsic_data[23]``),
                                              ``dec_extrinsic_ready`` 0.216
============================================  ==========================================

``eco/eco.tcl`` read the SDC the same way, so its repair and its closing
report counted from that early register, and e2's closing report printed
-0.188 ns on the port. Separately, the setup repair of e2 swapped the
base's delay cell ``hold12440`` (dlygate4sd3_1, 0.374 ns at ff) for a
clkbuf_2 (0.097 ns), since its 2.2 ns margin covers the estimate's error
rather than any need of the port.

The script at commit 683c3f6 changes three things:

* The base's database is extracted per corner in sessions of its own with
  ``flow/extract.tcl``, with the kit's maximum RC rules at the slow corner
  and the minimum RC rules at the fast one. Both SPEFs are read before the
  SDC. The clock tree is frozen, so the registers picked on the base stay
  right for the ECO. With both corners in one session the pick lands
  within 0.05 ns of a single-corner pick (0.485 against 0.438 ns for
  ``dec_extrinsic_ready`` at ff on the base).
* Delay cells on the port paths are held by dont_touch through the setup
  repair and released for the hold repair.
* The routed result is extracted per corner in the same way, and the
  closing report reads those SPEFs. ``6_final.spef`` keeps the nominal
  rules for the hand-off views and the clock report.

We ran it with ``make eco ECO_BUILD=build/eco_h NUM_CORES=3`` on
``build/base/results/6_final.odb``. The commit after it only drops
``RCX_RULES`` from the extraction sessions' environment, since
``flow/extract.tcl`` now reads ``EXTRACT_RULES`` alone. The script's own
lines:

.. code-block:: text

   [INFO FLW-0956] Holding 2 delay cells through the setup repair.
   before repair: worst port setup 0.719 ns (dec_extrinsic_ready), worst port hold 0.332 ns (dec_prior_data[29])
   after repair: worst port setup 0.962 ns (dec_extrinsic_ready), worst port hold 0.332 ns (dec_prior_data[29])
   [INFO FLW-0952] Routing 161 changed nets again.
   [INFO FLW-0954] base 178406 instances: 20 added, 28 moved, 74 resized, 0 removed, 0.068% changed (limit 2.0%)
   extracted: worst port setup 0.411 ns (dec_extrinsic_ready), worst port hold 0.032 ns (dec_extrinsic_data[26])

The figures below come from single-corner OpenSTA sessions that time the
design as sign-off does: one corner's Liberty with the kit's typical SRAM
view, a SPEF extracted with that corner's rules and sign-off's cut
resistances, ``constraints/eco_func.sdc`` read after the SPEF, clocks
propagated. On e2 they give sign-off's own figures to the picosecond
(``dec_extrinsic_ready`` hold 0.216 ns at ff, port setup 0.907 ns and
design setup -1.210 ns at ss). The base column is r4's database read with
the ECO's SDC and its pins still on the east edge.

==============================================  ===============  ===============  ===============
figure                                          r4 base          e2, eco.tcl at   e5, eco.tcl at
                                                                 2b94648          683c3f6
==============================================  ===============  ===============  ===============
worst ``dec_*`` input setup at ss (ns)          0.525            0.907            0.292
worst ``dec_*`` output setup at ss (ns)         2.975            3.074            3.073
worst ``dec_*`` input hold, ss / tt / ff (ns)   1.486 / 0.660 /  1.193 / 0.434 /  1.455 / 0.677 /
                                                0.379            0.216            0.366
worst ``dec_*`` output hold, ss / tt / ff (ns)  0.195 / 0.067 /  0.240 / 0.093 /  0.238 / 0.090 /
                                                0.067            0.083            0.081
``dec_extrinsic_ready`` hold at ff (ns)         0.438            0.216            0.495
design setup at ss, WNS / TNS (ns)              -1.210 /         -1.210 /         -1.210 /
                                                -47.535          -47.493          -47.495
design hold, ss / tt / ff (ns)                  -1.003 / -0.779  -1.004 / -0.779  -1.004 / -0.779
                                                / -0.516         / -0.516         / -0.516
instances added, moved, resized                 -                20, 24, 63       20, 28, 74
share of the base's 178,406 instances           -                0.060%           0.068%
nets routed again by the script                 -                145              161
router violations after the reroute             -                0                0
antenna nets before and after the round         -                7, 0             7, 0
signal wire length (um)                         -                5,284,295        5,284,344
==============================================  ===============  ===============  ===============

Every ``dec_*`` port meets setup at ss and input and output hold at ss, tt
and ff in both e2 and e5. The worst port setup of e5 is
``dec_extrinsic_ready`` at 0.292 ns, because the port keeps its 1.1 ns
delay cell at ss, and the repair's estimate stopped at 0.962 ns, short of
its 2.2 ns margin. That port's hold at ff rose from 0.216 to 0.495 ns. The
outputs stay 0.08 ns above their hold limit at ff, as in the base. The
script's closing report reads 0.05 ns less output hold than the
single-corner sessions, from the shared reference register and the
missing cut resistances.

Not run or checked on e5:

* No part of sign-off ran on e5. Legalization moved four cells that
  ``frozen.except`` does not name (``_162791_`` and ``wire10829`` to
  ``wire10831``), so the frozen check is expected to fail on them. The
  list in the ECO's sign-off configuration was not changed.
* Slew, capacitance and fanout, the shift mode, equivalence, the
  floorplan check, the clock report and the scan flush were not run on
  e5.
* The single-corner sessions are our own scripts in ``build/eco_h/judge``
  and are not kept in the repository.

Not run or open
---------------

* Sign-off's ``drc``, ``lvs``, ``power``, ``ir``, ``macros``, ``grid`` and
  the function checks were not run on the ECO.
* The new slew and capacitance misses above. Repair should take the
  flow's 20% slew and capacitance margins, and the chain repeaters in the
  north strip, above the north row's port-0 pins, should keep their
  footprint.
* The hold miss of ``dec_extrinsic_ready`` at ff in e2 and e4 was our
  session's, as e5's section shows. Sign-off did not run on e4, and e4 was
  not timed again.
* The repair still reads placement estimates in a session with both
  corners, so its setup margin is empirical. A repair round on the
  extracted routes, one corner at a time, was not tried.
