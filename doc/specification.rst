Tsunami-SRE Specification
=========================

Tsunami-SRE turns sparse 32 x 32 tiles of 16-bit elements from row order into
column order. It takes a tile as 32 row records from a 512-bit AXI4-Stream,
expands every record into a dense row, stores the tile in eight staging banks,
reads it back by columns, drops the zero elements of each column and sends the
columns as 32 new records on a second 512-bit AXI4-Stream, followed by a
trailer beat that gives the offset of every record. A descriptor queue and a
small register set sit behind AXI4-Lite. One engine sits beside each HBM stack
of the accelerator. The block is laid out flat on ASAP7 as the level
``tsunami_sre``, with nine ``fakeregfile`` macros.

Operation
---------

You queue one descriptor for every tile. It gives the record format of the
ingress tile (bitmap or 2:4), a 12-bit tag and a 32-bit destination. Once
``CTRL.ENABLE`` is set, the engine starts a tile when the descriptor at the
head of the queue is ready, and the first beat of the tile pops it. Tiles leave
in the order of their descriptors, and every egress beat of a tile carries its
tag on ``m_axis_tid`` and its destination on ``m_axis_tdest``. The stream
formats, the registers and the outcome of every corner case are given in the
Interface Specification. The Integration Notes give the port timing, the pin
order and the hand-off views.

Elements are carried opaque. The only operation on their value is the zero
test, under which both signed zeros are zero and every other code, NaN
included, is nonzero. An ingress tile is 32 records packed back to back. A
bitmap record is a 32-bit mask followed by the present elements. A 2:4 record
is a 32-bit index word followed by 16 values, two in each group of four
elements. Every record of an egress tile is a bitmap record of one column.

Units and pipeline
------------------

Every unit is one module in one file. The datapath between the two streams has
no stall signal. The unpacker takes a record only when the staging rows it
writes are free, and the column reader starts a column group only when the
packer has room for four more records, so ``m_axis_tready`` reaches no register
outside the packer.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Unit
     - Module
     - Function
   * - ingress
     - ``ingress_unpack``
     - s_axis register slice, alignment window, record length recurrence,
       funnel to halfword 0, empty-row skip
   * - expansion
     - ``expand``
     - 2:4 index word to mask, prefix counts of the mask, expansion network to
       a dense row
   * - write
     - ``stage_write``
     - diagonal skew rotator, bank write, row-valid bits, half ownership by
       row group, last-row forwarding
   * - staging
     - ``staging_bank`` (x8)
     - wrapper around ``fakeregfile_64x64``
   * - read
     - ``column_read``
     - read schedule, skew rotator
   * - corner turn
     - ``corner_turn``
     - gathers the four reads of a column group into four transposed rows
   * - compaction
     - ``compact``
     - zero test, prefix counts, compaction network, new mask
   * - packer
     - ``egress_pack``
     - record buffer, accumulator and fill pointer, beat queue, trailer,
       m_axis outputs
   * - queue
     - ``desc_queue``
     - pointers and prefetch, wrapper ``desc_ram`` around
       ``fakeregfile_32x46``
   * - registers
     - ``csr``
     - AXI4-Lite slave and registers on ``cfg_clk``
   * - tile control
     - ``tile_ctrl``
     - tile start, tile FIFO to the packer, ingress pacing, counters, error
       bits
   * - wrappers
     - ``clock_gate``, ``reset_pipe``
     - clock gate cell, pipelined reset registers

Front end
~~~~~~~~~

Ingress beats are written straight from the port into a ring of beat
registers, and each is tagged with the record format of its tile. From the
oldest beat on, ``ALIGN_BEATS`` beats form the alignment window, the next one
is the slice whose first two halfwords the funnel also reads, and one more
lets a beat land while the lengths of the older beats are computed. A further
``SPARE_BEATS`` beats (6 - ``ALIGN_BEATS``) let the ring run ahead while short
records are aligned, so that long records behind them find their beats in
place. The ring holds 8 beats with either window, as derived in section
Throughput. With a window of 2 beats the funnel sees 66 halfwords.

A beat without ``s_axis_tlast`` is taken whenever the ring has room, unless
the pacing guard holds it. A beat with ``s_axis_tlast`` enters the ring on the
same terms, but its handshake, which ends the tile at the port, waits for the
pacing guard (section Pacing guard). The beat stays on the port until then, as
AXI4-Stream requires, and the unpacker aligns its records meanwhile. The three
decisions (a beat without ``s_axis_tlast`` is taken, a beat with it enters, a
beat with it is taken) are made one cycle ahead and held in three flops, and
``s_axis_tlast`` selects among them in a single multiplexer in front of
``s_axis_tready`` and of the ring's write. For beat 1 of a bitmap tile right
behind beat 0, the first decision is also gated by the zero flags of the
landed beat 0, which are registers as well (section Pacing guard). Apart from
these and the zero test of each bit slice's 32 data pins (described below),
nothing depends on the offered beat before it is registered. The data and the format tag are loaded into the
next free ring slot in every cycle in which a beat may enter, and the entry
only marks the slot valid. A tile starts, and pops its descriptor, when its
first beat enters the ring. A record
starts at one of the 32 halfwords of the first window beat and is at most 34
halfwords long, so it ends at halfword 64 at the latest, which the funnel
covers. The next offset is the current offset plus the record length, at most
65, so the sum is 7 bits wide and the window moves by 0, 1 or 2 beats.

The length recurrence is the tight loop of the front end. The length of a
record starting at each of the 32 offsets is computed one cycle ahead, so the
loop itself is a 32:1 multiplexer and a 7-bit add. The table covers the read
slot and the three slots after it, because one step moves the read slot by at
most three, and the loop selects the row by the size of its own last step. The ones of every halfword
are counted once, in the cycle after its beat lands, by one counter, and each
slot keeps its counts. The counter reads a 512-bit register of its own, loaded
from the port in every cycle in which a beat may enter, as the write slot is,
and while beat 1 of a bitmap tile may be held (section Pacing guard), so that
no multiplexer over the slots lies before it. The zero test of the beat
that landed last is split at the port into 16 flags, one for each bit slice
over the 32 pins of that slice, loaded with the same register, so that the
loop reads 16 flags rather than 512 bits. The 512-bit test led the worst path
of r18's placement and of r27's tree stage (-69.2 ps into the ingress permit).
A halfword's 16 bits lie
in all 16 bit slices, so a counter for every slot would cross the whole block
once for each slot. The slots freed by a step reach the ring's valid bits a
cycle later through a register, which keeps the loop's last gate off the
ring's valid bits. One record is aligned per cycle. A bitmap record with a zero mask is aligned together with the record
after it (at most one pair a cycle), so an all-zero tile aligns two records a
cycle. A pair never starts at records 6, 14, 22, 30 or 31, where it would
take the last row of a row group or run past the tile, nor at halfwords 30 and
31 of a beat, so such a zero record takes a cycle of its own.

The format tag travels with every record, because the window and the expansion
stages can hold the end of one tile and the start of the next. Whether a
record is a zero record, to be aligned with the record after it, is the loop's
table lookup and comes late in the cycle, so the unpacker registers the mask
and halfword counts of both candidates and ``rec_zero``, and ``expand`` selects
them and finishes the funnel shift. ``expand``
turns a 2:4 index word into a mask with two bits in each group, so one
expansion network serves both formats, and produces a dense row with element j
in bits 16j+15:16j. Stages 5 and 4 of the network (distances 16 and 8) take
their swap bits from the counts that come with the record and are applied
before the expansion register; stages 3 to 1 follow in the cycle of the bank
write. ``stage_write`` rotates the row by its bank skew and
writes it. A row whose mask is zero is not written. Its row-valid bit is
cleared instead, and the read side returns zeros for it.

Back end
~~~~~~~~

