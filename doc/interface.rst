Wexford-DMD interface
=====================

This document gives what is seen at the ports and registers of
``wexford_dmd``. The behaviour behind them is in the specification
(*Wexford-DMD specification*).

Ports
-----

=========================  =====  =========  =========  ====================================================
port                       dir    width      clock      function
=========================  =====  =========  =========  ====================================================
``clk``                    in     1                     core clock, 78 MHz
``rst_n``                  in     1          async      core reset, active low; also resets the decoder interface
``axi_clk``                in     1                     register clock, ``clk`` divided by two
``axi_rst_n``              in     1          async      register reset, active low
``fe_clk``                 in     1                     front-end clock, up to 20 MHz
``fe_rst_n``               in     1          async      front-end reset, active low
``smp_valid``              in     1          fe_clk     sample valid
``smp_start``              in     1          fe_clk     first preamble sample of a block
``smp_data``               in     32         fe_clk     RHCP I, RHCP Q, LHCP I, LHCP Q from bit 31 down, signed
``dec_prior_valid``        in     1          clk        prior word valid
``dec_prior_data``         in     32         clk        four prior LLRs, bit 4w in bits 7:0
``dec_prior_ready``        out    1          clk        prior word accepted when valid and ready
``dec_extrinsic_valid``    out    1          clk        extrinsic word valid
``dec_extrinsic_data``     out    32         clk        four extrinsic LLRs, bit 4w in bits 7:0
``dec_extrinsic_ready``    in     1          clk        decoder accepts the word
``s_axi_awaddr``           in     12         axi_clk    write address (byte)
``s_axi_awvalid``          in     1          axi_clk
``s_axi_awready``          out    1          axi_clk
``s_axi_wdata``            in     32         axi_clk
``s_axi_wstrb``            in     4          axi_clk    byte strobes
``s_axi_wvalid``           in     1          axi_clk
``s_axi_wready``           out    1          axi_clk
``s_axi_bresp``            out    2          axi_clk    OKAY (0) or SLVERR (2)
``s_axi_bvalid``           out    1          axi_clk
``s_axi_bready``           in     1          axi_clk
``s_axi_araddr``           in     12         axi_clk    read address (byte)
``s_axi_arvalid``          in     1          axi_clk
``s_axi_arready``          out    1          axi_clk
``s_axi_rdata``            out    32         axi_clk
``s_axi_rresp``            out    2          axi_clk    OKAY (0) or SLVERR (2)
``s_axi_rvalid``           out    1          axi_clk
``s_axi_rready``           in     1          axi_clk
``irq``                    out    1          axi_clk    level, high while an enabled interrupt status bit is set
``scan_en``                in     1                     scan shift enable; 0 in functional mode
``scan_mode``              in     1                     test mode; 0 in functional mode
``scan_in``                in     8                     scan chain inputs
``scan_out``               out    8                     scan chain outputs (0 in the RTL, stitched in the layout)
=========================  =====  =========  =========  ====================================================

Every data input is sampled on the rising edge of its clock. Every output is
driven by a register. Integration requires:

* ``axi_clk`` is ``clk`` divided by two, its rising edges within 0.5 ns of
  every other rising edge of ``clk`` at the pins, in either direction.
* In scan shift the top level drives ``clk``, ``axi_clk`` and ``fe_clk``
  directly at 10 MHz, bypassing its divider.
* The decoder's interface is reset with ``rst_n``, so that after a core reset
  both sides restart at a pass boundary.

Sample stream
-------------

A sample is taken on a rising edge of ``fe_clk`` with ``smp_valid`` high.
``smp_start`` is sampled with it and marks the first preamble sample of a
block. There is no back-pressure: the core takes one sample pair from the
FIFOs in every ``clk`` cycle, so the FIFOs cannot fill at the specified clock
rates. A sample offered while either the front-end side or the core is in
reset is ignored, as is every sample before the first ``smp_start`` after both
sides are out of reset.

``fe_clk`` may stop between any two samples, inside a block or after it. Every
sample that has been taken reaches the core without a further ``fe_clk`` edge.

Samples are counted from the one that carries ``smp_start``, as words of the
block:

