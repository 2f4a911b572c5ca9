Reset races and run r17
=======================

Two faults had one cause: a reset asserted asynchronously cleared registers
whose values, in the same clock, fed registers that the reset left alone.
Commit 8f70279 mends both in the RTL, and run r17 is the first layout of
that RTL, built by ``make`` from an empty build folder at 12 threads. The
RTL freeze moves to 8f70279.

Front-end reset after a block's last sample
-------------------------------------------

``sample_ingest`` cleared the FIFO read side and the framing through
``u_read_reset`` (``rst_n & fe_rst_n``, asserted at once), while the bank
states, bank copies, ``older_bank`` and the event pulses into the counters
were on the core reset only. Word 2,111 is an odd codeword word, so
``complete`` and ``write_word`` were true in the same cycle. At that ``clk``
edge the bank became complete and ``wr_en`` was loaded for the macro write
at the next edge. A fall of ``fe_rst_n`` between the two edges cleared
``wr_en``, so the write of bits 2,046 and 2,047 never happened while the bank
stayed complete, and pass 0 read the previous block's macro word 511 of
half 1. In silicon the same fall would also move the macro's ``csb0``,
``web0`` and ``addr0`` inside their setup window.

The new testbench runs (commit 5db82cf) sweep ``fe_rst_n`` across the
framing's cycles, five ``fe_clk`` cycles low each time, with the event's
``fe_clk`` edge 6 ns ahead of a ``clk`` edge. On the RTL before the mend::

    fe_reset_last       1 to 43 ns   discarded, counted nowhere        pass
                        45 to 57 ns  kept                              fail
                        59 to 111 ns kept, five passes bit-exact       pass
    BENCH FAIL at 2976490.9 ns: block_04 pass 0 word 511: got 0x7f81817f, expected 0x7f7f817f
    fe_reset_claim      1 to 109 ns  discarded, next block bit-exact   pass
    fe_reset_truncate   1 to 109 ns  as allowed, next block bit-exact  pass

The fail window moved with the ``clk`` phase (41 to 51 ns with the edge
1 ns ahead, 51 to 61 ns with 11 ns), and the 2 ns step found it at every
phase tried.

The mend takes ``fe_rst_n`` off every pointer and every ``clk`` register:

* The FIFO write side is reset by ``rst_n`` only. ``u_sample_open``
  (``fe_clk``, ``rst_n & fe_rst_n``) is written with each sample into bit 16
  of the LHCP word, which carried an unread copy of the start flag, so a
  sample taken during the reset or at the first two ``fe_clk`` edges after it
  reaches the framing marked, and is dropped.
* ``u_fe_reset`` and ``u_framing_run`` bring the level into ``clk`` through
  four flops, so a pulse shorter than a period still arrives. While it is
  set the framing waits at a ``clk`` edge, and the FIFOs keep popping into
  nothing until they are empty.

The framing now takes or drops each word at one ``clk`` edge, so
``complete`` and the last write come from one decision, and the bank
copies, ``older_bank`` and the counters change only with it. After the
mend the same sweeps::

    fe_reset_last       1 to 19 ns   discarded, counted nowhere
                        21 to 111 ns kept, five passes bit-exact
    fe_reset_claim      every point discarded, next block bit-exact
    fe_reset_truncate   1 to 57 ns   cut block discarded, TRUNCATED 0
                        61 to 109 ns TRUNCATED 1, new block discarded

The boundary moved from about 45 ns to 20 ns because the reset now takes
two or three ``clk`` edges to reach the framing, while a sample takes four.
Both outcomes are the ones that the interface document (section Resets)
allows. The ingest unit test with random synchronizer delays
(``tests/run_ingest_skew.sh``) follows the sample gate instead of the write
reset and passes its five runs.

Register reset at a commit's accepting edge
-------------------------------------------

The configuration registers, the write channel's held flags and its readies
were cleared by ``axi_rst_n`` at once, while the committed copy,
``commit_toggle``, ``clear_toggle`` and ``CTRL.ENABLE`` loaded from them with
a synchronous reset only. A fall just before the edge accepting a
``COMMIT`` could leave each committed bit old, new or reset, and the core
took the mixture as a commit. Zero-delay simulation cannot show this, so the
evidence here is a reading of the RTL of 8f70279, not a simulation with
timing.