``column_read`` reads one column group (four columns) in four cycles. It
tests every element for nonzero (bits 14 to 0) at its bank, where the element's
bits lie together, and rotates and registers the tests with the data.
``corner_turn`` gathers the four reads into four transposed rows and passes
one a cycle to ``compact``, with each row's zero count above it (the distance
that the element slides), and ``compact`` drops the zero elements, builds the
new mask and emits a record of 2 to 34 halfwords. ``egress_pack`` merges the records
into beats. Its accumulator holds three beats (96 halfwords), and a record is
taken whenever it fits behind the fill pointer. The first payload beat closes
after record 0 to shorten the latency. Complete beats, and the trailer after
the last beat of its tile, leave the accumulator for a queue of five beats, two
at most in a cycle. The oldest beat of the queue drives the stream, and up to
four beats wait behind it, as many as the queue had room for at the start of
the cycle. ``m_axis_tready`` reaches only the queue's read pointer, level and
valid bit. The entries at the write pointer are loaded whenever they are free
and the accumulator holds a beat, so their clock gates and data selects depend
on registers alone, and an entry that is not sent to stays free. The fill
pointer, the padding and the beats offered are computed for both outcomes of
the record pop, which only selects them. The pop waits on a registered flag
that says whether the tile FIFO holds the entry of the next tile. Long records arrive faster than the
stream sends them, so they build a backlog in the queue, which the stream
sends while short records arrive (section Throughput).

Memories
--------

Staging banks
~~~~~~~~~~~~~

The eight ``fakeregfile_64x64`` banks hold two dense tiles, one in each half.
A word holds four elements (a chunk), and word address {half, row[4:0]} places
the half in address bit 5. Chunk c of a row holds elements 4c to 4c+3, with
element 4c in bits 15:0. Both clock pins take ``core_clk`` and ``wmask_in`` is
tied high.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Access
     - Bank
     - Address
   * - write row r, chunk c, half h
     - (c + r) mod 8
     - {h, r}
   * - read k (0 to 3) of column group c, half h
     - bank b, every b
     - {h, 8k + ((b - c) mod 8)}

A row write uses every bank once, and the eight reads of a cycle fall in
eight different banks. Read k of column group c returns chunk c of rows 8k to
8k+7, and the read rotator puts them in row order. The four reads of a group
cover all 32 rows.

Read data is valid after the read edge (clock-to-output 218 ps typical,
240 ps with the 10% derate, an estimate from the macro's typical-only
Liberty). It passes the read rotator and is registered before the next edge.

Descriptor queue
~~~~~~~~~~~~~~~~

The queue is one ``fakeregfile_32x46``, written on ``cfg_clk`` and read on
``core_clk``. The write pointer ``wptr`` lives in the cfg domain and the read
pointer ``rptr`` in the core domain. Both are 6 bits wide, and each domain
holds a registered copy of the other pointer. A push writes entry
``wptr[4:0]`` and increments ``wptr`` at the same edge. The core prefetches the
head entry into a head register without moving ``rptr``, which advances only
when the tile's first beat is taken. An entry is read only after its write is
seen through the pointer copy, and it is overwritten only after the cfg domain
has seen ``rptr`` pass it, so no entry is read and written at the same time.

Ping-pong and row-group release
-------------------------------

Tile n, counted from the last core reset, uses half n mod 2. Writing one half
and reading the other overlap completely. To avoid a bubble at the handover,
a half is released to the writer by row group (rows 8g to 8g+7) instead of as
a whole. Column group 7 is read last, so once its read k = g of the old tile
is issued, row group g of the next tile in that half can be written.

``stage_write`` and ``column_read`` keep one bit each per half h and row
group g. Both are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Bit
     - Toggles at the edge where
     - Permits
   * - ``wr_gen[h][g]``
     - row 8g+7 of the tile in h is written or marked empty
     - the reader to issue read k = g of the tile in h (any column group)
       while ``wr_gen[h][g] != rd_gen[h][g]``
   * - ``rd_gen[h][g]``
     - read k = g of column group 7 of the tile in h is issued
     - the writer to write row group g of a new tile into h while
       ``wr_gen[h][g] == rd_gen[h][g]``

Because each side waits for the other's toggle, a bank word is never written
and read at the same edge, and a read never sees a row of the wrong tile.
The unpacker issues the records of a row group only while the reader has
released that group as often as the unpacker has issued it, since the writer
acts two cycles after the issue. It keeps this comparison as one bit per half
and group (``own_groups``, all set by a core reset), toggled by its own issue of
the group's last row and by the reader's release (``rd_release``, the toggle of
``rd_gen`` in the cycle of the read), so that the reader's register is not on
the unpacker's loop.
``row_valid[h][31:0]`` tells the reader which rows of the current tile in h
were written, and rows marked invalid are read as zeros.

Column group 0 reads rows 0 to 23 (k = 0, 1, 2) as soon as their row groups
are written, while the last row group is still being aligned, and takes k = 3
after it. Groups 1 to 7 follow. For the last row group the reader can take the
row from the forwarding port of ``stage_write`` (``wr_fwd_valid``,
``wr_fwd_half``, ``wr_fwd_row``, ``wr_fwd_row_data``), which presents the dense
row in the cycle whose closing edge writes it, and so issue that read one
cycle early.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Use
   * - ``core_clk``
     - 889 ps
     - 10 ns
     - datapath, banks, queue read side, scan chains 1 to 15
   * - ``cfg_clk``
     - 1778 ps
     - 10 ns
     - AXI4-Lite, registers, queue write side, scan chain 0

``cfg_clk`` is made outside the block from the same source as ``core_clk``,
and its rising edges coincide with every other rising edge of ``core_clk``.
Both are ports with their own clock definition and are timed together, so a
path between the domains gets one ``core_clk`` period and no synchronizer is
used. Only levels and counters cross, never single-cycle pulses. A cfg flop
holds its value for two core cycles, so the core never misses it. The cfg
clock tree is balanced to the mean insertion delay of the core tree at the
crossing registers. The constraints add 25 ps of setup and 5 ps of hold
uncertainty, 5% early and late derates, and a maximum transition of 150 ps on
signals and 80 ps on clocks. The two clock ports may arrive up to 10 ps apart
(Integration Notes, section Clocks), so paths between the clocks carry 10 ps
more uncertainty in both directions, 35 ps for setup and 15 ps for hold. Setup is checked at SS (0.63 V, 100 C) and hold
also at FF.

Resets
------

Both resets are synchronous and active low at the port. ``reset_pipe``
registers each at the port and pipelines it into an active-high level
(``core_reset`` and ``cfg_reset``). Each domain sees the other's reset as a
registered level (``cfg_reset_at_core``, ``core_reset_at_cfg``). The port
handshakes are cleared by ``reset_early`` as well, the unregistered port level
or any stage of the pipeline, because the peers are reset by the port itself.
No beat, access or response is therefore taken, performed or sent from the
edge that samples the port low. The edges at which each port's outputs fall
and rise are listed in the Interface Specification, section Resets. A core reset can be as
short as one ``core_clk`` cycle, so the copy of ``core_reset`` that crosses to
the cfg domain is stretched to at least two core cycles, which a ``cfg_clk``
edge always samples.

A reset of one domain leaves the other running.

- A core reset drops every tile in flight (ingress, staging and egress), holds
  ``s_axis_tready`` and ``m_axis_tvalid`` low, empties the queue and clears
  ``ERROR``, ``TILES_IN``, ``TILES_OUT``, the tile FIFO and the generation
  bits. The registers of the cfg domain keep their values.
- A cfg reset holds the AXI4-Lite ready and valid outputs low, returns
  ``CTRL`` and ``DESC_DEST`` to their reset values (so no new tile starts),
  empties the queue and drops a prefetched descriptor whose tile has not
  started. A tile that has started runs to its trailer with its descriptor.
- Both resets together clear everything above, and they can be released in
  either order.

Either reset clears both queue pointers, each domain acting on the other's
registered reset level, so the pointers never copy each other while unknown.
The core clears ``rptr`` and the head register at the first edge of a core
reset and ignores its copy of ``wptr`` until that copy has taken the cleared
value. The cfg domain clears ``wptr`` and its copy of ``rptr`` together at the
first ``cfg_clk`` edge that sees the core reset, which is also the edge at
which ``STATUS.CORE_RESET`` turns 1. ``STATUS.LEVEL`` therefore never counts a
descriptor that a core reset has dropped, and no descriptor queued before a
core reset of any length, one cycle included, is used after it.
The stream peers are in the core reset domain, so after a core reset the
first ingress beat starts a new tile and egress starts at a tile boundary.

Every clock gate in front of registers with a reset is enabled by its group
enable or by the reset of its domain, so a synchronous reset always reaches
the registers behind it.

Clock gating and scan
---------------------

