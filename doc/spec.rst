Wexford-DMD specification
=========================

Wexford-DMD is the iterative dual-polarization combining demodulator of an
LDPC-coded telemetry ground receiver. It stores one block of matched-filter
values for the right-hand (RHCP) and left-hand (LHCP) polarized channels and
makes five passes over it together with the external LDPC decoder. Each pass
estimates both channels' gain and noise per segment, combines the channels at
maximal ratio, runs a four-state forward-backward detector and sends extrinsic
LLRs to the decoder. Pass 0 takes its channel estimate from the block's
preamble. Passes 1 to 4 take it from the decoder's priors.

The block is one flat sky130hd design, ``wexford_dmd``, of about 34,000 cells
and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, closed at 78 MHz at the
ss, 1.60 V, 100 C corner. Ports and registers are specified in the interface
document (*Wexford-DMD interface*). This document gives the behaviour, the
arithmetic, the timing of a pass, the clocking and the floorplan.

Signal model
------------

A block is a 64-bit preamble followed by a 2,048-bit codeword. The front end
sends one complex value per bit and channel, ``r = (I, Q)``, each a signed
8-bit integer. We index preamble bits ``p = 0..63`` and codeword bits
``k = 0..2047``. A bit ``b`` maps to the symbol ``d = 1 - 2b``, so bit 0 is +1.

The detector models each bit's value as an offset-QPSK partial response of
memory two. For bit ``k`` the active rail is I when ``k`` is even and Q when
``k`` is odd, and the other rail is the inactive one. Preamble bits follow the
same rule, and since the preamble is 64 bits long the parity carries over. The
noiseless value at unit gain is::

    active   a_k = 2 d_k + d_(k-2)
    inactive b_k = d_(k-1)

so ``a`` is one of -3, -1, +1, +3 and ``b`` is -1 or +1. We write ``rA`` and
``rB`` for the active and inactive rail of a sample.

LLRs are log(P(b = 0) / P(b = 1)) in units of a quarter nat, so a positive LLR
favours bit 0. Every LLR on the decoder buses is a signed 8-bit value in these
units.

The front end's gain control is assumed to hold the outer active level
(``a = 3``) near 96 LSB. The fixed-point formats below are chosen for that
level and stay valid for any input. Only their accuracy degrades away from it.

Block and pass
--------------

The pass sequence of a block is:

#. Pass 0 uses channel weights estimated from the preamble, and no priors.
#. Passes 1 to 4 each receive 512 prior words from the decoder, estimate the
   weights of every 64-bit segment from the priors, and weight the priors in
   the branch metrics by the pass's prior weight ``w_p``.
#. Every pass sends 512 extrinsic words to the decoder.

A word on either decoder bus holds the LLRs of bits ``4w`` to ``4w+3``, with
bit ``4w`` in bits 7:0. Words are sent and received in order, ``w = 0..511``.

A feedback pass starts in the cycle in which its first prior word is accepted
and ends in the cycle in which its last extrinsic word is accepted. The
decoder's turnaround, from our last extrinsic word to its first prior word, is
the only time not counted. Pass 0 starts in the cycle in which the sequencer
takes a complete bank (see Sample ingest), and ends like the others. A pass's
cycle count is the number of clock cycles from its start cycle to its end
cycle, both included. A block's count is the sum of its five passes.

Sample ingest
-------------

Framing
~~~~~~~

Samples arrive on ``fe_clk`` and cross into ``clk`` through one dual-clock FIFO
per channel. A FIFO word is 17 bits: a flag, I and Q. The RHCP word's flag is
the start flag, and the LHCP word's flag is set when the sample was taken
outside a front-end reset. Both FIFOs are written by the same ``smp_valid``
and are popped together, only in a cycle in which neither is empty. The
framing drops a word pair whose LHCP flag is clear. One framing counter and one bank claim follow that
common pop, so the two channels always stay aligned even when their write
pointers cross into ``clk`` one cycle apart.

A popped word pair is framed as follows.