Registers that ``clk`` reads from ``u_registers``, and how each changes:

=============================================  =====================================================
register                                       clocking and reset
=============================================  =====================================================
``ctrl_enable``                                ``axi_clk`` edge only; synchronous reset
                                               ``reset_seen_delay``; D from the write stage
``commit_toggle``, ``clear_toggle``            same; enable from the write stage
``commit_pattern``, ``commit_prior_weight``,   same; D from the configuration registers, which are
``commit_llr_scale``                           ``axi_clk`` edge only with the same synchronous reset
``axi_reset_flag``                             OR of ``u_reset_level.q`` (a ``sync_2ff`` with no
                                               asynchronous reset) and its delayed copy
=============================================  =====================================================

None of them has an asynchronous reset, and none takes data or an enable
from a register that ``axi_rst_n`` clears at once. The write stage
(``stage_go``, ``stage_index``, ``stage_data``, ``stage_strobe``) is where
the bus meets them: ``stage_go`` is the one flop whose input depends on the
cleared readies, and a reset near the accepting edge decides only whether
that one flop is set. Its index and data come from the ports or from the
held address and data, whose select flags (``address_held``, ``data_held``)
now clear at an edge. ``held_address`` and ``held_data`` can load partly in
that cycle, but a partly loaded word is never selected, because the held
flag and ``stage_go`` cannot both be set from it once the readies are low.
A write accepted before the fall is therefore applied whole one edge later,
and the core then either takes the commit whole or, once
``axi_reset_flag`` is set, absorbs the toggle and keeps its configuration.
The cost is one ``axi_clk`` cycle: ``COMMIT``, ``CLEAR`` and
``CTRL.ENABLE`` now reach the core at the third ``clk`` edge after the write
takes effect, and reads see the staged value.

The bench's ten earlier runs pass unchanged on 8f70279, ``reset_axi`` and
``config`` among them.

Function checks
---------------

Sign-off's lock, design, bench, coverage and mutant checks on commit 5db82cf
(three jobs, beside the flow) pass::

    PASS  bench        17 of 17 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 199 s
            note: lines: 99.7% by the design's own bench alone, which is what binds at a release
            note: branches: 98.8% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 715 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 93 (control): rtl/sample_ingest.sv:151: u_ingest.in_valid is never reset

Survivors 22, 23 and 28 are those of ``runs/23_run_r16.rst``. Control
mutant 93 is new with the mended RTL: ``in_valid`` loads ``pop`` at every
``clk`` edge, and ``pop`` is 0 while the core reset holds both pointer sets
at zero, which lasts at least two ``clk`` edges. Without its reset the
register is therefore 0 from the first edge of any core reset, and
``in_take`` is also gated by ``framing_run``, which the core reset clears at
once. By our reading no output can differ; sign-off's mutant check lists it
as a survivor. ``make ci`` (four flow threads, beside the flow) passed in
887 s, its mutant check in 222 s.

Run r17 up to detailed routing
------------------------------

``make VARIANT=base finish`` on commit 8f70279 in an empty build folder, 12
threads, started beside the function checks and ``make ci``, which slowed the
placement and the global-route repair. Stage times::

    synthesis to placement                      29 min
    clock tree                                  12 min
    global route with repair                    72 min
    detailed route and three antenna rounds     1 h 44 min

The global-route hook's repairs, both corners loaded, against run r11's
(the last run whose figures before the routed-database stage were
recorded in full)::

    r17 before repair  worst slack max -1.082 / min -0.633 / tns max -62.613
    r11 before repair  worst slack max -1.209 / min -0.789 / tns max -62.667
    r17 [INFO RSZ-0034] Found 5268 slew violations.
    r17 [INFO RSZ-0038] Inserted 524 buffers in 649 nets.
    r17 [INFO RSZ-0032] Inserted 1020 hold buffers.
    r17 after repair   worst slack max -0.126 / min 0.026 / tns max -0.140
    r11 after repair   worst slack max -0.068 / min 0.058 / tns max -0.205

Global route used 19.46% with no overflow. The scan stitch put the 11,326
flops (11,258 before the mend) in eight chains of 1,415 or 1,416, 232.0 mm
in all. Detailed routing converged with no violations, and its antenna
rounds left 7 nets over the rule (144, 15, then 7), which the
routed-database stage's antenna buffers are there to take.

