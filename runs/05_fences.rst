Fences for the strips
=====================

Run f1 tried the floorplan's intent for the north and south strips on the
floorplan of run r1 (commit c0df116). A hook before global placement created
four exclusive regions from the macro positions: the RHCP estimator lane and
the RHCP FIFO with its writers in the north strip, the LHCP ones in the south
strip. Cells were assigned by their hierarchical prefix, and unnamed gates
whose loads all lay in one group were pulled in with it.

=============  =====  ===========  ===========================
group          cells  area (um2)   box (um)
=============  =====  ===========  ===========================
north ingest   786    15,968       (40, 2035) to (905, 2276)
north lane     9,945  62,357       (1181, 2035) to (2596, 2276)
south ingest   794    15,606       (40, 31) to (911, 269)
south lane     8,145  51,758       (1236, 31) to (2541, 269)
=============  =====  ===========  ===========================

Global placement counts the blocked sites around the macros (149,855 um2)
as fixed area inside every fence, so a fence sized for its cells stopped
with::

    [ERROR GPL-0301] Utilization 253.400 % exceeds 100%.

The boxes were therefore padded by 130,026 um2 each, which is why they are
865 to 1,415 um long.

Results at ss after the placement repair, ideal clocks:

========================================  ===========  ===========
figure                                    p2           f1
========================================  ===========  ===========
``clk`` group WNS (ns)                    -0.02        -0.50
TNS (ns)                                  -0.13        -8.18
ingest write enable to ``hold_r`` DE      -0.02        +0.01
largest legalization move (um)            -            219.7
========================================  ===========  ===========

The ingest path was mended, but twelve of the fifteen worst ``clk``
endpoints became the lanes' accumulators. Their ``segment_first`` control
starts in the central band and spends about 3.2 ns in nine buffers reaching
the strips, then 8 ns in the lane's adder. The rest of TNS was a scan link
from ``scan_lockup_0`` into the LHCP FIFO, which the later constraint on
lockup links covers.

The fences were not kept. The next attempt registers ``segment_first``
inside each lane first, so that the only control entering a strip is one
flop. Global route was not run on f1, so its congestion is unknown.
