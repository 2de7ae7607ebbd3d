Throughput repairs laid out
===========================

Run r43 lays out the RTL that brings every short-row and short-column arrangement to 32 cycles a
tile (d890065, with the bench cases of 8bb71ea), with the flow of 07e807a, 6 threads and the
default target density of 0.60, in ``build_r43``. From synthesis to the stitched placement it ran
with the flow of 466c92f; the two differ only in the detailed placement stage and later.

RTL changes
-----------

- Egress count (1b40e00). When tile control saw the head tile retire, it cleared its count of the
  head tile's sent beats and dropped the beat sent in that cycle, the next tile's first. Every
  back-to-back tile was counted one beat high while it was the head, so ``pace_ok`` came a cycle
  late for the tlast beat behind it. This alone brought the short-column tiles to 32.00.
- Beat 1 of a bitmap tile (afffa1e). It can end the tile only behind an all-zero beat 0, but it
  was never permitted in the cycle after beat 0, so every bitmap tile lost an ingress cycle. It is
  now permitted, and the handshake is withdrawn when the landed beat 0 is zero, which only
  registers decide (the 16 slice flags of the landed beat and one new flop).
- Egress bound (d890065). A bitmap tile whose record 31 ends in its tlast beat, within the padding
  that its column-0 elements leave, is bounded by its ingress beats plus 1 instead of plus 2. The
  unpacker counts the column-0 elements (17 new flops).

On 86b7891 ``make sweep`` found 259 of its 2,160 arrangements over 32 cycles a tile (33.50 at
worst); on d890065 none, with a worst latency of 19. The six bench shapes added in 8bb71ea read 32.50
to 33.50 on 86b7891 and 32.00 on d890065 in both window settings, and every other bench figure is
unchanged except dense and all-zero tiles alternating (32.24 to 32.00). Synthesis in CI on 8e2fc0d:
126,479 cells, 23,228 flops, starting utilization 53.42% (53.34% on 614b920).

The permit withdrawal put gates from registers in the ready path's cone, which the placement
stage's check of the cells held under ``s_axis_tready`` caught on r43's first try ("the
s_axis_tready cone has 31 cells"). From 466c92f the placement stage holds only the gates after
``s_axis_tlast``: four cells on this netlist, where the check allows 3 to 12.

Results
-------
::

    global placement      -153.5 ps, TNS -226.0 ns (r42: -179.8 ps, -132.3 ns)
    detailed placement    -74.4 ps, TNS -12.87 ns; 139,723 cells, 24,013 buffers, SLVT 7.1%; 22,385 um2
                          (r42: -12.71 ps, -0.09 ns)

    r43   -74.4  s_axis_tlast   -> tile_ctrl g_entry[*].entry    (tile_start into the 176 FIFO entry flops)
          -28.8  s_axis_tlast   -> s_axis_tready                 (the ready path, 109 ps between the ports)

The placement stage's worst paths now run from ``s_axis_tlast`` into tile control's FIFO entries,
whose load enable is ``tile_start``: from the port's input buffer through the split that the ready
path's step made, the start logic and a chain of seven buffers to 176 flops on the spine, 545 ps
after the port's 355 ps. In r42 none of these paths was beyond 12.7 ps. The ready path reads
-28.8 ps after legalization, against +13.4 ps in r42. Its depth is r42's, two gates between the
port buffers (an AND2 and an AO21 here, a NAND2 and an OA21 in r42), but the step kept a BUFx2 of
the L flavor at the input and an AND2x2 of the R flavor, 34.4 and 37.6 ps. The step's own estimate
before legalization read -100.9 ps after sizing, 72 ps from the report after legalization, so its
sizing choices rest on an estimate that r43 shows to be poor.
Setup repair allowed for the gates' lead of 80 ps (``GATE_CLOCK_LEAD``) from 161eb19.

Trees
-----

On r43's tree, ``clock_tree_synthesis`` left the clock pin of one gate
(``u_egress_pack.g_spare[5].u_spare_gate_clone_15``) on no net, and r42's tree left four (see
record r38). From 7f61809 the tree stage hangs such a gate on the nearest net of the gates' own
tree and stops when any flop, gate or macro clock pin is on no net or on an undriven net. The check
stopped on r42's tree database in a scratch session with the four pins, and passed after the gates
were hung. r43 went on to the shift mode and the global route with its one unclocked gate; r45
repeats its tree stage from r43's detailed placement with 7f61809.

::

    r43 trees    -143.3 ps at 3,937 endpoints before repair, -130.8 ps and -73.2 ns after (worst
                 s_axis_tlast into the FIFO entries); hold 1.0 ps after 2,357 hold cells
                 (2,302 HB4xp67); 8 leaf delay buffers (r42: 797); shift hold -3.9 ps after 71 more
    r45 trees    -143.3 ps at 3,962 endpoints before repair, -130.8 ps and -75.2 ns after; hold 1.0 ps
                 after 2,362 hold cells (2,307 HB4xp67); shift hold -3.9 ps after 71 more; every clock
                 pin on a driven net

r45's tree is r43's with the one gate hung on the gates' tree; the tree stage's check then found
every clock pin on a driven net, and ``scripts/scan_shift`` on the netlist written from r45's
shift-mode database passed: all 16 chains shift their pattern through 23,228 flops. The worst
paths after repair are those of r43, from ``s_axis_tlast`` into tile control's FIFO entries.

Global route
------------

r43's global route ran on its tree with the one unclocked gate, whose 30 or so flops change the
route little.

::

    r43  global route     985 tracks over in 626 gcells (M2 381, M4 209, M6 378), center cut 92.2%
                          (r42: 677 in 456, 90.5%); 41 minutes, four clock nets' rules relaxed
         route estimate   setup -270.3 ps, TNS -528.2 ns (m_axis_tready into the packer's output
                          register); hold -12.8 ps

r45's global route, on the tree with every gate clocked, overflows by 994 tracks in 635 gcells
(M2 363, M4 229, M6 384; center cut 92.2%) and reads -257.8 ps setup, -539.4 ns TNS and -12.4 ps
hold on its estimate, on the same paths as r43's. ``scripts/metrics.tcl`` on r45's route: 2,433
hold cells, 1.14% of the cell area; SLVT 8.14% of 147,634 cells. ``scripts/b0_count.tcl`` predicts
2,099 cells for the B0 ECO (78 hold endpoints, 2,021 nets over 100 ps) against 7,381.

Both routes overflow more than r42's, on the same flow for the stages after the tree. M4 and M6
across the center cut are full (100.3% and 99.3% of their clear tracks). The current RTL has
1,189 more cells after placement than r42 and a placement that differs in detail (pictures of r42
in record r38 and of r43 below); no run separates the two causes.

.. image:: img/r43_units.png

.. image:: img/r43_groute_congestion.png

r46 repeats r45's tree and shift-mode stages from r43's detailed placement with f98514c, which
only restructures the flow (one proc finds the nearest driven clock net for the macros and the
unclocked gates, and the dont_touch nets are kept by ``flow/hold_cells.tcl``). Every figure of
both stages matches r45: the same gate hung on the same net, the same macro buffers, -130.84 ps and
-75.22 ns, hold 0.96 ps after 2,362 cells, shift -3.88 ps after 2,433.

What was not run
----------------

No placement of the current RTL was routed in detail, and the final stage, GDS, the whole ``signoff run`` and the B0 ECO were
not run on it. The RTL's figures before layout (bench, sweep, coverage, mutants) are in the
Specification and the README.
