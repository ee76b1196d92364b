Langen-ZAE plan
===============

Langen-ZAE is the zone append and stripe-parity engine of an automotive
zoned-namespace SSD controller. It takes append commands and their data from
the host write buffer at the west end of a 3:1 strip, gives each append its
LBA, cuts the data into 4 KiB units, sends every unit to one of sixteen dies
behind four flash channel controllers at the east end, and adds one parity
unit to every stripe of fifteen data units. An append is completed towards the
host only when every stripe that holds its data has been programmed.

The block is hardened flat in sky130hd as one level, ``zae``, with about
35,000 placed cells and ten SRAM macros, at 80 MHz on the core clock and
85 MHz on the channel clock, and is signed off at the aged slow corner. The
ports, formats and status codes are given in the interface specification. This
document is the specification of how the block works and why it is sized as
it is.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Append intake
     - ``zae_intake``
     - Skid buffers on ``cmd_`` (64 bit) and ``wdata_`` (128 bit). Joins the
       two words of a CONFIG packet and flags malformed commands.
   * - Offset allocator
     - ``zae_allocator``
     - Zone table of 16 zones and the four open slots. Decides one command a
       cycle, in order, and issues one job for each.
   * - Stripe mapper
     - ``zae_stripe_mapper``
     - Tags every beat with its zone, slot, stripe, unit position, beat and
       channel, opens stripes in the tracker, and writes ring entries.
   * - Parity engine
     - ``zae_parity``
     - Running XOR of each slot's current stripe in eight 512x32 macros, and
       the drain of each parity unit.
   * - Channel dispatch
     - ``zae_dispatch``
     - Crossbar from data and parity to the four staging FIFOs, one unit at a
       time on each.
   * - Staging FIFO
     - ``zae_stage_fifo``
     - Asynchronous FIFO for each channel, ``STAGE_DEPTH`` entries of two
       beats, and the channel-side output register.
   * - Acknowledgment FIFO
     - ``zae_ack_fifo``
     - Four entries for each channel, from the channel domain to the core,
       with the generation filter.
   * - Completion tracker
     - ``zae_completion``
     - Stripe windows, committed pointers, and the completion ring in two
       256x32 macros.
   * - Wrappers
     - ``zae_sram_512x32``, ``zae_sram_256x32``, ``zae_clock_gate``,
       ``zae_sync``, ``zae_reset_sync``, ``zae_relay``
     - Kit macros, ``sky130_fd_sc_hd__sdlclkp`` clock gates, synchronizers,
       reset synchronizers, and the register slice used on long wires.

The signals between the units are listed in the unit boundaries note.

A command moves through the intake to the allocator, which looks up its zone,
decides the outcome and moves the write pointer in the cycle in which it
accepts the command. An accepted append becomes a WRITE job for the mapper.
The mapper takes the append's beats from the intake in order and tags each
one. The parity engine takes every tagged beat, folds it into its slot's
accumulator and passes it on. The dispatch writes the beat into the staging
FIFO of the unit's channel, and the channel side sends it out on ``chN_``.
Acknowledgments come back through the acknowledgment FIFOs to the tracker,
which closes stripes, moves committed pointers and releases completions.

Stripe and die mapping
----------------------

A unit is one LBA of 4 KiB, 256 beats of 16 bytes. Offset ``o`` within a zone
is unit position ``u = o mod 15`` of stripe ``s = o div 15``. Stripe ``s`` puts
its parity on die ``p = s mod 16`` and data unit ``u`` on die
``(p + 1 + u) mod 16``. Die ``d`` is die ``d div 4`` of channel ``d mod 4``.
Consecutive units therefore walk the four channels, every unit of one stripe
goes to a different die, and unit 0 of stripe ``s + 1`` goes to channel
``(s + 2) mod 4`` while the parity of stripe ``s`` goes to channel ``s mod 4``.

The allocator keeps the stripe and unit position of each zone's write pointer
next to the pointer and steps them with it, so no division is needed. A short
close moves the write pointer up to the next multiple of 15. A zone therefore
always opens at unit 0 of a stripe, and an offset always gives its die.