Every register group with a real enable (wide registers loaded on a
condition, about 32 bits or more) sits behind a ``clock_gate``. The model is a
latch-based gate, and the flow maps it to the kit's ICG cell. The test enable
of every gate is ``scan_en``. The packer's queue pointers, level and valid
bit are not gated, because their enable would put ``m_axis_tready`` on a clock
gate. For a similar reason tile control's input count is not gated: its enable
(``beat_last``) comes from ``s_axis_tvalid`` and ``s_axis_tlast`` in the same
cycle. The four tile FIFO entries are not gated either. The entry at the write
pointer follows the head descriptor while no tile is open and the FIFO has
room, so the tile start, which comes from the stream ports, reaches none of
them.
On the route estimate of run r22c the input count's gate, clocked 175 ps ahead
of the mean register arrival and with a setup time of 66 ps, was the worst
setup endpoint (-151.2 ps from ``s_axis_tlast``). A gate's clock arrives ahead of its registers'
clock by its own delay and its branch of the tree, so an enable must be known
early in the cycle. The unpacker's record registers are therefore gated by
"the ring holds a beat" and not by the step itself, which the expansion stage
reads as ``rec_valid``. In the same way the packer's accumulator is gated by
"the packer holds a record, a partial beat or a closed tile", not by the pop
and the beats that leave. Small control registers need no gate.

Clock trees
~~~~~~~~~~~

The trees are built by the flow's tree stage from the floorplan, as follows.

- **Clock gates beside their registers.** A gate whose registers spread over the whole core would
  sit several buffer levels above them, and the tree would clock it about 300 ps ahead of them
  (run r21b: 40 of the 59 gates drove trees of their own across the core from the middle of the
  die). The detailed placement stage therefore copies every gate of more than 48 flops into
  groups of 16 to 48 flops within 36 um, one group per slice column or part of it, and places each
  copy at its group's centroid. The copies share the gate's enable, which a chain of BUFx12f
  carries east and west of its driver with a buffer every 48 um, and its test enable, which the
  scan enable tree reaches. A check stops the stage unless every gated flop keeps its gate's clock,
  enable and test enable. On r21b's placement this made 553 copies of 46 gates.
- **Buffers.** Both trees are built from BUFx12f alone, with the clock wires estimated on M5, in
  clusters of at most 10 flops within 25 um, on M4 to M7. The trunks from the ports keep a rule
  of double spacing, which the global route relaxes below the gates.
- **Macros.** The nine macros' clock pins are taken off before the tree is built and then hung on
  the register tree of their own clock: each macro's pins of one clock get a BUFx12f of their own,
  fed by the net that feeds the nearest leaf buffer of the ungated tree (the stage walks the tree
  through buffers only), so that the macro is clocked about when that leaf's flops are. The banks
  face west. A
  macro clock pin is 25 fF, as much as about 40 flops, and hung on a leaf net itself it made that
  leaf late (run r21b: bank 0 was clocked 200 ps after the flops that capture its read data).
- **Gates left off the tree.** The tree builder can leave a gate's clock pin on no net (4 of the
  737 gates in run r42, one in r43), so that the gate's flops have no clock, which timing does not
  report as a violation. The stage hangs each such gate on the nearest net that clocks other gates
  of its clock, and stops when any flop, gate or macro clock pin is on no net or on an undriven net.
- **Balance.** In rounds, every leaf more than 75 ps ahead of the latest is delayed by one more
  buffer, until none is (eight rounds at most). The cfg tree is then delayed at its root to the core tree's mean arrival
  at the crossing registers (section Clocks).
- **Chains by leaf.** Once the trees are built, each chain keeps its flops, its first flop and its
  last, and the flops between are linked leaf by leaf, nearest leaf first, so that only the links
  between leaves carry clock skew into their hold checks. On r42's trees this cut the links between
  leaves from 18,816 to 3,518, and hold repair, which may use the kit's delay cells HB1xp67 to
  HB4xp67, met its 10 ps margin with 2,512 cells instead of about 11,000 buffers.

