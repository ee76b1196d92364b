Langen-ZAE integration notes
============================

Langen-ZAE (``zae``) is a flat sky130hd block with ten SRAM macros. It takes
append commands and data from the host write buffer on its west edge and
sends units of 4 KiB to four flash channel controllers on its east edge. It
runs on two asynchronous clocks, ``core_clk`` at 80 MHz and ``ch_clk`` at
85 MHz. This note gives you what you need to place the block in the chip,
power, clock, reset and test it, and read its hand-off views. The behaviour
at the ports is specified in the interface specification.

This note describes release 1.4, the final database of run r27, built from
an empty build folder with the layout stages of d13e8eb and signed off at
d13e8eb (record "Release 1.4"). Its sign-off gives SIGNOFF PASS with 29
checks passing, with setup +0.195 ns at ss, hold +0.074 ns at ff in both
modes and clean routing, drc, lvs and antenna. The project's own checks still miss the plan's tree
transition and trunk targets, so ``make signoff`` ends with an error although
sign-off passes (see What is open). Where a section gives figures of an
earlier run (r14, run of commit b103d61, or release 1.1), it names that run;
those sections were not measured again on release 1.4.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - (0, 0) to (5000, 1530) um, 7.65 mm2, aspect ratio 3.27
   * - Core
     - (10, 10) to (4990, 1520) um
   * - Orientation
     - R0 as delivered, with the west edge towards the host write buffer
       and the east edge towards the channel controllers
   * - Source
     - ``flow/config.mk`` at commit 830cccc

Run r4 was 4540 um wide. The locked outline keeps the height of 1530 um and
the core margin of 10 um, so the pin and supply strap heights stay as they
were, and the east edge moved from x = 4540 um to x = 5000 um (run r5).

Pins
----

Every signal pin is a met3 rectangle 0.30 um high and 1.0 um long, flush with
the die edge. Each edge is divided evenly over the core height, in the order
of ``flow/pins/west.txt`` and ``flow/pins/east.txt`` from south to north, with
one empty slot between groups. That gives a pitch of 5.27 um on the west edge
(283 pins) and 1.90 um on the east edge (790 pins). The long sides carry no
pins.

.. list-table:: West edge, south to north
   :header-rows: 1

   * - Group
     - Pins, in order
     - Count
     - y (um)
   * - Commands
     - ``cmd_tdata[0]`` to ``[63]``, ``cmd_tvalid``, ``cmd_tready``
     - 66
     - 13.26 to 355.98
   * - Completions
     - ``cpl_tdata[0]`` to ``[63]``, ``cpl_tvalid``, ``cpl_tready``
     - 66
     - 366.18 to 708.90
   * - Clock, reset and test
     - ``scan_in[0]`` to ``[7]``, ``scan_en``, ``test_mode``, ``core_rst_n``,
       ``core_clk``, ``scan_out[0]`` to ``[7]``
     - 20
     - 719.10 to 819.06
   * - Append data
     - ``wdata_tdata[0]`` to ``[127]``, ``wdata_tvalid``, ``wdata_tready``,
       ``wdata_tlast``
     - 131
     - 829.94 to 1514.70

.. list-table:: East edge, south to north
   :header-rows: 1

   * - Group
     - Pins, in order
     - Count
     - y (um)
   * - Channel 0
     - see below
     - 197
     - 11.22 to 383.18
   * - Channel 1
     - see below
     - 197
     - 387.26 to 759.22
   * - Channel clock and reset
     - ``ch_clk``, ``ch_rst_n``
     - 2
     - 763.30, 764.66
   * - Channel 2
     - see below
     - 197
     - 768.74 to 1140.70
   * - Channel 3
     - see below
     - 197
     - 1144.78 to 1516.74