Zone states and configuration
-----------------------------

A zone is configured by a two-word CONFIG packet on the command stream, which
sets its base LBA and capacity and makes it EMPTY. The first append opens it
in a free slot. CLOSE and FINISH end its current stripe, short if it is
partial, and a zone whose write pointer reaches its capacity is finished in
the same way. A closed zone keeps its slot until the slot's drain has ended
and every completion of the slot has left. An append to it in that time reopens
it in the same slot.

When no slot is free, an append that needs one waits if some slot is still
draining a zone that is no longer open, since that slot will be returned
without any further command. Otherwise it is refused at once with NO_SLOT.
This keeps a CLOSE that stands behind the append on the command stream from
being blocked by it.

.. list-table:: Zone table entry
   :header-rows: 1

   * - Field
     - Bits
   * - state
     - 3
   * - base LBA
     - 32
   * - capacity
     - 22
   * - write pointer
     - 22
   * - stripe and unit position of the write pointer
     - 20 + 4
   * - slot held, and its number
     - 1 + 2

Pipeline
--------

The allocator works in three stages: it registers the command, reads the zone
entry, then decides and writes it back. A command to the zone that the
previous command changed takes the changed entry from a forwarding path, so
two appends to one zone can be accepted in consecutive cycles. The allocator
runs ahead of the data, because the job stream holds several jobs, so the next
append's first beat can follow the previous append's last beat in the next
cycle.

The parity engine's schedule for beat ``i`` of slot ``k``:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Action
   * - read
     - t
     - Port 1 of group ``i mod 2`` reads row ``128k + i/2`` (not for unit 0,
       whose operand is zero)
   * - merge
     - t+1
     - ``dout1``, valid after the falling edge, is XORed with the beat into a
       register
   * - write
     - t+2
     - Port 0 of the same group writes the sum back

Memory organization and port schedule
-------------------------------------

The eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros form two groups of four,
128 bits wide and 512 rows deep. The even group holds the even beats of every
unit and the odd group the odd beats. Slot ``k`` owns rows ``128k`` to
``128k + 127`` of both groups, so each slot has exactly 4 KiB, one unit. Port 1
does every read and port 0 every write.

Beats of an append alternate between the groups, since every append starts on
a unit boundary. At full rate one group has a read and a write in a cycle and
the other is idle, so the drain reads the idle group through port 1. A drain
that would hit the busy group waits one cycle and then runs in the opposite
phase at one beat a cycle. A read and a write of one group in one cycle never
meet on a row, because they are two beats apart.

The drain of a slot is queued once unit 14 has written its last row, or at a
seal with at least one data unit, and sends 256 beats to the parity die. One
drain is read at a time, and a drain that has read its first row runs to its
end. Data beats reach the dispatch a few cycles ahead of drain beats, so a
drain that started while a data unit of its channel was open or next would
wait for that whole unit and hold back every drain queued behind it. A queued
drain therefore starts only when neither the open data unit nor the next one
is on its channel. Across the last beat of a unit or a seal token the next
unit is not yet known, and the drain waits one cycle. Of the drains that may
start, the one whose unit 0 waits at the head of the tagged stream goes
first, and otherwise the oldest.

Unit 0 of the next stripe reads nothing, so it follows the drain row by row:
the parity engine takes beat ``i`` of unit 0 only once the drain has read beat
``i``. The next stripe starts while the drain runs, and intake waits only
where unit 0 catches up with its drain.

Queued drains cannot wait on a unit 0 that waits on them. Unit 0 takes no
beat before its slot's drain has read row 0, and only one drain is read at a
time, so a unit 0 that holds a channel waits only on the drain being read,
whose parity goes to another channel. A drain starts only after the previous
one has read all 256 rows, and far fewer beats fit between the parity engine
and the dispatch, so every earlier parity unit holds its channel by then.

