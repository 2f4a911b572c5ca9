Wexford-DMD design review
=========================

The review had the requirements and the plan, and nothing else. It found the
faults in the first table, each shown by a case worked through the plan step
by step, and a later reading of the plan found R1 to R6, listed in the second
table in the same form.

The last column names what covers the fix. That is a testbench run by its
``+test=`` name, a unit test, a CI check or a sign-off check group. Checks on
the layout name the run in ``runs/`` that gave them. Run r1 is the first
routed run.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The extrinsic outputs were plain registers behind
       ``dec_extrinsic_ready``. A word taken at one edge was still on the bus
       in the next cycle and was taken twice, or valid fell before the word
       was taken.
     - serious
     - Register slice at the pins. Its output registers load when valid is
       low or ready is high, and a skid register holds the word in flight.
       The ready-to-load-enable path (about 2.3 ns at ss) fits the 5.4 ns
       left inside the block at the later revision's 55% budget.
     - ``test=ready_toggle`` and ``test=ready_random``, every word taken
       once, and sign-off timing on the ``eco`` variant
   * - D2
     - A single APP output left 3L LLRs due after the last branch metric (96
       at L = 32). A pass then took at least 2,202 cycles at L = 32 and 2,226
       at L = 40, and the sender's last L/2 words were not counted at all.
     - serious
     - The last window starts from the trellis end in its own recursion with
       a second APP output, LLR scaling writes whole words, and the sender
       tail is in the budget (2,186 cycles at L = 32). L = 40 is allowed only
       if its exact count fits.
     - ``test=workload``, with ``pass_cycles`` at most 2,200 and
       ``block_cycles`` at most 11,000 (sign-off goals)
   * - D3
     - A feedback pass began only after all 512 prior words. At full decoder
       rate a block took 5 x 2,178 + 4 x 512 = 12,938 cycles (12.3 Mb/s),
       because the prior transfer does not count as decoder turnaround.
     - serious
     - The pass starts at the first prior word and overlaps the transfer. The
       estimator reads a segment's priors only once its 16 words are written,
       and every later stage carries a valid-qualified stream that waits at a
       segment boundary when the decoder falls behind.
     - ``test=workload``, counted from the first prior word, and
       ``test=ready_random`` with gaps in the priors, outputs bit-exact with
       the model
   * - D4
     - Block N+1 waited for a bank while block N+2's preamble arrived. The one
       set of preamble sums was overwritten, so N+1's pass 0 used part of
       another block's preamble.
     - serious
     - One set of preamble sums for each bank. A block claims its bank at its
       first codeword sample.
     - ``test=rate20_drop`` (blocks back to back, long turnarounds), pass 0
       bit-exact
   * - D5
     - Blocks back to back at 20 MHz arrive every 8,237 cycles, but a block
       keeps its bank for up to 11,000 cycles plus turnarounds. The third
       block had nowhere to go, and nothing kept it out of the bank in
       processing.
     - serious
     - A block that finds no free bank at its first codeword sample is
       dropped whole up to the next start flag, counted, and flagged in a
       sticky status bit that can raise ``irq``. The bank in processing is
       never written.
     - ``test=rate20_drop``, checking the drop count and the block in flight
   * - D6
     - One side of a FIFO reset alone. The write pointer went from 01011 to
       00000, three bits at once, and the core read 19 torn entries. A core
       reset alone left 13 old words that were read as samples. No block
       boundary crossed the FIFO, so every later block was misframed.
     - serious
     - 17-bit FIFO word with a start flag. ``rst_n`` clears both pointer
       sets, each side released through its own synchronizer. ``fe_rst_n``
       moves no pointer: samples taken during it are marked in the LHCP word
       and dropped, and the framing drains both FIFOs from a ``clk`` edge.
       Samples are discarded until the first start flag after both sides
       are out of reset.
     - ``test=reset_fe`` and ``test=reset_core``, each reset in mid-block
       with an access in the first cycle after release, later blocks
       bit-exact; ``test=fe_reset_last``, ``fe_reset_claim`` and
       ``fe_reset_truncate``, ``fe_rst_n`` swept across the framing's
       cycles
   * - D7
     - With ``clk`` and ``axi_clk`` reset apart, a command toggle was replayed
       after ``rst_n`` alone, an aborted block raised ``irq``, and
       ``axi_rst_n`` changed levels that ``clk`` registers sample at any time.
     - serious
     - Each domain's reset state is synchronized into the other. Toggle
       receivers reload their reference after either reset. The core loads
       configuration only from committed values at a block start.
       ``COMMAND`` writes during a core reset get SLVERR.
     - ``test=reset_core``, ``test=reset_axi`` in mid-command, with ``irq``,
       ``STATUS`` and the next block checked
   * - D8
     - ``rst_n`` was asserted after 300 of 512 extrinsic words. The decoder,
       not reset, took the first 212 words of the next pass as the end of
       the old one, and every later pass was offset.
     - serious
     - The decoder's interface is reset with ``rst_n``. The interface
       document and the integration notes state it.
     - ``test=reset_core`` in mid-transfer, the testbench's decoder reset
       too, next block bit-exact
   * - D9
     - Two macro rows and a rotated east column need 3,449 um, while the
       outline at 46% and 1.6:1 is 3,360 to 3,430 um wide for 0.40 to
       0.53 mm2 of cells.
     - serious
     - Prior and extrinsic macros unrotated and side by side at the east end
       of the central band, so the rows end near 3,020 um. The floorplan
       script reports its width margin and fails when the plan does not fit.
     - ``scripts/check_floorplan.py`` in CI, and runs r1, r3 and r4 (r4
       routed at the frozen RTL's synthesized area: 3,642.28 x 2,276.64 um,
       rows ending at 2,973.44 um, east strip 658.7 um, 47.1% utilization)
   * - D10
     - A macro turned by 90 or 270 degrees has its met4 supply pins parallel
       to the met5 straps, so no via can join them.
     - serious
     - No macro is rotated.
     - CI flow's unconnected-supply check, ``scripts/check_floorplan.py``
       (orientation), and sign-off layout (macros, grid) on runs r1 and r3
   * - D11
     - A stock tree from the ``clk`` pin in the middle of the south edge to
       sinks 3.7 mm away, through a clock gate, reaches about 4.1 ns at ss,
       above the 3.5 ns insertion limit.
     - serious
     - Scripted trunk of large inverters up the nearest channel to the clock
       gates, which stand at their subtrees' centres. CTS builds only below
       the gates, and a script balances gated against free branches.
     - ``scripts/clock_report.sh`` at ss and ff and sign-off timing
       (clocks): the stock tree of run r1 misses (7.30 ns at ss), the
       scripted trunk of run t1 reaches 3.84 ns (``runs/06_clock_trunk.rst``);
       with synthesis gates, run r3 reads 4.71 ns before and 5.18 ns after
       routing, and trial t3 3.88 ns (``runs/10_second_route.rst``); run r4,
       with t3's taps in the flow, reads 3.84 ns after the tree and 4.81 ns
       and 1.76 ns of skew after routing, the detector's subtree the latest
       (``runs/11_third_route.rst``); open
   * - D12
     - The ``axi_clk`` sinks near the south pins see about 1.3 ns of
       insertion against 3.5 to 4.1 ns on ``clk``. The crossing registers
       then have 2.1 to 2.9 ns of skew at ss against 0.7 ns, and every
       AXI-to-core path needs hold buffers.
     - serious
     - Scripted delay at the ``axi_clk`` root, built from the ``clk`` trunk's
       cell types and matched to the ``clk`` latency at the crossing
       registers at ss and ff.
     - ``scripts/clock_report.sh`` at the crossing registers (5.60 ns at ss
       in run r1, 0.34 ns with the matched root delay of run t1, 0.62 ns
       before and 0.77 ns after routing in run r3, 0.68 ns at ss and
       0.84 ns at ff after routing in run r4), and sign-off hold at both
       corners on runs r3 and r4; open at ff
   * - D13
     - In scan shift the outside divider gave ``axi_clk`` 5 MHz against
       10 MHz on ``clk``, so a chain passing from ``clk`` into ``axi_clk``
       registers lost every other bit.
     - minor
     - The top level drives every clock port directly in scan shift, as the
       integration notes require, and a lockup latch sits wherever a chain
       changes clock.
     - ``scripts/scan_flush.sh`` through every chain, and the chain rules
       of ``scripts/check_floorplan.py`` in CI and on run r3's final layout.
       On run r1 after global route all eight chains pass, chain 0 across
       both lockup latches included, once the flush compares 32 bits. Run
       r3's netlist could not be simulated (``runs/10_second_route.rst``).
       Run r4's final netlist passes all eight chains (1,407 or 1,408 flops
       each, ``runs/11_third_route.rst``)
   * - D14
     - The 64-bit preamble pattern takes two register writes. A start flag
       between them made pass 0 correlate against half of a new pattern.
     - minor
     - Configuration takes effect through a commit bit, and a block copies
       the committed set at its start flag.
     - ``test=config`` (block start between the two pattern writes)
   * - D15
     - Some port-1 pins are off the macro's port-1 side (``addr1[7:8]`` on
       the south edge, ``addr1[2:6]`` and ``csb1`` on the east edge), and no
       cell meets the 0.04 ns slew limit of the address pins at ss.
     - minor
     - Memory table corrected, and these nets run in the side channels. The
       address and mask pins are listed as macro pins in the sign-off
       configuration, with an SDC slew limit that the channel routes meet.
     - Global-route congestion in the side channels (runs c1, r1 and r3
       ended global route with no overflow; r3 overflowed on the way in the
       channel east of the south-west macro and cleared it after 27
       minutes; r4 in nine extra iterations), sign-off timing (electrical)
       on runs r3 and r4; open, because 36 address pins of r4 exceed the
       0.5 ns limit at ss (35 of them ``addr1``, up to 0.93 ns)

