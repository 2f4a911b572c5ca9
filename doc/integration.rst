Wexford-DMD integration notes
=============================

Wexford-DMD (``wexford_dmd``) is a flat sky130hd block with ten 512x32 SRAM
macros that sits between the front end and the LDPC decoder. It takes one
matched-filter value per bit for each polarization, makes five passes over
every 2,048-bit codeword with the decoder, and is configured over AXI4-Lite.
These notes give what the chip needs to place it, clock it, reset it and close
timing and power around it. Ports and registers are specified in the interface
document (*Wexford-DMD interface*).

The block ships in two revisions. The base revision has the decoder buses on
the east edge. The ECO revision moves them to the north edge and raises their
budgets, and is otherwise the same layout.

Figures below name the run they come from. Run r19 is the base layout,
built by ``make`` from an empty build folder on the RTL frozen at commit
8f70279, with the flow of commit 537e5e4. The ECO revision is run e15, the
ECO script on r19. Their LEF and Liberty views were written by ``make
views`` and are committed in ``views/base`` and ``views/eco``, and the
figures of the views below are read from them. Neither revision is signed
off (clock tree and slew items are open), so the figures can still
change.

Clocks
------

=============  ==========  =========================================================
clock          frequency   source
=============  ==========  =========================================================
``clk``        78 MHz      core clock
``axi_clk``    39 MHz      ``clk`` divided by two outside the block
``fe_clk``     20 MHz max  front end, asynchronous to the other two
=============  ==========  =========================================================

Each clock has its own tree inside the block, from its pin. The Liberty views
carry the insertion delay of each tree as its earliest and latest path from
the pin to a sink, without derate. The figures below are for a rising edge at
the pin, read from the hand-off views of run r19.

=========  ===========  ===============  ===============
corner     clock        earliest (ns)    latest (ns)
=========  ===========  ===============  ===============
ss         ``clk``      2.219            3.093
ss         ``axi_clk``  2.719            2.934
ss         ``fe_clk``   1.748            2.090
tt         ``clk``      1.270            1.805
tt         ``axi_clk``  1.533            1.624
tt         ``fe_clk``   0.962            1.160
ff         ``clk``      0.867            1.206
ff         ``axi_clk``  1.044            1.094
ff         ``fe_clk``   0.644            0.768
=========  ===========  ===============  ===============

The specification caps insertion at 3.5 ns. The views, without derate,
stay under it. With the derates of our constraints, our clock report
(``scripts/clock_report.sh``) reads 3.523 ns on ``clk`` at ss on run r19,
over the cap, and 0.780 ns of skew against 0.7 ns. Top-level budgets must
use the figures of the views, not the cap, until the base is closed. The ``clk`` figures at ss and ff are estimates, because the macros on
that tree have only a typical model (see SRAM timing model).

Alignment of ``clk`` and ``axi_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We time ``clk`` and ``axi_clk`` as related clocks, with no synchronizer
between them. The chip must therefore bring them to our pins from one source:

* ``axi_clk`` is divided from ``clk`` outside the block, and its rising edges
  line up with every other rising edge of ``clk``.
* At our pins the two rising edges may be at most 0.5 ns apart, in either
  direction. Our constraints add this to the uncertainty between the clocks
  both ways (0.90 ns for setup, 0.55 ns for hold), so a larger skew is not
  covered by our sign-off.
* The AXI ports are timed to ``axi_clk`` at our pin, not to ``clk``.

The 0.5 ns holds at the pins, whatever the views say about the trees inside.
The block matches the two trees itself, with a delay at the ``axi_clk`` root,
so that the crossing registers see both clocks together. Note that a chip tree
builder that balances through the views' insertion delays would skew the two
pins by their difference (0.16 ns at ss in run r19), which breaks the
alignment. The two pins must be balanced to each other as pins.

