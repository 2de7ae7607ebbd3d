Shorter control paths, converged placement and series buffers
==============================================================

Runs r47 to r52 lay out 09411fc's RTL, which shortens the worst paths that r45 showed after the trees
and on its route estimate, and try three changes to the flow: a global placement that converges, and
taking setup repair's series buffers out of the detailed placement and tree stages. Every run used 6
threads, in a build folder of its own under ``/var/cache``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Source
   * - r47
     - 79adfe6 with ``PLACE_REVERT=0``
   * - r48
     - 79adfe6 with ``PLACE_REWEIGHT_OVERFLOW="64 35"``
   * - r49
     - 79adfe6 with the defaults, the placement that the flow gave before
   * - r50
     - 8124637 with ``PLACE_MAX_PHI=1.02``
   * - r51
     - r48's stitched placement with 6e952b5's detailed placement stage
   * - r52
     - r51's detailed placement with f9f2413's tree stage

79adfe6 and 8124637 carry 09411fc's RTL (8124637 adds a comment in tile control). For stages 10 to 13,
r52's scripts are those of f9f2413. Its place.tcl differs from f9f2413's only in the unused
``PLACE_MAX_PHI`` option.

RTL
---

r45's tree stage left three groups of setup misses, and its route estimate a fourth:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Paths
     - Endpoints
     - Worst after the trees (ps)
     - Worst on the route estimate (ps)
   * - ``s_axis_tlast`` into tile control's 176 FIFO entry flops (load on ``tile_start``)
     - 176
     - -136.7
     - -147.1
   * - tile control's ``fifo_count`` into the packer's queue and accumulator (``tag_ready``, the pop)
     - 2,251
     - -89.2
     - -164.0
   * - the same into the queue gates' enables
     - 64
     - -109.8
     - not read
   * - ``m_axis_tready`` into the packer's output register (565 flops behind a 2:1 select)
     - 512
     - -47.9
     - -251.7

09411fc changes no cycle at the ports:

- The FIFO entry at the write pointer follows the head descriptor while no tile is open and the FIFO
  has room, so its load comes from registers only.
- The packer registers ``tag_ready`` from the claims and tile control's next FIFO count, and works
  out the fill, the padding and the beats offered for both outcomes of the pop.
- The output register is gone. The beat queue holds five beats, its oldest entry drives the stream,
  and ``m_axis_tready`` reaches the read pointer, the level and the valid bit, nine flops in all.
  The entries at the write pointer are written whenever they are free, so their gates and data
  selects come from registers.

``make bench`` gave the same log as 8b648b9 for every run, line for line. A lockstep simulation outside the
repository drove both RTL versions from one testbench and compared every port in 2,394 runs and
about 38 million cycles, with no mismatch.

Global placement
----------------

Every placement from r42 to r46 saw divergence 40 iterations after the second timing-driven repair
(GPL-0323), at 12% overflow. Each then went back to the snapshot taken right after that repair, at
19.5% overflow (GPL-0999). That is where the flow's placements stopped, so the middle of the die
held more cells than the target allows:

::

    free area filled, 20 um bins, west to east, 8_place
    r45  0.28 0.34 0.47 0.60 0.61 0.64 0.63 0.66 0.69 0.70 0.69 0.64 0.63 0.65 0.57 0.59 0.59 0.52 0.36 0.10
    r48  0.31 0.37 0.56 0.60 0.62 0.64 0.64 0.63 0.65 0.66 0.65 0.62 0.62 0.62 0.55 0.57 0.59 0.53 0.46 0.12

- r47 placed on past the divergence. Overflow fell to 13.1% and rose to 14.9% with 8% more
  wirelength, and the placer stopped with GPL-0307, advising a smaller ``max_phi_coef``.
- r48 moved the second timing-driven repair from 19% overflow to 35%. It converged at iteration 401,
  at the 10% target, with 3% less wirelength than r45's placement.