Later reading of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A new ``smp_start`` arrived before a block was complete. The old block
       never reached word 2,111, so the bank it had claimed was never queued
       and never freed, and after two such cuts no block could be received.
     - serious
     - A start flag that comes while fewer than 2,112 words have
       been received ends the current block. Its bank, if it
       claimed one, is freed at once, and the block is counted as truncated
       with a sticky status bit.
     - ``test=misplaced_start`` with repeated truncations, then complete
       blocks bit-exact
   * - R2
     - Software committed a new configuration while block A was in
       processing. The one set of shadow registers was loaded again at block
       B's start flag, so A's remaining passes ran with B's configuration.
     - serious
     - Each block copies the core's committed configuration at its start
       flag and keeps the copy with its bank for all five passes.
     - ``test=config``, with a commit during block A before block B starts
   * - R3
     - At two bits a cycle, segment 0 cannot be read, summed and turned into
       weights within the 40 cycles of the budget, so a feedback pass ran
       over 2,200 cycles.
     - serious
     - In segment 0 each estimator lane takes four bits a cycle from both
       sample ports and follows the prior writes word by word.
     - ``test=workload``, the ``pass_cycles`` figure (2,170 at
       ``WINDOW_LENGTH`` 20)
   * - R4
     - ``axi_rst_n`` cleared the registers at once. The commit toggle could
       flip, which the core took as a commit, and the core could copy a
       configuration that was half reset.
     - serious
     - Registers that the core reads, and the configuration that a commit
       copies, are cleared synchronously, after the reset is synchronized
       into ``axi_clk``. Writes reach them through a write stage that the
       reset does not clear at once, so a write accepted before the reset
       is applied whole. A flag reaches the core at least one ``axi_clk``
       cycle earlier and blocks commits, commands and configuration loads
       until the registers are released.
     - ``test=reset_axi`` after an odd number of commits
   * - R5
     - The two channel FIFOs cross into ``clk`` through separate
       synchronizers, so the same sample could leave them in different core
       cycles and the channels slipped against each other.
     - serious
     - Both FIFOs are popped together, only when neither is empty, and one
       framing counter serves both channels.
     - ``tests/ingest_skew_tb.sv`` with independently randomized synchronizer
       delays; ``test=weak_channels`` stops the write pointers where a
       broken LHCP pointer synchronizer would hold the last sample back
   * - R6
     - ``clk`` and ``axi_clk`` arrive at separate pins but were timed as
       exactly aligned, so a skew between the pins could break setup or hold
       at the crossing registers unseen.
     - serious
     - The interface document allows at most 0.5 ns of skew between the two
       pins, and the constraints add it to the uncertainty between the clocks
       in both directions.
     - Sign-off timing in ``func`` mode
