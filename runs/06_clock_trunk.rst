Scripted clock trunk
====================

Run t1 built the planned ``clk`` trunk on the placement of run r1 (commit
c0df116) in an OpenROAD session that follows the flow's tree step, with
``flow/clock_trunk.tcl`` before the tree builder and ``flow/clock_tree.tcl``
after it (commit cb0dc30). Parasitics were estimated from placement.

* Each clock gate is placed at the centre of its registers and gets its own
  ``clkinv_16`` run from an inverter at the south pin.
* Free registers are split into groups of up to 600, each behind a
  ``clkbuf_16`` at its centre in place of a gate's delay.
* Inverters split each branch four ways down to taps of about 120
  registers. Only the 152 tap nets and the ``axi_clk`` and ``fe_clk`` ports
  go to the tree builder, so the trunk stays as built.
* The 20 macro clock pins come off the net before the tree and join the
  nearest register leaf after it.
* Delay buffers then balance early taps in 0.30 ns steps (198 cells), and a
  ``clkbuf_16`` chain at the ``axi_clk`` port is matched to the mean ``clk``
  register latency in three measured rounds (10 cells).

Figures from ``scripts/clock_report.sh``, one corner a session:

======================================  ==========  ==========  =========  =====
figure (ns)                             r1 at ss    t1 at ss    t1 at ff   limit
======================================  ==========  ==========  =========  =====
``clk`` insertion, registers            7.30        3.84        1.60       3.5
``clk`` skew, registers                 1.50        0.40        0.20       0.7
``clk`` insertion, macros               8.03        3.75        1.57       3.5
``clk`` skew with macros                2.23        0.40        0.20       0.7
``axi_clk`` insertion                   1.70        3.80        1.49       3.5
``fe_clk`` insertion                    2.21        2.20        0.88       3.5
``clk`` to ``axi_clk`` at crossings     5.60        0.34        0.14       0.7
======================================  ==========  ==========  =========  =====

After the repair with both corners loaded, setup WNS was +0.001 ns and the
worst hold slack +0.150 ns, with 723 hold buffers. The stage took 9.3
minutes at four threads against 6 for the stock tree, most of it in timing
updates between the balancing rounds.

Insertion still misses at ss by 0.34 ns, on the detector's branch of 6,613
registers spread over 2.4 by 0.9 mm:

==============================  ==========
stage at ss                     delay (ns)
==============================  ==========
port and pin inverter           0.52
run to the gate                 0.42
``sdlclkp_4``                   0.60
inverter levels                 about 1.2
two tree-builder levels         about 1.0
==============================  ==========

The tree builder always added two ``clkbuf_16`` levels below a tap, even
for ten registers, and tap sizes of 30, 220 and 450 were no better than
120. ``axi_clk`` misses with ``clk`` because it is matched to it. A more
compact detector, or taps that drive the registers directly, are what is
left. Not measured in t1: extracted parasitics and the clock's share of
idle power.

With clock gating in synthesis
------------------------------

Run r2 took the trunk through the flow itself, on the RTL of commit 0f32192
with the synthesis clock gates of ``runs/07_clock_gating.rst``: placement
at that commit, the tree at commit 31744ab. Of the 126 gates, four are the
trunk's branches, 39 small ones sit on the ``clk`` root and 83 lie below a
tap or on ``axi_clk`` and ``fe_clk``.

The first tree of r2 left the gated nets below the taps out of the tree
builder's list, and it built nothing there. The detector's nested gates then
drove their registers directly::

    23.654   23.654   clock network delay (propagated)
    24.689    0.000   23.654 ^ u_detector.beta_acquisition[41]$_SDFFCE_PN0P_/CLK
                               -22.298   slack (VIOLATED)

The hook now lists every gated net but the branches' own (commit 31744ab).
With that, the tree is built everywhere, but the balance is lost:

======================================  ==========  ==========  =====
figure (ns)                             r2 at ss    r2 at ff    limit
======================================  ==========  ==========  =====
``clk`` insertion, registers            7.30        3.00        3.5
``clk`` skew, registers                 4.54        1.89        0.7
``clk`` insertion, macros               5.66        2.38        3.5
``axi_clk`` insertion                   5.84        2.26        3.5
``fe_clk`` insertion                    2.84        1.12        3.5
``clk`` to ``axi_clk`` at crossings     1.34        0.44        0.7
======================================  ==========  ==========  =====

The balancing rounds measure the taps only, and a register behind a nested
gate is a gate delay and a second tree below its tap. A single-corner
OpenSTA session at ss on the tree's database (parasitics estimated) gave
WNS -2.03 ns and TNS -51.5 ns. The worst endpoint is the enable of a
synthesis gate on ``clk``: the gate stands near its tap, so its enable,
launched by registers at the leaves, loses the tree's depth. The detector's
backward recursion follows at -1.25 ns. The flow's own repair, with both
corners loaded, reported -12.7 ns on the enables of ``fe_clk`` gates, which
the single-corner session times at +25.6 ns, so that figure was not used.

Run r2 was stopped after the tree. What follows is balancing on the
registers' own arrivals, gates nested below a tap placed at their
registers' centre with their own delay counted, and a look at which
enables are worth gating under the detector's gate.

Balance with nested gates
-------------------------

Run t2 repeated the tree step on r2's placement in an OpenROAD session that
follows the flow's, with the scripts of commit eb6811a. A gate is now judged
by every register behind it, the four large gates nested under the
detector's gate stand beside it with inverter trees of their own, and the
balancing measures each tap by its own registers' mean arrival and puts any
delay ahead of a gate's clock pin.

======================================  ==========  ==========  =====
figure (ns)                             t2 at ss    t2 at ff    limit
======================================  ==========  ==========  =====
``clk`` insertion, registers            4.90        2.09        3.5
``clk`` skew, registers                 0.60        0.43        0.7
``clk`` insertion, macros               4.94        2.01        3.5
``axi_clk`` insertion                   5.07        1.96        3.5
``fe_clk`` insertion                    2.84        1.12        3.5
``clk`` to ``axi_clk`` at crossings     0.68        0.30        0.7
======================================  ==========  ==========  =====

After the repair, single-corner sessions gave setup +0.253 ns and hold
+0.026 ns at ss, and hold -0.235 ns at ff on 63 endpoints (the
``u_registers`` crossings and scan data pins), which the flow's two-corner
repair reports as met. The gate that missed by 2.03 ns in r2 had a 10.3 ns
slew on its enable, which repair_design ahead of repair_timing mends. The
step took 18 minutes, 12 of them in repair.

Insertion still misses at ss by 1.4 ns: the detector's registers pass the
RTL gate and a synthesis gate in series below a 2.4 mm trunk. Folding the
detector's enable into its nested synthesis gates, so that they sit on the
trunk directly, is the next change. 238 delay cells stand ahead of gates
and toggle while the gates are closed; their idle power was not measured.
Not run: the flow through make, extracted parasitics.
