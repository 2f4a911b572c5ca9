Clock gating for idle power
===========================

With only the four gates of the RTL, about 3,200 flops stayed on free
clocks, and ``scripts/idle_power.py`` read 22.0% of full load while the
block waited on priors (limit 15%). Synthesis now gates every group of eight
or more enable flops with an ``sdlclkp_4`` cell (``flow/synth.tcl``, commit
b35bb6e), and the floorplan hook joins the new gates to the scan enable.

=================================  ============  ============
figure                             ungated       gated
=================================  ============  ============
clock gates                        4             126
flops on free clocks               3,187         717
idle power at ss (mW)              7.60          2.20
full-load power at ss (mW)         34.50         36.70
idle over full load                22.0%         6.0%
=================================  ============  ============

Both netlists were synthesized from the RTL of commit 270998f and read
without parasitics. The macros (43.3 mW in both windows) are left out, as
the limit is on standard cells. The remaining free flops are in ingest (224),
the estimator (184), the AXI registers (142), the sequencer (87) and the
decoder ports.

The first gate-level workload on the gated netlist failed every word. The
cause was our flop models, not the netlist: the testbench holds every reset
from time zero, so a flop whose clock gate is closed during reset never saw
an edge and kept its random start value. Sign-off's gatesim, with its own
models, passed the same netlist (20 of 20). Our models now wake every flop
with a reset once at 1 ps. The kit's clock gate model stopped Verilator
with an internal error (V3Localize), and so did an ``always_latch`` model,
so our gate-level runs read a plain latch model of the gate.

Not yet measured: the figure on a routed netlist with extracted
parasitics, and the power of the clock tree and hold buffers that the
flow adds.
