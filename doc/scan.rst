Wexford-DMD scan chains
=======================

Every flop of Wexford-DMD is a scan flop, and the 11,326 of them shift in eight
chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched in the
placed database by ``flow/scan_stitch.tcl``, and ``scripts/scan_flush.sh``
shifts a pattern through all of them on the netlist.

Stitching
---------

The script finds its objects by query and works on whatever placement it is
given, so it runs the same on global and on legal placement.

* A chain element is any cell with a scan data pin (``SCD``). The four clock
  gates have a test enable but no ``SCD``, and the macros have neither, so
  both stay out of the chains.
* Each flop's clock is traced up through buffers, inverters and clock gates to
  its port, so the gated clocks count as ``clk``. The script stops on a flop
  that runs on a falling edge, since none is expected.
* ``SCE`` of every flop must trace back through the enable buffers to
  ``scan_en``. The script stops otherwise.
* Flops are cut into eight chains of 1,407 or 1,408 in horizontal bands of
  40 um, with the smaller domains first. Each run of one domain inside a
  chain is then ordered by nearest neighbour.
* Where a chain changes clock, a ``sky130_fd_sc_hd__dlxtn_1`` lockup latch is
  inserted, clocked by the leaf net of the flop before it. It is transparent
  while that clock is low, so the bit is held through the next domain's edge.
* A flop whose output feeds only one other flop's data pin is taken as a
  possible synchronizer first stage. Such a flop is never the last of a chain
  or of a domain run, because the port or the latch would then become a second
  load on it and the crossing check would reject the synchronizer. It is
  swapped with the flop ahead of it.
* The RTL ties ``scan_out`` low. The tie cell is removed, and a ``buf_2``
  drives each port from the last flop, so the port load stays off the
  functional net.

The new latches and buffers are set down on the flop beside them and are
legalized by the next detailed placement.

Chains of run r19
-----------------

Stitched by the placement stage of run r19 on its global placement, then
legalized with the rest:

=====  ======  =================================  ==============  ===========
chain  length  domains in order                   lockup latches  length (mm)
=====  ======  =================================  ==============  ===========
0      1415    ``axi_clk``, ``fe_clk``, ``clk``   2               29.9
1      1416    ``clk``                            0               30.0
2      1416    ``clk``                            0               28.6
3      1416    ``clk``                            0               27.9
4      1415    ``clk``                            0               28.0
5      1416    ``clk``                            0               28.6
6      1416    ``clk``                            0               27.3
7      1416    ``clk``                            0               31.0
=====  ======  =================================  ==============  ===========

The length column is the Manhattan sum between successive cells, from the
input pin to the output pin, 231.3 mm in all. Chain 0 begins in
``axi_clk``, which is timed with ``clk``, and every chain ends in ``clk``,
so the scan ports see only the clock they are constrained on. No
synchronizer first stage would have ended a chain or a domain run, so the
stitch moved none.

Flow
----

The stitch belongs after global placement, where the floorplan hook's note
already places it. In the placement section of the flow configuration:

* ``POST_GLOBAL_PLACE_TCL`` set to ``$(FLOW_DIR)/scan_stitch.tcl``. No other
  placement hook uses it.
* ``flow/scan_stitch.tcl`` added to the inputs of the place stage and of the
  CI placement stage in the Makefile.

Resizing and detailed placement then legalize the new cells and buffer the
long port nets, and the CI run through global placement already sees the
chains. The script writes ``scan_chains.tsv`` (one row a chain, with first and
last flop and latch names) and ``scan_chain_order.tsv`` (every element in
order) to ``REPORTS_DIR``.

Flush simulation
----------------

``scripts/scan_flush.sh [DATABASE_OR_NETLIST] [CHAIN_TABLE]`` defaults to the
final database and the chain table of the base variant. It writes the netlist
with ``write_verilog``, builds it in Verilator with the kit's cell models, the
corrected flop models and the SRAM model, and runs ``tests/scan_flush_tb.sv``.
The bench holds ``scan_mode`` and ``scan_en`` high and every reset released,
drives all three clock ports with one 100 ns clock, and shifts a different
15-bit LFSR sequence into each chain for the longest chain plus 10 cycles. A
chain passes only if its output repeats its own sequence at a delay of
exactly its length. The lengths must also add up to the scan flops of the
netlist. The build takes about six minutes and the run seconds.

=========================================  ======================================
input                                      result
=========================================  ======================================
stitched placement                         all eight chains at their length, PASS
``SCD`` of chain 3, position 700, cut      chain 3 never shows its pattern, FAIL
bench run with chains 5 and 6 off by one   both chains report delay 1407, FAIL
=========================================  ======================================

The bench clocks every domain from one source, so it proves the connections
and the lockup latches' logic but not the hold margin that the latches give
against tree skew. That margin is timed in the shift mode.

Shift mode constraints
----------------------

The shift constraints cover the stitched chains. ``scan_in`` and ``scan_out``
have their delays against ``clk``, ``scan_en`` and ``scan_mode`` are held at 1,
and all three clocks run at 100 ns. On the stitched placement with ideal
clocks at ss, every scan port path met setup and hold (worst hold slack
0.67 ns, at a ``scan_in`` pin). The latch from ``axi_clk`` to ``fe_clk`` is
timed as an ordinary path and met setup by 41.8 ns and hold by 55.1 ns. The
one from ``fe_clk`` to ``clk`` falls under the existing 12.82 ns bound between
those clocks and met it by 8.4 ns. Its hold is not checked, which the latch's
half period covers.

Two endpoints are unconstrained in this mode, the ``D`` pins of
``u_registers.u_reset_level.stage1`` and ``u_registers.u_core_reset_level.stage1``.
In scan mode the reset synchronizers pass ``rst_n`` straight through, and the
reset inputs carry only a maximum delay and no input delay. This does not
come from the chains.

Sign-off entries
----------------

The crossing check does not search the shift mode ("mode shift only shifts
scan chains, and was not searched"), so the chains need no ``[[crossing]]``
entry of their own. On the stitched netlist the functional search found the
twenty pointer synchronizers, the resets and the FIFO words, and nothing
through a chain. With draft entries for those, every synchronizer kept its
structure. The two lockup latches need an entry in the structure check::

    [[allow]]
    what = "latch"
    names = ["scan_lockup_*"]
    reason = "Lockup latches where a scan chain changes clock, clocked by the flop ahead of them."