* A word with the start flag begins a new block when ``CTRL.ENABLE`` is set,
  and is otherwise discarded together with the block it starts. The new block
  takes a copy of the core's committed configuration (preamble pattern, prior
  weights and LLR scale) and clears the preamble sums.
* Words 0 to 63 of a block are its preamble and are accumulated into the
  preamble sums.
* Word 64, the first codeword sample, claims a free bank, the lower-numbered
  one if both are free. The block's preamble sums and configuration copy are
  stored with the bank. If no bank is free, the block is dropped: the drop
  counter and the sticky status bit ``IRQ_STATUS.DROPPED`` record it, and every
  word up to the next start flag is discarded.
* Words 64 to 2,111 are written to the claimed bank. After word 2,111 the bank
  is complete and is queued for processing. Later words are discarded until
  the next start flag.
* A start flag that arrives while fewer than 2,112 words of a block have been
  received ends that block. If it had
  claimed a bank, the bank is freed at once. The truncation counter and the
  sticky status bit ``IRQ_STATUS.TRUNCATED`` record the loss, and the flagged
  word begins the next block's preamble as above. A block truncated before word
  64 had claimed nothing and is counted the same way.

A sample with ``smp_start`` high and ``smp_valid`` low is ignored.
``CTRL.ENABLE`` is looked at only at a start flag, so a block that has started
is received in full even if software clears the bit. A start flag while the
bit is clear is not counted anywhere, and neither is a block that a front-end
reset discards.

Banks
~~~~~

Eight sample macros form two banks. Bank ``n`` holds the RHCP and LHCP values
of one block, each channel split into two halves of 1,024 bits. A macro word
holds two bits of one channel::

    bits 31:24  I of bit 2i+1
    bits 23:16  Q of bit 2i+1
    bits 15:8   I of bit 2i
    bits 7:0    Q of bit 2i

where codeword bit ``k`` lies in half ``k / 1024`` at address
``(k mod 1024) / 2``. A bank is in one of four states: free, filling, complete
or processing. Ingest writes only the bank it fills. The bank being processed
is never written. A bank is freed when pass 4's last extrinsic word is
accepted, when its block is truncated, when a front-end reset discards its
block, or by a core reset. When both banks are complete, the older block is
processed first.

Preamble sums
~~~~~~~~~~~~~

For each channel the preamble sums are accumulated with the preamble's known
bits from the pattern register (pattern bit ``p`` is preamble bit ``p``), and
with ``d_(-1) = d_(-2) = 0``. With hard references scaled to the soft-symbol
unit of 32::

    aref_p = 32 a_p     bref_p = 32 b_p
    C = sum over p of (rA_p aref_p + rB_p bref_p)
    P = sum over p of (aref_p^2 + bref_p^2)
    R = sum over p of (rA_p^2 + rB_p^2)

Channel estimator
-----------------

Soft references
~~~~~~~~~~~~~~~

In passes 1 to 4 the estimator forms soft symbols from the decoder's priors
``L_k`` (signed 8-bit, quarter nats)::

    t_k = clamp(2 L_k, -32, 32)

a clamped linear stand-in for 32 tanh(LLR / 4), with the LLR in nats, which
has the same slope at zero. For ``k < 0`` the symbols come
from the bank's preamble pattern: ``t_(-1) = 32 d`` of pattern bit 63 and
``t_(-2) = 32 d`` of pattern bit 62. The soft references of bit ``k`` are::

    ahat_k = 2 t_k + t_(k-2)        bhat_k = t_(k-1)

Segment sums
~~~~~~~~~~~~

Segment ``j`` holds bits ``64j`` to ``64j+63``, ``j = 0..31``. For each channel
and segment the estimator forms ``C``, ``P`` and ``R`` exactly as the preamble
sums, with ``ahat`` and ``bhat`` in place of ``aref`` and ``bref``. The sums
fit in 22 bits signed (C), 20 bits unsigned (P) and 22 bits unsigned (R).

Weights
~~~~~~~

