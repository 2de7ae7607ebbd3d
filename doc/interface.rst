Tsunami-SRE Interface Specification
===================================

Tsunami-SRE has an ingress and an egress AXI4-Stream of 512 bits on
``core_clk``, an AXI4-Lite slave on ``cfg_clk`` and 16 scan chains. You queue a
descriptor for every tile through AXI4-Lite, send the tile's row records on
``s_axis`` and receive its column records and a trailer on ``m_axis``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, ``core_clk`` divided by two, rising edges on
       ``core_clk`` rising edges
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, synchronous
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - register reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 512
     - core_clk
     - ingress beat, halfword h in bits 16h+15:16h
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - ingress beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - beat that ends the tile
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - ingress beat accepted, one of two registered permits selected by
       ``s_axis_tlast``. The permit of beat 1 of a bitmap tile is also
       withdrawn by the registered zero test of the landed beat 0
   * - ``m_axis_tdata``
     - out
     - 512
     - core_clk
     - egress beat, halfword h in bits 16h+15:16h
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - egress beat valid, driven from a flop
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - trailer beat, low while ``m_axis_tvalid`` is low
   * - ``m_axis_tid``
     - out
     - 12
     - core_clk
     - tag of the tile's descriptor
   * - ``m_axis_tdest``
     - out
     - 32
     - core_clk
     - destination of the tile's descriptor
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - egress beat accepted
   * - ``s_axil_awaddr``
     - in
     - 12
     - cfg_clk
     - write byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - cfg_clk
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - cfg_clk
     - write address accepted
   * - ``s_axil_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg_clk
     - ignored, every write writes all 32 bits
   * - ``s_axil_wvalid``
     - in
     - 1
     - cfg_clk
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - cfg_clk
     - write data accepted
   * - ``s_axil_bresp``
     - out
     - 2
     - cfg_clk
     - OKAY (2'b00) or SLVERR (2'b10)
   * - ``s_axil_bvalid``
     - out
     - 1
     - cfg_clk
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - cfg_clk
     - write response accepted
   * - ``s_axil_araddr``
     - in
     - 12
     - cfg_clk
     - read byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - cfg_clk
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - cfg_clk
     - read address accepted
   * - ``s_axil_rdata``
     - out
     - 32
     - cfg_clk
     - read data, held from one read response to the next and cleared by a
       cfg reset
   * - ``s_axil_rresp``
     - out
     - 2
     - cfg_clk
     - always OKAY
   * - ``s_axil_rvalid``
     - out
     - 1
     - cfg_clk
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - cfg_clk
     - read data accepted
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and test enable of every clock gate, 0 in
       functional mode
   * - ``scan_in``
     - in
     - 16
     - scan
     - chain inputs, chain 0 on ``cfg_clk`` and chains 1 to 15 on
       ``core_clk``, unconnected in the RTL
   * - ``scan_out``
     - out
     - 16
     - scan
     - chain outputs, tied low in the RTL

Every AXI4-Lite output comes from a flop. ``s_axis_tdata`` goes straight into
the ingress registers, and the 32 data pins of each bit slice also feed one
32-input zero test in front of that slice's flag register. ``s_axis_tvalid``
and ``s_axis_tlast`` form the handshake, which selects the next state of the
ingress, tile and queue registers. ``s_axis_tlast`` also selects
``s_axis_tready`` through one multiplexer, so a beat that ends a tile can be
held while other beats are taken. The top-level parameter ``ALIGN_BEATS``
(default 2, allowed 2 or 3) changes neither what the ports carry nor the
throughput and latency bounds.

Programming
-----------

After reset, wait until ``STATUS.CORE_RESET`` reads 0. For every tile, write
the destination to ``DESC_DEST`` and then write ``DESC_PUSH`` with the format
and the tag. Set ``CTRL.ENABLE`` to let tiles start. The engine starts a tile
when the descriptor at the head of the queue is ready and ``ENABLE`` is set,
and the handshake of the tile's first ingress beat pops the descriptor. A tile
of one beat (``s_axis_tlast`` on its first beat) starts, and pops its
descriptor, when that beat enters the ingress ring, at a ``core_clk`` edge
after the beat is first offered and no later than its handshake. From then on
it runs to its trailer, even if ``CTRL.ENABLE`` is cleared or a cfg reset
empties the queue. Tiles leave in the order of their descriptors. ``TILES_IN``
and ``TILES_OUT`` count the tiles, and ``ERROR`` collects the format errors.