The two ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros form the completion ring,
64 bits by 256 entries, 64 entries per slot. Port 0 writes an entry when the
last beat of its append has been tagged (so that the FRAMING bit is known), and
port 1 reads the next entry into the slot's head register.

Channel dispatch
----------------

The dispatch grants a staging FIFO to one source for a whole unit, from its
first beat to ``tlast``, so a channel never carries two units interleaved.
Data and parity can write two different FIFOs in one cycle. A parity unit
whose channel is held by another zone's unit waits for that unit's end, and
at a tie for a free FIFO the parity unit goes first. The dispatch reports every
unit whose first beat enters a FIFO to the tracker, so that the tracker knows
which units were sent.

Completion tracker
------------------

The tracker maps the zone of each acknowledgment to its slot and keeps, for
each slot, a window of four stripes. A window entry holds the stripe number,
the zone offset at which the stripe ends, the sent and done masks of its
sixteen units, a failed flag and a sealed flag (the parity unit has been
sent). A stripe closes when it is sealed and every sent unit is done. The
committed pointer of a slot moves to the end of the oldest stripe in the
window once that stripe has closed, in stripe order only, and the entry is
freed for stripe ``s + 4``.

The sent and done masks are indexed by die rather than by unit position, so
each acknowledgment FIFO can only touch the four bits of its own channel's
dies, which keeps the four-a-cycle update shallow. Each window entry also
stores its stripe's end offset, and the ring stores each entry's end offset,
so that committing a stripe and loading a ring head select a value instead of
adding one.

Each slot keeps the head of its ring region in a register. The head leaves
when the committed pointer has passed the end of its append. Slots with a
releasable head, and the queue of completions that need no slot, are served
in turn. All four acknowledgment FIFOs are read in every cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Edge
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - west
     - 12.5 ns functional, 40 ns scan shift
     - 0.40 / 0.05 ns
   * - ``ch_clk``
     - ``ch_clk``
     - east
     - 11.764 ns functional, 40 ns scan shift
     - 0.45 / 0.05 ns

The clocks are asynchronous. The only crossings are the four staging FIFOs
(core to channel), the four acknowledgment FIFOs (channel to core) and the
reset levels. No configuration register is read in the channel domain, since
``tuser`` carries everything that the channel side needs.

A staging FIFO entry holds two beats. Its Gray pointers count over
``2 x STAGE_DEPTH`` codes, taken from a range centred in the next power of two
so that the wrap also changes one bit, and are compared in binary. Full and
empty come straight from the synchronizer outputs.

Each reset is asserted asynchronously in its own domain and released through
``zae_reset_sync``. The other domain sees it only through a two-flop
synchronizer, so there it is asserted and released on its own clock. Crossing
FIFO pointers have no asynchronous reset. A reading side that is held by
either reset flushes, copying the synchronized write pointer into its read
pointer. A writing side writes only while neither it nor the reading side is
held or flushing, so nothing written can be lost to a flush that ends later.
While it is held, a writing side loads its Gray pointer from its binary
pointer, bounded to the legal values. The reading side flushes over the whole
hold, so after any reset, in any order and overlap, both sides agree. A
writing side also clears its pointer while both domains are in reset.

The channel-side output register, its unit-in-progress flag, the generation
and the outstanding counts are reset by ``ch_rst_n`` only, so a transfer
already offered on ``chN_`` is never withdrawn. A unit cut short by a core
reset ends with an abort beat. The generation steps at each core reset, and
acknowledgments of another generation are dropped before they enter the
FIFO. Each channel counts the complete units it has sent and not yet seen
acknowledged, for each generation value, and after a core reset starts no new unit until
the new value's count is zero. This keeps a late acknowledgment from four
resets ago from being counted against a new unit. The channel controllers
must drop the acknowledgments they owe at ``ch_rst_n``, since that reset
clears the counts.