The same arithmetic turns a set of sums, from the preamble in pass 0 or from a
segment in passes 1 to 4, into that channel's weights. ``/`` is integer
division rounded toward zero, and every value is a non-negative integer except
``C``::

    g   = 0                                   if C <= 0 or P = 0
        = min(floor(C * 2^11 / P), 4095)      otherwise
    res = max(R - floor(g * C / 2^11), 128)   (R if g = 0)
    W   = min(floor(g * 2^11 / res), 4095)
    e   = floor(g * W / 2^12)

When ``g`` is 0, ``W`` and ``e`` are 0 (the division has no value when ``R`` is 0
too). ``g`` is the gain in 1/64 LSB per unit of reference, ``res`` is the residual
energy (twice the segment length times the noise variance per rail, floored at
a variance of one LSB squared), ``W`` is the maximal-ratio weight and ``e`` is
the channel's contribution to the energy term. ``C^2 <= P R`` holds for every
set of sums, so ``res`` never goes negative. The energy term of a segment is
``E = e_RHCP + e_LHCP``, at most 8,188 (13 bits). It is the difference in
quarter nats between the energy terms of an outer (``|a| = 3``) and an inner
branch.

In pass 0 every segment uses the weights of the preamble sums.

Combiner
--------

For each bit the combiner forms the active and inactive combined values in
quarter nats, and the weighted prior::

    zA = (W_R rA_R + W_L rA_L) >> 8
    zB = (W_R rB_R + W_L rB_L) >> 8
    u  = (L_k w_p) >> 5

where ``>>`` is an arithmetic shift (rounding toward minus infinity), ``W_R``
and ``W_L`` are the segment's weights, ``L_k`` is the bit's prior (0 in pass 0)
and ``w_p`` is the pass's prior weight (5 bits, 16 is one). ``zA`` and ``zB``
fit in 13 bits signed and ``u`` in 8 bits signed.

Detector
--------

Trellis
~~~~~~~

The state before bit ``k`` is ``s = 2 b_(k-1) + b_(k-2)``. Bit ``b_k`` leads
from ``s`` to ``s' = 2 b_k + b_(k-1)``. The branch metric, in quarter nats, is::

    m = a zA + b zB - E [|a| = 3] + d_k u
    gamma = max(m, -16384) + 16384

with ``a`` and ``b`` from the branch's bits as in the signal model. The
constant parts of the log-likelihood are dropped. ``m`` never exceeds 16,000,
because a weight near its limit brings an energy term of at least
``W^2 / 2^16``, so ``gamma`` is an unsigned 15-bit value and needs no upper
clamp.

max* and normalization
~~~~~~~~~~~~~~~~~~~~~~

``max*(x, y) = max(x, y) + f(|x - y|)``, where ``f`` is the correction term
4 ln(1 + exp(-delta / 4)) rounded to integers:

=========  ======
delta      f
=========  ======
0          3
1 to 3     2
4 to 8     1
9 and up   0
=========  ======