Every flop is a scan flop. The flow swaps the synthesized flops for scan
flops before the floorplan, so the starting utilization counts them, and it
stitches 16 chains by location after placement, which the tree stage links
again by leaf (above). Chain 0 holds every ``cfg_clk`` flop, and chains 1 to
15 share the ``core_clk`` flops, 1,538 or 1,539 each with the current RTL. Scan insertion is the project's own script, because the stock
replacement command fails on this kit. The scan ports exist in the RTL with
``scan_out`` tied low. Scan shift runs both clocks at 10 ns with ``scan_en``
at 1. ``scan_en`` is 0 in functional mode.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` drives the SE pin of every scan flop and the test enable of every
clock gate, 20,757 loads on the r18 placement (20,698 flops and 59 gates) and 21,310 with the gate copies of r22a (612 gates).
Both modes hold it constant by case analysis, so the repair steps of the flow
never buffer it. The detailed placement stage therefore builds a buffer tree
for it on the placement, right after the ports are buffered and the wide clock
gates are copied, and before repair
and the clock trees. The tree is designed for a maximum transition of 100 ps
at the slow corner with placement parasitics, which is the limit of the next
stepping. Its delay does not matter, because ``scan_en`` has a whole 10 ns
shift cycle to settle.

The tree has four levels of LVT buffers, named ``scan_en_tree_root``,
``scan_en_tree_trunk_<slice>``, ``scan_en_tree_tap_<n>`` and
``scan_en_tree_leaf_<n>``. Every buffer is placed on the row site nearest its
target and is legalized with the rest of the stage.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Level
     - Cell
     - Placement and loads
   * - root
     - BUFx12f
     - at the ``scan_en`` pin on the west edge, drives the first trunk stop
   * - trunk
     - BUFx12f
     - one stop for each of the 16 datapath slices, along the middle of the
       core, each driving the taps of its slice and the next stop east
   * - tap
     - BUFx12f
     - at the centroid of at most 24 leaves of one slice within a
       half-perimeter of 60 um
   * - leaf
     - BUFx8
     - at the centroid of at most 24 loads within a half-perimeter of 30 um

The clusters are formed by halving the loads at the median of the longer side
until each part meets its limits. The leaf size follows from the load. With SE
pins of about 1.05 fF, a full leaf carries about 25 fF of pins and 5 fF of
wire, which a BUFx8 switches in about 60 ps. Leaves of 41 loads were tried
and reached 98 ps, which leaves no room for the routed wire. The trunk is
chained because signal wire on the kit has about 32 ohm and 0.17 fF per um.
A single net across the 400 um die would have 13 kohm and 69 fF, an RC product
of about 0.9 ns, while a trunk segment of one slice (25 um) has 0.8 kohm and
4 fF.

On the r18 placement, the tree measures as follows at the slow corner with
placement parasitics. The loads are 4 to 19 buffers from the port. The worst
slew is 57.4 ps on a leaf net before legalization and 57.0 ps after it.
Legalization moves the tree buffers by 0.23 um on average and 1.35 um at
most. The figures are the same in the functional and the shift mode, because
the case value on ``scan_en`` does not change the slews.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 26 26

   * - Net level
     - Nets
     - Fanout (max)
     - Slew, max (ps)
     - Capacitance, max (fF)
   * - port
     - 1
     - 1
     - 55.4
     - 8.5
   * - root
     - 1
     - 1
     - 16.6
     - 6.0
   * - trunk
     - 16
     - 5
     - 49.2
     - 30.3
   * - tap
     - 63
     - 23
     - 50.0
     - 38.1
   * - leaf
     - 1,046
     - 21
     - 57.4
     - 30.4

The script first removes every buffer already on ``scan_en``, such as a port
buffer or the chain buffers of the stitch stage. It can therefore also be run
again on its own result. After building the tree, it stops the stage with an
error in any of these cases:

- a load is not reached, is reached more than once, or the tree reaches a pin
  that was not a load,
- any pin of the tree sees more than 100 ps of slew,
- a tree net breaks a slew, capacitance or fanout limit of the constraints or
  the libraries.

The table above is written to ``scan_en_tree.txt`` among the stage reports,
and the limit violations, if any, to ``scan_en_tree.checks.txt``. The
``repair_design`` step that follows leaves the tree as it is in both modes. To try another leaf size
or limit, you can set ``scan_en_leaf_size`` or ``scan_en_max_slew`` before the
script is sourced.

Throughput
----------

The unpacker aligns one record per cycle and the column reader issues one
read per cycle, 32 of each per tile. The streams move one beat per cycle. A
tile therefore takes as many cycles as the largest of 32, its ingress beats
and its egress beats. Let N be the number of nonzero elements in the tile.

- Ingress beats are ceil((64 + N) / 32), which is at most 32 while N is at
  most 960.
- Egress beats are the payload beats plus the trailer. In the worst case
  record 0 is empty, so the first payload beat carries 2 halfwords and the
  remaining 62 + N halfwords follow, for 2 + ceil((62 + N) / 32) beats. That
  is at most 32 while N is at most 898 (87.7%).

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Tile
     - Ingress beats
     - Egress beats
     - Cycles per tile
   * - all zero
     - 2
     - 4
     - 32
   * - 85% (870 of 1,024 nonzero)
     - 30
     - at most 32
     - 32
   * - dense (1,024 nonzero)
     - 34
     - 35
     - 35

Up to 85% density the beat counts therefore leave 28 elements of margin, and
a dense tile takes 35 cycles (34 payload beats and the trailer). The counts
hold as a rate only if each stream can run ahead of a run of short records on
its side, which sets the size of the ingress ring and of the packer's beat
queue.

On the ingress side a dense record takes 34 halfwords, 2 more than the beat
that arrives in the same cycle, so a stretch of dense records draws the ring
down, and the beats that arrive while short records are aligned must be held
for it. Up to 85% density a tile has at most 27 dense rows, so the longest
such stretch is 27 records, with the five other rows short and next to each
other. It draws most from the ring when the short rows lie in mid-tile,
because the stretch then runs on across the tile boundary.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Drawn from the ring over 27 dense records
     - Halfwords
   * - 2 for each dense record
     - 54
   * - padding of the tile's last beat (934 halfwords in 30 beats)
     - 26
   * - total
     - 80 (2.5 beats)

The tile boundary costs the port no cycle, because beat 1 of a bitmap tile is
taken right behind beat 0 unless beat 0 is all zero (section Pacing guard),
and beat 0 of a tile with 27 dense rows never is. At the end of the stretch the
loop needs three beats: the one its record starts in, the one it ends in and
the one landing behind them. At the start of the stretch the oldest beat can be
used up but for a halfword. The stretch therefore needs 3 + 2.5 + 1 beats,
rounded up to 7. The ring holds 8, which is ``ALIGN_BEATS`` + 2 +
``SPARE_BEATS`` with 4 spare beats for a window of 2 and 3 for a window of 3,
so one beat is margin. A ring of 7 beats measures the same throughput figures
in the testbench and in the sweep below, in both window settings.

The ring must not hold more than 8 beats. The bitmap hold of section Pacing
guard starts only at six beats, and before it a larger ring takes in more of a
tile with a late ``s_axis_tlast``. A ring of 9 beats measures 25 cycles of
latency in the errors run, for a bitmap tile one beat late behind a 2:4 tile.
Where that hold is in force, near the end of a tile while the back end is
busy, it stops the port and keeps the ring at six beats. A tile of 30 ingress
beats has two of its 32 cycles to spare for it.

On the egress side the packer takes one record a cycle, whatever its length,
so while a run of short records arrives the stream sends beats that were
completed before them. That backlog must wait in front of the short records,
in the beat queue and the accumulator. Records held in the record buffer come
after the short ones and do not help. A dense column record brings 34
halfwords, 2 more than a beat, and at the end of a tile the padding of the
last payload beat and the trailer keep the stream busy while no record
arrives, so the long records build the backlog. The worst arrangement up to
85% has columns 5 to 31 dense, 3 elements in column 0 and 3 in columns 1 to 4
together. Its payload is 961 halfwords (record 0 padded to a beat, 11
halfwords in records 1 to 4, 918 in the dense records), 31 beats, so with the
trailer the tile has 32 egress beats and the stream must never idle. While
records 1 to 4 arrive, the stream sends 4 beats, 117 halfwords more than
arrive, and the stretch before them builds exactly that much.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Backlog built from the dense records of one tile to the short records
       of the next
     - Halfwords
   * - 2 for each dense record
     - 54
   * - padding of the last payload beat (961 halfwords in 31 beats)
     - 31
   * - the trailer
     - 32
   * - total
     - 117

The accumulator also holds up to 31 halfwords of a beat that is not yet
complete, 148 halfwords in all. The queue takes only the beats it had room
for at the start of the cycle, so while the stream sends a beat every cycle
it keeps one of the four entries behind the beat on the stream free, and three
hold backlog (96 halfwords).
The accumulator takes a dense record only while its fill is at most 62, and
holds that much more, for 158 halfwords. A queue with three entries behind
the stream holds 126, too few. The split-rows tiles of the table below (columns 0 to 3 empty, 31
egress beats) need 86 halfwords of backlog. A tile of 31 egress beats leaves
the stream one idle cycle in 32, which short columns use: with columns 2 to 11
at 16 or 17 elements (870 nonzero) ``m_axis_tvalid`` drops for one cycle a
tile after records 2 to 11 have arrived, and the tiles take 32 cycles.

No tile needs more than 35 cycles. These figures hold for
back-to-back tiles of either format because the next descriptor and the first
beat of the next tile are fetched ahead and a half is released by row group.
The workload run of the testbench measures them as the mean number of cycles
between trailer handshakes (``FIGURE tile_cycles_85pct`` and ``FIGURE
tile_cycles_dense``). The directed run also sends 40 back-to-back tiles of
each shape in the table and takes the mean over the last 34, with
``ALIGN_BEATS`` at 2 and at 3. It fails where a figure is above its goal, which
for two shapes alternating is the mean of their own goals. The workload run's
85% class also holds all-zero and nearly empty tiles of both formats and the
arrangements in the table, and the workload run fails where a class is above
its goal. Outside CI, because it takes several minutes, ``make sweep`` measures
the same figure for 40 back-to-back tiles of each of 1,080 arrangements with a
run of 5 to 13 short rows among dense ones and of 1,080 with short columns, all
at or below 870 nonzero, with ``ALIGN_BEATS`` at 2 and at 3, and fails where
one is above 32 cycles a tile. Every arrangement takes 32.00 cycles a tile in
both window settings, and no tile of the sweep has a latency above 19 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Back-to-back tiles (testbench figure)
     - Goal
     - Measured (``ALIGN_BEATS`` 2 and 3)
   * - workload up to 85% (``tile_cycles_85pct``)
     - 32.0
     - 32.00
   * - dense (``tile_cycles_dense``)
     - 35.0
     - 35.00
   * - rows 0 to 4 short, 27 dense rows (``tile_cycles_clustered``)
     - 32.0
     - 32.00
   * - the same in 2:4 form (``tile_cycles_clustered_24``)
     - 32.0
     - 32.00
   * - 16 rows of 28 and 16 rows of 26 nonzero, columns 0 to 3 empty
       (``tile_cycles_split_rows``)
     - 32.0
     - 32.00
   * - all zero (``tile_cycles_zero``)
     - 32.0
     - 32.00
   * - all zero, bitmap and 2:4 alternating
       (``tile_cycles_zero_bitmap_and_24``)
     - 32.0
     - 32.00
   * - 1, 4, 32 and 64 nonzero at random places (``tile_cycles_nonzero_1``,
       ``_4``, ``_32``, ``_64``)
     - 32.0
     - 32.00
   * - one nonzero in every row (``tile_cycles_one_a_row``)
     - 32.0
     - 32.00
   * - 870 nonzero (``tile_cycles_nonzero_870``)
     - 32.0
     - 32.00
   * - dense and all zero alternating (``tile_cycles_dense_and_zero``)
     - 33.5
     - 32.00
   * - 870 nonzero and all zero alternating (``tile_cycles_870_and_zero``)
     - 32.0
     - 32.00
   * - columns 0 to 3 empty, column 4 with 6 elements, 870 nonzero
       (``tile_cycles_short_columns_0_870``)
     - 32.0
     - 32.00
   * - columns 1 to 7 with one element, 807 nonzero
       (``tile_cycles_short_columns_1_807``)
     - 32.0
     - 32.00
   * - columns 20 to 24 empty, 864 nonzero
       (``tile_cycles_short_columns_20_864``)
     - 32.0
     - 32.00
   * - column 0 dense, columns 1 to 4 empty, 870 nonzero
       (``tile_cycles_short_columns_1_870``)
     - 32.0
     - 32.00
   * - one element in each of rows 0 to 4, 1 to 5, 1 to 7, 20 to 26 or 12
       to 19, the other rows dense (``tile_cycles_short_rows_0_869``,
       ``_1_869``, ``_1_807``, ``_20_807``, ``_12_776``)
     - 32.0
     - 32.00
   * - 870 nonzero with egress record 0 of 33 or 34 halfwords
       (``tile_cycles_record0_33``, ``_34``)
     - 32.0
     - 32.00
   * - 870 nonzero, columns 2 to 11 with 17, 17, 17, 17, 17, 17, 16, 16,
       16 and 16 elements (``tile_cycles_short_columns_2_870``)
     - 32.0
     - 32.00
   * - 870 nonzero, columns 4 to 11 with six of 13 and two of 12 elements
       (``tile_cycles_short_columns_4_870``)
     - 32.0
     - 32.00
   * - 870 nonzero, column j with up to 2j elements, topped up from column
       31 down (``tile_cycles_short_columns_ramp_870``)
     - 32.0
     - 32.00
   * - 870 nonzero, rows 16 to 20 or 10 to 14 with 2, 1, 1, 1 and 1 elements
       (``tile_cycles_short_rows_16_870``, ``_10_870``)
     - 32.0
     - 32.00
   * - 870 nonzero, rows 12 to 18 with 10 elements
       (``tile_cycles_short_rows_12_870``)
     - 32.0
     - 32.00

For sparse tiles the column reader sets the pace. It issues 32 reads a tile
without a gap only if the next tile's record 31 is aligned by the time it has
read rows 0 to 23 of that tile's column group 0, because read k = 3 needs row
31. A tile's tlast beat therefore enters the ring as soon as there is room, and
the unpacker aligns the tile up to its last step while the pacing guard holds
the handshake until the first egress beat can follow within the latency bound.
For the same reason a tile of one element a row keeps the unpacker busy in
every cycle, because the last beat's records are in place when the loop reaches
them. Beat 1 of a bitmap tile behind an empty beat 0 is let in as soon as it is
seen not to be empty, so a tile with one nonzero element in rows 16 to 31 does
not wait for the guard either. Back-to-back sparse tiles of either format
therefore take 32 cycles each, as the first table of this section gives for
all-zero tiles.

Latency
-------

Latency is counted from the handshake of a tile's last ingress beat to the
handshake of its first egress beat, in ``core_clk`` cycles, while
``m_axis_tready`` is high from four ``core_clk`` cycles before that last beat
until the first egress beat. It is at most 20 cycles for every tile with a
correct or an early ``s_axis_tlast``. The testbench asserts the bound on every
tile that has ``m_axis_tready`` high over that window and reports each tile's
figure. For a tile with an early
``s_axis_tlast`` the last ingress beat is the beat with ``s_axis_tlast``. For a
late one it is the beat that ends record 31 (section Pacing guard).

Let W be the cycle of the last beat's handshake and C the cycle of the tile's
last loop step, which aligns record 31 or closes the tile at an early
``s_axis_tlast``. When the back end is free, the first egress beat follows C
by the cycles in the table below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Last step
     - Cycles after C
   * - record 31 aligned, or the tile closed at record 31
     - 7
   * - tile closed at a record of row group 3 (24 to 30)
     - 8
   * - tile closed at a record of row group g, 0 to 2
     - 12 - g

A close marks the rows after the last whole record empty. The last row of
every row group that it completes follows in a deferred step one cycle later,
so that no row of a group is cleared at the edge that completes the group.
After a close in row group 3 the deferred row 31 is forwarded to read k = 3 of
column group 0. After a close in an earlier group the column reader issues
reads k = g to 3 from the banks, one a cycle, once the deferred step is
written. The 7 cycles after a record 31 are made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage after cycle C
     - Cycles
   * - expansion register, then the write rotator, with read k = 3 of
       column group 0 taking row 31 from the forwarding port
     - 2
   * - read register, corner turn, compaction and packer head register,
       beat queue entry that drives the stream
     - 4
   * - handshake of the first payload beat
     - 1
   * - total after C
     - 7

The pacing guard takes a tlast beat in one of three ways (section Pacing guard),
and each of them bounds C - W. The loop aligns one record a cycle, or an empty
record with the record after it.

- The loop is within 12 records of the tile's end, at record 20 or later, and
  the beat entered the ring at least two cycles before, so the length table
  has its records. C is then at most W + 11 for a tile that ends with record
  31, and the latency at most 18. An early ``s_axis_tlast`` closes the tile at
  a record r from 20 on, at W + r - 20 at the latest, which gives at most 13
  cycles for r up to 23 and at most 18 for r from 24 to 31.
- The loop holds the tile's end or close for the handshake. The step follows
  at W + 1, so the latency is at most 13.
- The beat enters and is taken in the same cycle, which the guard allows only
  with the loop at record 23 or later. The records that need the beat are
  aligned from W + 2 if they start in an older beat and from W + 3 if they
  start in it. C is at most W + 11, also for a close at record 30 (W + 10), so
  the latency is at most 18.

The loop aligns the records of a tlast beat that waits in the ring, so it
reaches record 20 or holds the tile's last step without the handshake. Every
such beat is therefore taken in the first or the second way once ``pace_ok`` is
high, and an early ``s_axis_tlast`` that closes the tile before record 20 is
held for the handshake. The back-end terms are given in section Pacing guard.

The latency of a tile sent alone to an idle engine is exact when the tile has
a correct ``s_axis_tlast`` and more than ``LAST_RECORDS`` (12) records end in
its last beat, and ``test=directed`` checks it. Record 19 then ends in the last
beat, so the loop reaches record 20 only with a step that needs that beat.
That step comes two cycles after the beat enters at the earliest, and no beat
enters behind a waiting tlast beat, so the guard takes the beat in the first
way, in the cycle after that step. Every later step finds its records in place
and follows one a cycle, and the last one aligns record 31. With n the number
of loop steps that start at record 20 or later, C = W + n - 1, and the latency
is exactly n + 6 cycles. This holds whether the loop waits for the last beat
or is still aligning older records when the beat enters, and whether the first
record that needs the beat starts in an older beat or in the last one.

The steps are found by walking the records from record 0. A bitmap record with
a zero mask forms one step with the record after it, unless it is itself the
second record of such a pair, is record 6, 14, 22, 30 or 31, or starts at
halfword 30 or 31 of its beat. Every other step aligns one record. For
example, an all-zero tile has 16 records in its last beat, and its steps from
record 20 on are the pair 20 and 21, record 22, the pairs from 23 and 24 to 29
and 30, and record 31. So n is 7 and the latency 13 cycles. The walk gives the
loop's steps except where a zero record ends before the last beat and the
record after it ends in the last beat. The loop then aligns the pair only if
it reaches the zero record after the length table has seen the last beat, and
the zero record alone otherwise, which depends on the timing of the older
beats, so the latency of such a tile is left open. With at most
``LAST_RECORDS`` records in the last beat the latency depends on how far the
loop lags behind the beats, and only the bound applies.

The figures of the tiles alone below are the same with ``ALIGN_BEATS`` at 2
and 3.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Tile alone, engine otherwise idle (testbench run)
     - Records ended in the last beat
     - Latency
   * - dense (``test=latency``)
     - 1
     - 9
   * - rows 20 to 31 with one element each (``test=latency``)
     - 4
     - 18
   * - all zero (``test=latency``)
     - 16
     - 13
   * - one element in every row (``test=latency``)
     - 11
     - 18
   * - rows 0 to 17 dense, 18 and 19 with 31 elements, 20 and 22 with one,
       the others empty (``test=directed``, at every ring slot)
     - 13
     - 13
   * - one element in every row, ``s_axis_tlast`` on beat 0 (``test=errors``)
     - 10
     - 12
   * - rows 0 to 3 with 30 elements, then one in every row,
       ``s_axis_tlast`` on beat 4 (``test=errors``)
     - 10
     - 12
   * - all zero, ``s_axis_tlast`` on beat 0 (``test=errors``)
     - 16
     - 11
   * - rows 0 to 15 empty, then one element in every row,
       ``s_axis_tlast`` on beat 1 (``test=errors``)
     - 10
     - 14

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Testbench run (back-to-back and gapped tiles)
     - Worst latency, ``ALIGN_BEATS`` 2
     - Worst latency, ``ALIGN_BEATS`` 3
   * - workload
     - 19
     - 19
   * - directed
     - 19
     - 19
   * - window (tiles back to back and with ingress gaps), latency,
       registers, boundaries, core reset, cfg reset, both resets
     - 19
     - 19
   * - window, tiles of both formats between sink stalls and 2:4 tiles held
       across a stall (2,724 tiles in the window)
     - 19
     - 19
   * - errors
     - 20
     - 20

Pacing guard
------------

The guard holds the handshake of a beat that can end a tile until the tile's
first egress beat can follow within the bound. It acts on every beat with
``s_axis_tlast``, on beat 17 of a 2:4 tile, and on beat 1 of a bitmap tile
whose beat 0 is all zero. Every 2:4 record is 18 halfwords, so record 31 of a
2:4 tile ends with its 18th beat whatever ``s_axis_tlast`` says. A bitmap tile
can end in its second beat only if all its records are empty. Other beats are
taken whenever the ring has room, except for the bitmap beats held near the
end of a tile as described below.

A beat with ``s_axis_tlast`` enters the ring whenever there is room, as other
beats do, and then waits on the port for its handshake. The unpacker aligns
the tile's records meanwhile, and it holds the tile's last step (the end at
record 31 in that beat, or the close) and any drop of the beat until the
handshake, so the tile's egress never starts before it. The beat is taken in a
cycle only if all of the following held in the cycle before:

- The ring holds no other beat with ``s_axis_tlast``, so the unpacker is in
  the beat's own tile.
- ``tile_ctrl`` reports ``pace_ok``.
- At most ``LAST_RECORDS`` (12) records of the tile are left after the loop's
  step and the beat entered at least two cycles before, or the loop holds the
  tile's last step.

A beat with ``s_axis_tlast`` that has not entered yet is taken as it enters if
no other beat with ``s_axis_tlast`` is held in the ring, ``pace_ok`` is high and
at most ``FIRST_RECORDS`` (9) records are left before the loop's step. Its
records are aligned from three cycles on, which the 3 records between the two
limits allow for. While the unpacker discards the tail of a tile with a late
``s_axis_tlast``, that tile's own ``s_axis_tlast`` beat is taken without these
conditions.

The beat is not taken earlier by holding the loop at a record that runs into
it from an older beat while more than ``LAST_RECORDS`` records are left. The
beat's records would then be aligned after the handshake, and an early close
after up to 10 records of one element would come at W + 13, which gives 21
cycles with the back end idle.

Beat 17 of a 2:4 tile and beat 1 of a bitmap tile behind an all-zero beat 0
end the tile without ``s_axis_tlast`` when the tile is late, so they are taken
rather than entered ahead. Such a beat is taken only when no beat with
``s_axis_tlast`` is held in the ring, ``pace_ok`` is high, and at most
``LAST_RECORDS`` records are left or the unpacker waits for data with no beat
entered in the two cycles before. Beat 1 of a bitmap tile is permitted in the
cycle right after beat 0, and its handshake is withdrawn in that cycle when the
16 zero flags of the landed register show beat 0 all zero. Only registers
decide this, so it adds nothing behind ``s_axis_tvalid`` and
``s_axis_tlast``. Behind an all-zero beat 0, beat 1 waits for the conditions
above. While it may be held, the landed register also loads it from the port,
and a beat 1 that is not all zero, which cannot end the tile, is then taken
without these conditions.

``pace_ok`` compares three sums kept by ``tile_ctrl`` for the tiles whose
``s_axis_tlast`` beat was taken and whose trailer is not yet sent. Every sum
is taken one cycle late from registered events, which only makes it larger.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Sum
     - Content
     - Limit
   * - reads owed
     - 32 for every such tile, less the column reads issued. It goes below
       zero while column group 0 of the tile at the port is read.
     - ``READ_LIMIT`` (11). The first egress beat follows about 9 cycles
       after the last read of the tiles before, 4 reads of column group 0
       and 5 pipeline stages.
   * - records owed
     - 32 for every such tile, less the records that the packer has taken
       from its buffer (``record_popped``), counted up to three cycles before
       the handshake at W.
     - ``RECORD_LIMIT`` (18). The packer takes at most one record a cycle.
       If it takes one in every cycle, record 31 of the newest older tile is
       taken at W + 15, that tile's trailer at W + 18 and the first egress
       beat at W + 19 (derived below).
   * - egress beats due
     - for every such tile a bound on its egress beats (below), less the
       beats already sent of the oldest tile. A tile that leaves before its
       late ``s_axis_tlast`` is not counted.
     - ``EGRESS_LIMIT`` (19). The sum counts the beats sent up to three
       cycles before the handshake at W. If the stream does not idle, the
       older tiles' beats therefore end by W + 16 and the first egress beat
       can follow at W + 17, which leaves 3 cycles for the stream to idle
       within the bound.

A tile's egress bound is its ingress beats plus 2 (record 0 alone in the
first payload beat, and the trailer). For a bitmap tile whose record 31 ends
in its tlast beat the bound can be one beat lower. The egress payload is
record 0 padded to a beat, max(32, 2 + n0) halfwords for n0 elements in
column 0, and 62 + N - n0 halfwords in records 1 to 31 for N nonzero
elements. The ingress records take 64 + N halfwords, so the payload exceeds
them by at most 30 - n0, and not at all when n0 is 30 or more. With record 31
ending at halfword e (1 to 32) of the tlast beat, the payload then fits in as
many beats as the ingress when e is at most n0 + 2, and the bound is the
ingress beats plus 1 for the trailer. The unpacker counts the records with a
column-0 element as they leave the loop and makes that comparison at the
tile's last step, and ``tile_ctrl`` lowers the bound (``bound_trim``). An
element whose code is zero is counted but dropped by the compaction, which only
shortens the egress. A tile of 870 nonzeros (30 ingress beats, record 31
ending at halfword 6) is bounded by 31 beats when column 0 holds 4 or more
elements, which is exactly what it sends. The bound is exact for an all-zero
tile (2 ingress and 4 egress beats) and for a dense tile (34 and 35).

The records term is what bounds the stream's idle cycles after the decision.
The stream idles only in a cycle in which the beat queue is empty. The
accumulator then holds less than a beat, since a queue with room takes two
beats a cycle, so it has room for any record, and the packer takes the record
at the head of its buffer if one has arrived. An idle cycle is therefore one
in which the packer takes a record of an older tile, or waits for one to
arrive, or waits at a tile boundary for the trailer of the tile before. The
egress limit leaves 3 cycles for the last two kinds. The first kind needs no
such allowance. With m records owed in the deciding cycle, the packer takes
the last of them, record 31 of the newest older tile, at W + m - 3 at the
latest while it takes a record in every cycle. The tile's last payload beat
leaves alone and its trailer follows, taken at W + m, and the first egress
beat follows at W + m + 1, however many of those cycles the stream idled. With
the limit at 18 this is W + 19, one cycle inside the bound.

A cycle in which the packer holds a record but does not take it is a cycle in
which its accumulator lacks room. It then holds a beat that the queue had no
room for, so the stream sends an older beat in that cycle and does not idle,
which the egress term bounds. After a stall of the sink, the queue, the
accumulator and the record buffer are full, and the column reader waits at
the end of a column group for room for four records. Its reads then come late,
and the reads and egress terms alone allowed a latency of 21 cycles (the
stream idled five times behind the queued beats). The records term holds the tlast beat until
the packer has taken enough of the backlog. The latency window starts four
cycles before the last beat, so a stall that counts ended by W - 5, and the
accumulator regains room two cycles after the stream resumes.

A tile with an early ``s_axis_tlast`` can send more beats than its bound (5
against 3 in the directed run). While it is the oldest tile, the egress sum
then falls below its sent beats and wraps for a cycle, which holds the next
tlast beat. That the waits of the three terms do not add up beyond the bound
rests on the testbench rather than on a proof. The testbench asserts the
latency bound on every tile that has ``m_axis_tready`` high over the window of
section Latency. Its window run sends tiles of both formats after sink stalls
of 2 to 24 cycles, with the last beat of half of them held across a stall.
A copy of the testbench that also recorded the sums in the deciding cycle
found 18 records owed for every one of 1,113 tiles that took 19 cycles, in 18
runs of 600 tiles against such a sink. With the limit at 19 the same runs gave
20 cycles, and at 17 the directed run's short_rows_16_870 tiles took 32.50
cycles a tile.

With the limits at 11, 18 and 19, a tile of 16 zero rows right behind one and
three tiles of 31 egress beats measures 17 cycles after either
(``test=directed``), and a stream of such long tiles is not slowed, because
the guard only acts on their last beat. A sparse tile's records are aligned
while ``pace_ok`` holds its tlast beat, so the limits do not slow back-to-back
sparse tiles either.

A bitmap beat without ``s_axis_tlast`` can end record 31 ahead of a late
``s_axis_tlast``, and this cannot be recognized at the port. Every bitmap beat
is therefore held while all of the following hold:

- No beat with ``s_axis_tlast`` is held in the ring.
- At most ``LAST_RECORDS`` records of the tile remain.
- ``pace_ok`` is low.
- The ring holds at least 6 beats.

With 6 beats held the unpacker has work for several cycles. The hold can still
stop the port near the end of a tile while the back end is busy. A tile of 30
ingress beats has two of its 32 cycles to spare for that (section Throughput),
and the throughput figures above hold for ``ALIGN_BEATS`` at 2 and 3. A late
tile whose last beat arrives while the ring has more room is not held. Its latency is then set by
the records still to be aligned when that beat is taken, and it can miss the
bound behind a busy back end and also with the back end idle, when the ring
runs several beats ahead of records of one or two elements. The errors run
measures 20 cycles for a bitmap tile one beat late behind a 2:4 tile, which
takes 23 cycles without the hold. With ``ALIGN_BEATS`` at 2, holding from 5
beats or from 4 brings that tile to 19 cycles but slows the clustered tiles to
32.27 cycles, one element in each of rows 0 to 4 and of rows 1 to 5 to 32.35
and 32.50, and the 85% mix to 32.02.

A tile also starts only when the descriptor at the head is valid,
``CTRL.ENABLE`` is set and the tile FIFO toward the packer (4 entries of tag
and destination) has room. A tile of one beat starts when that beat enters the
ring, before its handshake, and then runs to its trailer like any started tile,
even if ``CTRL.ENABLE`` is cleared or a cfg reset empties the queue in between.

Floorplan
---------

The outline is 4:1, held between the HBM controller to the north and the NoC
write port to the south. Data flows from north to south. The starting
utilization of 48% is set low because the networks are wire-bound. It fixes
the outline at RTL freeze from the synthesized netlist with scan flops, and
the outline then joins the sign-off limits as ``die_area_um2``.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Size
     - Derivation
     - Value
   * - standard cells
     - synthesized netlist of the frozen RTL with scan flops (see Sizing)
     - 16,294 um2
   * - macros
     - 8 x 8.36 x 28 um plus 6.08 x 16.8 um
     - 1,975 um2
   * - core area
     - (16,294 + 1,975) / 0.48
     - about 38,000 um2
   * - core outline at 4:1
     - width 4 x height
     - 389.88 x 97.47 um
   * - datapath slice
     - core width / 16
     - 24.4 um
   * - bank pitch and channel
     - core width / 8, less the 8.36 um bank
     - 48.7 um, channel 40.4 um
   * - bands north and south of the banks
     - (97.47 - 28) / 2
     - 34.7 um each

The first plan estimated the standard cells at 15,000 scan flops and 35,000
other cells (about 8,600 um2, a core of about 300 x 75 um). Synthesis gave
2.2 times that, and the sizes above follow the synthesized netlist.

The datapath is laid out bit-major. Slice s (s = 0 to 15) holds bit s of all
32 halfword lanes of every stage, so every move of a halfword (funnel,
expansion, skew rotators, corner turn, compaction, packer) stays inside its
slice. The stream pins follow the same order on both long edges, bit s of
halfwords 0 to 31, slice by slice from west to east. The Integration Notes
give the pin order.

The placer does not find this order by itself. Left free, it lays the units
out from west to east (the ingress ring at the west end, the corner turn at
the east end), and the trial route of such a placement needed 6,178 tracks
across the center cut against 5,625 clear ones. The flow therefore places the
datapath registers before global placement and holds them while the rest is
placed. The registers of each slice stand on five columns spread over the
whole width of the slice, ordered by stage from north to south:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Band
     - Registers, north to south
   * - north of the banks
     - ingress beat ring, aligned record, expanded row
   * - between the banks
     - bank read data and forwarded chunk, corner turn cells, transposed
       column
   * - south of the banks
     - packer head record, record buffer, accumulator, beat queue

Packed into the slice's middle third, as in the runs up to r21, the columns
of the odd slices met the banks' pin edges, and the trial route overflowed in
those columns of the die. Spread over the slice, a column of slice 7 and one of
slice 9 still stood at the pin edges of banks 3 and 4, where the wires into the
banks turn and pass under them, and the global route overflowed in those two
strips of the south band (runs r21b and r22a). In the north and south bands
the columns therefore keep clear of the stretch from 3 um west of each bank's
halo to 4 um east of its pin edge. A slice whose columns would overlap it lays
its five columns evenly over the rest of its width, up to half a pitch short of
the next slice (8 of the 16 slices, 32 of the 80 columns, in both bands; the
closest pair 2.5 um apart). With a clear stretch of 2 um east of the edge, a
column of slice 7 and one of slice 9 stood 3.5 um east of the pin edges of
banks 3 and 4. Their cells block most M2 tracks of every row across the south
band, where the nets across the center pass under bank 3, and the global route
overflowed in those two gcell columns (run r52). On one netlist the 4 um stretch
took the overflow from 2,388 to 1,437 tracks (runs r53 and r54). Up to r28 such a column moved alone to the nearer
end of the stretch, within 1.5 to 3.5 um of another column, and the detailed
route's markers gathered on those strips (record r27). The placer's own fences are not used, because with
regions smaller than the fixed area it diverges. The columns are released for repair and
legalization after global placement.

Ingress pins are placed on the north edge and egress pins on the south, with
``m_axis_tready`` at the middle of the south edge. AXI4-Lite, clocks, resets
and scan are on the west edge. The eight banks stand in one row at
mid-height, unrotated, at a pitch of an eighth of the core width, with their
pins facing the channel between them. The band north of the banks holds the
ingress register, window, unpacker, expansion network and write rotator. The
band south holds the read rotator, corner turn, compaction network, packer
and egress registers. The queue macro, the register block and the cfg clock
tree sit at the west end beside the AXI4-Lite pins. Signals route on M2 to
M7, and M8 and M9 carry power.

Power grid
----------

Power runs on M1 and M2 rails and an M8 and M9 mesh, fed at the block's M9
pins. The static IR drop budget is 2% per rail, measured from the block's M9
pins. The analysis assumes 2 mW for each staging bank and 1 mW for the
queue, 17 mW for the macros in all. Standard cell power comes
from the activity of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Shapes
   * - M1, M2
     - rails on every row, 18 nm wide
   * - M9
     - straps 1.6 um wide, 8 um apart for each net (VDD at 2 um, VSS at
       6 um), fed at the block's M9 pins
   * - M5
     - straps 0.408 um wide under the M9 straps of their net, joined to every
       rail of that net by a stack through M3 and M4
   * - M6
     - straps 0.288 um wide, 5.4 um apart for each net (2.7 um apart in all)
   * - M7
     - straps 0.544 um wide under the M9 straps of their net
   * - M8
     - straps 1.2 um wide, 5.4 um apart for each net
   * - M5 to M9
     - each strap joined to the one above where they cross; the M6 to M7
       cuts stand 0.34 by 0.08 um apart for the V6 spacing rule. The core's
       straps stop at the macros and their 2 um halos
   * - M5 over the macros
     - straps 0.12 um wide, 2.88 um apart for each net (VSS 0.48 um beside
       VDD), joined to the macros' M4 supply pins
   * - M8 over the macros
     - straps 1.6 um wide, 8 um apart for each net, joined to the M5 straps
       with two rows of cuts and to the M9 straps above

The macros block M1 to M4, so M6 is the only horizontal signal layer across a
bank. The stacks from the M5 straps to the M8 straps cross it, and with M5
straps every 0.96 um and cuts over the whole width of the M8 straps they closed
about 40% of the M6 tracks over every bank (run r21). Two or three M5 straps
of each net cross a bank and reach all 18 of its M4 pins of that net. The drop
of this grid has been estimated with OpenROAD's own analysis only, as
described in the record of r21.

Up to run r23 the core joined every rail to the M9 straps with its own via
stack, four cut columns wide, every 4 um along the die. Those stacks put a
pad on 56% of the M6 tracks and 38% of the M4 tracks at rail after rail, which
the global router counts only as a small share of each gcell, so its routes
promised tracks that the detailed router could not use (run r23). The core's
grid above M4 is therefore made of continuous straps alone
(``CORE_GRID=mesh``, run r25), which take 12 to 16% of the tracks of M5, M6
and M7 and leave no pad there; ``CORE_GRID=stacks`` builds the old grid. Their
widths hold the drop at the worst standard cell within 0.7 mV of the stacks'
in OpenROAD's estimate on one placement (``scripts/grid_drop.tcl``), and the
pads of the rails' stacks to M5 on M3 and M4 stay, as in the kit's own grid.

Every stage that adds cells connects their VDD and VSS pins to the grid's nets
and stops when a pin is left on no net or on the other net. CI runs the same
check on the stitched placement.

Sizing
------

``ALIGN_BEATS`` sets the full beats in the window. It is planned at 2, and 3
is allowed if trial synthesis needs it. Throughput is the same for both,
because the unpacker aligns one record per cycle either way. The ring holds 8
beats with either value (section Throughput), and the funnel reads the same
66 halfwords, so the two values give the same netlist. Whichever value is
chosen, the outline is set from the synthesized netlist with scan flops at RTL
freeze.

With ``ALIGN_BEATS`` at 2 the synthesized netlist of the frozen RTL has
111,901 cells (100,787 without buffers) and 20,104 flops, 2.2 times the
planned 50,000 cells. The estimate left out the unpacker's seven-beat ring
with its stored halfword counts and length tables and the packer's record
buffer and three-beat accumulator, which hold most of the flops. The outline
that this netlist with scan flops gives is fixed at RTL freeze:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - standard cells with scan flops
     - 16,293.6 um2
   * - macros
     - 1,974.8 um2
   * - starting utilization
     - 48.07%
   * - core (4:1)
     - 389.880 x 97.470 um
   * - die
     - 398.520 x 99.630 um, 39,705 um2

The current RTL (12b89e7) synthesizes to 127,203 cells (114,925 without buffers) and 23,241
flops in the flow's flat synthesis, 2.5 times the planned 50,000 cells, and these figures replace
the plan's estimate. Its scan netlist has 18,400.9 um2 of standard cells and starts at 53.62% in
the frozen outline, above the 48% target. The eight-beat ingress ring, the packer's beat queue and
the pacing guard, which the throughput and latency targets need, hold most of the flops added
since freeze.

The table gives the size by unit, from a synthesis of 12b89e7 that keeps the hierarchy
(``make unit-size``, ``scripts/unit_size.py``). It counts 133,336 cells, because the flat
synthesis shares logic and equal registers across units. The cell area includes the macros.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - ``u_egress_pack``
     - 48,468
     - 9,596
     - 18
     - 6,160
   * - ``u_ingress_unpack``
     - 37,461
     - 8,857
     - 18
     - 5,740
   * - ``u_corner_turn``
     - 15,731
     - 2,980
     - 17
     - 1,980
   * - ``u_expand``
     - 12,002
     - 633
     - 1
     - 1,220
   * - ``u_column_read``
     - 6,001
     - 647
     - 2
     - 666
   * - ``u_stage_write``
     - 5,085
     - 72
     - 2
     - 558
   * - ``u_compact``
     - 4,717
     - 0
     - 0
     - 493
   * - ``u_tile_ctrl``
     - 3,073
     - 341
     - 1
     - 359
   * - ``u_csr``
     - 594
     - 129
     - 3
     - 76
   * - ``u_desc_queue``
     - 156
     - 30
     - 0
     - 104
   * - top level (ties)
     - 17
     - 0
     - 0
     - 1
   * - ``g_bank`` (8 banks, macros)
     - 16
     - 0
     - 0
     - 1,835
   * - ``u_core_reset``
     - 9
     - 3
     - 0
     - 1
   * - ``u_cfg_reset``
     - 6
     - 2
     - 0
     - 1
   * - total
     - 133,336
     - 23,290
     - 62
     - 19,194

Margins
-------

Center cut
~~~~~~~~~~

The first trial placement and global route, before RTL freeze, are judged on
the horizontal demand at the center cut. The first plan's 74 um core offered
about 4,600 tracks on the horizontal layers M2, M4 and M6 (M2 at 7 tracks per
270 nm row, M4 at 48 nm, M6 at 64 nm), of which about 2,250 were taken as free
after cell pin access on M2 and the router's derating. The frozen core, 97.47
um high, has 6,081 (2,528 on M2, 2,030 on M4 and 1,523 on M6), and 5,719 of
them are clear of supply wires and macros at the center line. The trial
routes count the guides that cross that line: 4,561 without clock trees and
5,422 with them on r21b's placement (79.8% and 94.8%). The table keeps the
first plan's estimate of the wires that must cross.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Wires across the center cut
     - Count
     - Share of 2,250 tracks
   * - control (offsets, masks, prefix counts, shift selects)
     - about 650
     -
   * - bank data
     - about 512
     -
   * - total
     - about 1,160
     - about 52%

Without the bit-major layout the cross-lane networks would put about 3,500
wires across the center, more than the free tracks.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Edge
     - Pins
     - Edge length
     - Mean pin pitch
   * - north
     - 515
     - 389.9 um (core)
     - about 0.76 um
   * - south
     - 559
     - 389.9 um (core)
     - about 0.70 um
   * - west
     - 143
     - 97.5 um (core)
     - about 0.68 um

Port timing
~~~~~~~~~~~

The outside share of each port path is set in the Integration Notes, section
Port timing. The inside share is the rest of the period, less 25 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Ports
     - Inside share
     - Path inside the block
   * - s_axis data, valid, last
     - 509 ps
     - pin to the ingress register slice
   * - m_axis data, valid, last, tid, tdest
     - 509 ps
     - beat queue entry through the five-way select to pin (valid: flop to
       pin)
   * - s_axis_tready
     - 464 ps
     - flop to pin, and 109 ps from ``s_axis_tlast`` through the permit
       select, between the two ports' budgets
   * - m_axis_tready
     - 464 ps
     - pin to the packer's queue read pointer, level and valid bit
   * - s_axil (``cfg_clk``)
     - 863 ps
     - pin to flop and flop to pin

``m_axis_tready`` reaches nine registers of the packer (the queue's read
pointer, level and valid bit, the tile FIFO pop and the count of beats taken),
which the placement holds on the south spine next to the pin. A queue entry
reaches the m_axis pins through a five-way select whose select lines come from
the read pointer. The bank read through the read rotator
needs about 600 ps of the 889 ps period (estimate, it includes the macro's
typical-only clock-to-output).

B0 margins
~~~~~~~~~~

B0 raises the hold uncertainty from 5 ps to 10 ps at both corners (from 15 ps
to 20 ps between the two clocks) and lowers the signal transition limit from
150 ps to 100 ps. The clock transition limit stays at 80 ps. B0 is made by an
ECO on A0's routed database, which may add, resize and move at most 5% of A0's
standard cells. Setup slack at SS must stay non-negative, and hold buffers must
stay under 8% of the cell area. The ECO stage fails when they reach 8% or when
their share can't be measured, and ``make signoff`` runs the metrics and the
scan shift simulation on B0's database and netlist as well.

The B0 count estimates the ECO as one cell for each hold endpoint that fails
with 10 ps of uncertainty and one for each signal net over 100 ps, each counted
once over both corners. On the global route of the first routed layout it gave
the figures below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - B0 count
     - SS
     - FF
   * - hold endpoints failing with 10 ps of uncertainty
     - 4,383
     - 10,149
   * - signal nets over 100 ps
     - 3,463
     - 977
   * - cells, both corners counted once
     - 13,613
     -
   * - budget, 5% of 145,510 standard cells
     - 7,275
     -

The count is almost twice the budget, so the ECO cannot carry B0 alone. A0's
own repair works to the B0 limits instead, and the ECO only takes up what
moves between that repair and the extracted parasitics. The hold margin holds
5 ps for B0's higher uncertainty and 5 ps for the difference between the
placement estimate and the extracted route. The slew margin repairs to just
under B0's 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - A0 repair
     - A0 limit
     - Repair target
     - Margin
   * - hold, after the clock trees and in the shift mode
     - 5 ps uncertainty
     - 15 ps
     - hold margin of 10 ps
   * - signal transition
     - 150 ps
     - 97.5 ps
     - slew margin of 35%
   * - hold, in the route ECO on the extracted route
     - 5 ps uncertainty
     - 10 ps
     - hold margin of 5 ps

The route ECO repairs A0's detailed route on its extracted parasitics, where
the difference between the placement estimate and the route no longer applies,
so its hold margin holds only B0's 5 ps. It repairs transition with the same
slew margin of 35%, and setup with no margin.

A0 is ready for B0 when the B0 count on its routed database is within
7,275 cells. The ECO itself repairs with a hold margin of 2 ps and a slew
margin of 5%.