The routed-database stage stopped 13 minutes in, in its first round's
clock lift, where every signal net is routed again around the kept clock
wires::

    [INFO FLW-0943] Kept the wires of 1076 clock nets.
    [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 10%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

    violation type: Vertical congestion
            srcs: net:scan_enable_4_0 net:net5533 ... net:clock_enable_gate_0_0_0_out net:net12635
            comment: capacity:12 usage:13 overflow:1
            bbox = (2228.7000, 917.7000) - (2235.6000, 924.6000) on Layer -

One GCell was over by one track. The flow's other incremental routes
already allow congestion, so the reroute now does too (commit cf5d44f),
logs the congested GCells, and leaves them to the detailed route, which
fails the stage on any violation left. Since commit 8cfc5d8 a stopped run
of the stage keeps the rounds it finished, so a later ``make`` on the same
inputs starts after the last of them.

Detours around the kept clock wires
-----------------------------------

Started again on those inputs, the stage finished its first round and
stopped at the start of the second::

    round 1: setup -0.968 ns, hold -0.091 ns
    round 2: setup -1.420 ns, hold 0.023 ns
    Error: route_fix.tcl, 195 Slew report .../5_4_route_fix_slew_2.rpt: 1 pins not found by name.

The name was ``scan_out[0]``, an output port at 0.50 ns against its 0.50 ns
limit, which ``get_pins`` does not find. The slow-net list now reads ports
through their block terminals (commit 92e3470).

The second round's worst path had lost 1.4 ns in one net. The repair
buffer ``gain1096`` drove ``net1095`` (670 um between its pins) into
``wire10464``, and the net carried 0.800 pF against 0.179 pF on the
clock-lift routes, with 3.66 ns of slew at ``wire10464/A``. Its guides ran
from x 1,428 to 3,043 um and y 807 to 1,435 um, round the one congested
GCell. The overflow is the kept clock wires' own: global reroutes of the
first round's database, every signal wire removed as the stage does, left
the same GCell at capacity 12 and usage 13 at every layer adjustment
tried, while the detours changed with the adjustment:

=====================================  ==========================  ==============
global route                           nets with guides more than  longest excess
                                       100 um beyond their pins
=====================================  ==========================  ==============
detailed-route stage (adjustment 0.2)  139                         361 um
clock-lift reroute, 0.2                147                         1,042 um
round 1's reroute, 0.2                 162                         1,572 um
round 1's database, 0.2                177                         1,579 um
round 1's database, 0.15               133                         455 um
round 1's database, 0.1                114                         361 um
=====================================  ==========================  ==============

At 0.2 the router's rip-up and reroute, which cannot clear the kept wires'
overflow, sends signal nets round it. The reroute now runs at a layer
adjustment of 0.1 and restores the platform's setting after it (commit
92e3470). Both changes are inputs of the stage, so it ran again from its
first round. The first round's extraction after the clock lift, before and
after the change::

    adjustment 0.2   round 1: setup -0.968 ns, hold -0.091 ns   tns max -53.555
    adjustment 0.1   round 1: setup -0.590 ns, hold 0.021 ns    tns max -23.998

The clock lift's detailed route took ten passes from 80,778 violations to
none, against nine from 67,059 at 0.2. The rounds on commit 92e3470, each
figure the round's own extraction, both corners loaded::

    round 1: setup -0.590 ns, hold 0.021 ns
    [INFO RSZ-0051] Resized 199 instances: 199 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    round 1: 391 nets changed, routing every signal net again
    round 2: setup -0.098 ns, hold 0.049 ns
    tns max -0.278
    [INFO FLW-0950] 74 signal nets over the slew limit, 13 more long nets near failing setup.
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    round 2: 12 nets changed, routing every signal net again

    round 3: setup 0.092 ns, hold 0.055 ns
    tns max 0.000
    [INFO GRT-0012] Found 329 antenna violations.

Run r15's second round had read -1.134 ns at the same point. With both
slacks met, the third round repairs nothing and goes on to the antenna
rounds. The session ended in the first of them (329 nets over the rule),
so the third round started again from the second round's database in the
next ``make`` (same inputs, 12 threads).