The forward metrics are::

    alpha_0(s) = 2^14 for the initial state, 0 for the others
    alpha_(k+1)(s') = max*(alpha_k(s0) + gamma_k(s0, s'), alpha_k(s1) + gamma_k(s1, s'))

where ``s0`` and ``s1`` are the two predecessors of ``s'`` in state order. The
initial state is ``2 c63 + c62``, with ``c62`` and ``c63`` the bank's pattern
bits 62 and 63. Backward metrics follow the same rule in reverse::

    beta_k(s) = max*(beta_(k+1)(s'0) + gamma_k(s, s'0), beta_(k+1)(s'1) + gamma_k(s, s'1))

with ``s'0`` the successor for ``b_k = 0``.

Every metric is an 18-bit unsigned value. After each update, if all four
metrics of a time step have bit 17 set, bit 17 is cleared in all four. The
design may apply that clear when it reads the metrics back for the next
update, which gives the same values. This
subtracts the same amount from every state, so it changes no output. Any
state reaches any other in two steps, so the spread between states stays below
2^16 + 8 and no metric reaches 2^18. Sums of a forward metric, a branch metric
and a backward metric fit in 20 bits.

Windows
~~~~~~~

The codeword is cut into windows of ``WINDOW_LENGTH`` bits, ``L``, starting
at bit 0. The last window holds ``2048 mod L`` bits when that is not zero. For
each window the backward metrics at its end ``e`` are:

* all zero, if ``e = 2048`` (the trellis end, whose state is unknown);
* otherwise the result of an acquisition recursion that starts from all-zero
  metrics at ``min(e + L, 2048)`` and runs backward to ``e``.

The forward recursion runs once over the whole codeword.

A posteriori LLR
~~~~~~~~~~~~~~~~

For bit ``k`` and each of the eight branches, the sum
``alpha_k(s) + gamma_k(s, s') + beta_(k+1)(s')`` is formed. The branches with
``b_k = 0`` are combined in state order as ``max*(max*(x0, x1), max*(x2, x3))``,
and likewise those with ``b_k = 1``. The APP LLR ``A_k`` is the first result
minus the second.

LLR scaling
-----------

The extrinsic LLR removes the weighted prior that the branch metrics added and
scales the result by the configured LLR scale ``S`` (5 bits, 16 is one)::

    x = A_k - 2 u_k
    X_k = clamp((x S + 8) >> 4, -127, 127)

Four consecutive bits form one extrinsic word, bit ``4w`` in the low byte.

Units and data flow
-------------------

=================  =====================  ============================================================
unit               module                 function
=================  =====================  ============================================================
sample ingest      ``sample_ingest``      FIFOs, framing, preamble sums, banks, sample writes
channel estimator  ``channel_estimator``  soft references, segment sums, one radix-4 divider a channel
combiner           ``combiner``           per-bit combined values and weighted priors
detector           ``detector``           branch metrics, windows, three recursions, two APP outputs
LLR scaling        ``llr_scaling``        extrinsic LLRs, word assembly, extrinsic memory writes
prior receiver     ``prior_receiver``     prior words into the prior memory
extrinsic sender   ``extrinsic_sender``   extrinsic words out through a register slice
registers          ``axi_registers``      AXI4-Lite slave and register file (``axi_clk``)
pass sequencer     ``pass_sequencer``     bank take, pass control, committed configuration, status
=================  =====================  ============================================================

The wrappers ``sram_512x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``
each hold one macro or one kind of kit cell.

Memories
~~~~~~~~

========================  =====  =====================================  =======================================
memory                    count  port 0 (read and write)                port 1 (read)
========================  =====  =====================================  =======================================
samples, bank, channel,   8      ingest writes the filling bank;        combiner reads the processing bank;
half                             estimator reads the processing bank    estimator in segment 0
priors                    1      prior receiver writes                  estimator and combiner
extrinsic values          1      LLR scaling writes                     extrinsic sender reads
========================  =====  =====================================  =======================================

A macro registers its inputs on the rising clock edge and gives read data
after the falling edge. The wrapper captures each read port in a register
beside the macro, so a read requested in cycle ``n`` gives its data in cycle
``n + 2``. Muxing between macros comes after that register.

The estimator reads sample port 0 and the prior memory ahead of the combiner,
which reads sample port 1 one segment behind. Prior port 1 is shared by a
fixed schedule: in segment 0 of a feedback pass the estimator has every cycle.
After that a slot bit that toggles in every cycle gives the estimator the even
cycles and the combiner the odd ones. The estimator needs one prior word every
two cycles and the combiner one every four.

The estimator reads a prior word only once it has been written, so a read
never meets a write of the same word. In segment 0 each lane takes four bits a
cycle, from both sample ports, and follows the prior writes word by word. In
segments 1 to 31 each lane takes two bits a cycle from port 0. If the decoder
falls behind, the estimator waits for the words, and every later stage moves a
valid-qualified stream that pauses with it.

Pass timing
~~~~~~~~~~~

The budget of a feedback pass at full decoder rate, at the chosen window
length:

==================================================  =================
step                                                cycles
==================================================  =================
segment 0: prior writes, reads, sums, weight unit   40 at most
combiner and branch-metric pipeline                 6
2,048 bits, one a cycle                             2,048
detector drain after the last branch metric         2L + 8
word assembly and extrinsic write                   2
sender tail, the last windows' words in order       L/2 + 2
==================================================  =================

``WINDOW_LENGTH`` is 20. Of the other multiples of 4 in the accepted range, 24
to 32 also keep a pass within 2,200 cycles, while 36 and 40 do not. At full
decoder rate:

=====  ======================  =============
L      longest feedback pass   longest block
=====  ======================  =============
20     2,170                   10,825
24     2,183                   10,890
28     2,199                   10,970
32     2,191                   10,930
36     2,204                   10,995
40     2,235                   11,150
=====  ======================  =============

The exact count at ``WINDOW_LENGTH`` 20 follows.

Pass cycle count
~~~~~~~~~~~~~~~~

At ``WINDOW_LENGTH`` 20, with the decoder at full rate, cycle 0 being the one
in which the first prior word is accepted:

=======  =====================================================================
cycle    event
=======  =====================================================================
0        prior word 0 accepted at the pins
1        its memory write requested; the receiver reports the first word
2        unit clock gates open
3        ``pass_start``; the estimator starts on the words written so far
45       the combiner takes segment 0's weight set
48       bit 0 reaches the detector
2095     bit 2047 reaches the detector, one bit a cycle without a gap
2155     last APP output (60 cycles, 3L - (2048 mod L) + 8, after bit 2047)
2159     last extrinsic memory write
2160     all 512 words written
2169     last extrinsic word accepted
=======  =====================================================================

A feedback pass therefore takes 2,170 cycles, or 2,169 when cycle 3 falls in
a combiner slot of prior port 1. The slot bit toggles in every cycle from the
core reset, not from the pass, and segment 1's estimator reads wait for an
estimator slot. The events above are those of a pass that starts in an
estimator slot.

Pass 0 starts when the sequencer takes a complete bank, reaches the detector
with bit 0 in cycle 23 and takes 2,145 cycles. A block therefore takes at most
2,145 + 4 x 2,170 = 10,825 cycles (14.76 Mb/s at 78 MHz), and this is the
count that ``BLOCK_CYCLES`` reads. With the least turnaround the slot phase
repeats from pass 2 on, so only pass 1 can take 2,169 cycles and a block takes
10,824 or 10,825. A longer turnaround can put any feedback pass in a combiner
slot, down to 10,821 cycles for the block.

``dec_prior_ready`` is high in the third cycle after the one in which the last
extrinsic word moved, and prior word 0 can move in that cycle. The two cycles
between fall in the decoder's turnaround as defined above. Counted in, with
the least turnaround, a block takes 10,833 cycles, or 10,832 when pass 1 takes
2,169.

The drain at L = 20 is 12 cycles longer than the plan's 2L + 8 because the
next-to-last window still waits for the backward recursion when 2048 mod L is
less than L.

Clocks and resets
-----------------

=============  =========  ==========================================================
clock          period     source
=============  =========  ==========================================================
``clk``        12.82 ns   core clock, 78 MHz
``axi_clk``    25.64 ns   ``clk`` divided by two outside the block
``fe_clk``     50 ns      front end, up to 20 MHz, asynchronous to the others
=============  =========  ==========================================================

``clk`` and ``axi_clk`` are related. Every other rising edge of ``clk`` is
aligned with a rising edge of ``axi_clk`` at the pins, within the skew that the
interface document allows. Signals between them are timed as synchronous
paths and need no synchronizer. Because one ``axi_clk`` cycle spans two
``clk`` cycles, an event from the registers reaches the core as a level or a
toggle, and an event from the core reaches the registers as a toggle.

Each reset is active low, asserted asynchronously and released through a
``reset_sync`` in its own domain. The reset of one domain alone does this:

* ``rst_n`` frees both banks, aborts the block in processing, holds
  ``dec_prior_ready`` and ``dec_extrinsic_valid`` low and resets both FIFOs.
  The decoder's interface is reset with it.
* ``fe_rst_n`` empties both FIFOs and discards the block being received.
  Ingest waits for the next start flag.
* ``axi_rst_n`` returns the registers to their reset values, which clears
  ``CTRL.ENABLE``. The block in processing completes with its own
  configuration, and the core keeps its committed configuration.

Both FIFO pointer sets are reset by ``rst_n`` only, each side released
through its own synchronizer. ``fe_rst_n`` moves no pointer and clears no
``clk`` register at once. In ``fe_clk`` it closes the sample gate, whose
level is written into every LHCP word. In ``clk`` its level passes a
``reset_sync`` and two more flops, and while it is set the framing waits for
a start flag and drops every word pair that it pops, so the FIFOs drain. The
framing therefore takes or drops each word at one ``clk`` edge, and a block
whose word 2,111 it has taken is complete with every write done. Samples are
discarded until the first start flag after both sides are out of reset.

Each domain's reset state is synchronized into the other. A toggle receiver
reloads its reference copy after a reset of either side. The AXI registers that
``clk`` reads (configuration, commit and command toggles, enable) and the
configuration registers that a commit copies are reset synchronously to
``axi_clk`` by a synchronized copy of ``axi_rst_n`` that is delayed by one
more ``axi_clk`` register. Writes to ``CTRL``, ``COMMAND`` and the
configuration registers are applied one ``axi_clk`` edge after they are
accepted, from a write stage that ``axi_rst_n`` does not clear at once, so a
reset that meets the accepting edge applies the whole write or none of it.
Reads return the staged value. The core receives a flag from the
synchronizer's output, at least one ``axi_clk`` cycle (two ``clk`` cycles)
before those registers change, and the flag stays set until they have been released. While
the flag is set the core takes no command, commit or configuration, and its
toggle receivers reload their reference copies.

Configuration
-------------

Software writes the preamble pattern, prior weights and LLR scale, then sets
``COMMAND.COMMIT``. The registers keep a committed copy that changes only at
a commit, and the commit toggle tells the core to copy it into the core's own
committed configuration. A block takes a copy of the core's committed
configuration at its start flag and stores it with its bank, and all five
passes of the block use that copy. An AXI write, a commit or an AXI reset
never changes a block that has started.

Clock gating and idle
---------------------

Clock gates (``clock_gate`` wrapping ``sky130_fd_sc_hd__sdlclkp_4``, test
enable from ``scan_en``) stand at the roots of the estimator's two lanes (one
a channel), the combiner and the detector. LLR scaling hangs under the
detector's gate. The sequencer opens them only during a pass.