Stream formats
--------------

Elements
~~~~~~~~

An element is 16 bits and is carried opaque. It is zero when bits 14:0 are
zero, so 0x0000 and 0x8000 are zero. Every other code, NaN included, is
nonzero.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 45:44
     - format
     - 0 bitmap, 1 2:4 (2 and 3 are refused at the push)
   * - 43:32
     - tag
     - sent on ``m_axis_tid``
   * - 31:0
     - destination
     - sent on ``m_axis_tdest``

Ingress records
~~~~~~~~~~~~~~~

Record r of an ingress tile gives row r of the tile as 32 dense elements.
Every record of a tile has the tile's format.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Format
     - Layout
     - Length in halfwords
   * - bitmap (0)
     - hw0 = mask[15:0], hw1 = mask[31:16], then the present elements in
       ascending j (bit j set means element j is present)
     - 2 + popcount(mask)
   * - 2:4 (1)
     - hw0 = index[15:0], hw1 = index[31:16], then v0 and v1 of group 0, v0
       and v1 of group 1, up to group 7
     - 18

A bitmap record expands so that the i-th set bit of the mask, counting up,
takes the i-th value, and absent elements are zero. A present element may
carry a zero code. It is stored as it is and dropped at egress.

Group g of a 2:4 record covers elements 4g to 4g+3 and has the positions
p0 = index[4g+1:4g] and p1 = index[4g+3:4g+2]. Element 4g+p0 takes v0,
element 4g+p1 takes v1 and the other two are zero. A group with p0 >= p1 is a
format error. Its four elements are all zero, ``ERROR.PAIR_ORDER`` is set and
the record still occupies 18 halfwords.

Ingress tile
~~~~~~~~~~~~

The 32 records of a tile are packed back to back from halfword 0 of the
tile's first beat. The beat that holds the end of record 31 carries
``s_axis_tlast``, and the rest of that beat is padding, which is ignored. A
new tile always starts on a new beat.

Egress tile
~~~~~~~~~~~

Egress record j is column j of the tile as a bitmap record. Mask bit i is set
when element (i, j) of the tile is nonzero under the zero test above, so -0 is
dropped, and the values follow in ascending i. Record j is L_j = 2 +
popcount(mask_j) halfwords long.

Record 0 starts at halfword 0 of the first payload beat. When it is at most
32 halfwords long, the rest of that beat is zero and record 1 starts at
halfword 0 of the second payload beat. When it holds 31 or 32 values (33 or 34
halfwords), it runs into the second beat and record 1 follows it directly.
Records 1 to 31 are packed back to back, and the last payload beat is padded
with zeros. The offset o_j of record j in halfwords from the start of the
first payload beat is therefore:

- o_0 = 0
- o_1 = max(32, L_0)
- o_j = o_(j-1) + L_(j-1) for j = 2 to 31

The tile has ceil((o_31 + L_31) / 32) payload beats, followed by one trailer
beat whose halfword j is o_j. ``m_axis_tlast`` is 1 on the trailer beat and 0
on every payload beat. ``m_axis_tid`` and ``m_axis_tdest`` carry the tile's
tag and destination on every beat. ``m_axis_tvalid`` can drop between two
beats of a tile.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Tile
     - Trailer offsets
     - Payload beats
     - Total beats
   * - all zero
     - 0, 32, 34, 36, ... 92
     - 3
     - 4
   * - dense
     - 0, 34, 68, ... 1054
     - 34
     - 35

Registers
---------

