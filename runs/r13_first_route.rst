The frozen design rebuilt and taken through detailed routing
=============================================================

This run rebuilds the frozen RTL (commit a25e773) from synthesis to the shift-mode pass with the
flow of commit 608da16 (r08's settings; the density caps are empty), 12 threads, in
``build_a/flow`` of a separate checkout, and then takes it through global routing with the stages
of commit 592df36, which route once and repair nothing on the route. It is the first run of this
design through detailed routing.

Reproduction at 12 threads
--------------------------

Every figure that r12 recorded with 5 threads (placement) and 8 (clock trees) came out the same at
12::

    scan: 111901 cells, 20104 scan flops, 16293.6 um2
    core 389.880 x 97.470 um, die 398.520 x 99.630 um, starting utilization 48.07%
    global placement    worst slack -568.76 ps, TNS -580.3 ns
    detailed placement  worst slack -366.21 ps, TNS -422.4 ns
    clock trees         worst slack max -395.87 ps, min -58.79 ps (FF), TNS -440.1 ns
                        12,255 hold endpoints before repair
    shift mode          hold -0.83 ps

Stage times (from the files' times): synthesis 3 minutes, floorplan to power grid 1, global
placement 61, stitching under 1, detailed placement and repair 41, clock trees and their repair 38,
shift mode 2.

``scripts/metrics.tcl`` on ``12_shift.odb`` (placement parasitics, slow corner)::

    placed_cells                     145510             standard cells without taps and fill
    slvt_share                          6.1 %   <= 25   8870 SLVT of 145510 cells
    hold_buffer_area                   4.14 %   < 8     11373 hold buffers, 829.6 of 20048.9 um2
    utilization                       56.03 %           20186.3 um2 of cells in 38001.6 - 1974.8 um2
    core_clk_crossing_arrival         541.9 ps          mean over 15 core_clk registers that capture from cfg_clk
    cfg_clk_crossing_arrival          551.9 ps          mean over 46 cfg_clk registers that capture from core_clk
    crossing_skew                      10.0 ps          cfg_clk less core_clk, at the crossing registers

Global route
------------

Three settings were routed side by side from ``12_shift.odb``, 6 threads each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Iterations, reserve on M2-M3
     - Time
     - Router's total overflow (M2 / M4 / M6)
     - Gcells in the congestion report
     - Center cut (M2 / M4 / M6)
   * - A
     - 40, 0.25
     - stopped at iteration 28 after 58 minutes, to free memory for detailed routing
     - not reached
     - not reached
     - not reached
   * - B
     - 40, 0.15
     - 57 minutes
     - 1,079 (387 / 193 / 467)
     - 406 (1,061 tracks)
     - 89.4% (103.9% / 88.4% / 70.1%)
   * - C
     - 10, 0.25
     - 25 minutes
     - 1,135 (330 / 219 / 570)
     - 598 (1,121 tracks)
     - 92.8% (94.8% / 103.4% / 75.8%)

C repeats r12's route exactly: the router's total of 1,135 is the overflow summed over gcells and
layers (earlier records called it a count of gcells; the congestion report lists 598 gcells).
B's 40 iterations and smaller reserve took 5% off the total in twice the time, and moved the
overflow onto M2, where pin access needs the reserve, so C goes on. Timing on C's route estimate,
before any repair: -606.19 ps WNS, -1,036.5 ns TNS, hold -141.34 ps at FF, the same as r12.

.. image:: img/r13_congestion.png

The map shows the overflow in vertical strips above and below each bank, where the columns of the
bit slices meet the banks' pins, and in the middle of the die.

Detailed route
--------------

Iteration 0 of the detailed router (12 threads, 22.5 minutes; 28.5 with 10) left 145,973
violations, 41,789 of them shorts (M2 14,512, M3 13,968, M4 7,785, M6 2,740), and held 45 GB of
the machine's 48. The next iteration was killed by the kernel for memory twice: with
``DROUTE_END_ITER=6`` at 12 threads and with ``DROUTE_END_ITER=1`` at 10, where the router still
started iteration 1 (the setting counts from iteration 0). The third attempt, with
``DROUTE_END_ITER=0`` and 12 threads, ran iteration 0 alone (24.6 minutes, peak 47.6 GB; a 40 GB
swap file had been added to the machine, and none of it was in use when the stage ended) and wrote ``14_droute.odb`` with the
same 145,973 violations::

    Viol/Layer        M2      M3      M4      M5      M6     M7
    Short         14,512  13,968   7,785   1,355   2,740    189
    eolKeepOut    27,985   7,743  16,294   3,673   1,610    233
    Metal Spacing  3,495   4,548   1,866     767   2,529     64

The stage's summary said 56,916: it counted the entries of the DRC report, which lists at most
10,000 of each type. Commit d2f5a0b makes it give the router's own count. A routed database with
this many violations is what the first pass needed to run every check; it is not a layout to
repair. The cause is the global route's overflow, and more router iterations would need more
memory than the machine has.

Fill, final views and GDS
-------------------------

The final stage first stopped with ``DPL-0050 No fillers found for LVTN``: fillers of each
threshold voltage are needed. With commit f473aa0 (applied to the run's checkout) it placed
517,618 fillers, wrote the netlist, DEF and SPEF, and the GDS merged with every cell found (the
two register-file macros stay empty, as their kit views have no layout). Both took 5 minutes.
Timing on the extracted parasitics, from the stage's report::

    worst slack max -820.92 ps, TNS -1,626.4 ns (slow), min -148.56 ps (fast)
    max slew: 5,522 pins over; the worst are the scan-enable buffers (scan_en_chain15/A 5.52 ns)

.. image:: img/r13_units.png

The picture is the final DEF with the registers colored by unit, as in r08.

Own checks
----------

- ``scripts/b0_count.tcl`` on ``13_groute.odb`` (global-route parasitics, propagated clocks) fails:
  13,613 cells against a budget of 7,275 (5% of 145,510). At SS 3,463 nets are over 100 ps and
  4,383 hold endpoints fail with 10 ps of hold uncertainty (worst -146.3 ps); at FF 977 nets and
  10,149 endpoints (worst -116.6 ps).
- ``scripts/metrics.tcl`` on ``12_shift.odb``: the figures above. On ``final.odb`` with
  ``final.spef``: the same cell counts and shares (145,510 cells, 517,618 fillers), and the
  crossing registers at 602.5 ps (core) and 548.3 ps (cfg), a skew of -54.2 ps, against 10.0 ps on
  the placement estimate; the extracted nets include the router's shorts.
- ``scripts/scan_shift`` on ``final.v`` passes: all 16 chains shift their pattern through 20,104
  flops (Icarus, 1,589 cycles at 10 ns).
- ``scripts/four_state`` was not run on this run: it reads the RTL, which is unchanged, and runs in CI.

Sign-off
--------

``signoff run signoff/tsunami_sre.toml --record -j 12`` ran whole on the final database and GDS, in
66 minutes, and wrote ``runs/signoff.csv``. Verdict: SIGNOFF FAIL, 21 passed; failed: structure,
routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
faults, record. Passed: lock, design, bench, coverage, mutants, size, gatesim (synthesized and
final netlist, 24 of 24), equiv, rtl, crossings, placement, macros, grid, power, ir, parasitics,
corners, sdc, constrained, exceptions, goals. Excerpts of its log::

    FAIL  slack   setup/func/SS: -0.82092 ns, u_ingress_unpack.offset_hot[31] to rows_after[2];
                  11042 of 40943 endpoints miss
                  hold/func/SS: -0.14856 ns, u_egress_pack.acc[9] to g_spare[3].data[537]/SI
                  hold/func/FF: -0.13785 ns; 8251 of 40943 endpoints miss
    FAIL  clocks  port_skew/func/SS/core_clk: 0.098679 ns (at most 0.04445); 1543 of 6354 over
                  slew/func/TT: 204.98 ps (at most 60); 1144 of 20104 pins over
    FAIL  electrical  slew/func/SS: 5505 pins over; worst scan_en_chain15/A 5.523 ns
    FAIL  lvs     shorts: 3428 shorts: VDD to VSS to _000004_ to _000062_, ...
    FAIL  drc     24 of 27 rule items; 4,430 markers judged (M4.S.2 1720, M6.S.1 468, ...),
                  110,189 more in 21 rules that stock blocks break too; 80 of 400 windows
    FAIL  routing 40 of 44 rule items; 109,512 violations
    FAIL  structure  3 constant outputs and 8 unread inputs not listed

Figures from its report: power 144.6 mW on the workload (macros 72.0 mW, clock 13.7 mW, leakage
1.4 mW; an estimate, since the macros have no power view), static drop 1.61% on VDD and 1.51% on
VSS (limit 2%; an estimate for the same reason), utilization 58.3% after fill and repair, clock
latency 641 ps at SS.

The structure item is the interface's own behavior: the specification ignores ``wstrb`` and
address bits 1:0, and answers with ``rresp`` always OKAY and ``bresp`` OKAY or SLVERR. Commit
bd47508 lists them under ``[[allow]]`` with that reason; ``--only structure`` on the same
netlist then passed (7 of 7). Every other failing item is in ``signoff/pending``.

What the pass found
-------------------

- The global route's overflow is the first cause: the detailed router cannot finish on it within
  the machine's memory, and its shorts feed the LVS, DRC, slew and clock items.
- Setup is the placement's miss grown by the route: -366 ps placed, -606 ps on the route
  estimate, -821 ps extracted.
- Hold and transition after the tree exceed the B0 budget (13,613 cells against 7,275), so the
  tree stage's repair margins need to rise before the next pass.

Rebuilding this run from committed files::

    make signoff FLOW_ARGS="DROUTE_ON_OVERFLOW=1 DROUTE_END_ITER=0"

From r16 on the flow holds a control spine by default; add ``CONTROL_SPINE=0`` to FLOW_ARGS to repeat
this run's placement. Commit 6be0874 makes 10 congestion iterations the default; d2f5a0b changes only the detailed
route's summary line, so the stage reruns there with the same routing.
