Tsunami-SRE Integration Notes
=============================

Tsunami-SRE is a flat hard block on ASAP7 with a 4:1 outline. It is placed
between the HBM controller on its north side and the NoC write port on its
south side, one block beside each HBM stack. The ingress stream enters on the
north long edge and the egress stream leaves on the south long edge. AXI4-Lite,
clocks, resets and scan are on the west short edge.

Clocks
------

You drive ``core_clk`` and ``cfg_clk`` from one source. ``cfg_clk`` is
``core_clk`` divided by two, and every rising edge of ``cfg_clk`` falls on a
rising edge of ``core_clk``. The periods are given in the Specification,
section Clocks. The block times every path between the two clocks in one
``core_clk`` period and has no synchronizer, so the two clocks must arrive at
the pins with their rising edges aligned. The skew between the rising edges
of the two pins must be at most 10 ps at every corner, in either direction.
The block's constraints add these 10 ps to the setup and the hold uncertainty
of every path between the two clocks (35 ps and 15 ps in A0, 35 ps and 20 ps
in B0), so a larger skew is not covered by sign-off. Time the AXI4-Lite master
on ``cfg_clk`` at the block boundary. No clock of the block is asynchronous to
another.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clocks, and either can be asserted alone. Keep these peers in the reset
domains of the block:

- The ingress stream source and the egress stream sink must be reset with
  ``core_rst_n``. A core reset drops every tile in flight, so both streams
  restart at a tile boundary only if both peers restart with it.
- The AXI4-Lite master must be reset with ``cfg_rst_n``, because the cfg
  reset drops the response of every access in progress.

After a core reset the descriptor queue is empty, so software must push
again the descriptor of every tile that was dropped or still queued.

A cfg reset also empties the queue and returns ``CTRL`` and ``DESC_DEST`` to
their reset values, but a tile can still start with a descriptor that was
prefetched or pushed just before the reset (Interface Specification, section
Resets). A push cut off by the reset may therefore have been queued and used
although it got no response. To tell, wait until the stream is idle, that is
until ``STATUS.BUSY`` reads 0 and ``TILES_IN`` equals ``TILES_OUT``, and read
``TILES_IN``. Tiles start in the order of their descriptors, so the tiles
counted since the last core reset used the first descriptors pushed since
then, and the push without a response was used only if the count reaches it.
Push again every descriptor beyond the count, then set ``CTRL.ENABLE``
again.

Port timing
-----------

The external delays below are counted from the mean clock arrival at the
port registers of the block. The block is timed with every input driven by a
``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF, so your drivers must
be no weaker and your loads no larger. The minimum delay of every port is
0 ps.

.. list-table::
   :header-rows: 1
   :widths: 44 10 16 30

   * - Ports
     - Dir
     - Clock
     - External delay
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - core_clk
     - 355 ps input delay
   * - ``s_axis_tready``
     - out
     - core_clk
     - 400 ps output delay
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tid``, ``m_axis_tdest``
     - out
     - core_clk
     - 355 ps output delay
   * - ``m_axis_tready``
     - in
     - core_clk
     - 400 ps input delay
   * - ``s_axil_*``
     - in, out
     - cfg_clk
     - 890 ps input and output delay

Every output but ``s_axis_tready`` and the m_axis beat comes straight from a
flop. ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tid`` and ``m_axis_tdest``
come from the oldest entry of the packer's beat queue through a five-way select
on registers, and ``m_axis_tlast`` is also qualified by the valid flop. The ingress
data inputs go into flops, and the 32 data pins of each bit slice also feed
one 32-input zero test in front of that slice's flag register, which the
block's inside share of 509 ps covers (Specification, section Port timing).
``s_axis_tvalid`` and ``s_axis_tlast`` form the handshake, which selects the
next state of the ingress, tile and queue registers. Two paths need care.
``m_axis_tready`` selects the next state of the packer's queue pointers in
the same cycle, so an arrival later than its budget fails timing inside the
block. ``s_axis_tlast`` selects ``s_axis_tready`` between two permits in one gate,
so the block can hold a beat that ends a tile and take the others. Both
permits come from registers only. That path runs from port to port in one cycle and leaves the
block 109 ps (889 - 25 - 355 - 400). Your ingress source must not derive
``s_axis_tlast`` from ``s_axis_tready``, or the two form a loop.

Pin order
---------