===============  ==========================================================
word             use
===============  ==========================================================
0 to 63          preamble, accumulated into the preamble sums
64               first codeword sample (bit 0), claims a free bank
64 to 2,111      codeword bits 0 to 2,047, written to the claimed bank
after 2,111      discarded until the next ``smp_start``
===============  ==========================================================

A block starts with a start flag while ``CTRL.ENABLE`` is set. Gaps in
``smp_valid`` are allowed anywhere. In the example below word 2,111 of one
block is followed by a new block, and the ``smp_start`` in cycle 3 is ignored
because ``smp_valid`` is low::

    fe_clk cycle      0      1      2      3      4      5
    smp_valid         1      1      1      0      1      1
    smp_start         0      1      0      1      0      0
    smp_data          D      S0     S1     -      S2     S3
    word              2111   0      1             2      3

Each column is one ``fe_clk`` cycle, and a sample is taken at the rising edge
that ends it.

Decoder buses
-------------

Both buses use valid/ready. A word moves on a rising edge of ``clk`` with
valid and ready both high.

* Priors. ``dec_prior_ready`` is high only while the core expects priors of
  the next feedback pass and has taken fewer than 512 of them. Priors offered
  at any other time wait, and are not accepted. A pass starts at its first
  accepted prior word.
* Extrinsic values. Once ``dec_extrinsic_valid`` is high it stays high, with
  the same data, until the word is accepted. The output registers load when
  valid is low or ``dec_extrinsic_ready`` is high, so ``dec_extrinsic_ready``
  may change in every cycle and every word is taken exactly once. A pass ends
  at the acceptance of its 512th word.
* After pass 0 to pass 3 the core waits for the decoder's priors. After pass
  4 it sends nothing more of that block.

In the diagrams below each column is one ``clk`` cycle, and a word moves at
the rising edge that ends a cycle in which valid and ready are both high.

The end of a pass with ``dec_extrinsic_ready`` toggling is shown first. The
word on the bus holds until it is taken, ready may be high while valid is low,
and with ready held high one word moves in every cycle. The pass ends in
cycle 6::

    clk cycle               0     1     2     3     4     5     6     7
    dec_extrinsic_valid     1     1     1     1     1     1     1     0
    dec_extrinsic_data      508   508   509   509   510   511   511   -
    dec_extrinsic_ready     0     1     0     1     1     0     1     1
    word moves                    508         509   510         511

The start of the next feedback pass follows. ``dec_prior_ready`` rises in
the third cycle after the one in which the last extrinsic word moved (cycle
e). A prior word offered before that waits, and the pass starts in the cycle
in which word 0 moves (cycle e+3 here, the earliest)::

    clk cycle               e     e+1   e+2   e+3   e+4   e+5   e+6   e+7
    dec_extrinsic_valid     1     0     0     0     0     0     0     0
    dec_extrinsic_ready     1     x     x     x     x     x     x     x
    dec_prior_ready         0     0     0     1     1     1     1     1
    dec_prior_valid         0     0     1     1     1     0     1     1
    dec_prior_data          -     -     P0    P0    P1    -     P2    P3
    word moves              511               P0    P1          P2    P3

``dec_prior_ready`` then stays high until word 511 has moved and is low from
the next cycle. The one exception is a gap just before the last word. When
words 0 to 510 have moved and ``dec_prior_valid`` is low in a cycle with
ready high, ready is low in the next cycle and high again in the one after.
The estimator waits for the words it needs, so gaps in ``dec_prior_valid``
lengthen the pass but change no output.

Registers
---------

All registers are 32 bits wide, at 4-byte aligned byte addresses. Write
strobes are honoured byte by byte on read-write registers. Bits not listed
read as 0 and ignore writes. An access to an address not listed gets SLVERR,
a read returning 0. Configuration registers take effect only at a commit.

=======  ================  ======  =================  ============================================================
offset   name              access  reset              fields
=======  ================  ======  =================  ============================================================
0x000    ``ID``            RO      0x57444D31         block identifier
0x004    ``CTRL``          RW      0x00000000         [0] ``ENABLE``: blocks are received while set
0x008    ``COMMAND``       WO                         [0] ``COMMIT``: send the configuration to the core;
                                                      [1] ``CLEAR``: clear the counters (write 1)