Addresses are byte addresses of 12 bits, and bits 1:0 are ignored. The
register fields live in the cfg domain, except the fields marked core, which
are core-domain registers that a read samples at a ``cfg_clk`` edge (see Where
requests meet). Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 15 8 14 35

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     - ID
     - RO
     - 0x5352_0100
     - constant
   * - 0x004
     - ``CTRL``
     - 0
     - ENABLE
     - RW
     - 0, cfg reset
     - tiles may start
   * - 0x008
     - ``STATUS``
     - 5:0
     - LEVEL
     - RO
     - 0
     - descriptors queued, 0 to 32, the prefetched one included, and 0 from
       the ``cfg_clk`` edge at which a core reset sets CORE_RESET
   * -
     -
     - 8
     - FULL
     - RO
     - 0
     - LEVEL is 32
   * -
     -
     - 9
     - EMPTY
     - RO
     - 1
     - LEVEL is 0
   * -
     -
     - 16
     - CORE_RESET
     - RO
     - 1 during core reset
     - the core domain is in reset (its cfg view)
   * -
     -
     - 17
     - BUSY
     - RO, core
     - 0
     - a tile has started and its trailer beat is not yet taken
   * - 0x00C
     - ``ERROR``
     - 0
     - TLAST_EARLY
     - RW1C, core
     - 0, core reset
     - sticky, set by an early ``s_axis_tlast``
   * -
     -
     - 1
     - TLAST_LATE
     - RW1C, core
     - 0, core reset
     - sticky, set by a late ``s_axis_tlast``
   * -
     -
     - 2
     - PAIR_ORDER
     - RW1C, core
     - 0, core reset
     - sticky, set by a 2:4 group with p0 >= p1
   * - 0x010
     - ``DESC_DEST``
     - 31:0
     - DEST
     - RW
     - 0, cfg reset
     - destination for the next push
   * - 0x014
     - ``DESC_PUSH``
     - 1:0
     - FORMAT
     - WO
     -
     - a write pushes {FORMAT, TAG, ``DESC_DEST``}, reads return 0
   * -
     -
     - 27:16
     - TAG
     - WO
     -
     - tag of the pushed descriptor
   * - 0x018
     - ``TILES_IN``
     - 31:0
     - COUNT
     - RO, core
     - 0, core reset
     - tiles whose ``s_axis_tlast`` beat was taken, wraps at 2^32
   * - 0x01C
     - ``TILES_OUT``
     - 31:0
     - COUNT
     - RO, core
     - 0, core reset
     - tiles whose trailer beat was taken, wraps at 2^32

After both resets, with no traffic, ``STATUS`` reads 0x0000_0200. A read of any
other address returns 0 with OKAY, and a write to it is ignored with OKAY.
Writes to RO fields are ignored with OKAY. ``rresp`` is always OKAY, and
``bresp`` is SLVERR only for a refused push.

AW and W are accepted independently and in either order. Each has a
one-entry holding register, and ``awready`` (``wready``) is high while its
holding register is empty. The write is performed at the first ``cfg_clk``
edge after the later of the two handshakes, and ``bvalid`` rises at that edge.
Both holding registers are freed at the B handshake, so the next AW or W is
accepted only after it. One read is outstanding at a time. ``arready`` is
high while no read is outstanding. The read is performed at the first
``cfg_clk`` edge after its AR handshake, where ``rdata`` takes the
register's value and ``rvalid`` rises.

Resets
------

Each reset port is registered and pipelined into an active-high level, and
each domain sees the other's reset as a registered level. Edges are counted
from the edge that samples the reset port low or high, so ``core_reset`` and
``cfg_reset`` last as long as their ports are held low.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - Rises at
     - Falls at
   * - ``core_reset``
     - the second ``core_clk`` edge after the edge that samples
       ``core_rst_n`` low
     - the second ``core_clk`` edge after the edge that samples
       ``core_rst_n`` high
   * - ``cfg_reset``
     - the first ``cfg_clk`` edge after the edge that samples ``cfg_rst_n``
       low
     - the first ``cfg_clk`` edge after the edge that samples ``cfg_rst_n``
       high
   * - ``cfg_reset_at_core``
     - the first ``core_clk`` edge after ``cfg_reset`` rises
     - the first ``core_clk`` edge after ``cfg_reset`` falls
   * - ``core_reset_at_cfg``
     - the first ``cfg_clk`` edge after ``core_reset`` rises
     - the first ``cfg_clk`` edge after the ``core_clk`` edge that follows the
       fall of ``core_reset``

