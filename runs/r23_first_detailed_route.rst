First detailed route of the current RTL
=======================================

r22c's global route (record r22) was the first of the current RTL with clock trees and no
overflow. This run takes it through the detailed route on the machine's 48 GB, and adds the route
ECO stage that is to repair setup and hold on the extracted route.

Run
---

r23 runs ``make gds`` on r22c's build folder at 7 threads (flow babcf61, whose stages up to the
global route have the same inputs as r22c's). Only the detailed route stage ran. The placement
stage's record was written anew for f364777's ``flow/place.tcl``, whose held cells take the same
places and orientations as b21ac82's (the commit says how that was compared), so the placement
was not run again. The global route is r22c's without change.

Tool lines:

.. code-block:: text

   [INFO DRT-0166] Complete pin access.
   [INFO DRT-0267] cpu time = 00:53:28, elapsed time = 00:07:41, memory = 1898.02 (MB), peak = 2008.10 (MB)
   [INFO DRT-0157] Number of guides:     1518447
   [INFO DRT-0199]   Number of violations = 109232.
   [INFO DRT-0267] cpu time = 04:29:41, elapsed time = 00:40:06, memory = 43481.01 (MB), peak = 44710.40 (MB)
   [INFO DRT-0199]   Number of violations = 32300.
   [INFO DRT-0267] cpu time = 05:25:39, elapsed time = 00:48:01, memory = 42262.98 (MB), peak = 46136.45 (MB)

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Iteration
     - Violations
     - Time (min)
     - Largest classes
   * - 0
     - 109,232
     - 40.1
     - eolKeepOut 42,825 (M2 22,113, M4 11,744), shorts 29,694 (M3 9,921, M2 9,563), cut spacing on V3 to V6 4,504
   * - 1
     - 79,064
     - 53.3
     - shorts 27,674, eolKeepOut 28,847
   * - 2
     - 62,163
     - 47.3
     - shorts 20,865, eolKeepOut 24,457
   * - 3
     - 32,300
     - 48.0
     - shorts 12,668 (M3 4,668, M2 4,646), eolKeepOut 11,614 (M2 4,491, M4 4,182), cut spacing 1,625
   * - 4
     - 29,037
     - about 27
     - (the class table of iteration 4 was not read before the run stopped)

The run was stopped in iteration 5, after 4 hours 36 minutes of routing, as not converging: from
iteration 3 to 4 the count fell by 10%, and at that rate, with iterations of 25 to 50 minutes, the
router would not reach a count that its last iterations can clear within a session. No
``14_droute.odb`` was written, and the router had written no marker report (its first is at
iteration 8).

Memory
------

The router's peak was 46.1 GB from iteration 1 on (r13 had 47.6 GB at 12 threads, and was
stopped in iteration 1). With the machine's 48 GB in use, 2.9 GB went to swap, and the pages in
swap stayed there (no swap-in while the router ran). Nothing else fits beside it: a trial of the
tree stage, started beside the route, was stopped at 3 GB and then killed, so that the router
kept the memory. A detailed route of this design therefore runs alone.

Diagnosis
---------

The global route has no overflow, yet the first iteration left about one violation for each
placed cell. The classes are those of r13, at three quarters of r13's count: end-of-line
keep-outs and shorts on M2 to M4, and cut spacing on V3 to V6. In r13 the cut-spacing markers that
signoff listed named a supply net, at the grid's via stacks, which join every M2 rail to the M9
straps every 4 um through M3 to M8. Whether the M2 to M4 markers of this run cluster at those
stacks is to be read from the router's marker report, which it writes at iteration 8.

The tracks that the stacks take are counted by ``scripts/pdn_tracks.tcl`` (record r25): the
stacks' pads stand at every rail, every 4 um along the whole die, on M3 to M7.

A trial that takes the stacks out of a copy of the global route (supply shapes above M2 deleted
outside the macros' halos) and runs iteration 0 alone was written to test the cause directly. The
machine that held the databases was replaced before its result was read, so it gave no figure.

Outcome
-------

- The global route's zero overflow does not make the layout routable in one session: 109,232
  violations after iteration 0 and 29,037 after iteration 4, at 46.1 GB and 40 to 50 minutes an
  iteration at 7 threads.
- A detailed route of this design runs alone on the machine.
- The run wrote no database, so this record has no layout picture; r22c's congestion map (record
  r22) shows the global route that it started from.
- The classes point at the supply stacks on M2 to M7 and at pin access on M2 and M3. Record r25
  changes the grid and measures the same classes again.