On run r19 our clock report gives 0.553 ns at
ss and 0.317 ns at ff between ``clk`` and ``axi_clk`` at the crossing
registers inside the block, against a target of 0.7 ns. Sign-off times every
crossing path with the propagated trees and the 0.5 ns at the pins together.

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
released through a two-register synchronizer (``reset_sync``) in every domain
that it clears, so the clock of that domain must run for the release to take
effect. Any of them can be asserted alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 38

   * - reset
     - synchronizer
     - clock
     - clears
   * - ``rst_n``
     - ``u_core_reset``
     - ``clk``
     - sequencer, bank state, read side of both sample FIFOs, block framing,
       estimator, combiner, detector, LLR scaling, decoder interface
   * - ``rst_n``
     - ``u_ingest.u_write_reset``
     - ``fe_clk``
     - write side of both sample FIFOs
   * - ``rst_n``, ``fe_rst_n``
     - ``u_ingest.u_sample_open``
     - ``fe_clk``
     - the sample gate, whose level is written into every LHCP FIFO word
   * - ``fe_rst_n``
     - ``u_ingest.u_fe_reset``, then ``u_ingest.u_framing_run``
     - ``clk``
     - nothing at once; the level holds the framing waiting from a ``clk``
       edge and drains the FIFOs
   * - ``axi_rst_n``
     - ``u_registers.u_axi_reset``
     - ``axi_clk``
     - AXI4-Lite slave outputs, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq``
   * - ``axi_rst_n``
     - ``u_registers.u_reset_level``
     - ``axi_clk``
     - configuration registers, ``CTRL``, the committed copy and the write
       stage, at ``axi_clk`` edges only

Only ``rst_n`` resets the FIFO pointers. A front-end reset never moves a
pointer: the samples taken during it are marked and dropped, and the framing
drains both FIFOs at ``clk`` edges. The core's reset state reaches the
register file through a further synchronizer on ``axi_clk``
(``u_registers.u_core_reset_level``), which drives ``STATUS.CORE_RESET``. A
reset has these effects:

* ``rst_n`` aborts the block in processing, frees both sample banks, empties
  both FIFOs and holds both decoder buses idle.
* ``axi_rst_n`` returns the registers to their reset values, which stops the
  reception of new blocks. The block in processing completes with its own
  configuration.
* ``fe_rst_n`` empties both FIFOs and discards the block being received. The
  block in processing and a complete bank waiting for it are kept.

The interface document (*Wexford-DMD interface*, section Resets) gives the
exact cycle of every effect and of the first access after each reset.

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
the FIFOs cannot fill at any ``fe_clk`` up to 20 MHz. ``fe_clk`` may stop
between any two samples, inside a block or after it, because every sample
already taken reaches the core without a further ``fe_clk`` edge.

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
ports                    clock        base revision    ECO revision
=======================  ===========  ===============  ===============
``smp_*``                ``fe_clk``   20 ns in         20 ns in
``dec_*``                ``clk``      5.128 ns (40%)   7.0 ns (55%)
``s_axi_*``, ``irq``     ``axi_clk``  11.5 ns          11.5 ns
=======================  ===========  ===============  ===============

Our constraints count these delays from the mean arrival of the port's clock
at our registers. At the chip the Liberty views give the same paths as arcs at
our pins, with the tree inside the block included.

Every output is driven by a register, and the decoder inputs are registered at
the pins. The one exception is ``dec_extrinsic_ready``, which
drives the load enables of the 33 extrinsic output registers through a mux. We
budget about 2.3 ns for that path at ss, which fits inside the block in both
revisions.

Pins
----

The outline is a 1.6:1 rectangle, wider than tall, 3,642.28 um by 2,276.64 um
in the specification. The base revision places its pins as follows, read
from the LEF view of run r19. Positions are pin centres,
measured along the edge from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 46 10 10 34

   * - pins
     - edge
     - layer
     - position (um)
   * - ``smp_data[15:0]`` (LHCP)
     - west
     - met3
     - 88.74 to 231.54
   * - ``smp_valid``, ``smp_start``, ``fe_clk``, ``fe_rst_n``
     - west
     - met3
     - 1,120.30 to 1,148.86
   * - ``smp_data[31:16]`` (RHCP)
     - west
     - met3
     - 2,041.70 to 2,184.50
   * - ``dec_extrinsic_*``
     - east
     - met3
     - 1,566.38 to 1,880.54
   * - ``dec_prior_*``
     - east
     - met3
     - 1,890.06 to 2,204.22
   * - ``scan_in[7:0]``, ``scan_en``, ``scan_mode``, ``rst_n``
     - south
     - met2
     - 872.39 to 968.99
   * - ``clk``
     - south
     - met2
     - 1,820.91
   * - ``axi_clk``, ``axi_rst_n``
     - south
     - met2
     - 2,161.31 to 2,170.97
   * - ``s_axi_*``, ``irq``
     - south
     - met2
     - 2,180.63 to 3,204.59
   * - ``scan_out[7:0]``
     - south
     - met2
     - 3,214.25 to 3,281.87