A channel reset alone fails every unit that was sent and not yet
acknowledged. The dispatch drops the rest of a cut unit and starts later
units at their first beat. The tracker marks the lost units done and failed,
and their stripes stay open until they are sealed, then close failed.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held for 16 periods of the slower clock, with both clocks
running. The steps that it must cover, counted in cycles of the clock that
runs them:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Own-domain reset synchronizer releases after the pin rises
     - 2
   * - Level synchronizer into the other domain
     - 2 to 3
   * - Reading side copies the settled write pointer (flush)
     - 1
   * - Flushed read pointer reaches the writing side
     - 2 to 3
   * - Writing side sees the reading side's flush end
     - 2 to 3

The longest chain is about 11 cycles of the slower clock, so 16 leaves
margin. In functional mode 16 periods are 200 ns.

Modes
~~~~~

Two modes are timed. ``func`` has ``scan_en`` and ``test_mode`` at 0.
``shift`` has both at 1, with both clocks at 40 ns, every clock gate enabled
through its test input, and the reset synchronizers bypassed by
``test_mode``. Scan is full, with separate chains for each clock domain:
chains 0 to 5 on ``core_clk`` and 6 and 7 on ``ch_clk``.

``scan_en`` reaches about 16,900 test-enable pins along the whole strip.
It is distributed by a balanced buffer tree built after the chains are
stitched: ``buf_8`` leaves at the centres of groups of at most 24 nearby pins,
``buf_16`` levels above them, and the port's buffer at the top. Sign-off holds
``scan_en`` constant in both modes, so the tree's delay is held to the
functional period only in the flow; a tester that changes ``scan_en`` must
leave a shift cycle before the next capture edge.

Throughput and latency
----------------------

One beat per cycle at 80 MHz is 1.28 GB/s. A stripe is 15 units, 3,840 beats.
With two or more open zones the sustained rate must be at least 995 beats per
1000 cycles, so at most about 19 cycles may be lost for every 3,840 beats, for
any append length and zone order.

.. list-table:: Cycles lost
   :header-rows: 1

   * - Event
     - Cycles
     - Why
   * - Append boundary
     - 0
     - Jobs are decided ahead of the data
   * - Unit boundary
     - 0
     - The next unit goes to another channel
   * - Seal (CLOSE, FINISH, capacity reached)
     - 1
     - The seal token takes one slot of the tagged stream
   * - Stripe end, other zone's data next
     - 0
     - The drain reads the idle group and writes another FIFO. If that data
       is on the parity's channel, the drain starts with the first later unit
       on another channel
   * - Unit 0 reaches the head before its drain has started (stripe end with
       the same zone next, or a drain held back as above)
     - about 5
     - The drain starts first, and unit 0 waits until it has read row 0

A single zone loses about 5 cycles a stripe, about 999 beats per 1000 cycles.
Its floor, if the drain did not overlap the next stripe, would be 15/16 (the
bench holds it to 930).

Each staging FIFO is written at one beat per core cycle while a unit passes,
and read at one beat per channel cycle. A pointer round trip through two-flop
synchronizers both ways takes about five core cycles, so the writing side
needs about five beats of room. Entries of two beats give eight beats at depth
4, so every depth from 4 to 12 runs at the same rate.

The stripe-close bound of 7 core cycles counts from the cycle in which the
stripe's last acknowledgment shows at the core side of its FIFO to its first
completion on ``cpl_``, with ``cpl_tready`` high and no other completion
waiting. One cycle is the acknowledgment relay. The tracker then looks up the
slot and window entry, updates the masks, detects the close, moves the
committed pointer, compares it with the ring head, selects the slot and
registers the completion. An assertion in ``zae_completion`` checks the bound
on every stripe in every bench run.

Floorplan
---------

The die is 5000 x 1530 um (7.65 mm2, aspect 3.27), with the core 10 um inside
it (7.52 mm2 of core). Utilization is the standard-cell area after scan
insertion plus the macro area, over the core area. The ten macros take
2.658 mm2 (8 x 683.1 x 416.54 um and 2 x 479.78 x 397.5 um). The first
synthesis gives about 0.73 to 0.77 mm2 of cells after scan insertion, so the
die was widened from the first floorplan of 4540 x 1530 um (which was sized for
0.44 mm2 and came out at 50% in run r4) to bring utilization back to the
starting 45%. The project's floorplan check holds it to 45% within 2 points.