The datapath is laid out bit-major, and the stream pins follow it on both
long edges. From west to east the data pins run slice by slice, and slice s
(s = 0 to 15) holds bit s of halfwords 0 to 31. Bit 16h + s of
``s_axis_tdata`` is therefore the data pin at position 32s + h, counting from
0 at the west end of the north edge, and the same rule places
``m_axis_tdata`` on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Position
     - North edge
     - South edge
   * - 0 to 31
     - ``s_axis_tdata[0]``, ``[16]``, ... ``[496]``
     - ``m_axis_tdata[0]``, ``[16]``, ... ``[496]``
   * - 32 to 63
     - ``s_axis_tdata[1]``, ``[17]``, ... ``[497]``
     - ``m_axis_tdata[1]``, ``[17]``, ... ``[497]``
   * - 32s to 32s + 31
     - ``s_axis_tdata[s]``, ``[16 + s]``, ... ``[496 + s]``
     - ``m_axis_tdata[s]``, ``[16 + s]``, ... ``[496 + s]``
   * - 480 to 511
     - ``s_axis_tdata[15]``, ``[31]``, ... ``[511]``
     - ``m_axis_tdata[15]``, ``[31]``, ... ``[511]``

Place the pins of the HBM controller and the NoC write port in the same
order, so the stream buses run straight across the gap. ``m_axis_tready``
sits at the middle of the south edge. The exact coordinates of every pin are
in the LEF view and in the pin order file of the hand-off views,
``tsunami_sre_pins.csv`` (each pin's edge, center and layer, by edge and
position along it).

Power
-----

The block is fed at its M9 pins. Signals inside the block use M2 to M7, and
M8 and M9 carry its power mesh. The block's static IR drop budget is 2% per rail, measured from its M9 pins. The
drop of the chip grid to those pins adds to it and must be budgeted at the
chip level.

Scan
----

The block has 16 scan chains. Chain 0 shifts on ``cfg_clk`` and chains 1 to
15 on ``core_clk``. Shift runs at 100 MHz on both clocks with ``scan_en`` at 1.
Tie ``scan_en`` to 0 in functional mode, because it is also the test enable of
every clock gate.

B0 stepping
-----------

B0 is the second stepping of the block. Its function, ports, pin order,
outline, macros and clock trees are those of A0, so the LEF view, the pin
order file, the port timing and the scan setup hold for both steppings. B0
tightens two constraints.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Constraint
     - A0
     - B0
   * - hold uncertainty on each clock
     - 5 ps
     - 10 ps
   * - hold uncertainty between the two clocks
     - 15 ps
     - 20 ps
   * - signal transition
     - 150 ps
     - 100 ps
   * - clock transition
     - 80 ps
     - 80 ps

B0 is made from A0's routed layout by an ECO. It adds hold buffers, and it
resizes or buffers the drivers of nets that are slower than 100 ps. At most 5%
of A0's standard cells are added, resized or moved, and only the wires of the
nets whose pins changed are routed again. The B0 netlist is proved equivalent
to the same RTL as A0.

Time B0 with its own views, because its Liberty model, netlist, parasitics and
constraints differ from A0's. The B0 constraints are A0's with the two changes
above. The ECO record lists every cell that B0 added, resized or moved, with
its location and the reason.

DMA credits
-----------

Size the DMA credits on 20 ``core_clk`` cycles, the latency bound of the
Specification, section Latency. The bound holds for a tile while
``m_axis_tready`` is high from four ``core_clk`` cycles before its last
ingress beat until its first egress beat.

Hand-off views
--------------

Every delivered revision (A0 and B0) comes with the views below, built by
``make handoff`` from its routed database after its sign-off run, whose
extraction the timing views use. A0's views are written to
``build/flow/handoff/`` and B0's to ``build/eco/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - ``tsunami_sre.gds``
     - layout of the block (the register-file macros' cells are empty: their
       kit views have no layout)
   * - ``tsunami_sre.lef``
     - abstract with outline, pins, blockages and power pins
   * - ``tsunami_sre_slow.lib``, ``tsunami_sre_fast.lib``
     - timing models at SS and FF in the functional mode, each written in an
       OpenSTA session of its own with only that corner loaded, on sign-off's
       parasitics of that corner, and from the constraints without their
       ``set_driving_cell``, so that the model holds no driving cell of its own
   * - ``tsunami_sre.v``
     - gate-level Verilog of the routed block, without taps and fill
   * - ``tsunami_sre_slow.spef``, ``tsunami_sre_fast.spef``
     - sign-off's extracted parasitics at SS and FF
   * - ``tsunami_sre_func.sdc``, ``tsunami_sre_shift.sdc`` (B0:
       ``tsunami_sre_b0_func.sdc``, ``tsunami_sre_b0_shift.sdc``)
     - constraints of the functional and the scan shift mode, as OpenSTA reads
       the revision's constraints with that mode named

The register-file macros have a typical-only timing view, so the models'
arcs through a macro are estimates. The pin order file
``tsunami_sre_pins.csv`` is written with the views; B0's ECO script
(``eco/b0_eco.tcl``) and its record of what it added, resized and moved
(``build/eco/b0_eco.csv``) come with B0's.