Synthesis adds a gate of the same cell for every group of eight or more
flops that share a load enable, so the register file, the FIFO entries, the
SRAM capture registers and most control registers stop with their enables.
Such a gate has its test enable joined to ``scan_en`` in the floorplan
step, so every flop shifts in scan mode. About 720 flops stay on free
clocks.

Idle is the sequencer waiting for priors with no block queued and no samples
arriving. Standard-cell power then must be at most 15% of that in a pass.

Floorplan
---------

The outline is a 1.6:1 rectangle, wider than tall, at 46% utilization counted
as standard cells, taps and macros over the core area. The floorplan script
derives it from the synthesized area.

* North row: the four RHCP sample macros, mirrored (MX) so that port 0 faces
  the north strip and port 1 the central band. South row: the four LHCP
  macros, unmirrored. Both rows start about 50 um from the west edge, with
  60 um channels, and end near x = 3,020 um.
* North and south strips: each channel's FIFO (at the west end, beside its
  sample pins), ingest writer and estimator lane, on the port-0 side.
* Central band: the combiner's capture registers along both rows' port-1
  pins, then combiner, detector and LLR scaling from west to east, and the
  sequencer. The prior and extrinsic macros sit unrotated side by side at its
  east end, prior to the west, with at least 120 um above and below.