The ready and valid outputs of the streams and of AXI4-Lite fall at the edge
that samples their reset port low, because the peers are reset by the same
port (Integration Notes, section Resets). An output that falls at an edge
is low in the cycle after it.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Outputs
     - Fall at
     - Rise again at
   * - ``s_axis_tready``
     - the edge that samples ``core_rst_n`` low
     - once the first tile after the reset can start, which needs a
       descriptor pushed after the reset and ``ENABLE``, and never before the
       third ``core_clk`` edge after the edge that samples ``core_rst_n`` high
   * - ``m_axis_tvalid``
     - the edge that samples ``core_rst_n`` low
     - the first egress beat of the next tile
   * - ``awready``, ``wready``, ``arready``
     - the edge that samples ``cfg_rst_n`` low
     - the second ``cfg_clk`` edge after the edge that samples ``cfg_rst_n``
       high
   * - ``bvalid``, ``rvalid``
     - the edge that samples ``cfg_rst_n`` low
     - the response to an access accepted after the reset

A stream beat taken or sent at the edge that samples ``core_rst_n`` low
belongs to the tiles that the reset drops. A push while
``core_reset_at_cfg`` is high (``STATUS.CORE_RESET`` reads 1) gets SLVERR and
queues nothing.

The effect of each reset inside the block is given in the Specification,
section Resets. At the ports the cases below follow from it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - an access not yet performed at the edge that samples ``cfg_rst_n`` low
       (a write whose later handshake, or a read whose AR handshake, is at
       that edge or at the ``cfg_clk`` edge before it)
     - dropped, neither performed nor answered
   * - an access performed before the edge that samples ``cfg_rst_n`` low,
       its response not taken by that edge
     - a write keeps its effect until the reset clears it, so a push stays
       queued and a CTRL write of 1 lets tiles start. The response is
       dropped.
   * - an access presented in the cycle after the edge that samples
       ``cfg_rst_n`` high
     - accepted at the third ``cfg_clk`` edge after that edge and performed
       as usual (a push also needs ``STATUS.CORE_RESET`` at 0)
   * - the first ingress beat after a core reset
     - starts a new tile under the first descriptor pushed after the reset
   * - core reset in mid-tile
     - every tile in flight is dropped, and both streams restart at a tile
       boundary because their peers are reset with the core
   * - cfg reset while a descriptor is prefetched and its tile has not
       started
     - the tile can still start up to the fourth ``core_clk`` edge after the
       ``cfg_clk`` edge that samples ``cfg_rst_n`` low, because the start
       permit is registered a cycle ahead, and then runs to its trailer with
       the prefetched descriptor. Otherwise the descriptor is dropped with the
       rest of the queue, and the next tile waits for a new push and
       ``ENABLE``.
   * - cfg reset while a tile runs
     - the tile runs to its trailer with its tag and destination
   * - ``core_rst_n`` low for a single ``core_clk`` cycle
     - a full core reset, which the cfg domain also sees, so the queue is
       emptied on both sides, ``STATUS.LEVEL`` reads 0 once
       ``STATUS.CORE_RESET`` reads 1, and no descriptor pushed before the
       reset starts a tile
   * - both resets together, released in either order
     - both domains start empty, and pushes are accepted once
       ``STATUS.CORE_RESET`` reads 0

Where requests meet
-------------------

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a read and a write performed at the same ``cfg_clk`` edge on one
       register
     - the read returns the value before the write
   * - AW accepted before W
     - ``awready`` stays low, W is accepted when it comes, and then the write
       is performed
   * - W accepted before AW
     - ``wready`` stays low, AW is accepted when it comes, and then the write
       is performed
   * - AW and W in the same cycle
     - both are accepted in that cycle
   * - a second AW or W while a write waits for its B handshake
     - not accepted until the B handshake
   * - a second AR while a read is outstanding
     - not accepted until the R handshake
   * - ``DESC_DEST`` written, then ``DESC_PUSH``
     - the push uses the value of the last ``DESC_DEST`` write performed
       before it
   * - a read of a core field after it changes in the core
     - the read shows the value that the field had in the ``core_clk`` cycle
       that ends at the edge where the read is performed. ``TILES_IN`` counts
       an ``s_axis_tlast`` beat from the edge of its handshake, and
       ``STATUS.BUSY`` rises at the edge at which a tile starts.
       ``TILES_OUT`` and the fall of ``STATUS.BUSY`` follow a trailer
       handshake at the next ``core_clk`` edge.
   * - a read of ``ERROR`` after a write that clears bits
     - a read performed at the write's edge shows the bits before the clear,
       and a read performed at a later edge shows them cleared unless an
       error set them again
   * - an error set in the same core cycle as its clear arrives
     - the set wins and the bit stays 1
   * - ``CTRL.ENABLE`` cleared while tiles run
     - a tile that has started (at the ``core_clk`` edge that takes its first
       beat, or at which a tile of one beat enters the ingress ring) runs to
       its trailer, and no later tile starts

