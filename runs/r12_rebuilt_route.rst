The frozen design rebuilt and taken to global route
====================================================

This run rebuilds the frozen RTL (commit a25e773) from synthesis with the flow of commit 8e73c14
(r08's settings; the density caps are empty), in ``build_a/flow`` of a separate checkout: 5 threads
to detailed placement, 8 for the clock trees and the shift-mode pass, 6 for global routing. It
repeats r08 and r10 on a new machine, where their databases were lost, and goes on from there.

A first attempt stopped after global placement with ``invalid command name "ells'"``: OpenROAD
reads a stage's script as it runs it, and the script had been changed on disk during the 75
minutes of global placement. The stages now run from a checkout of their own.

Reproduction
------------

Every figure below that r08 and r10 recorded came out the same as theirs; r08 recorded no figure
for global placement::

    scan: 111901 cells, 20104 scan flops, 16293.6 um2
    core 389.880 x 97.470 um, die 398.520 x 99.630 um, starting utilization 48.07%
    global placement    worst slack -568.76 ps, TNS -580.3 ns
    detailed placement  129810 cells, 28443 buffers, SLVT 6.2%, worst slack -366.21 ps
    trial global route (3 iterations, reserve 0.25 on M2-M3, none above): 1,008 overflowing gcells
    clock trees         worst slack max -395.87, min -58.79 (FF), TNS -440.1 ns
                        12,255 hold endpoints, 11,232 hold buffers
    shift mode          297 buffers on scan_en in 134 nets, 141 hold buffers, hold -0.83 ps

Clock latency after the tree (``reports/11_cts.clocks.txt``, rising edges)::

    cfg_clk   316.3 to 641.9 ps   skew 325.6 ps
    core_clk  272.8 to 666.7 ps   skew 393.9 ps (latest: bank 7's read clock)

The latency spread includes the macros' clock pins and the gated branches; at the crossing
registers the two trees meet at 562.4 ps (core) and 569.1 ps (cfg).

The placement is r08's, whose picture stands in its record:

.. image:: img/r08_units.png

Global route
------------

The non-default rule stayed on 40 trunk nets and came off 116 nets below clock gates; the router
relaxed two of the trunks (``net83132``, ``clknet_0_core_clk_regs``). Ten congestion iterations
took 25.6 minutes::

    Layer   Resource    Demand    Usage   Overflow (H / V / gcells)
    M2       926,386   504,044   54.41%     4 / 0 / 330
    M3     1,216,727   621,979   51.12%     0 / 2 / 3
    M4     1,360,289   836,075   61.46%     3 / 0 / 219
    M5     1,251,730   304,084   24.29%     1 / 2 / 9
    M6     1,051,704   441,351   41.97%     7 / 0 / 570
    M7       976,825    31,996    3.28%     0 / 2 / 4
    Total  6,783,661 2,739,529   40.38%    15 / 6 / 1,135

    on the route estimate, before repair:
    worst slack max -606.19 ps, min -141.34 ps (FF), TNS -1,036.5 ns

Nine one-pin nets in the unpacker (``body_idle``, ``last_idle``, ``body_after_body``,
``last_after_body``, ``count_taken_kept[3:0]``, ``count_idle_kept[1]``) were reported dangling
(RSZ-0104). They carry ``(* keep *)`` in the RTL, which keeps their names; the logic reads the
nets that synthesis merged with them. Whether signoff's structure check counts them is known only
from its run.

Repair after global routing
---------------------------

``repair_design``, the short setup repair and the hold repair ran from 22:42 to 00:49. The log
shows no summary of what they changed; legalization then counted 145,511 cells, about as many as
after the shift-mode pass (145,072 after the tree and 438 added in shift mode). The incremental route that follows them then stopped
with ``GRT-0232 Routing congestion too high``, although ``-allow_congestion`` was given, so the
stage wrote no database and drew no congestion map: there is no global-route database of r12, and detailed routing, the B0
count and the later stages did not run. The next attempt needs either no repair inside the
incremental route (repair on the tree's database and one full route after it) or a route with less
overflow to start from.