* East strip: the decoder interface, with its port registers in the
  north-east corner, close to both the east pins and the north pins of the
  later revision.
* Pins: samples, ``fe_clk`` and ``fe_rst_n`` on the west edge (RHCP bits level
  with the north strip, LHCP with the south strip), decoder buses on the upper
  east edge, AXI, the other clocks and resets, and scan on the south edge with
  ``clk`` in its middle. The north edge stays empty.
* Power grid on met4 (vertical) and met5 (horizontal), met5 straps over the
  macros tied to their met4 pins. Signals on met1 to met5. No macro is rotated,
  because a rotated macro's met4 supply pins would run parallel to the met5
  straps.

Outline
~~~~~~~

The ten macros take 10 x 683.1 x 416.54 um, or 2.85 mm2. The first synthesis
at ``WINDOW_LENGTH`` 20 gives 62,385 cells of 0.62 mm2 before scan and repair.
Scan flops, repair buffers, taps and the clock trees add about a fifth, so we
size the core for about 0.75 mm2 of standard cells::

    core area   = (0.75 + 2.85) mm2 / 0.46  = 7.8 mm2
    core width  = sqrt(7.8 mm2 x 1.6)       = 3.54 mm
    core height = 3.54 mm / 1.6             = 2.21 mm

The two macro rows need about 3,020 um from the west edge, so the east strip
gets about 520 um. The rows are 417 um tall each, and the central band between
them is about 2,210 - 2 x 417 - 2 x 300 = 780 um. The floorplan script computes
these from the synthesized netlist, applies the same growth allowance, and
fails if the rows or the band do not fit.