Antenna rounds, touch-up and finish
-----------------------------------

The third round's antenna rounds left 329, 19, 4 and then 3 nets over the
rule, each detailed route converging to no violations, and the antenna
buffers took the last three::

    [INFO FLW-0945] Buffer antenna_buffer_0 beside antenna pin wire9307/A of net u_detector.second_pop\[23\].
    [INFO FLW-0945] Buffer antenna_buffer_1 beside antenna pin g_bank\[1\].g_channel\[0\].g_half\[1\].u_mem.u_macro/csb1 of net net4931.
    [INFO FLW-0945] Buffer antenna_buffer_2 beside antenna pin g_bank\[1\].g_channel\[0\].g_half\[1\].u_mem.u_macro/addr1[5] of net net15206.
    [INFO FLW-0946] Antenna buffer round 1: 3 buffers, 0 nets over the rule left.

The diodes and buffers cost the margin that the round had read. The
stage's closing extraction, both corners loaded, gave setup -0.034 ns at
that macro's ``csb1`` and hold -0.046 ns at ``u_ingest.hold_l[10]``. The
touch-up (``flow/route_touch.tcl``, unchanged since commit 12603b3) took
both::

    worst slack max -0.034
    worst slack min -0.046
    [INFO FLW-0961] 4 paths within 0.15 ns of failing setup, 7 nets with more than 0.05 ns of wire to a path load.
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0962] 4 cells changed, 7 added, 29 nets routed again, 7 slow wires lifted.
    worst slack max 0.168
    worst slack min 0.052
    tns max 0.000

Its incremental routes converged with no violations after two antenna
diodes. The finish (fill and GDS) followed, and the whole build from the
third round's restart to GDS took two hours. The finished design has
183,734 instances without fill, at 48.6% utilization by the flow's count.

Sign-off of r17
---------------

Hand-off models were written from r17 with ``make handoff_models`` and
committed (commit fdbfb9f) before the whole ``signoff run`` of the base,
the command that ``make signoff`` gives, both modes at every corner, at 8
jobs beside the ECO's build::

    OPEN  electrical   13 of 19 items passed, 1397 s
    PASS  slack        42 of 42 items passed, 1403 s
    OPEN  clocks       20 of 22 items passed, 1664 s
    PASS  drc          3 of 3 items passed, 4913 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 8.2943e+06 (at most 8.2922e+06)
    SIGNOFF FAIL wexford_dmd-base (not signed off): 27 passed; failed: goals; open: clocks, electrical; not applicable: frozen, levels, faults, record

The slack figures::

    setup/func/ss_100C_1v60 0.176161 ns, u_detector.alpha_arrival[3]$_SDFFCE_PP0P_/Q to u_detector.alpha_arrival[17]$_SDFFCE_PP0P_/D
    hold/func/ss_100C_1v60  0.336217 ns
    hold/func/tt_025C_1v80  0.123272 ns
    hold/func/ff_n40C_1v95  0.048117 ns, u_detector.g_branch[3].prior[2]$_DFFE_PP_/Q to u_prior_receiver.mem_wdata[22]$_DFF_P_/SCD
    removal/func/ff_n40C_1v95 0.230734 ns

The die goal failed. The locked outline is the die of the RTL frozen
before the mend, 3,642.28 x 2,276.64 um. The floorplan script sizes the
outline from the synthesized cells, and the mended RTL synthesizes to
94,960 cells against 93,862, so r17's die is two sites (0.92 um) wider,
3,643.20 x 2,276.64 um or 8,294,255 um2. The miss stands in
``signoff/pending``. The next build from the floorplan on must hold the
locked outline, which costs about 0.01 points of utilization.

==================================  ==============  ==============
item                                r16             r17
==================================  ==============  ==============
verdict                             FAIL, 25 pass   FAIL, 27 pass
failed                              slack, rebuilt  goals (die)
                                    (pending rows)
setup at ss                         +0.013 ns       +0.176 ns
worst hold (corner)                 +0.005 (ff)     +0.048 (ff)
slew pins over at ss / tt / ff      828 / 153 / 22  715 / 36 / 10
worst slew at ss                    2.280 ns        1.356 ns
clock pins over 150 ps at tt        229             492
``clk`` port skew at ss             0.591 ns        met
utilization                         48.7%           48.6%
IR drop (VDD / VSS)                 0.066 / 0.051%  0.068 / 0.051%
DRC, LVS, antenna                   clean           clean
==================================  ==============  ==============