Within each channel ``N`` the pins run ``chN_tdata[0]`` to ``[127]``,
``chN_tuser[0]`` to ``[31]``, ``chN_tlast``, ``chN_tvalid``, ``chN_tready``,
``chN_ack_tdata[0]`` to ``[31]``, ``chN_ack_tvalid``, ``chN_ack_tready``.
This is the channel controllers' pin order. Give each controller its pins in
the same order and at the same heights, facing the block, so that every
channel connects by straight met3 wires.

``core_clk`` is at y = 776.90 um on the west edge, and ``ch_clk`` at
y = 763.30 um on the east edge. The exact place of every pin is in
``zae.lef``.

Keep-outs and halo
------------------

The abstract blocks nwell, pwell, li1 and met1 to met5 over the whole width
of the block, from y = 10.64 um to y = 1518 um, since the block uses met5 for
its supply straps and clock trunks. Route nothing across the block. Keep a
halo of 10 um along the west and east edges free of your cells, so that you
can reach every met3 pin along its own track and bring your met5 supply
straps up to the block's strap ends. The block draws nothing within 10.6 um
of its south and north edges, so other blocks may abut there.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.60 V at ss), which also
feeds the SRAMs' ``vccd1`` and ``vssd1``. Supply enters only at the ends of
the horizontal met5 straps, on the west and east edges, and nowhere else. The
pins are those strap ends.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Pin size (um)
     - Heights (um)
     - Pins
   * - ``VSS``
     - met5
     - 1.6 x 1.6
     - 23.68 + 27.2 k, k = 0 to 54
     - 55 on each edge
   * - ``VDD``
     - met5
     - 1.6 x 1.6
     - 37.28 + 27.2 k, k = 0 to 54
     - 55 on each edge

met5 is the top metal of the kit, so there is no layer to come down from.
Run your own met5 straps at these heights and widths and join them end to end
with the block's straps on both edges.

The static drop limit is 2% per rail at ss (32 mV), shared between the block
and the chip, since their drops add.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - Block power at ss
     - 181.9 mW, about 114 mA per rail
     - sign-off of r14, with 5 mW per 512x32 and 3 mW per 256x32 SRAM
   * - Drop inside the block
     - 1.10% (17.7 mV) on VDD, 1.09% (17.4 mV) on VSS
     - sign-off of r14, every strap end held at the supply
   * - Share taken by the block
     - 1.2% (19.2 mV)
     - the expected drop with margin
   * - Share left to you
     - 0.8% (12.8 mV)
     - from the supply to every strap end, at the block's current

The block's figure assumes that all 220 strap ends are fed, from both edges,
and that the ends of one net sit at the same voltage. If you feed one edge
only, the drop across the 5 mm straps is far larger than the block's share.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Setup / hold uncertainty
   * - ``core_clk``
     - west, y = 776.90 um
     - 12.5 ns (80 MHz)
     - 40 ns
     - 0.40 / 0.05 ns
   * - ``ch_clk``
     - east, y = 763.30 um
     - 11.764 ns (85 MHz)
     - 40 ns
     - 0.45 / 0.05 ns

The clocks are asynchronous to each other, and the block carries every
crossing between them. Each clock enters at its pin only. ``core_clk`` runs on
a met5 and met4 trunk from the west pin to the middle of the strip, and
``ch_clk`` on a short trunk in the east region.

The port budgets, 5.0 ns on the west edge and 5.5 ns on the east edge, count
from the mean clock arrival at the block's registers. Your tree must
therefore reach the block's clock pin earlier than the registers on your side
of the interface by the block's mean insertion delay, and your timing must
allow for the skew among the block's port registers.

.. list-table:: Port registers, release 1.4
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``ch_clk``
   * - Mean arrival at the port registers, ss
     - 3.427 ns
     - 1.398 ns
   * - Mean arrival at the port registers, tt and ff
     - 1.910 ns and 1.294 ns
     - 0.773 ns and 0.525 ns
   * - Skew of the port registers about the mean, ss
     - 0.210 ns (limit 0.5 ns)
     - 0.182 ns

