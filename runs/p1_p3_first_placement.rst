First placements on the designed floorplan
==========================================

These runs took the full design at ``STAGE_DEPTH`` 4 through ORFS synthesis,
the floorplan of the plan, scan flop replacement, the power grid and
timing-driven placement at the slow and fast corners, with the clock at
80 MHz from the start.

.. image:: p3_placed.png

The picture is drawn by ``scripts/layout_picture.py`` from the placed
database of p3, one colour for each unit: intake blue, allocator orange,
mapper green, parity engine red, relays cyan, dispatch purple, staging FIFOs
brown, acknowledgment FIFOs pink, generation olive, tracker grey, other cells
light grey, SRAMs black.

Depth
-----

The first synthesis (s1, Yosys on the typical library) gave 37,601 cells at
depth 4 and about 47,000 at depth 8. The flow's synthesis gave 37,890, 44,232
and 54,833 cells at depths 4, 8 and 12. Depth 4 is the legal depth nearest
the plan's 35,000 placed cells, so it was set. Placement adds about 10,000
cells (port buffers, repair buffers, the ``dout1`` buffers), so p3 has 45,771
placed cells, 31% over the plan's budget. The tracker alone is about 11,000
cells against the plan's 4,000, because it keeps sixteen window entries with
their masks, four head registers and the pipeline for the stripe-close bound.

p1: adders
----------

p1 missed by 3.18 ns on ``core_clk`` and 4.20 ns on ``ch_clk``. Both worst
paths ran through chains of ``fa_1`` cells, about 1 ns each at ss, from the
platform's adder map::

  ch3_tready (in)                       5.548
  u_stage3/_1721_/Y (nor3_4)            7.953
  u_generation/_1744_/COUT (fa_1)      10.228
  u_generation/_1743_/COUT (fa_1)      11.280
  u_generation/_1740_/COUT (fa_1)      12.872
  u_generation/_1739_/COUT (fa_1)      13.887
  u_generation/outstanding[23]/D       14.705   slack -4.077

The core paths were the tracker's 22-bit adds (``oldest`` to ``committed``,
ring read data to ``head_end``).

Fixes for p2 and p3: the adder map was left empty, so ABC builds the adders
(fewer cells as well). The tracker now stores each stripe's end offset in its
window entry and each ring entry's end offset in the ring, and splits the LBA
add over two cycles. The generation counters take a registered unit-sent
event instead of ``chN_tready`` directly.

p3
--

.. list-table::
   :header-rows: 1

   * - Figure
     - p1
     - p3
   * - core_clk WNS, slow
     - -3.180
     - +1.275
   * - ch_clk WNS, slow
     - -4.197
     - +1.659
   * - TNS
     - -329.4
     - 0
   * - WNS with global-route parasitics
     - not run
     - +0.870, +1.513
   * - Global-route overflow
     - not run
     - 0

The worst paths left in p3 are a 22-bit select in the mapper
(``u_mapper/current_stripe`` through two ``mux4`` stages to
``open_end_now``) and ``ch3_tready`` into the enable of the channel output
register.

p4
--

p4 repeats p3 from a clean build on the committed RTL, with the channel-side
changes (registered unit-sent and acknowledgment events, a registered head
slot, a registered ``chN_ack_tready``) that p3 had only in part. The flow took
19 min 26 s on 8 threads from synthesis to detailed placement.

.. image:: p4_placed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - p3
     - p4
   * - core_clk WNS, slow
     - +1.275
     - +1.173
   * - ch_clk WNS, slow
     - +1.659
     - +1.654
   * - TNS
     - 0
     - 0
   * - Synthesized cells
     - 37,890
     - 38,143
   * - Placed cells
     - 45,771
     - 45,967
   * - Utilization, plan's definition
     - 49.4%
     - 49.4%

The worst paths are the same kind as in p3: the mapper's stripe end select
(``u_mapper/open_end_now``, +1.17 ns) and the channel output register
(``u_stage0/ch_tuser``, +1.65 ns). ``scripts/check_floorplan.py`` passes on
p4. The global-route estimate was not repeated for p4.

Open
----

- The relays are placed next to the dispatch in the east rather than near x
  = 2260, and part of the tracker is pulled towards the acknowledgment relay.
  Timing is met at placement, but the long wires will grow with the clock
  tree and routing. The next pass should bound the relays to their place.
- The placed cell count is 31% over the plan's budget (see Depth).
- Hold, the clock tree, routing, IR drop and the decks have not been run.