The pin order within each group is that of the flow's pin list
(``flow/pins.csv``), and the LEF gives every pin's shape. The north edge is
empty in the base revision.

ECO revision
~~~~~~~~~~~~

The ECO revision differs from the base revision in these points only:

* The 68 decoder pins (``dec_prior_*`` and ``dec_extrinsic_*``) move from the
  upper east edge on met3 to the north edge on met2, in the order below.
* Their external delays rise from 5.128 ns (40%) to 7.0 ns (55%).
* The east edge is then empty.

The clock tree, the macros and every other pin stay where the base revision
has them. The ECO is a script on the routed base database, and both revisions
ship with their own views. The ECO routes only the nets that it changes
and keeps every other wire of the base, so in ECO run e15 on run r19 the
clock insertion of the views is the base's within 3.1 ps: every figure of
the table above is the same but the latest ``clk`` at ff, 1.209 ns against
1.206 ns.

.. include:: eco_pins.rst

Power and IR drop
-----------------

The power grid runs on met4 (vertical) and met5 (horizontal), with met5 straps
over the macros tied to their met4 supply pins. The block's supply pins are
``VDD`` and ``VSS`` on its met5 straps, 83 shapes for ``VDD`` and 84 for
``VSS``, across the whole width of the block. The chip must connect every one
of them, because our drop figure assumes that each strap is fed.

Sign-off's static IR check on run r19 gives the drop inside the block, from
the supply pins to the cells, with every pin shape as an ideal source:

=====  ==========  =========  =======================
rail   drop (mV)   drop (%)   share of the 3% budget
=====  ==========  =========  =======================
VDD    0.912       0.051      1.7%
VSS    0.926       0.051      1.7%
=====  ==========  =========  =======================

These figures are estimates. They are taken at tt and 1.8 V with the
workload's 192.4 mW, in which the macros are counted from their typical
view and the specification's assumed 6 mW for each active macro.

In a hierarchy the drops of the levels add. Of a 3% limit per rail from the
chip's supply to our cells, the block takes 0.05%, so the chip's grid may drop
up to 2.95% on the way to our supply pins.

Clock gates at the roots of the estimator, combiner and detector subtrees close
when no pass runs. Standard-cell power while the block waits on priors with
nothing queued is at most 15% of that in a pass. On run r19 our idle power
check (``scripts/idle_power.py``) read 11.70 mW against 94.70 mW at ss,
12.4%, from the final netlist with its parasitics, and 11.90 mW, 12.6%, on
ECO run e15.

SRAM timing model
-----------------

The SRAM macro (``sky130_sram_2kbyte_1rw1r_32x512_8``) has only a typical
timing view, at 1.8 V and 25 C. We time it at ss, tt and ff with that view,
and our constraints give its cells a 10% derate (0.90 early, 1.10 late) on top
of the 5% derate on every cell and net. The macro's read paths and its clock
pins are inside the block, so at the chip they appear only through the views.
Every figure that rests on the macro model is an estimate. That covers the ss
and ff Liberty views, the block's internal slack at those corners, and the
power and IR drop above.

Hand-off views
--------------

``make views`` writes the views of the base revision into
``build/base/views`` from its final database, and ``make views VARIANT=eco``
those of the ECO revision into ``build/eco/views``. ``make handoff_models``
also copies the LEF and the three Liberty files into ``views/VARIANT``, where
they are committed. Sign-off compares the committed copies with freshly built
ones. The committed views of the base revision are those of run r19, and
those of the ECO revision are those of run e15.

===========  =================================  ============================================
view         file                               use
===========  =================================  ============================================
GDS          ``wexford_dmd.gds``                final layout with the SRAM layouts merged,
                                                top cell ``wexford_dmd``