The figures are those of release 1.4's sign-off report (record "Release
1.4"). All of them rest on the SRAMs' typical-only views and are estimates.
Each Liberty view also carries the insertion of its corner as
``min_clock_tree_path`` and ``max_clock_tree_path`` on both clock pins, for
your clock tree tool.

With the inverter trunk of the plan's clock section and the skew stage
after routing, release 1.4's final database gives these figures in the
project's clock check, with sign-off's extraction of each corner (record
"Release 1.4"). The views of release 1.4 carry them.

.. list-table:: Insertion delay and skew, release 1.4
   :header-rows: 1

   * - Figure
     - ``core_clk``
     - ``ch_clk``
   * - Latest arrival at a register or SRAM clock pin, ss
     - 3.947 ns (target 4.0 ns)
     - 1.686 ns
   * - Skew over every register and SRAM clock pin, ss
     - 0.472 ns (target 0.6 ns)
     - 0.331 ns
   * - Latest arrival and skew, tt
     - 2.177 ns and 0.297 ns
     - 0.899 ns and 0.157 ns
   * - Latest arrival and skew, ff
     - 1.455 ns and 0.184 ns
     - 0.602 ns and 0.102 ns

Resets
------

``core_rst_n`` resets the ``core_clk`` domain and ``ch_rst_n`` the ``ch_clk``
domain. Each is active low, asserted asynchronously and released inside the
block through a two-flop synchronizer, so you may release it at any time.

.. list-table::
   :header-rows: 1

   * - Rule
     - Requirement
   * - Minimum length
     - 16 periods of the slower clock, with both clocks running: 200 ns in
       functional use
   * - Order
     - Either reset may be asserted alone, or both together, in any order
       and overlap
   * - While in reset
     - ``cmd_tready`` and ``wdata_tready`` are low during a core reset,
       ``chN_ack_tready`` during a channel reset and from the fourth
       ``ch_clk`` edge after ``core_rst_n`` falls, ``cpl_tvalid`` during a
       core reset and ``chN_tvalid`` during a channel reset. The interface
       specification gives the edges after each release
   * - Channel reset
     - Each channel controller must drop the acknowledgments that it owes
       when ``ch_rst_n`` is asserted, since that reset clears the block's
       count of units in flight
   * - Scan shift
     - Both resets are held high, and ``test_mode`` bypasses the
       synchronizers

A core reset alone ends a unit that a channel has started with one abort
beat, and a beat already offered on ``chN_`` stays offered until it is taken.
A channel reset alone fails every unit sent and not yet acknowledged. The
interface specification gives the full effect of each reset.

Scan chains
-----------

Scan is full, with separate chains for each clock domain. Every chain port is
on the west edge.

.. list-table:: Chains of run r14
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Ports
   * - 0 to 5
     - ``core_clk``
     - 2,574, 2,574, 2,573, 2,574, 2,574, 2,574
     - ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``
   * - 6 and 7
     - ``ch_clk``
     - 700 and 700
     - ``scan_in[6]``, ``[7]``, ``scan_out[6]``, ``[7]``

To shift, hold ``scan_en`` and ``test_mode`` at 1 and both resets at 1, and
run both clocks at 40 ns (25 MHz). ``test_mode`` enables every clock gate
through its test input and bypasses the reset synchronizers. The scan ports
have the same budget as the other west ports (5.0 ns), counted on
``core_clk`` for chains 0 to 5 and on ``ch_clk`` for chains 6 and 7.
``scan_en`` reaches every scan flop (16,843 in r14) and the test enables of
about 2,300 clock gate copies through a buffer tree, and no sign-off mode
times its changes (the flow bounds them at 40 ns), so change it only with a
full shift cycle before the next capture edge. In functional use tie
``scan_en`` and ``test_mode`` to 0. The order of every chain is written by
the flow to ``scan_chains.txt`` in its reports folder. In r14 the scan shift
simulation of the final netlist passed on all eight chains, at the lengths in
the table.

