Global route of the first clock tree
====================================

Run c1 went on into the flow's global route (commit 7e1506b, eight threads,
met1 to met5, no layer adjustment). The first pass over 104,359 nets left
overflow, mostly horizontal and at the mouths of the channels between the
north-row macros and the crowded central band. The router's extra iterations
took the overflow to zero in 30 minutes, after dropping the non-default rule
on two ``detector_clk`` trunk nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_detector_clk
    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1317423        319416           24.25%             0 /  0 /  0
    met2           1158633        227152           19.61%             0 /  0 /  0
    met3            875475        158945           18.16%             0 /  0 /  0
    met4            544679         31146            5.72%             0 /  0 /  0
    met5            118575         11320            9.55%             0 /  0 /  0
    Total          4014785        747979           18.63%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6885861 um

The router's last congestion dump (``congestion.rpt``) still lists six tiles
with an overflow of one track, all at x = 1,540 um beside the west edge of
the prior macro, where the detector's buffers, the clock trunk and the prior
port-1 address cross. The final summary above counts none, so those tiles
were cleared after the dump, but the spot is the tightest in the die.

Average usage is low, so the overflow of the first pass comes from where the
cells are, not from how many there are: the placement packs nearly all logic
into the central band and leaves the north and south strips empty
(``placed.png``). Fencing the estimator lanes and FIFOs into the strips, as
the floorplan intends, is the change for the next run, and is expected to
shorten the ingest write path as well.

Not measured: timing after global route (the flow's repair after global
route was still running when this record was written), antenna violations,
detailed routing and DRC. The side channels at the macros' port-1 address
pins show no remaining overflow, which is the global-route part of D15.
