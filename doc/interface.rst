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
                                                      [4:2] ``PASS``: the pass in processing;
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