- r49 kept the defaults and went back to 19.3% at iteration 360, as before.
- r50 tried a smaller ``max_phi_coef`` of 1.02, the tool's advice. It also diverged and went back
  to 19.5%, at iteration 956, with the least wirelength of all (1.043e6 um against r48's 1.102e6).
  Its detailed placement (without the series buffers' removal) read -15.6 ps and -0.02 ns on
  137,618 cells, and it was stopped in the tree stage.

Series buffers
--------------

r48's detailed placement read -119.9 ps. Its worst path ran from ``s_axis_tlast`` into the packer's
tag flag through two strings of BUFx3 rebuffer cells, four and then five of them, each driving the
next alone within a few um (about 17 ps each). Of the 125 rebuffer cells that setup repair left, 58
drove nothing but another buffer. On r45's tree the tree stage's own setup repair raised that count
from 45 to 122. ``flow/series_buffers.tcl`` takes such buffers out and repairs setup once more
without buffering. The detailed placement stage does so from 6e952b5 on, and the tree stage from
f9f2413 on.

Results
-------
Figures at the slow corner, from each stage's own report (r45, the RTL before, for comparison):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stage
     - r45
     - r48
     - r49
     - r51
     - r52
     - r47, r50
   * - global placement
     - reverted at 19.4%; -153.5 ps, -226.0 ns
     - converged at 10%; -270.5 ps, -175.3 ns
     - reverted at 19.3%; -157.0 ps, -45.4 ns
     - as r48
     - as r48
     - r47 stopped (GPL-0307); r50 reverted at 19.5%, -93.8 ps
   * - detailed placement
     - -74.4 ps, -12.87 ns; 139,723 cells
     - -119.9 ps, -5.31 ns; 144,069 cells
     - -22.8 ps, -0.17 ns; 138,922 cells
     - -36.4 ps, -0.24 ns; 144,016 cells
     - as r51
     -
   * - after the trees and repair
     - -130.8 ps, -75.2 ns
     - -172.5 ps, -18.4 ns
     - -74.3 ps, -1.53 ns
     - -61.9 ps, -3.79 ns
     - -61.5 ps, -1.78 ns
     -
   * - hold after the trees (func, shift)
     - 1.0 ps, -3.9 ps
     - 3.0 ps, 8.4 ps
     - -0.8 ps, 7.2 ps
     - 2.9 ps, 8.5 ps
     - 3.0 ps, 8.5 ps
     -
   * - global route overflow
     - 994 tracks, 635 gcells
     - 540, 362
     - 1,036, 665
     - 535, 359
     - 537, 354
     -
   * - center cut
     - 92.2%
     - 92.5%
     - 97.3%
     - 92.6%
     - 91.6%
     -
   * - route estimate, setup
     - -257.8 ps, -539.4 ns
     - -172.8 ps, -382.5 ns
     - -210.8 ps, -283.6 ns
     - -151.1 ps, -346.7 ns
     - -167.4 ps, -318.1 ns
     -
   * - route estimate, hold
     - -12.4 ps
     - -13.0 ps
     - -20.1 ps
     - -13.7 ps
     - -10.7 ps
     -

The converged placement halves the global route's overflow: r49, the same netlist placed as before,
overflows by 1,036 tracks, like r45, and r48, r51 and r52 by 535 to 540. The RTL change alone
leaves the overflow where it was. It takes the packer's pop, its queue gates and ``m_axis_tready``
off the worst lists, and the trees' setup miss falls from -130.8 ps to -74.3 ps (r49). The
converged placement costs 5,100 more buffers in the detailed placement stage. Without the series
buffers' removal it placed at -119.9 ps (r48), and with it at -36.4 ps (r51). The placement aim of
about -45 ps is therefore met for the first time since r18, but WNS >= 0 is not.

In r51, 48 endpoints fail after detailed placement. The worst are the port path from
``s_axis_tlast`` to ``s_axis_tready`` (-36.4 ps) and ``s_axis_tlast`` into the descriptor queue's
read pointer and tile control's input count (-26.3 and -22.6 ps). Every other endpoint is within
8.1 ps. After the trees the misses spread over several groups, none below -72 ps:

::

    r51 after the trees (slow corner only)                       endpoints  worst (ps)
    bank read data -> column reader read register (macro arc, estimate)  104     -71.7
    s_axis_tlast   -> tile control bound, input count, bound sum          56     -68.4
    unpacker record_hot -> offset_hot, read_slot                           38     -68.4
    packer fill    -> beat queue entries                                 372     -22.7
    packer queue read pointer -> m_axis_tdata                            250     -28.2

r52's tree stage took out 41 more series buffers and repaired again. That gave 2 ns less TNS after the
trees than r51's stage, but its route estimate reads 16 ps worse WNS and 29 ns better TNS, within
the spread between runs.

Global route
------------

r52's overflow stands where r45's did, at the pin edge of bank 3 and in the south band just below
it (x 180 to 200 um, 439 of its 537 tracks), and at bank 4 (x 240 to 250 um, 92). M4 and M6 are
full across the center cut (99.8% and 100.4% of their clear tracks). The worst paths on its route
estimate are in the packer: its fill pointer (the shift of the head record) into the beat queue and
the accumulator, and the corner turn's column counts into the record buffer.

.. image:: img/r52_units.png

.. image:: img/r52_groute_congestion.png

Checks
------

- ``scripts/scan_shift`` on the netlist written from r52's shift-mode database passed: all 16
  chains shift their pattern through 23,231 flops.
- The tree stage hung one clock gate that the tree builder left on no net (r48, r51, r52), and two
  in r49, then found every clock pin on a driven net.
- ``scripts/metrics.tcl`` on r52's global route: hold cells 1.06% of the cell area, SLVT 10.07% of
  152,096 cells, utilization 62.07%, 25.5 ps between the crossing registers' core and cfg clocks.
- ``scripts/b0_count.tcl`` on r52's global route predicts 1,822 cells for the B0 ECO (90 hold
  endpoints, 1,732 nets over 100 ps) against 7,604.

What was not run
----------------

r50 was stopped in its tree stage, so the clustered placement that a reverted run leaves was routed
only in r49. No placement was routed in detail, and the final stage, GDS, the whole
``signoff run`` and the B0 ECO were not run on this RTL. The detailed route waits for the global
route to fit.
