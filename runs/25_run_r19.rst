The frozen outline and run r19
==============================

Run r17, the first layout of the mended RTL, missed two figures that run
r16 had met or bettered: its die was two sites wider than the outline
frozen with the RTL, and 492 clock pins were over 150 ps at tt against
r16's 229. Run r18 held the frozen outline and stopped at global route.
This record traces both to the clock trunk, gives the trials that judged
the changes at the clock tree and at global route, and follows run r19,
the new layout, on commit b765f23.

Causes
------

The floorplan script sized the core from the synthesized cells at 46%, and
the mended RTL synthesizes to 94,960 cells against 93,862, so r17's core
grew by two sites. Held at the frozen core (``CORE_SIZE``), the same netlist
fills it to 46.03% (r18's floorplan).

r18's global route ended with nine GCells one track over, all within
x 2,222 to 2,277 um and y 918 to 952 um: the south end of the 60 um
channel between the prior and extrinsic macros. An OpenROAD session on
r18's tree (``4_cts.odb``) read where the clock gates stood::

    gate                    registers  stood at        centre of registers
    u_gate_detector.u_cell    686      (2277, 1316)    (2930,  946)
    enable_gate_105          2040      (2277, 1278)    (1494, 1295)
    enable_gate_0            1589      (2277, 1284)    (2473, 1117)
    enable_gate_88           1080      (2277, 1311)    (2705, 2088)
    enable_gate_47            378      (2277, 1268)    (2683,  766)
    enable_gate_50            177      (2277, 1300)    (3194,  803)
    enable_gate_51            177      (2277, 1262)    (3192, 1397)

The detector's gate stood at the centre of every register behind it,
nested gates included, which fell in that channel, and the tree script
stands every nested gate with a tap's worth of registers beside its parent.
Each gate's upper inverters stand beside the gate, so the channel held the
upper inverters of seven gates, whose runs left it at both ends. The
sixteen inverters above ``enable_gate_105``'s taps drove runs of 598 to
1,297 um (half-perimeter) to taps west of the prior macro.

Of r17's clock pins over 150 ps at tt, an OpenSTA session on r17's hand-off
views (tt Liberty and SPEF, no derate) counted 521, and 446 of them on 14
taps of ``enable_gate_105``, each a ``clkinv_16`` driving 31 or 32
window-buffer registers at 0.15 to 0.21 ns. Those taps hang on four of the
long runs above (``clock_enable_gate_105_0_0``, ``_0_1``, ``_0_3`` and
``_2_1``, 904 to 1,297 um): their input slew, not their own load, set
their output slew. The other taps of that gate, with the same register
counts, stayed under the limit.

Changes (commit 71e1366)
------------------------

``flow/clock_trunk.tcl``:

* a clock cell that falls in a floorplan channel (the soft blockages
  between macros) moves along the channel to its nearer end;
* a nested gate with a gated branch's worth of registers (200) takes a
  feed of its own from the pin and stands at the centre of its own
  registers; one with a tap's worth still stands beside its parent;
* feeds hang on ``clkinv_16`` pin inverters of at most six feeds each;
* a tap whose registers spread over the cluster span (250 um) is replaced
  by one inverter at each cluster's centre, on the tap's own input, in
  place of a ``clkbuf_16`` below the tap for each cluster.

The Makefile's ``CORE_SIZE`` now defaults to the frozen core, 3,622.04 by
2,254.88 um, and every floorplan check (the CI placement's, the final
layout's and the ECO layout's) passes ``--die 3642.28 2276.64`` to
``scripts/check_floorplan.py``, which fails on any other die. On r17's
routed layout it fails as it should::

    FAIL die is 3643.200 x 2276.640 um and not the frozen outline 3642.280 x 2276.640 um

Trials at the clock tree
------------------------

Each trial ran the clock tree stage on r18's placement at four threads, in
a build folder of its own. The figures are ``scripts/clock_report.sh`` on
the tree stage's database with placement parasitics at ss, the tree
script's balance target, and a global route of that database without
repair (the platform's layer adjustment of 0.2, 30 congestion iterations,
as the flow's first global route)::

    trial                          target  clk insertion  clk skew  over 3.4 ns  overflow
    r18 (r17's tree script)        3.389   3.605          0.511     181          2,201
    ct6 own feeds, channels clear  3.479   3.691          0.512     869          0
    ct7 + six feeds a pin inverter 3.443   3.668          0.525     111          0
    ct8 + spread taps split        3.315   3.437          0.419      30          0

(``over 3.4 ns``: ``clk`` registers of 10,426 arriving later than 3.4 ns.)

ct6 cleared the channel, but its eleven feeds on one pin inverter moved
every tap later. In ct7 the latest registers were behind
``enable_gate_51``, whose tap ``clock_enable_gate_51_0_1`` drove five
``clkbuf_16`` cluster buffers over 1,447 um, registers on both sides of
the extrinsic macro, and the next latest were behind cluster buffers below
taps as well. In ct8 the 58 spread taps became 189 inverters; the latest
register arrives at 3.437 ns, the clock tree stage inserted 307 and 40
delay buffers on taps (ct7: 503 and 79) and 1,746 hold buffers (r18's
tree: 1,737). ct8's global route used 18.94% of the resources (r18's tree:
19.53%).

On ct8's database with placement parasitics, an OpenSTA session at tt
counted 132 of 11,505 clock pins over 150 ps, every clock-tree cell input
and gate clock pin included; the worst is ``enable_gate_88/CLK`` at
0.487 ns, at the end of that gate's new feed of about 3 mm from the pin.
The small gates' runs (``clock_gates_run_*``) and free-group taps make up
most of the rest. There is no such reading of r18's tree to set against
it, since r19 overwrote that database, so the figure of record is
sign-off's on the routed run.

Run r19
-------

``make VARIANT=base NUM_CORES=12 finish`` on commit b765f23, whose tree
script differs from 71e1366's only in a comment that names the trials.
Synthesis, floorplan and placement are r18's, whose inputs and settings
are the same (the stamps matched), and the clock tree stage and everything
after it ran again. A first start on commit 71e1366 gave the figures of
trial ct8 exactly at the tree (target 3.315 ns, 705 slew buffers and 1,746
hold buffers, 13 min 34 s) and at global route no overflow, 18.93% used,
and after the hook's repair setup -0.114 ns and hold -0.015 ns (tns
-0.256 ns), both corners loaded. It was stopped in detailed routing,
because the comment named the trials ct2 and ct3, names that the trials
of ``runs/14_clock_tree_ct3.rst`` already hold, and any change to the
script runs the tree stage again.

``make ci`` (three flow threads) on commit 71e1366 passed beside the first
start, its floorplan check on the frozen outline::

    check_floorplan: die 3642.3 x 2276.6 um, core 3622.0 x 2254.9 um, utilization 44.9%, 10 macros, 166352 cells
    check_floorplan: passed

The run on commit b765f23 repeated the first start's figures at the tree
and at global route. Stage times at 12 threads::

    clock tree                                  12 min 35 s
    global route with repair                    50 min 43 s
    detailed route and three antenna rounds     1 h 19 min

Detailed routing converged with no violations, and its antenna rounds
left 4 nets over the rule (138, 12, 6, then 4; r17: 144, 15, 7), which
the routed-database stage's antenna buffers are there to take. The total
wire is 5,174,880 um on met1 to met5, with 750,003 vias.

Routed-database stage
---------------------

The stage began again from its first round in the next ``make`` (same
inputs, 12 threads). Each round's own extraction, both corners loaded,
before its repair, and the repair's closing figures::

    round 1: setup -0.909 ns, hold 0.018 ns    tns max -31.285   88 endpoints, 15 resized, 4 hold buffers   after: +0.051 / +0.056
    round 2: setup -0.031 ns, hold 0.054 ns    tns max -0.031    3 resized                                  after: +0.043 / +0.054
    round 3: setup -0.259 ns, hold 0.052 ns    tns max -0.473    6 resized                                  after: +0.053 / +0.052

Round 1's worst endpoints were 88 registers of the first estimator lane
(``u_estimator.g_lane[0].u_lane.inactive_q``), which 15 resizes took.
The clock lift in round 1 moved 13,435 global-route runs of 1,047 clock
nets to met3 and met4, and its detailed route took ten passes from 76,750
violations to none in 57 min 37 s. Every round then routes every signal
net again round the kept clock wires (1,859 and then 1,865 nets' wires
kept), about 50 minutes each at 12 threads. The kept clock wires leave
one GCell congested, which the detailed route clears in each round.
Round 3's antenna rounds left 330, 27, then 4 nets over the rule, and
two rounds of antenna buffers took the last one (a ``buf_8`` beside
the D pin of ``u_prior_receiver.mem_wdata[14]``, then one beside
``input3478/A``). The stage's
closing extraction, both corners loaded, gave setup +0.011 ns and hold
-0.081 ns, for the touch-up to take. The stage took 5 h 49 min at 12
threads, from 15:58 to 21:47.

A probe of the clock tree after round 2, whose clock wires the later
rounds keep: an OpenROAD session on ``5_4_route_fix_round2.odb`` with
OpenRCX's nominal rules, the tt Liberty and ``constraints/func.sdc``,
no derate, counted flip-flop clock pins over 150 ps. The same probe on
r17's finished database read the same worst pin as sign-off within
0.03 ps and fewer pins (434 against sign-off's 492 in both modes)::

    probe on       flip-flop clock pins over 150 ps   worst
    r17 final      434 of 11,328                     270.39 ps  u_prior_receiver.mem_wdata[0]
    r19 round 2     92 of 11,328                     243.88 ps  u_prior_receiver.mem_wdata[0]

In the same probe the clock pins of clock gates and SRAMs read slower:
``enable_gate_50/CLK``, ``u_gate_detector.u_cell/CLK`` and
``enable_gate_51/CLK`` at 0.50 ns, ``enable_gate_88/CLK`` at 0.44 ns, and
SRAM clock pins up to 0.33 ns (r17: gates up to 0.53 ns, SRAMs up to
0.46 ns). These are probe figures; the figure of record is sign-off's.

Rebuild on commit 537e5e4
-------------------------

``make VARIANT=base NUM_CORES=12 finish`` on commit 537e5e4 in an empty
build folder on another machine of the same kind. Every figure that this
record gives for the tree, the global route and the three rounds of the
routed-database stage came out the same::

    clock tree          target 3.315 ns, 307 and 40 delay buffers on taps, 705 slew buffers, 1,746 hold buffers
    global route        after repair setup -0.114 ns, hold -0.015 ns, tns -0.256 ns
    detailed route      antenna rounds 138, 12, then 4 nets
    routed round 1      tns max -31.285, 88 endpoints, 15 resized, 4 hold buffers, after: +0.051 / +0.056
    routed round 2      3 resized, after: +0.043 / +0.054
    routed round 3      6 resized, after: +0.053 / +0.052, antenna rounds from 330 nets

The detailed route's total wire is 5,174,778 um with 750,154 vias, read
from the router's last summary in its log. The placements of the five
cells that an outside ``make signoff`` of this commit listed as moved by
the ECO (``_164766_``, ``output3611``, ``output3612``, ``output3614`` and
``output3624``) are the same in this build's routed database as the
positions that run gave for its base. Stage times at 12 threads on this
machine::

    synthesis to placement                      13 min
    clock tree                                   6 min
    global route with repair                    27 min
    detailed route and three antenna rounds     51 min
    routed round 1                              84 min
    routed round 2                              50 min

Round 3 added the same two antenna buffers (beside
``u_prior_receiver.mem_wdata[14]`` and ``input3478/A``), and the stage's
closing extraction gave setup +0.011 ns, hold -0.081 ns and tns 0, as
before. The stage took 4 h 15 min, from 03:16 to 07:31. The touch-up had
just started when the session ended and stopped it.

Touch-up and GDS
----------------

The next ``make VARIANT=base NUM_CORES=12 finish`` on the same build
folder ran the touch-up (``flow/route_touch.tcl``) from the routed-database
stage's database, 15 minutes from 07:54, then fill, the final report and
GDS in 6 minutes::

    worst slack max 0.011
    worst slack min -0.081
    [INFO FLW-0961] 19 paths within 0.15 ns of failing setup, 7 nets with more than 0.05 ns of wire to a path load.
    [INFO RSZ-0046] Found 24 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    [INFO FLW-0962] 33 cells changed, 25 added, 157 nets routed again, 7 slow wires lifted.
    worst slack max 0.051
    worst slack min 0.051
    tns max 0.000

Its incremental detailed routes converged (553 violations to none, then
22 to none) with no net over the antenna rule. The finished design has
182,655 instances without fill and a design area of 3,959,421 um2 (48%
by the flow's count), on the die of 3,642.28 x 2,276.64 um.

ECO run e15
-----------

``make eco`` on r19 at the Makefile's 12 threads, 25 minutes::

    [INFO FLW-0950] Moved 68 pins to the north edge.
    before repair: worst port setup 0.600 ns (dec_extrinsic_ready), worst port hold 0.370 ns (dec_extrinsic_data[29])
    after repair: worst port setup 0.696 ns (dec_extrinsic_ready), worst port hold 0.347 ns (dec_extrinsic_data[3])
    [INFO FLW-0952] 276 nets changed and routed again.
    [INFO FLW-0954] base 182655 instances: 41 added, 40 moved, 155 resized, 0 removed, 0.129% changed (limit 2.0%)
    extracted: worst port setup 0.591 ns (dec_extrinsic_ready), worst port hold 0.231 ns (dec_extrinsic_data[3])
    worst slack max 0.051
    worst slack min 0.051

Both incremental detailed routes converged with no violations; the first
left five nets over the antenna rule and the second none. ``make
eco_frozen`` wrote its 40 moved cells into the frozen table. They include
the five that the outside ``make signoff`` of commit 537e5e4 named
(``_164766_``, a ``nand2_4``, and ``output3611``, ``output3612``,
``output3614`` and ``output3624``); four of the 40 (``output3622``,
``wire12405``, ``wire12532`` and ``wire12534``) were also among e14's
moved cells, and the other 36 are as many as that run counted as moved
and not listed. Sign-off's frozen group alone on e15, with the new table
(``--only frozen``), passed ports, logic, clock tree, placement, pins, pin order, outline
and listed names, and failed the two pending rows of the frozen items,
under which nothing failed any more; both rows were then removed.

Checks before the sign-off run
------------------------------

Before the one ``make signoff``, parts of sign-off were run on r19 and
e15 in folders of their own, to write the pending rows, and our own
clock report and floorplan check were run on both. Their figures are
those that the sign-off run below repeats, unless it says otherwise.

Clock slew at tt: 108 of 11,328 clock pins over 150 ps in both modes,
worst 220.06 ps at ``u_prior_receiver.mem_wdata[31]``, within r16's
229 pins and 258.92 ps. ``clk`` port skew is met at every corner (0.285
ns at ss). An OpenSTA session on the hand-off netlist with its tt SPEF
and the ``func`` SDC of the views, without derate, counts 137 clock pins
over 150 ps (clock gates and SRAMs among them). Most hang on the leaf nets
of a few taps: 25 on ``clock_enable_gate_0_2_1_2``, 18 each on the free
clusters ``clock_free_0_3_3`` and ``clock_free_1_2_3`` (behind a delay
cell), 16 on ``clock_enable_gate_2_clone_17_leaf_1``, and the rest at
the ends of the clock-gate runs.

Slew: 676 pins over at ss (r17: 715), 99 at tt (r17: 36) and 7 at ff
(r17: 10), worst ``clock_free_0_stage/A`` at 1.367 ns at ss, a free
cluster's stage on a long trunk run with ``ANTENNA_1924`` beside it
(r17's worst was 1.356 ns). Read from sign-off's ss report: 257 clock
tree inputs, 304 antenna diodes, 94 other signal pins and 21 SRAM inputs.
At tt 98 of the 99 are clock tree inputs, most of them the inverters that
split the spread taps below ``enable_gate_0``
(``clock_enable_gate_0_0_3``, ``_0_1_1`` and ``_0_2_1`` with their
splits), at 0.53 to 0.64 ns. The tt count and the worst pin are worse
than r17's; the tree script has not been changed for this.

Our clock report on r19 (``scripts/clock_report.sh`` with the final
SPEF)::

    ss  clk insertion, registers               3.523 ns  limit 3.50  MISSED
    ss  clk skew, registers                    0.780 ns  limit 0.70  MISSED
    ss  clk insertion, macros                  3.448 ns  limit 3.50  met
    ss  axi_clk insertion, registers           3.162 ns  limit 3.50  met
    ss  clk to axi_clk skew, crossing          0.553 ns  limit 0.70  met
    ff  clk insertion, registers               1.595 ns  limit 3.50  met
    ff  clk skew, registers                    0.468 ns  limit 0.70  met

On e15 the same, but 3.447 ns at the macros and 0.552 ns at the
crossings. The floorplan check after routing reads utilization 48.5% on
both (r17: 48.6%).

Sign-off run
------------

One ``make signoff`` in the checkout of commit 7c4e819 (``git status``
clean, no untracked files but the ``build`` link), at the Makefile's 12
threads and 8 sign-off jobs, from 09:03 to 11:21. The build folder held
r19 and e15 as built above; every stage's content stamp matched the
commit's inputs, so no stage was rebuilt, and the hand-off views were
those of the build folder, equal to the committed models. While it ran,
the integration notes were edited in the working tree; no input that
sign-off lists in its report, and no input of our checks, lies under
``doc/``. Sign-off of the base::

    OPEN  clocks       20 of 22 items passed, 1030 s
            fail slew/func/tt_025C_1v80: 220.06 ps (at most 150), u_prior_receiver.mem_wdata[31]$_DFF_P_/CLK; 108 of 11328 pins over
    OPEN  electrical   13 of 19 items passed, 788 s
            fail slew/func/ss_100C_1v60: 676 pins over; worst clock_free_0_stage/A 1.367 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 99 pins over; worst clock_free_0_stage/A 0.9328 ns (at most 0.5)
            fail slew/func/ff_n40C_1v95: 7 pins over; worst clock_free_0_stage/A 0.6483 ns (at most 0.5)
    PASS  drc          3 of 3 items passed, 2786 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN wexford_dmd-base (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, levels, faults, record

(the shift mode's items fail with the same figures). Setup is +0.050 ns
at ss (``u_detector.parity_delay[2]`` to ``u_detector.branch_total[79]``),
hold +0.046 ns at ff, removal +0.229 ns at ff; the die goal passes at
8,292,160.34 um2; IR drop 0.051% on both rails; DRC, LVS and antennas
clean. Our own checks on r19, from the same run::

    check_floorplan: die 3642.3 x 2276.6 um, core 3622.0 x 2254.9 um, utilization 48.5%, 10 macros, 182645 cells
    FAIL utilization 48.5% is not within 2.0 points of 46.0%
    ss  clk insertion, registers               3.523 ns  limit 3.50  MISSED
    ss  clk skew, registers                    0.780 ns  limit 0.70  MISSED
    idle_power: PASS idle 11.70 mW is 12.4% of load 94.70 mW (limit 15%)
    xprop_reset: PASS 844 clk cycles checked, no unknown control output after reset (rtl)
    scan_flush: PASS 8 chains, 1448 cycles, 11326 flops

Sign-off of e15::

    PASS  frozen       8 of 8 items passed, 641 s
    OPEN  clocks       20 of 22 items passed, 1380 s
            fail slew/func/tt_025C_1v80: 220.23 ps (at most 150), u_prior_receiver.mem_wdata[31]$_DFF_P_/CLK; 108 of 11328 pins over
    OPEN  electrical   13 of 19 items passed, 1126 s
            fail slew/func/ss_100C_1v60: 633 pins over; worst clock_free_0_stage/A 1.367 ns (at most 0.5)
    PASS  drc          3 of 3 items passed, 3598 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN wexford_dmd-eco (not signed off): 29 passed; open: clocks, electrical; not applicable: levels, faults, record
    check_eco_sdc: passed, 68 ports at 7.000 ns on clk in /work/main/constraints/eco_func.sdc

Setup +0.049 ns at ss, hold +0.046 ns at ff, 2.885 ns of setup at tt on
the worst path, from ``dec_extrinsic_ready``; the share of changed
instances is 0.202% by sign-off's count and 0.129% by the script's. Slew is over at 99 pins at tt and 7 at
ff. Our own checks on e15 read 48.5% utilization (182,686 cells), the
clock figures of the base but 1.603 ns and 0.475 ns at ff, and a scan
flush pass. ``scripts/idle_power.py``, which ``make signoff`` runs on the
base only, was run by hand on e15 beside the ECO's sign-off::

    idle_power: PASS idle 11.90 mW is 12.6% of load 94.70 mW (limit 15%)

Against r17 and e14: clock slew at tt 108 pins and 220.06 ps (r17: 492
and 270.42 ps; r16: 229 and 258.92 ps); ``clk`` insertion 3.523 ns and
skew 0.780 ns at ss (3.758 and 0.964 ns), 3.448 ns at the macros (3.559
ns, missed); slew at ss 676 pins (715) and utilization 48.5% (48.6%).
Slew at tt is over at 99 pins against r17's 36, and the worst slew pin
is 11 ps slower (1.367 ns against 1.356 ns). Setup at ss has 50 ps to
spare against r17's 176 ps.

Not done
--------

* No ``signoff run --release``.
* The slew of the split taps below ``enable_gate_0`` and of the trunk run
  into ``clock_free_0_stage``: the tree script has not been changed for
  them.
* No gate-level simulation with timing of ``axi_rst_n`` inside a commit's
  setup window.