.. list-table::
   :header-rows: 1

   * - Object
     - Place (core coordinates, um)
     - Orientation
   * - Ring macro, bits 31:0 (``u_ring_lo``)
     - x 100, y 41.8
     - R0
   * - Ring macro, bits 63:32 (``u_ring_hi``)
     - x 100, top edge at y 1470
     - MX
   * - Parity columns c0 to c3, south row
     - x 680, 1463.1, 2246.2, 3029.3, y 42.78
     - R0
   * - Parity columns c0 to c3, north row
     - same x, top edge at y 1468.34
     - MX

The rows stand up to 3.2 um off a round 40 um so that each port 1 edge cuts
its 6.9 um global-routing cell close to the cell boundary (Langen-ZAE physical
flow, Floorplan).

The even group is columns c0 and c1 (``u_even_b0`` to ``b3``), the odd group
c2 and c3 (``u_odd_b0`` to ``b3``), with bits 63:0 in the south row. Both rows
turn port 1 to the centre channel, which is 592 um high and holds the parity
logic next to its macros and the 128-bit path. Port 0 pins face the die edge
and are reached through the 100 um gaps between macros and a channel of
about 40 um along each long edge (37.6 to 42.3 um placed in run r6). Intake, allocator and tracker sit in the west 680 um.
Dispatch, the staging and acknowledgment FIFOs and the channel clock tree fill
the east 1268 um, each channel in the band of its pins. The data path, the
drain path and the acknowledgment path each get one ``zae_relay`` stage,
planned near the middle of the strip so that no register-to-register wire is
longer than about 2.6 mm. The placer puts the relays 1 to 2 mm east of the
middle, next to the dispatch (runs r4 and r5), so the wire from the west end
to a relay is about 3 to 3.6 mm. A placement fence at the middle stopped
global placement with GPL-0305, because the placer counted 630,527 um2 of
fixed cells into the 132,000 um2 fence. The relays are therefore placed
freely, and the placed timing of run r5 leaves at least 1.4 ns of setup slack
on every path into and out of them (run records, r5).

Pins are on the west and east edges only. The west edge holds about 290 pins
(commands, data, completions, core clock, reset and test), the east edge about
790 (the four channels in the channel controllers' order, acknowledgments,
channel clock and reset). Every port is registered inside the block.

The power grid has met1 rails, vertical met4 straps, horizontal met5 straps
and a met4 to met5 grid over each macro. Supply enters only at the met5 strap
ends on the west and east edges, which are the IR drop sources. Signals route
on met1 to met4. Only the clock trunks and the supply use met5.

Clock trees
~~~~~~~~~~~