LEF          ``wexford_dmd.lef``                abstract for placement and routing
Liberty      ``wexford_dmd_CORNER.lib``         timing model at ``ss_100C_1v60``,
                                                ``tt_025C_1v80`` and ``ff_n40C_1v95``
netlist      ``wexford_dmd.v``                  gate netlist for simulation and timing
netlist      ``wexford_dmd.pg.v``               gate netlist with supply pins, for LVS
SPEF         ``wexford_dmd_CORNER.spef``        parasitics at each corner
SDC          ``wexford_dmd_func.sdc``,          constraints of the ``func`` and ``shift``
             ``wexford_dmd_shift.sdc``          modes, for timing the block alone
===========  =================================  ============================================

GDS
  The layout of the final database, with the SRAM macros' own GDS merged in.
  It is the layout that sign-off's DRC and LVS check.

LEF
  Read after the technology LEF. The macro is ``CLASS BLOCK`` with the
  outline above. Signal pins are on met2 (south edge) and met3 (east and west
  edges), and ``VDD`` and ``VSS`` are ``USE POWER`` and ``USE GROUND`` pins
  on the met5 straps. Signals use met1 to met5, so the obstructions cover
  li1 to met5 over the area that the layout occupies. In run r19 that area
  ends at y = 2,266 um, and the 10.6 um along the north edge are free.

  The LEF carries no antenna areas, so the chip's antenna check cannot see
  the gates behind our pins. In run r19 and ECO run e15 every input pin
  drives one cell input (a buffer or a delay cell, some with a diode beside
  it), except ``clk`` (two ``clkinv_16``), ``fe_clk`` (two ``clkbuf_16``)
  and ``scan_mode`` (two ``buf_6``). Every output is driven by a buffer or,
  for six AXI outputs, a delay buffer (``clkdlybuf4s15``), except
  ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which are tied low by a tie
  cell. This was read from the hand-off netlists.

Liberty
  One cell, ``wexford_dmd``, in a library named after its corner. Inputs
  carry setup and hold against their clock pin, outputs a clock-to-output
  table against load, and each clock pin its earliest and latest insertion
  delay. Every figure includes the tree inside the block, so the chip times
  to our pins. The views carry no derate, and the chip's own derates apply to
  them. Each corner was written in its own session with only that
  corner's libraries and parasitics loaded, and with no driving cell on the
  clock pins. ``VDD`` and ``VSS`` appear as inputs without arcs, and the
  LEF gives their use. The ss and ff views are estimates.

  Note that the capacitance of an output pin in the views is the block's own
  wire from its last driver to the pin (up to 0.16 pF in run r19, on
  ``scan_out[6]``). The clock-to-output tables are indexed by the whole
  load, so the chip's timer must count that pin capacitance into the load,
  as OpenSTA does. A tool that leaves the pin capacitance out is optimistic
  on these outputs.

Netlists
  ``wexford_dmd.v`` leaves out the fill, decap and tap cells, which carry no
  signal, and has no supply pins. ``wexford_dmd.pg.v`` keeps every cell and
  connects ``VDD`` and ``VSS``. Both name the SRAM macro as a cell that the
  reader supplies.

SPEF
  Extracted by OpenRCX from the final database, with the PDK's OpenRCX rules
  for each corner: maximum RC at ss, nominal at tt and minimum at ff, with
  coupling capacitance and the kit's via resistance. They are the same
  parasitics that sign-off extracts. The OpenROAD flow's sky130hd platform
  has one rule set only, with a single RC corner, so it was not used. Read
  the SPEF after linking ``wexford_dmd.v``.

SDC
  Written by the timer after reading our constraints of each mode on the ss
  parasitics. Port delays are set against a register at the mean clock
  arrival (``-reference_pin``), which is why they need the netlist of the
  same revision. At the chip the Liberty views take their place. Read alone
  with the netlist and the ss SPEF of run r19 in OpenSTA (``sta``), they
  give setup +0.050 ns and hold +0.246 ns at ss in ``func``, and setup
  9.298 ns and hold +0.246 ns in ``shift``, as sign-off's slack check on
  r19 reads at ss.