0x00C    ``STATUS``        RO                         [0] ``CORE_RESET``: the core is in reset;
                                                      [1] ``BUSY``: a block is in processing;
                                                      [4:2] ``PASS``: the pass in processing, 0 while
                                                      ``BUSY`` is 0, the next pass while the core
                                                      waits for its priors;
                                                      [6:5] ``BANK0``, [8:7] ``BANK1``: 0 free, 1 filling,
                                                      2 complete, 3 processing;
                                                      [9] ``COMMIT_PENDING``: a commit not yet taken by the core
0x010    ``IRQ_STATUS``    RW1C    0x00000000         [0] ``DONE``: a block finished pass 4;
                                                      [1] ``DROPPED``: a block found no free bank;
                                                      [2] ``TRUNCATED``: a block was cut short by a start flag
0x014    ``IRQ_ENABLE``    RW      0x00000000         same bits as ``IRQ_STATUS``
0x018    ``BLOCKS``        RO      0                  [15:0] blocks completed, wrapping
0x01C    ``DROPPED``       RO      0                  [15:0] blocks dropped, wrapping
0x020    ``TRUNCATED``     RO      0                  [15:0] blocks truncated, wrapping
0x024    ``PASS_CYCLES``   RO      0                  [15:0] longest pass since the last clear, in ``clk`` cycles
0x028    ``BLOCK_CYCLES``  RO      0                  [15:0] the last completed block's five passes, in ``clk`` cycles
0x040    ``PATTERN_LO``    RW      0x3C5A96F0         preamble bits 31 to 0 (bit p in bit p)
0x044    ``PATTERN_HI``    RW      0xE1D2B487         preamble bits 63 to 32
0x048    ``PRIOR_WEIGHT``  RW      0x100C0804         [4:0] w1, [12:8] w2, [20:16] w3, [28:24] w4; 16 is one
0x04C    ``LLR_SCALE``     RW      0x0000000C         [4:0] S; 16 is one
=======  ================  ======  =================  ============================================================

The counters, ``PASS_CYCLES`` and ``BLOCK_CYCLES`` live in the core and are
cleared by a core reset and by ``COMMAND.CLEAR``. ``IRQ_STATUS`` and
``IRQ_ENABLE`` live in the register file and are cleared by ``axi_rst_n``.
``COMMAND`` is the core command register. A write to it while
``STATUS.CORE_RESET`` is set gets SLVERR and has no effect.

The address decode uses byte address bits 11:2. An address whose bits 1:0 are
not 0 gets SLVERR like an unlisted one. A write to a read-only register gets
OKAY and changes nothing, and ``COMMAND`` reads as 0. Registers whose fields
all lie in bits 7:0 (``CTRL``, ``COMMAND``, ``IRQ_STATUS``, ``IRQ_ENABLE``,
``LLR_SCALE``) are written only when ``s_axi_wstrb[0]`` is set. ``BLOCKS``,
``DROPPED`` and ``TRUNCATED`` wrap, while ``PASS_CYCLES`` and
``BLOCK_CYCLES`` stop at 0xFFFF, so a stalled decoder cannot make them read
low.

A write to ``CTRL``, ``COMMAND`` or a configuration register is applied
inside the block one ``axi_clk`` edge after it takes effect on the bus, while
reads follow the transfer rules below. ``COMMIT`` and
``CLEAR`` reach the core, and ``CTRL.ENABLE`` reaches the framing, at the
third ``clk`` edge after the ``axi_clk`` edge at which the write takes effect.
``STATUS.COMMIT_PENDING`` reads 1 until the core has taken the commit, so a
``STATUS`` read accepted at the next ``axi_clk`` edge reads 1 and a later one
reads 0 in the normal case. ``irq`` changes on the
same ``axi_clk`` edge as the ``IRQ_STATUS`` or ``IRQ_ENABLE`` bit that sets or
clears it.

A read accepted at an ``axi_clk`` edge returns the values from before that
edge. Core events reach the registers as follows:

