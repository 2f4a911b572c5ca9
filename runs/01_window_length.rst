Window length from the first synthesis
======================================

Commit 75f840f (all units at full size), Yosys 0.69 with ``synth -flatten``
and ABC mapped to the sky130hd typical library, macros as black boxes. The
script lives in the run folder and is not part of the flow, since it only
counts cells.

============  ========  ===========  ========
L             cells     area (um2)   flops
============  ========  ===========  ========
20            62,385    620,749      10,826
32            73,943    751,059      13,984
============  ========  ===========  ========

The detector's window buffers hold three windows of branch inputs (34 bits a
bit), one window of forward metrics and the tail stack for the last window's
own recursion, all in flip-flops because every macro is already used for
samples, priors and extrinsic values. The size therefore grows by about 960
cells a bit of window length, and every allowed length is above the planned
34,000 cells. L = 20 comes nearest, and the pass count stays inside the
limit, so ``WINDOW_LENGTH`` is 20 from commit 7dae2e6.

The model gives the same extrinsic words at L = 20 and L = 32 for all eight
vector blocks, because a 20-bit acquisition already converges to the same
backward metrics in this four-state trellis.

The flow's own synthesis (ABC_AREA = 1, empty adder map, ``-noabc``, as the
sky130hd notes recommend for fast adders) gives 93,340 cells and 0.68 mm2 of
standard cells at L = 20. It splits multiplexers into NAND2 and inverter
cells, which raises the count by half for about 10% more area. The locked
size limit allows 1.5 times 68,000 logic cells in the synthesized netlist.

Not checked here: timing of either mapping (see the placement record).