Setup and hold now have 176 and 48 ps to spare. The worst slew pins, at
every corner, are the inputs of the delay buffers on
``clock_gates_run_3_out``, a trunk run whose ``clkinv_16`` drives four
loads spread over 1,289 by 974 um. The clock pins over 150 ps at tt more
than doubled, while the worst of them (270.42 ps at
``u_prior_receiver.mem_wdata[0]``) is close to r16's. An OpenSTA session
on the hand-off netlist with its tt SPEF and SDC, without derate, counts
521 clock pins over 150 ps. Of these, 446 hang on 14 taps below the
detector's gate (``clock_enable_gate_105_*``, each a ``clkinv_16`` driving
31 or 32 window-buffer registers of ``u_detector.first_stage`` to
``third_stage``) at 0.15 to 0.21 ns, and the rest on ten free clusters
and five gate runs. The tree script has not been changed for this yet.

Our own checks on r17 (``make -k final_checks``, the targets that ``make
signoff`` runs after the sign-off)::

    check_floorplan: die 3643.2 x 2276.6 um, core 3623.0 x 2254.9 um, utilization 48.6%, 10 macros, 183724 cells
    FAIL utilization 48.6% is not within 2.0 points of 46.0%
    ss  clk insertion, registers               3.758 ns  limit 3.50  MISSED
    ss  clk skew, registers                    0.964 ns  limit 0.70  MISSED
    ss  clk insertion, macros                  3.559 ns  limit 3.50  MISSED
    ss  clk to axi_clk skew, crossing          0.540 ns  limit 0.70  met
    ff  clk skew, registers                    0.555 ns  limit 0.70  met
    idle_power: PASS idle 12.30 mW is 12.3% of load 99.70 mW (limit 15%)
    xprop_reset: PASS 844 clk cycles checked, no unknown control output after reset (rtl)
    scan_flush: PASS 8 chains, 1448 cycles, 11326 flops

The clock tree scripts are those of r16 (last changed in commit 194424c).
On r17's placement the tree reaches 3.758 ns and 0.964 ns at ss, against 4.229 ns and
1.455 ns on r16, and meets every figure at ff for the first time.

ECO run e14
-----------

``make eco`` on r17 with the script of commit f5f0161, at 8 threads (the
Makefile's default is 12, so a rebuild at the default may route the
changed nets differently)::

    [INFO FLW-0950] Moved 68 pins to the north edge.
    before repair: worst port setup 1.142 ns (dec_prior_valid), worst port hold 0.402 ns (dec_extrinsic_ready)
    after repair: worst port setup 1.142 ns (dec_prior_valid), worst port hold 0.454 ns (dec_extrinsic_ready)
    [INFO FLW-0952] 232 nets changed and routed again.
    [INFO FLW-0954] base 183734 instances: 39 added, 24 moved, 124 resized, 0 removed, 0.102% changed (limit 2.0%)
    extracted: worst port setup 1.425 ns (dec_prior_valid), worst port hold 0.326 ns (dec_extrinsic_ready)
    worst slack max 0.171
    worst slack min 0.052

Both incremental detailed routes converged (671 and then 369 violations
to none), and no net was left over the antenna rule. ``make
eco_frozen`` wrote its 24 moved cells into the frozen table, and its
hand-off models were committed (commit b21ce66) before ``make
eco_signoff`` on commit 408d7d5::

    PASS  frozen       8 of 8 items passed, 750 s
    OPEN  electrical   13 of 19 items passed, 1256 s
    PASS  slack        42 of 42 items passed, 1259 s
    OPEN  clocks       20 of 22 items passed, 1522 s
    PASS  drc          3 of 3 items passed, 5136 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 8.2943e+06 (at most 8.2922e+06)
    SIGNOFF OPEN wexford_dmd-eco (not signed off): 28 passed; open: clocks, electrical, goals; not applicable: levels, faults, record
    check_eco_sdc: passed, 68 ports at 7.000 ns on clk in /work/main/constraints/eco_func.sdc

