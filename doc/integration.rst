Wexford-DMD integration notes
=============================

Wexford-DMD (``wexford_dmd``) is a flat sky130hd block with ten 512x32 SRAM
macros that sits between the front end and the LDPC decoder. It takes one
matched-filter value per bit for each polarization, makes five passes over
every 2,048-bit codeword with the decoder, and is configured over AXI4-Lite.
These notes give what the chip needs to place it, clock it, reset it and close
timing and power around it. Ports and registers are specified in the interface
document (*Wexford-DMD interface*).

Clocks
------

=============  ==========  =========================================================
clock          frequency   source
=============  ==========  =========================================================
``clk``        78 MHz      core clock
``axi_clk``    39 MHz      ``clk`` divided by two outside the block
``fe_clk``     20 MHz max  front end, asynchronous to the other two
=============  ==========  =========================================================

We time ``clk`` and ``axi_clk`` as related clocks, with no synchronizer
between them. The chip must therefore bring them to our pins from one source:

* ``axi_clk`` is divided from ``clk`` outside the block, and its rising edges
  line up with every other rising edge of ``clk``.
* At our pins the two rising edges may be at most 0.5 ns apart, in either
  direction. Our constraints add this to the uncertainty between the clocks
  both ways, so a larger skew is not covered by our sign-off.
* The AXI ports are timed to ``axi_clk`` at our pin, not to ``clk``.

Inside the block the ``clk`` tree has at most 3.5 ns of insertion delay and
0.7 ns of skew, and the ``axi_clk`` root carries a matching delay so that the
crossing registers see both clocks together. The Liberty model carries the
insertion delay of each clock.

Scan
----

Every register is on one of eight scan chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. ``scan_en`` and ``scan_mode`` must be held low in
functional mode and high while shifting. In scan shift the top level must
drive ``clk``, ``axi_clk`` and ``fe_clk`` directly at 10 MHz from one source,
bypassing the divider. Through the divider ``axi_clk`` would run at half the
rate of ``clk``, and a chain that passes from ``clk`` registers to ``axi_clk``
registers would then lose every other bit.

Resets
------

``rst_n`` (core), ``axi_rst_n`` (registers) and ``fe_rst_n`` (front-end side
of the sample FIFOs) are active low. Each is asserted asynchronously and
released through a two-register synchronizer in its own domain, so its clock
must run for the release to take effect. Any of them can be asserted alone at
any time:

* ``rst_n`` aborts the block in processing, frees both sample banks, empties
  both FIFOs and holds both decoder buses idle.
* ``axi_rst_n`` returns the registers to their reset values, which stops the
  reception of new blocks. The block in processing completes with its own
  configuration.
* ``fe_rst_n`` empties both FIFOs and discards the block being received.

After ``rst_n`` the core's configuration is back at its reset values, so
software must commit its configuration again once ``STATUS.CORE_RESET`` reads
0.

The decoder's interface to this block must be reset whenever ``rst_n`` is
asserted, either by the same reset or by one that includes it. The decoder
tells passes apart only by counting transfers, and after a core reset both
sides must start again at a pass boundary.

While ``scan_mode`` is high the reset pins pass straight through the
synchronizers, so the tester controls every reset directly.

Decoder buses
-------------

Both buses are 32-bit valid/ready on ``clk``, and a word carries the LLRs of
bits ``4w`` to ``4w+3`` with bit ``4w`` in bits 7:0. Every LLR is a signed
8-bit value in quarter nats, positive for bit 0. For each block the exchange
is:

#. Pass 0: the block sends 512 extrinsic words, ``w = 0`` to 511, computed
   from the preamble's channel estimate alone.
#. Passes 1 to 4: the decoder sends 512 prior words in the same order, and the
   block sends 512 extrinsic words back. The pass starts with the first prior
   word and overlaps the transfer, so the decoder should send the priors
   without gaps.
#. After pass 4's extrinsic words the block sends nothing more for that
   block. The next block's pass 0 can follow at once.

Every block is exactly five extrinsic transfers with four prior transfers
between them. A block that is dropped or truncated at the sample input never
reaches the decoder buses, so the count stays aligned. ``dec_prior_ready`` is
high only while priors are expected, and the decoder must wait for it. The
decoder may drop ``dec_extrinsic_ready`` in any cycle.