Descriptor queue
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - push with FORMAT 2 or 3
     - SLVERR, nothing queued
   * - push to a full queue (``STATUS.FULL`` = 1)
     - SLVERR, nothing queued
   * - push to a full queue just after a tile start frees an entry
     - ``FULL`` is judged on the cfg copy of the read pointer, which takes
       the pointer at every ``cfg_clk`` edge. The push gets SLVERR until that
       copy takes the new pointer at the first ``cfg_clk`` edge after the
       start (the ``core_clk`` edge that takes the tile's first beat, or at
       which a tile of one beat enters the ingress ring). A push
       or a read of ``STATUS`` performed after that edge sees the freed
       entry.
   * - push while the core is in reset (``STATUS.CORE_RESET`` = 1)
     - SLVERR, nothing queued
   * - push performed before a core reset is seen by the cfg domain
     - OKAY, and the reset then empties the queue with it
   * - push during a cfg reset
     - not accepted (ready outputs low)
   * - push of an entry and read of the same entry
     - never happens, because an entry is read only after the core sees the
       write pointer pass it and is overwritten only after the cfg domain
       sees the read pointer pass it

Streams
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - a tile boundary inside the ingress window
     - every beat is tagged with its tile's format as it enters, so records
       of the two tiles are expanded each in their own format
   * - the first beat of a tile with no descriptor at the head, ``ENABLE``
       at 0 or the tile FIFO full
     - ``s_axis_tready`` stays low until the tile can start
   * - ``s_axis_tready`` low in mid-tile
     - normal, beats are taken while the ingress ring has room, and a beat
       that can end a tile waits until its first egress beat can follow
       within the latency bound (Specification, section Pacing guard)
   * - a beat with ``s_axis_tlast`` that the pacing guard holds
     - the beat is copied into the ingress ring while ``s_axis_tready`` is
       low, and its handshake follows when the guard allows it. The source
       must therefore keep the beat and ``s_axis_tlast`` unchanged from the
       cycle in which it raises ``s_axis_tvalid`` until the handshake, as
       AXI4-Stream requires
   * - ``m_axis_tready`` low at any beat (first payload, middle, last
       payload or trailer)
     - the beat and its ``tid``, ``tdest`` and ``tlast`` stay unchanged until
       the handshake and nothing is lost. Upstream stages stop at their own
       limits, and ``s_axis_tready`` eventually drops. The latency bound
       holds only for a tile with ``m_axis_tready`` high over the window given
       in the Specification, section Latency
   * - read and write of one staging bank row
     - never happens, because the writer and the reader hand each row group
       of a half to each other (Specification, section Ping-pong and
       row-group release)

Errors and reserved codes
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Case
     - Outcome
     - ERROR bit
   * - early ``s_axis_tlast`` (on a beat that does not hold the end of
       record 31)
     - the tile closes at that beat. Records that end inside the tile are
       kept, a record that starts but does not end in it is dropped, and the
       missing rows are zero. The tile is output.
     - TLAST_EARLY
   * - late ``s_axis_tlast`` (record 31 ends in a beat without it)
     - every further beat up to and including the next beat with
       ``s_axis_tlast`` is taken and discarded. The tile is output as usual,
       possibly before the discarded beats end, so ``TILES_OUT`` can briefly
       run ahead of ``TILES_IN``.
     - TLAST_LATE
   * - 2:4 group with p0 >= p1
     - the group's four elements are zero and the record keeps 18 halfwords.
       A record dropped by an early ``s_axis_tlast`` or discarded after a
       late one sets no PAIR_ORDER.
     - PAIR_ORDER
   * - descriptor format 2 or 3
     - refused at the push with SLVERR, so the queue never holds one
     -
   * - ``wstrb`` other than all ones, address bits 1:0 set, unused bits of
       ``DESC_PUSH``
     - ignored
     -
