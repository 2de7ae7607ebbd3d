Port repairs: resets, pacing guard, ring and beat queue
=======================================================

Run r30 places RTL 6673aa0, faf45bb with the reset handshakes repaired, in ``build_r30`` with the
flow of 0286adc, 7 threads and no padding. It was stopped after detailed placement, once the rest
of the RTL repairs of this round were ready. Run r31 places the repaired RTL (commit d99dc1b, which
joins it to the flow of 9e5295b) in ``build_r31`` with 7 threads, and run r32 places the same
commit without the timing-driven mode, as CI does, to reach the tree stage sooner.

RTL changes
-----------

- Resets (6673aa0). ``reset_pipe`` gains ``reset_early``, the port level or any stage. It clears
  the ingress permits, the packer's valid bit and the five AXI4-Lite ready and valid flops, and
  blocks the write and read, so nothing is taken, sent, performed or answered from the edge that
  samples the port low. Before, a reset of one core cycle left ``s_axis_tready`` and
  ``m_axis_tvalid`` high for two cycles after that edge, and one of one cfg cycle left ``rvalid``
  and ``bvalid`` high for one, so a peer leaving its reset could exchange a transfer that the reset
  then dropped. The bench's short-reset cases fail 173 checks on faf45bb and pass on 6673aa0.
- Pacing guard (1f0f730 to 92b7fa8, 0884cd5). A tile's ``s_axis_tlast`` beat enters the ring as
  soon as there is room and waits on the port for its handshake, which the guard gives when at
  most 12 records are left or the loop holds the tile's last step. The unpacker aligns the beat's
  records meanwhile, so an early ``s_axis_tlast`` no longer adds its records, the close and the
  deferred step after the handshake. Early-tlast tiles alone went from 24, 24, 21 and 21 cycles to
  12, 12, 11 and 14; back-to-back all-zero tiles from 33.00 to 32.00 cycles a tile.
- Ring and queue (db3e092, 84c6533). The ingress ring holds eight beats for either window
  (``SPARE_BEATS`` = 6 - ``ALIGN_BEATS``), for short rows in mid-tile, and a four-beat queue between
  the packer's accumulator and its output register holds the backlog that a run of short columns
  needs. The accumulator sends up to two beats a cycle into the queue and no longer reads
  ``m_axis_tready``, which now reaches 565 flops instead of about 2,660.

The bench (12 runs, and the 5 that depend on the window again with ``ALIGN_BEATS`` at 3) passes,
and ``signoff run --only lock,design,bench,coverage,mutants`` passes with 1,003 of 1,003 lines and
389 of 389 branches covered and 29 of 30 mutants caught (18 of 20 in control), the same three
survivors as before. ``make sweep`` fails: 131 of 1,080 short-row and 128 of 1,080 short-column
arrangements take more than 32 cycles a tile (``throughput_sweep`` in ``signoff/pending``).

r30: the reset repair alone
---------------------------

::

    synthesis                111,114 cells, 20,714 flops; scan 16,289.4 um2, starting utilization 48.06%
    global placement         -253.9 ps, TNS -168.0 ns (placement estimate, before repair)
    detailed placement       -111.7 ps, TNS -8.25 ns, 518 endpoints; 125,905 cells, 24,588 buffers, SLVT 5.2%

The worst path runs from tile control's ``out`` flags through the pacing sums into
``permit_body_q`` (30 levels, 940 ps of arrival), the path family that was second in r29 (-12.0 ps).
The reset change adds the port level and one more stage to the reset term at the end of that path.
r29 placed the RTL before it at -22.2 ps with ``DETAIL_PADDING=1``; r30 ran without padding. The two
runs differ in the RTL and in the padding, so r30 alone does not say which of them cost the 90 ps.

.. image:: img/r30_units.png

r31: the repaired RTL
---------------------

::

    synthesis                125,370 cells, 23,202 flops; scan 18,176.7 um2, starting utilization 53.03%
    global placement         -515.1 ps, TNS -1,021.0 ns (placement estimate, before repair)
    detailed placement       -201.4 ps, TNS -382.7 ns, 6,456 endpoints; 146,542 cells, 31,786 buffers,
                             SLVT 5.9%, 61% utilization
    clock trees              -393.6 ps, endpoint TNS -829.4 ns, 9,457 endpoints (before setup repair)

Global placement took 107 minutes against r30's 65. In its first timing-driven iteration the
resizer found 8,631 slew violations and 3,420 long wires and inserted 22,258 buffers (r30: 7,186),
then spent most of the time removing and inserting buffers again on 114,233 pins, single-threaded.
Of the 400 worst endpoints after repair, 289 are in the unpacker: ``read_slot`` into the slots'
length tables and ``rec_data`` (the slot select is now 8:1) and ``discard`` through the guard into
``permit_body_q`` (-201.4 ps), and 93 are the packer's fill pointer through the accumulator's
shift into the queue entries and the output register. The picture shows why the second group is
long: the queue's 2,048 data flops (red, scattered) stand off the slice columns, because the
column list of the placement stage still named ``queue_beat``. Commit a72cdd1 puts them on the
columns (12,688 datapath flops placed instead of 10,640, checked by a placement without the
timing-driven mode); no timing-driven run has used it yet.

r31's tree stage built both trees and balanced them in five rounds with 4,294 buffers (latest leaf
607.6 ps). After the trees and before repair it read -393.6 ps and -829.4 ns of endpoint TNS at 9,457
endpoints, the worst the enable of a copy of the corner turn's column gate. Its setup repair had
not finished its first pass after 30 minutes when this record was written, so no figure after the
tree's repair, hold or global route exists for the repaired RTL.

.. image:: img/r31_units.png

r32: the same without the timing-driven mode
--------------------------------------------

::

    global placement         -2,697.0 ps, TNS -7,829.1 ns (placement estimate, before repair)
    detailed placement       -777.8 ps, TNS -2,685.3 ns, 10,893 endpoints; 176,642 cells,
                             61,914 buffers (repair_design +31.1% area), SLVT 12.5%, 72% utilization
    clock trees              stopped: DPL-0036, clkbuf_leaf_173_core_clk_regs could not be legalized

Without the timing-driven mode the repair of the placement adds 47,150 buffers, the core fills to
72% and the tree stage cannot place a clock buffer. The mode stays on for every run but CI's.

What was not run
----------------

- Clock trees, global route and detailed route of r30; the tree stage's repair, the shift stage,
  the global and detailed routes, route ECO, final, GDS and the whole ``signoff run`` of r31.
- A timing-driven placement with the queue on the slice columns (a72cdd1).
- A variant of the bitmap hold that ends after a step that aligned a long record cut the short-row
  misses of the sweep from 131 to 40 (worst 33.50). It adds loads on the loop's offset and step
  flags and was not measured on late-tlast tiles, so it is not in the RTL.
- The latency window of the Interface Specification (``m_axis_tready`` high from four cycles before
  the last ingress beat) was checked by a scratch bench outside the repository, on 40 sets of 600
  tiles with ``m_axis_tready`` low for 1 to 16 cycles at spread places: 19 cycles at worst with
  ``m_axis_tready`` high from four cycles before the last beat, 20 with it low up to that beat, and
  up to 36 with it low after that beat.