Clock trees
-----------

Each clock has one tree from its pin.

* ``clk`` enters at the middle of the south edge. A stock tree to sinks up to
  3.7 mm away reaches about 4.1 ns of insertion delay at ss, over the 3.5 ns
  that the top level allows. A scripted trunk of large inverters therefore
  runs up the nearest channel to the four clock gates, which are placed at
  the centres of their subtrees, and to the free registers. Below each gate
  the inverters split down to taps of at most 40 registers, which drive their
  registers directly, and a script balances the gated branches against the
  free ones. The macros' clock pins join register leaves after the tree, so
  they are clocked with the registers. A gate that synthesis adds gets a
  scripted tree of its own, except that one below the four gates with fewer
  registers than a tap drives them itself. The tree builder works only on
  ``axi_clk`` and ``fe_clk``.
* ``axi_clk`` sinks lie near the south pins, so their tree is short. A
  scripted delay at its root, built from the ``clk`` trunk's cell types,
  matches its latency to that of ``clk`` at the crossing registers at ss and
  ff.
* ``fe_clk`` drives the FIFO write side near the west pins only.

Insertion delay must stay within 3.5 ns and skew within 0.7 ns for each clock
at every corner, gates included. The SDC is sourced again after the trees are
built, before timing repair.

Scan: every flop is a scan flop, in eight chains stitched by placement and
balanced in length. A lockup latch is inserted wherever a chain changes clock,
and no chain ends on a synchronizer's first stage. In shift mode every clock
pin is driven at 10 MHz and ``scan_en`` and ``scan_mode`` are 1.

Timing budgets
--------------

=====================================  ==========================================================
path                                   budget at ss
=====================================  ==========================================================
state-metric update                    one 12.82 ns cycle: three-input add, compare, correction
                                       compare, correction add and normalization, about 10 ns
macro read to capture register         half a period (6.41 ns) less the derated access time
                                       (0.6 ns), setup and uncertainty; the capture register
                                       stands within 100 um of the macro pins
decoder inputs and outputs             60% of the period inside the block (7.7 ns, 7.3 ns after
                                       uncertainty); 45% (5.4 ns) in the later revision
``dec_extrinsic_ready`` to the slice   input buffer, fan-out to 33 load enables and a mux, about
                                       2.3 ns
AXI4-Lite                              25.64 ns less 11.5 ns outside, 14.1 ns inside
samples                                50 ns less 20 ns outside, into the FIFO write registers
=====================================  ==========================================================

Crossings between ``fe_clk`` and ``clk`` (FIFO pointers, FIFO words, reset
states) are bounded by a maximum delay of one ``clk`` period without clock
latency, with hold checks removed. The FIFO words are read only after their
write pointer has passed two synchronizer stages, so a word is stable for at
least two ``clk`` cycles before it is read.