Hand-off views
--------------

``make views`` writes the views from the routed database
(``6_final.odb``) into ``build/views/handoff``, and then reads each one back.
It fails if a view cannot be read.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``zae.gds``
     - The layout, with the SRAMs' layout as referenced cells, top cell ``zae``
   * - ``zae.lef``
     - Abstract (``write_abstract_lef -bloat_occupied_layers``): pins, and an
       obstruction on every layer that the block uses
   * - ``zae_ss_100C_1v60.lib``, ``zae_tt_025C_1v80.lib``,
       ``zae_ff_n40C_1v95.lib``
     - Timing models of the ``func`` mode (``write_timing_model``), each
       written in an OpenROAD session of its own, with the grade derates of
       its corner
   * - ``zae.v``, ``zae.pg.v``
     - Final netlist without and with supply connections, fill and tap
       cells left out
   * - ``zae_ss_100C_1v60.spef``, ``zae_tt_025C_1v80.spef``,
       ``zae_ff_n40C_1v95.spef``
     - Parasitics at each extraction corner of sign-off, for ``zae.v``
   * - ``zae_func.sdc``, ``zae_shift.sdc``
     - The constraints of each mode as sign-off reads them, as plain SDC
   * - ``zae_grade_ss_100C_1v60.sdc`` and the tt and ff files
     - The grade derates of each corner
   * - ``read_back.log``
     - What the read-back found

The parasitics are extracted afresh with the kit's OpenRCX rules (max at ss,
nom at tt, min at ff) and the via resistances that sign-off uses. On run r4
they were equal to sign-off's own. Names in ``zae.v`` hold ``/`` as part of a
flat name, so the SPEF escapes each one (``u_alloc\/hold30215``).

The SDC files name only the block's ports and cells. Their port delays use
``-reference_pin`` on the register clock pin nearest the mean clock arrival
at ss, as sign-off does, and the derates are left to the grade files. The
grade derates are 5% early and late on cells and nets at every corner, with
the late cell derate raised by 4% at ss for aging (1.092), and 10% each way on
the SRAMs' typical-only arcs, aged in the same way at ss (1.144). Hold is
checked unaged.

To time the block flat at a corner, read it as follows. In the read-back of
run r14, OpenSTA gave the block's sign-off setup and hold slack with these
views exactly at ss (+0.121 ns and +0.252 ns), and the shift mode's as well
(+2.733 ns and +0.252 ns). At tt and ff, where sign-off picks its own
reference pins, setup came within 10 ps (3.056 against 3.049 ns, 4.184
against 4.174 ns) and hold within 6 ps (0.154 against 0.148 ns, 0.083
against 0.083 ns).

.. code-block:: tcl

   read_liberty sky130_fd_sc_hd__ss_100C_1v60.lib
   read_liberty sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
   read_liberty sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
   read_verilog zae.v
   link_design zae
   read_spef zae_ss_100C_1v60.spef
   read_sdc zae_func.sdc
   read_sdc zae_grade_ss_100C_1v60.sdc

Sign-off uses copies of the SRAM Liberty without the 0.04 ns transition limit
on ``addr0``, ``addr1`` and ``wmask0``, which no cell meets. With the kit's
files you will see those pins reported against that limit.

Reading the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

Read one model per corner, each into its own corner or session. The models
already hold the grade derates, so exclude the cell from your own derates
(``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
``zae_<corner>/zae``). The SRAM arcs in them come from typical-only views, so
every model is an estimate, and says so in its header.

Each model is written with the input drivers of the SDC taken away, keeping
their transitions, so that your own driver delay is not counted twice. Note
these limits of the models:

- A clock to output arc gives the late time only. For hold at your side of
  the outputs, the earliest time is lower (in the header of release 1.4:
  3.963 ns for ``core_clk`` and 2.019 ns for ``ch_clk`` at ss).