* A pass, and with pass 4 its block, ends at the ``clk`` edge at which its
  last extrinsic word moves. A drop or a truncation happens at the ``clk``
  edge at which the framing takes the sample.
* A sample reaches the framing at the fourth ``clk`` edge after the
  ``fe_clk`` edge that takes it, or at the fifth when a write pointer
  synchronizer misses an edge.
* The counters, ``PASS_CYCLES``, ``BLOCK_CYCLES``, ``STATUS.BUSY`` and
  ``STATUS.PASS`` change at the first ``clk`` edge after the event. The bank
  freed at the end of a block shows as free in ``STATUS`` from the second
  ``clk`` edge, and the bank of a truncated block from the event edge itself.
  A read accepted at the third ``clk`` edge after the event or later sees all
  of them.
* The event's ``IRQ_STATUS`` bit, and ``irq`` if it is enabled, is set at the
  first ``axi_clk`` edge at or after the second ``clk`` edge after the event.
  That is the second or the third ``clk`` edge.
* After ``axi_rst_n`` is released, core events set no ``IRQ_STATUS`` bit
  before the edge at which the slave's ready outputs rise. The counters still
  count them.

AXI4-Lite transfers
-------------------

The slave implements these rules:

* The write address and write data are accepted independently and in either
  order. The one that arrives first is held, with its ready low, and the
  write takes effect on the rising edge at which the second is accepted. The
  response is valid from the next cycle.
* One write and one read can be outstanding, each on its own channel. After a
  write, ``s_axi_awready`` and ``s_axi_wready`` stay low until the response
  has been accepted, and after a read ``s_axi_arready`` stays low until the
  read data has been accepted. With ``s_axi_bready`` and ``s_axi_rready`` held
  high, a write or a read can start in every second ``axi_clk`` cycle.
* Read data is taken on the edge that accepts the read address. A read
  accepted on the same edge as a write to the same register returns the value
  from before the write, and a read accepted later returns the new value.
* The read and write channels are not ordered against each other.
* ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY or SLVERR. There are no
  ``AWPROT`` or ``ARPROT`` ports.

A write with the address one cycle ahead of the data, followed by a second
write, looks like this (one column per ``axi_clk`` cycle, the first write
taking effect at the edge that ends cycle 1)::

    axi_clk cycle        0     1     2     3     4
    s_axi_awvalid        1     0     0     1     0
    s_axi_awready        1     0     0     1     0
    s_axi_wvalid         0     1     0     1     0
    s_axi_wready         1     1     0     1     0
    s_axi_bvalid         0     0     1     0     1
    s_axi_bready         1     1     1     1     1

Resets
------