The die goal is open here, not failed, because its pending row was
written after the base's run. Setup at ss is +0.176 ns on the base's
path, hold at ff +0.048 ns, and the decoder ports at 55% have 3.23 ns of
setup at tt from ``dec_prior_valid``. The share of changed instances is
0.155% by sign-off, which counts the antenna diodes that the script's
0.102% leaves out. Slew is over at 638 pins at ss, 35 at tt and 10 at ff,
with the base's worst pin, and 492 clock pins are over 150 ps at tt.
Our own checks on e14, from the same ``make eco_signoff``::

    check_floorplan: die 3643.2 x 2276.6 um, core 3623.0 x 2254.9 um, utilization 48.7%, 10 macros, 183763 cells
    FAIL utilization 48.7% is not within 2.0 points of 46.0%
    ss  clk insertion, registers               3.758 ns  limit 3.50  MISSED
    ss  clk skew, registers                    0.964 ns  limit 0.70  MISSED
    ss  clk insertion, macros                  3.554 ns  limit 3.50  MISSED
    ff  clk skew, registers                    0.555 ns  limit 0.70  met
    scan_flush: PASS 8 chains, 1448 cycles, 11326 flops

``scripts/idle_power.py``, which ``make signoff`` runs on the base only,
was run by hand on e14 beside the ECO's sign-off::

    idle_power: PASS idle 12.50 mW is 12.5% of load 99.70 mW (limit 15%)

Run r18: the locked outline
---------------------------

To meet the die goal, ``flow/floorplan.py`` now takes a core size
(``--core-size``, ``CORE_SIZE`` in the Makefile) in place of one sized from
the netlist, and fails when the netlist would fill that core more than one
point over 46%. Given a core 300 um narrower it stopped as it should::

    floorplan: utilization 48.92% in the frozen core, over 47%

Run r18 is ``make CORE_SIZE="3622.04 2254.88"`` at 12 threads on r17's
synthesis, started beside the ECO's sign-off::

    floorplan: frozen core 3622.04 x 2254.88 um, -0.03% of the core sized from the netlist
    floorplan: die 3642.28 x 2276.64 um (8.292 mm2), core 3622.04 x 2254.88 um (8.167 mm2), utilization 46.0%

Placement and the clock tree passed, and the global route stopped::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met3            841136        142402           16.93%             6 /  0 / 718
    met4            520738         40755            7.83%             1 /  9 / 1157
    Total          3882701        758149           19.53%             8 / 10 / 1880
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report lists nine GCells, each one track over, all within
x 2,222 to 2,277 um and y 918 to 952 um. That is the south end of the
60 um channel between the prior and extrinsic macros, the corner where
r17's clock-lift reroute had also found its one GCell over. Four of the
nine lie inside the prior macro (capacity 0) and carry only
``clock_u_gate_detector_u_cell_2_1_out``, whose ``clkinv_16`` driver the
tree script placed in that channel at (2,274, 1,227) um, with its four
loads 1,100 um away in the east strip. In r17 the same driver stood in the
same channel, at (2,254, 1,327) um. The other five carry signal and clock
nets out of the channel. The die is two sites narrower than r17's, so the
pins and the placement moved slightly, while every macro stands where it
stood in r17 (read from both databases).

The frozen core therefore stays off by default (``CORE_SIZE`` empty)
until the tree's cells are kept out of that channel or the channel is
widened, and r17 keeps its die. r18's floorplan, placement and tree are
in the build cache.

Not done
--------

* No single ``make signoff`` in a clean checkout, and no ``signoff run
  --release``, on r17 and e14. Their figures come from the parts of ``make
  signoff`` run one by one on the same build folder.
* e14 was built at 8 threads, not the Makefile's 12.
* The die goal: r18 on the locked outline stopped at global route.
* The clock tree: insertion and skew at ss, clock slew at tt.
* No gate-level simulation with timing of ``axi_rst_n`` inside a commit's
  setup window.
* ``rst_n`` was not reworked. It clears every register of the core at once,
  and the few that it leaves (data registers, the macros, the event toggles)
  are read only once the core has restarted, apart from single-bit events
  such as a block end that meets the reset, whose ``DONE`` bit may then be
  set or not.