- The clock to output arcs begin at the block's clock pin, so you must
  count each output budget from the reference pin's clock arrival yourself,
  as flat timing does: the late arrival for setup and the early one for
  hold. The model's header gives both. The model also counts the SDC's
  0.020 pF output load twice, so its output setup is 11 to 21 ps
  pessimistic at ``scan_out[6]`` and ``scan_out[7]`` (release 1.4:
  1.546 ns against 1.567 ns flat at ss).
- At ff, the worst input misses hold by 16 ps in the model and flat when
  no driver delay is added. It is ``ch3_ack_tdata[9]``, an acknowledgment
  input of channel 3. Your driver and wire must add at least 16 ps there.
  With the SDC's ``buf_2`` drivers, sign-off holds the channel 3
  acknowledgment inputs at +0.074 ns at ff (release 1.4).

The read-back timed each model against the SDC's port budgets and compared it
with flat timing of the routed block without input drivers. Each cell gives
the model's slack first.

.. list-table:: Worst port slack of release 1.4 (ns), model and flat
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ss
     - 0.417 and 0.418
     - 0.056 and 0.056
     - 1.546 and 1.567
     - 1.178 and 0.805
   * - tt
     - 3.224 and 3.224
     - 0.020 and 0.019
     - 3.816 and 3.830
     - 0.554 and 0.396
   * - ff
     - 4.286 and 4.286
     - -0.016 and -0.016
     - 4.709 and 4.720
     - 0.348 and 0.240

The worst input setup path is ``scan_in[6]`` at every corner, the worst
output setup path ``scan_out[6]`` at ss and tt and ``scan_out[7]`` at ff,
the worst input hold path ``ch3_ack_tdata[9]`` and the worst output hold
path ``ch1_tdata[10]``. These are the read-back of run r27's views. The
model's output hold is optimistic by up to 0.37 ns, since its arcs give the
late time only (first item above).

For the chip's sign-off, time the block flat with the netlist, SPEF, SDC and
grade files, since that is how the block itself is signed off.

What is open
------------

Release 1.4 (run r27) passes sign-off, and ``signoff/pending`` holds no
sign-off item. The project's own checks miss two targets of the plan, so
``make signoff`` ends with an error. The tree transition miss is a known
issue of the README under the names of the slew items
``zae:electrical:slew/func/ss_100C_1v60`` and
``zae:electrical:slew/shift/ss_100C_1v60``, which hold clock path pins to
the SDC's 0.40 ns; sign-off's record of release 1.4 does not show it. The
trunk report's miss has one row in ``signoff/pending`` with a key that
begins with ``own:``, which sign-off ignores. The attempts made on each
target are listed in the README's known issues and in that row.

.. list-table:: Targets missed in release 1.4, project checks
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
   * - Transition at the ``core_clk`` tree buffers and gate copies, ss
       (``zae:electrical:slew/func/ss_100C_1v60`` and
       ``zae:electrical:slew/shift/ss_100C_1v60``)
     - 0.40 ns
     - 94 pins over, worst 0.475 ns at the trunk buffers of column 14
       north and 0.441 ns at gate copies in ``u_stage0``
   * - Trunks on met4 and met5 at double width (trunk report)
     - no problems
     - 11,828 problems, each a trunk piece on met1 to met3

No signal net has met5 wire. Balance your tree against the port registers'
mean arrival given under Clocks. The port skew itself (0.213 ns) meets
sign-off's 0.5 ns. Every leaf clock pin meets 0.22 ns at ss (worst 0.181 ns)
and 150 ps at tt (worst 105.0 ps), and the utilization of 46.22% meets the
plan's 45% within 2 points. The abstract shows met5 as used inside the
block, so route no wire of yours over it.

The input hold of the models at ff without a driver, under Reading the
timing models, is open as well.

The capture cycle of scan (``scan_en`` at 0 with ``test_mode`` at 1) is not a
timed mode.