``core_clk`` runs on a double-width trunk of met5 and met4 from its west pin
to the middle of the strip, and splits there into symmetric east and west
halves. The trunk steps along the strip in hops of about 1.25 mm, each driven
by a ``clkinv_16``. At the slow corner a ``clkinv_16`` holds the 0.40 ns clock
transition up to about 0.37 pF, while a ``clkbuf_16`` reaches it near
0.25 pF, which is about one hop of routed wire alone. Routed trunk wire
carries 0.20 to 0.21 fF per um on met3, met4 and double-width met5 alike
(run r14's ss extraction), so a 1.25 mm hop is about 0.27 pF before its
loads. The inverter's 38 fF input then allows at most two inverters at the
far end of a hop, and the fan-out to the spines is made by ``clkbuf_16``
splits, whose 7.5 fF inputs cost a hop little.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Net
   * - Root
     - one ``clkinv_16`` at the west pin
     - met5 to the west quarter point, both steps as loads
   * - Step
     - one ``clkinv_16`` per half at the west quarter point
     - met5 to the middle of the strip, one or two feeds as loads
   * - Feed
     - ``clkinv_16`` in the middle of the strip
     - met5 to the quarter point of its half, up to four splits as loads
   * - Split
     - ``clkbuf_16`` at the quarter point
     - a short net to at most five spines beside it
   * - Spine
     - ``clkinv_16``, or ``clkinv_8`` under 150 fF
     - met5 along the quarter, met4 to the drops, at most 330 fF
   * - Drop
     - ``clkbuf_16``, or ``clkbuf_8`` under 100 fF, on the spine at each
       drop column
     - met4 north or south to the leaf buffers and gate copies
   * - Leaf
     - ``clkbuf_8`` at the centre of its sinks
     - at most 15 sinks and about 60 fF, on met1 to met4

Every path from the pin to a register, clock gate copy or SRAM clock pin
crosses the same eight cells and inverts exactly four times, so the tree is
balanced by construction and every gate's ``CLK`` pin sees the true clock.
The project's clock check fails where a clock pin takes the port's opposite
edge. The tree stage estimates each net with 0.22 fF per um of wire, and adds
20 um of wire for each trunk input, since cells placed at one point spread
when they are legalized.

Fifteen drop columns hold equal shares of the registers, and each column
splits at the spine into a north and a south drop, each split again where
its estimated load would pass 190 fF. A clock gate takes the place of a leaf
buffer: the gate is cloned once for each group of at most 9 of its registers
and about 30 fF, each copy sits at its group's centre with the gate's enable
and test enable, and hangs on a drop as a leaf buffer does. The enable is
then checked against a clock only one stage ahead of the registers. Each
SRAM clock pin has a leaf buffer of its own next to the pin (design review
R9). Every net above the leaf buffers is a trunk net, with a double-width
rule on met4 and met5. After global routing every root, step, feed and spine
net gets route guides of its own on met5, with met4 to each pin. The split
and drop nets keep the global router's guides.

A strap gap of met5 holds one double-width trunk on the track grid, so
horizontal trunks that overlap along the strip must take different rows.
The east outer quarter alone has over 30 spines, which spread over about
+/-120 um around the spine height, and every pin of a spine then needs a met4
riser from its row to the spine's (33.8 mm of riser, about 7 pF, in run
r15's global route). The tree stage therefore chooses each spine's met5 row
itself, by the rule that the global route hook then follows, and seats the
spine's drops on that row, so that only the spine driver needs a riser
(9.6 mm in probe d1).

The leaf and gate limits are set for the clock pins. A ``sdlclkp_4`` gives
about 150 ps at tt into 46 fF and 0.22 ns at ss into about 40 fF, so its
copies are cut at 30 fF of estimated load. A ``clkbuf_8`` reaches 0.22 ns at
ss near 75 fF, so leaf groups are cut at 60 fF.

The insertion delay at ss follows from the kit's tables with the late
derates (5% OCV and 4% aging on cells):

.. list-table::
   :header-rows: 1

   * - Stage
     - Load
     - Delay at ss, derated
   * - Port driver ``buf_2`` into the root
     - 45 fF
     - 0.27 ns
   * - Root and step hops, two inverters each
     - 0.35 pF
     - 0.48 to 0.50 ns each
   * - Feed hop with four splits
     - 0.32 pF
     - 0.49 ns
   * - Split into five spines
     - 0.20 pF
     - 0.60 ns
   * - Spine
     - 0.18 to 0.33 pF
     - 0.27 to 0.41 ns
   * - Drop
     - 0.10 to 0.20 pF
     - 0.40 to 0.56 ns
   * - Gate copy or leaf buffer
     - 15 to 45 fF
     - 0.36 to 0.44 ns

The latest path is therefore about 3.7 ns, and the tree stage's own estimate
of run i2 gave 3.84 ns and 0.57 ns of skew. The first plan had two met5
stages of paired ``clkbuf_16`` cells and an estimate of 2.4 ns. It was wrong,
because a ``clkbuf_16`` takes about 0.66 ns on a 1.25 mm hop and routed wire
carries about a third more capacitance than the 0.155 fF per um that the
tree stage then assumed, and the buffer trunk came to 4.4 ns after routing
(run r14).

The tree's own skew is more than the 0.5 ns that port registers may stand
from their clock's mean arrival (the limit for a block with macros). Port
registers that the tree stage's estimate puts more than 0.15 ns early
therefore get a ``clkbuf_2`` below their leaf buffer or gate copy, at most
four registers and 15 fF a buffer, and so cross one more level.

The routed tree comes out later and more spread than the tree stage's
estimate (r14: 0.11 ns later and 0.19 ns more skew). A skew stage on the
routed database therefore times every clock pin of ``core_clk`` from the
extracted wires and puts a clock buffer or delay cell ahead of each leaf
whose pins arrive 0.35 ns or more before the latest pin, fitted so that they
land at most 0.20 ns before it. It never delays the latest pin. The hold
that the delays take is not yet repaired after routing (design review K1),
and the stage is off in the flow until its new cells are kept apart from
their leaves (probe k1).

``ch_clk`` has a short trunk of the same kind from its east pin: one
inverting root at the pin drives inverting spine cells beside it, which
drive the drops and the channel clock gates and their copies, and the leaf
buffers follow as in the core tree.

The SRAM views limit ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns of
transition, which no cell meets, and each ``dout`` pin to 27.6 fF. The flow
works on run-time copies of the views without that transition limit, the SDC
sets the block's own limit, and those pins are listed for sign-off with their
reason. Every ``dout1`` pin gets a buffer within 100 um, and every SRAM input
pin (``din0``, ``addr0``, ``addr1``, ``wmask0``, ``csb0``, ``csb1``, ``web0``)
a ``buf_2`` 15 um from the macro edge, 5 um outside the halo. The views carry no antenna gate area,
the run-time views give each input 0.06 um2, and a long wire into such a pin
took up to 57 diodes in run r4.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Basis
   * - Placed standard cells
     - about 38,000 synthesized and 46,000 placed at ``STAGE_DEPTH`` 4
       (35,000 planned at first)
     - Synthesis of run r4 gave 38,219 cells with the macros: tracker
       11,567 (4,000 planned), staging FIFOs 2,409 each over four channels,
       allocator 4,037, parity 4,001, dispatch 2,801, mapper 1,675, relays
       1,618, acknowledgment FIFOs 1,060, generation 910, intake 766.
       Placement adds about 10,300 buffers, tie cells and scan enables
       (47,140 cells placed in run r4), and the tree stage adds the clock
       buffers and gate copies
   * - ``STAGE_DEPTH``
     - legal 4 to 12, set to 4
     - Set at the first synthesis to come nearest 35,000 placed cells. The
       flow synthesizes 37,890 cells at depth 4, 44,232 at 8 and 54,833 at
       12, so 4 is the nearest
   * - Sustained intake, two zones
     - at least 995 beats per 1000 cycles
     - See Throughput and latency
   * - Single zone
     - at least 930 beats per 1000 cycles
     - The drain overlaps the next stripe
   * - Stripe close
     - at most 7 core cycles
     - See Throughput and latency
   * - Core clock tree
     - insertion at most 4.0 ns, skew at most 0.6 ns at ss
     - Eight cells of 0.27 to 0.60 ns at ss with derates, about 3.7 ns
       with the port driver (see Clock trees)
   * - Transition
     - 0.75 ns data, 0.40 ns clock, 0.22 ns at leaf clock pins at ss
     - Typical clock-pin slew at most 150 ps
   * - Derates
     - 5% early and late on cells and nets at every corner, 10% on the SRAMs'
       typical-only arcs, 4% more late on cells and macros at ss
     - Hold unaged
   * - IR drop
     - 2% per rail at ss (32 mV)
     - 5 mW per 512x32 and 3 mW per 256x32 macro, about 15 mV with 55 met5
       straps per net fed from both ends
   * - Ring
     - 64 entries per slot, besides the completion offered on ``cpl_``
     - A slot with 64 completions waiting holds its next command
   * - Stripe window
     - 4 stripes per slot
     - 15,360 beats of one zone may wait for acknowledgments
