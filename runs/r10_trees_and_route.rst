Clock trees and global route of the frozen placement
====================================================

This run takes r08's detailed placement (commit a25e773, the frozen RTL) through the clock trees
(8 threads), the shift-mode hold pass and global routing, in ``build/flow_r10``, with the stages of
commit b3dde31 run one by one from r08's database. Its machine was shut down during the repair after
global routing, so it wrote no routed database, and its folder did not survive. The figures below
were read from its logs while it ran; the pictures were not kept. Run r12 repeats the same stages
from a rebuilt placement and goes on to detailed routing.

Clock trees
-----------

- 18 macro clock pins were moved onto the register tree, and 671 buffers were added at the early
  leaves.
- The ``cfg_clk`` tree was balanced with 18 buffers to the core tree at the crossing registers:
  562.4 ps mean insertion on ``core_clk`` and 569.1 ps on ``cfg_clk``.
- Insertion delay ranged from 273 to 667 ps on ``core_clk`` (the latest sinks are bank 7's read
  clock) and from 316 to 642 ps on ``cfg_clk``.
- Setup after the tree and one short repair: -395.9 ps WNS, -440.1 ns TNS. Before the repair the
  worst path ended at a packer clock gate's enable (-621 ps). After it, the worst paths are the
  alignment loop again, ``offset_hot[31]`` to ``rows_after``, ``permit_body_q`` and ``issue_gen``.
- Hold at FF in ``func`` mode: 12,255 endpoints violated before repair, most of them scan inputs of
  the chains. The repair added 11,232 hold buffers (3.9% of cell area) and stopped at -58.8 ps.
- The stage took 35 minutes.

Shift mode
----------

``repair_design`` in ``shift`` mode buffered ``scan_en`` with 297 buffers in 134 nets, and the hold
pass added 141 buffers and ended at -0.83 ps.

Global route
------------

Three attempts, each stopped and changed for a reason:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Outcome
   * - 1
     - 50 congestion iterations a round, non-default rule on every tree net that the builder gave one
     - still in its second round after 90 minutes: the router relaxes the rule a net or two at a
       time and runs a whole round of iterations after each; stopped
   * - 2
     - 10 iterations a round, same rule
     - the same rounds, shorter; stopped
   * - 3
     - 10 iterations a round, the rule kept on the 40 trunks from the clock ports and taken off the
       116 nets below clock gates
     - done in 21 minutes; the router still relaxed two trunks

The third attempt left 1,135 overflowing gcells (M2 330, M4 219, M6 570). Timing on the route
estimate before repair: -606 ps WNS, -1,037 ns TNS, hold -141 ps. The machine was shut down in the
following ``repair_design``.

Trial routes on r08's repaired placement (no clock tree) chose the layer reserve. With three
congestion iterations:

.. list-table::
   :header-rows: 1

   * - Reserve on M2-M3
     - Reserve on M4-M7
     - Overflowing gcells
   * - 0.25
     - 0.15
     - 6,538
   * - 0.25
     - 0.05
     - 2,406
   * - 0.15
     - 0.05
     - 1,944
   * - 0.25
     - 0.0
     - 1,008

With 40 iterations the 0.25/0.0 setting reached 180 gcells in 36 minutes. The derated capacity
already leaves out the supply via stacks (about 8% of M6 and M7) and the macros, so commit b3dde31
keeps 0.25 on M2-M3 for pin access and no reserve above. The router's other engine
(``-use_cugr``) finished in 31 seconds on the shift-mode database but left 73,853 nets overflowing
and is not used.

Where it overflows: in r08's placement, the gcells over capacity stand next to the two middle banks
(x 180-200 and 230-245 um) and in the south band (y 0-40 um), where the local cell density reaches
78-84% against 53-57% elsewhere; most of the cells there are unnamed logic and the packer's
``m_axis_tready`` cone under its pin in the middle of the south edge. A density cap on those boxes
in placement is not tried yet.

Clock gate copies, a trial
--------------------------

``flow/gate_clone.tcl`` copies each clock gate that drives more than 48 sinks, one copy per group
of sinks in a slice column, with its own enable buffer chain. On r08's database, in a shortened
clock-tree stage without repair, it made 556 copies of 45 gates, and the gap from a gate's clock pin
to its flops fell from 205-310 ps to 83-103 ps. WNS went from -621 to -486 ps, but TNS barely moved
(-930 to -924 ns): 329 of the 614 copied enables still failed, because the packer's spare-gate enable
logic is about 770 ps deep, and the 614 test-enable pins load ``scan_en`` to an 11.7 ns transition
that the shift stage would have to buffer. The script is committed but no stage sources it.