Each reset can be asserted alone at any time, and is released through a
synchronizer in its own domain. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset
     - while asserted
     - first access after it ends
   * - ``rst_n``
     - ``dec_prior_ready`` and ``dec_extrinsic_valid`` are low at once. The
       block in processing is aborted, both banks are freed and both FIFOs
       are emptied. The counters, ``PASS_CYCLES`` and ``BLOCK_CYCLES`` read
       0, and the core's committed configuration returns to its reset
       values. After the second ``axi_clk`` edge from the fall of ``rst_n``,
       ``STATUS.CORE_RESET`` reads 1 and ``COMMAND`` writes get SLVERR. The
       aborted block sets no ``IRQ_STATUS`` bit.
     - The core runs from the third ``clk`` edge after ``rst_n`` rises.
       ``STATUS.CORE_RESET`` clears at the second ``axi_clk`` edge at or
       after that ``clk`` edge. Until then ``COMMAND`` writes get SLVERR,
       and so does one that takes effect at that edge. Software must commit
       its configuration again. Priors offered are not taken until a pass 0 has
       ended. Samples are taken from the third ``fe_clk`` edge after
       ``rst_n`` rises, and the first of them that carries ``smp_start``
       begins a block.
   * - ``axi_rst_n``
     - All ready and valid outputs of the slave and ``irq`` are low at once,
       and ``IRQ_STATUS`` and ``IRQ_ENABLE`` take their reset values at once.
       A write accepted before the fall is applied whole. The configuration
       registers, ``CTRL.ENABLE`` and the committed copy take their reset
       values at the fourth ``axi_clk`` edge after ``axi_rst_n`` falls, after
       the core has been told to take no commit, so the core keeps its
       committed configuration and the block in processing completes. Core
       events in this time set no ``IRQ_STATUS`` bit, but the core's counters
       still count them.
     - The ready outputs rise after the sixth ``axi_clk`` edge after
       ``axi_rst_n`` rises, so the first transfer is accepted at the seventh
       edge at the earliest, and a transfer offered earlier waits.
       ``CTRL.ENABLE`` reads 0, so no new block is received until it is set
       again. ``STATUS.COMMIT_PENDING`` reads 0.
   * - ``fe_rst_n``
     - Samples are ignored. From the third ``clk`` edge after the fall (the
       fourth when its synchronizer misses an edge) the framing drops every
       word and empties both FIFOs. The block being received is discarded
       without being counted, which frees its bank if it had claimed one. A
       block whose word 2,111 the framing took before that edge is complete
       and keeps all its samples. The block in processing and a complete bank
       waiting for it are kept.
     - Samples are taken from the third ``fe_clk`` edge after ``fe_rst_n``
       rises, so a sample with ``smp_start`` at that edge begins a block.
       Earlier samples are ignored.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - AXI read and write of one register, the read accepted on the edge at
       which the write takes effect
     - The read returns the value from before the write.
   * - Write to ``IRQ_STATUS`` clearing a bit in the same ``axi_clk`` cycle as
       a core event that sets it
     - The bit stays set.
   * - ``COMMAND.CLEAR`` reaching the core (the third ``clk`` edge after the
       write takes effect) at the ``clk`` edge at which a counted event
       changes its counter, so the event was one ``clk`` edge earlier
     - The clear acts first, so the counter reads 1. A pass or block that
       ended at that earlier edge is kept in ``PASS_CYCLES`` or
       ``BLOCK_CYCLES``. An event one edge earlier still is cleared.
   * - ``COMMIT`` and ``CLEAR`` in one write
     - Both act.
   * - ``COMMAND`` write while ``STATUS.CORE_RESET`` is set
     - SLVERR, no effect.
   * - ``COMMAND`` write taking effect at the first or second ``axi_clk``
       edge after ``rst_n`` falls, before ``STATUS.CORE_RESET`` is set
     - OKAY, but the command is lost in the core reset.
   * - Commit while a block is being received or processed
     - The block keeps the configuration it copied at its start flag. Blocks
       whose start flag comes later take the new one.
   * - Commit reaching the core in the cycle in which a start flag is taken
     - The block takes either the old or the new configuration whole, never a
       mix of the two.
   * - ``smp_start`` while ``CTRL.ENABLE`` is clear
     - That block is discarded up to the next ``smp_start``, and nothing is
       counted.
   * - ``CTRL.ENABLE`` cleared, by a write or by ``axi_rst_n``, while a
       block is being received
     - The block is received and processed in full. ``CTRL.ENABLE`` is looked
       at only when a start flag arrives.
   * - Block reaching word 64 with no free bank
     - The block is dropped up to the next ``smp_start``. ``DROPPED`` counts
       it and ``IRQ_STATUS.DROPPED`` is set. Neither bank is touched.
   * - ``smp_start`` while the block being received has fewer than 2,112
       words, in place of word 2,111 or earlier
     - That block is truncated. Its bank, if it had claimed one, is free at
       once, ``TRUNCATED`` counts it and ``IRQ_STATUS.TRUNCATED`` is set. The
       flagged sample is word 0 of a new block if ``CTRL.ENABLE`` is set. A
       start flag that arrives while a dropped block is being discarded, or
       after word 2,111, ends nothing and is not counted.
   * - ``smp_start`` with ``smp_valid`` low
     - Ignored.
   * - Both banks complete
     - The older block is processed first.
   * - Priors offered when none are expected
     - ``dec_prior_ready`` is low and the word waits on the bus. It is taken
       as word 0 of the next feedback pass once ready rises.
   * - ``dec_extrinsic_ready`` high while ``dec_extrinsic_valid`` is low
     - Nothing moves.