The time from our last extrinsic word to the decoder's first prior word is the
decoder's turnaround and is the only time that our budget does not count. With
the decoder at full rate a pass takes at most 2,200 ``clk`` cycles and a block
at most 11,000, which is 14.5 Mb/s of codeword bits at 78 MHz.

Sample stream
-------------

``smp_data`` carries RHCP I, RHCP Q, LHCP I and LHCP Q from bit 31 down, each
a signed 8-bit value, and is taken on a rising edge of ``fe_clk`` with
``smp_valid`` high. ``smp_start`` marks the first preamble sample of a block.
A block is 2,112 samples (a 64-bit preamble and the 2,048 codeword bits), and
gaps in ``smp_valid`` are allowed. The front end gets no back-pressure, and
the FIFOs cannot fill at any ``fe_clk`` up to 20 MHz.

The block holds two sample banks, one in processing and one filling or
waiting. A block that finds no free bank at its first codeword sample is
dropped whole and counted. At 20 MHz a block arrives in 105.6 us (8,237
``clk`` cycles), while one takes up to 11,000 cycles (141 us) plus four
decoder turnarounds to process. Blocks are therefore received without loss
only when, on average, they start at least that far apart. A continuous
stream must run at no more than about 15 MHz, less the turnarounds.

Port budgets
------------

The chip's share of each interface cycle, set as the external delay in our
constraints:

=======================  ===========  ===============  ===============
ports                    clock        base revision    later revision
=======================  ===========  ===============  ===============
``smp_*``                ``fe_clk``   20 ns in         20 ns in
``dec_*``                ``clk``      5.1 ns (40%)     7.0 ns (55%)
``s_axi_*``, ``irq``     ``axi_clk``  11.5 ns          11.5 ns
=======================  ===========  ===============  ===============

Every output is driven by a register, and the decoder inputs are registered
at the pins. The one exception is ``dec_extrinsic_ready``, which drives the
load enables of the 33 extrinsic output registers through a mux. We budget
about 2.3 ns for that path at ss, which fits inside the block in both
revisions.

Pins and revisions
------------------

The outline is a 1.6:1 rectangle, wider than tall, with the pins on its edges
as follows.

=================================================  ================  ======================
pins                                               base revision     later revision
=================================================  ================  ======================
``smp_*``, ``fe_clk``, ``fe_rst_n``                west              west
``dec_prior_*``, ``dec_extrinsic_*``               upper east        north
``s_axi_*``, ``irq``                               south             south
``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``     south             south
``scan_*``                                         south             south
=================================================  ================  ======================

On the west edge the RHCP bits (``smp_data[31:16]``) are level with the
northern half of the block and the LHCP bits with the southern half. ``clk``
is in the middle of the south edge. The north edge is empty in the base
revision.

The later revision moves both decoder buses to the north edge, in a pin order
that we write and deliver with it, and raises their external delays to 55%.
The clock tree, the macros and every other pin stay where the base revision
has them. It is an ECO on the routed base database, and both revisions ship.

Hand-off views
--------------

The build gives these views for each revision:

=============  =============================================================
view           use
=============  =============================================================
GDS            final layout, for chip assembly and DRC
LEF            abstract with pins, obstructions and supply pins, for placement
Liberty        timing model at the slow and fast corners, for chip timing
netlist        final Verilog netlist, for simulation and equivalence
SPEF           extracted parasitics of the final layout
SDC            our constraints in ``func`` and ``shift`` mode
=============  =============================================================

The SRAM macros have only a typical timing view, and we time them at the slow
and fast corners with a 10% derate. Every figure that depends on macro timing,
in the Liberty model as well, is therefore an estimate. Signals use met1 to
met5, so the block obstructs every routing layer over its area.

Power and IR drop
-----------------

The power grid runs on met4 (vertical) and met5 (horizontal), with met5 straps
over the macros tied to their met4 supply pins. The block's supply pins are
``VDD`` and ``VSS`` on its met5 straps, where the chip's grid connects. Inside
the block the static IR
drop is at most 3% of the supply on each rail, at the workload's power and with
6 mW assumed for each active macro.

In a hierarchy the drops of the levels add. The drop from the chip's supply to
our supply pins must therefore fit in the chip's own limit less our 3%.

Clock gates at the roots of the estimator, combiner and detector subtrees close
when no pass runs. Standard-cell power while the block waits on priors with
nothing queued is at most 15% of that in a pass.
