Langen-ZAE interface
====================

Langen-ZAE takes append commands and their data from the host write buffer on
its west edge, gives each append its LBA, sends the data as 4 KiB units to
sixteen dies behind four flash channel controllers on its east edge, adds one
parity unit to every stripe of fifteen data units, and returns a completion for
every command. This document gives everything that is visible at the ports.
The plan describes how the block is built.

Terms
-----

A unit is one logical block (LBA) of 4 KiB, sent as 256 beats of 128 bits. A
zone is a range of LBAs that is written only at its write pointer. Offsets
within a zone count units from the zone's base LBA. Stripe ``s`` of a zone
holds the zone offsets ``15s`` to ``15s + 14``. Offset ``o`` is therefore unit
position ``u = o mod 15`` of stripe ``s = o div 15``. The parity unit of a
stripe has unit position 15.

Ports
-----

All west ports are in the ``core_clk`` domain and all east ports in the
``ch_clk`` domain. The streams follow AXI4-Stream: a beat moves in a cycle in
which both ``tvalid`` and ``tready`` are high, and a source never withdraws a
beat that it has offered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - west
     - Core clock, 80 MHz
   * - ``core_rst_n``
     - in
     - 1
     - west
     - Core reset, active low, asynchronous assertion
   * - ``cmd_tdata``, ``cmd_tvalid``, ``cmd_tready``
     - in, in, out
     - 64, 1, 1
     - west
     - Command words
   * - ``wdata_tdata``, ``wdata_tvalid``, ``wdata_tready``, ``wdata_tlast``
     - in, in, out, in
     - 128, 1, 1, 1
     - west
     - Append data, ``wdata_tlast`` on the last beat of each append
   * - ``cpl_tdata``, ``cpl_tvalid``, ``cpl_tready``
     - out, out, in
     - 64, 1, 1
     - west
     - Completions
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - west
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - west
     - Scan chains 0 to 5 on ``core_clk``, 6 and 7 on ``ch_clk``
   * - ``ch_clk``
     - in
     - 1
     - east
     - Channel clock, 85 MHz, asynchronous to ``core_clk``
   * - ``ch_rst_n``
     - in
     - 1
     - east
     - Channel reset, active low, asynchronous assertion
   * - ``chN_tdata``, ``chN_tvalid``, ``chN_tready``, ``chN_tlast``, ``chN_tuser``
     - out, out, in, out, out
     - 128, 1, 1, 1, 32
     - east
     - Unit data to channel controller N (N = 0 to 3)
   * - ``chN_ack_tdata``, ``chN_ack_tvalid``, ``chN_ack_tready``
     - in, in, out
     - 32, 1, 1
     - east
     - Program acknowledgments from channel controller N

Until scan chains are inserted in the layout, ``scan_out`` is held low and
``scan_in`` is unused.

Commands
--------

Every command starts with a word that has the opcode in bits 63:60, the zone
in bits 59:56 and the host's tag in bits 15:0. The tag comes back in the
command's completion. Bits marked reserved must be zero.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Words
     - Fields
   * - ``0x1``
     - APPEND
     - 1
     - 53:48 number of units minus one (1 to 64 units), 55:54 and 47:16 reserved
   * - ``0x2``
     - CONFIG
     - 2
     - Word 0: 53:32 capacity in units (1 to 4,194,303), 55:54 and 31:16
       reserved. Word 1: 31:0 base LBA, 63:32 reserved
   * - ``0x3``
     - CLOSE
     - 1
     - 55:16 reserved
   * - ``0x4``
     - FINISH
     - 1
     - 55:16 reserved

A command with any other opcode, a set reserved bit, or a CONFIG with a
capacity of zero is malformed. It gets a completion with status MALFORMED and
takes no data. For CONFIG, both words are read before the packet is judged.

Each APPEND is followed on ``wdata`` by exactly ``256 x units`` beats, in the
order of the commands. The block counts the beats from the command and does
not use ``wdata_tlast`` to frame them. If ``wdata_tlast`` is not high on
exactly the last beat of an append, the data is still written as counted and
the completion has status FRAMING. Beat ``b`` of unit ``i`` of an append is
bytes ``16b`` to ``16b + 15`` of the append's unit ``i``.

Zones
-----

The block keeps 16 zones, at most four of them open at a time. Each open zone
holds one of four open slots.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - UNCONFIGURED
     - After reset, until a CONFIG
   * - EMPTY
     - Configured, write pointer 0
   * - OPEN
     - Accepting appends, holds a slot
   * - CLOSED
     - Write pointer between 0 and the capacity, not open
   * - FULL
     - Write pointer at the capacity

.. list-table:: Command outcomes
   :header-rows: 1

   * - Command
     - Zone state
     - Outcome
   * - CONFIG
     - any, zone holds no slot
     - Base and capacity set, write pointer 0, state EMPTY, status OK
   * - CONFIG
     - zone holds a slot (OPEN, or closed with its slot still draining)
     - Status ZONE_BUSY, nothing changes
   * - APPEND
     - UNCONFIGURED or FULL
     - Status ZONE_STATE, data dropped
   * - APPEND
     - EMPTY or CLOSED, no slot held
     - Opens the zone in a free slot. With no free slot, the append waits if
       some slot is still draining a closed zone, and otherwise gets status
       NO_SLOT with its data dropped
   * - APPEND
     - CLOSED, slot still held
     - Reopens the zone in the slot it holds
   * - APPEND
     - OPEN
     - Accepted at the write pointer
   * - APPEND
     - any, write pointer plus units beyond the capacity
     - Status OVERRUN, data dropped, nothing changes
   * - CLOSE
     - OPEN
     - State CLOSED. A partial stripe is closed short and the write pointer
       moves up to the next multiple of 15, or to the capacity if that is
       lower, which makes the zone FULL. Status OK
   * - CLOSE
     - any other
     - No change, status OK (UNCONFIGURED: ZONE_STATE)
   * - FINISH
     - EMPTY, OPEN or CLOSED
     - State FULL, write pointer at the capacity. A partial stripe is closed
       short. Status OK
   * - FINISH
     - FULL
     - No change, status OK (UNCONFIGURED: ZONE_STATE)

An APPEND is judged in this order: MALFORMED, ZONE_STATE, OVERRUN, then the
rows that need a slot.

An append that brings the write pointer exactly to the capacity finishes the
zone. Its last stripe is closed short, as by FINISH. The LBAs that a short
close skips are never written. An offset therefore always gives the stripe,
unit position and die of its data.

An accepted append gets the LBAs from ``base + wp`` to ``base + wp + units -
1``, modulo 2^32, and the write pointer moves on by ``units`` in the cycle in which the
command is accepted. Two appends to one zone in consecutive cycles get
consecutive ranges in command order. A zone's slot is returned when its zone
is no longer open, its parity drain has ended and every one of its
completions has left.

Stripes and dies
----------------

Stripe ``s`` puts its parity unit on die ``p = s mod 16`` and its data unit
``u`` on die ``(p + 1 + u) mod 16``. Die ``d`` is die ``d div 4`` of channel
``d mod 4``. The parity unit of a stripe is the XOR of its data units, with
missing units of a short stripe counted as zero. It is sent after the last data
unit of its stripe has been accepted on ``wdata``.

Channel ports
-------------

A unit is sent on one channel as 256 beats, with ``chN_tlast`` on the last.
A channel never carries beats of two units interleaved. Different channels
are independent. ``chN_tuser`` carries the unit's descriptor on every beat.

.. list-table:: ``chN_tuser`` and ``chN_ack_tdata``
   :header-rows: 1

   * - Bits
     - ``chN_tuser``
     - ``chN_ack_tdata``
   * - 3:0
     - zone
     - zone
   * - 23:4
     - stripe
     - stripe
   * - 27:24
     - unit position, 15 for parity
     - unit position
   * - 29:28
     - generation
     - generation
   * - 30
     - abort, only on an abort beat
     - program failed
   * - 31
     - high on the first beat of the unit
     - reserved, ignored

The channel controller finds the die from the stripe and the unit position.
It programs each complete unit and acknowledges it exactly once, on the
acknowledgment port of the channel that carried it, with the descriptor that
it received and bit 30 high if the program failed. Acknowledgments can come
in any order. A unit that ends with an abort beat is not programmed and is
never acknowledged.

An abort beat has ``chN_tlast`` and ``chN_tuser[30]`` high, bit 31 low, zero
data, and the descriptor of the unit that it ends.

The generation starts at 0 after a channel reset and steps by one (modulo 4)
at every core reset. An acknowledgment whose generation differs from the
current one is accepted and dropped. After a core reset each channel starts
no new unit until every complete unit that it sent earlier with the new
generation value has been acknowledged. The channels wait independently.

Completions
-----------

Every command gets exactly one completion.

.. list-table:: ``cpl_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode of the command (0 for a malformed one with another opcode)
   * - 59:56
     - zone
   * - 55:52
     - status
   * - 51:48
     - zero
   * - 47:16
     - first LBA of an accepted append, otherwise zero
   * - 15:0
     - tag

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - Done
   * - 1
     - PROGRAM_FAIL
     - A stripe that holds data of the append closed with a failed or lost
       program
   * - 2
     - FRAMING
     - ``wdata_tlast`` did not match the length of an accepted append, whose
       data is written as counted
   * - 3
     - MALFORMED
     - Unknown opcode, reserved bit set or zero capacity
   * - 4
     - ZONE_STATE
     - The zone's state does not allow the command
   * - 5
     - OVERRUN
     - The append would pass the zone's capacity
   * - 6
     - NO_SLOT
     - No open slot is free and none is draining
   * - 7
     - ZONE_BUSY
     - CONFIG for a zone that holds a slot

PROGRAM_FAIL takes precedence over FRAMING.

An accepted append, and a CLOSE or FINISH of an OPEN zone, waits in its slot's
completion ring. It leaves when the zone's committed pointer has
passed the end of the append (for CLOSE and FINISH, the write pointer before
the command). The committed pointer moves over whole closed stripes, in stripe
order. A stripe closes when all its units, parity included, are acknowledged
or have failed. Completions of one slot leave in command order. Slots with
completions ready are served in turn, so one zone never waits on another
zone's stripe. Every other completion (errors, commands on zones without a
slot, and a CLOSE or FINISH of a zone that is not OPEN but still holds its
draining slot) leaves once its command has been decided and the port is
free, and can overtake completions of earlier commands. Commands are decided
in order, so such a completion can wait for the data of earlier appends.

Once the last unit of a stripe is acknowledged, and every earlier stripe of its
zone has closed, the stripe's first completion appears on ``cpl_`` within 7
core cycles, counted from the cycle in which the acknowledgment shows at the
core side of its FIFO, with ``cpl_tready`` high and no other completion
waiting.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two appends to one zone in consecutive cycles
     - Both accepted, consecutive LBA ranges in command order, completions in
       command order
   * - CONFIG for a zone with appends in flight
     - ZONE_BUSY, since the zone holds a slot until its completions have left
   * - APPEND to a zone that is not open
     - See the command outcomes: opens, waits, or an error with data dropped
   * - Acknowledgment for a unit of a stripe whose parity is still draining
     - Counted. The stripe closes once the parity unit is acknowledged too
   * - Acknowledgment that matches no unit in flight
     - Accepted and dropped
   * - Parity drain and another zone's unit want one channel
     - The channel goes to one unit at a time, first beat to ``tlast``. At a
       tie in one cycle the parity drain goes first
   * - Unit 0 of a stripe and the previous stripe's parity drain of the same
       zone
     - Unit 0 follows the drain. At the ports its first beat can come a few
       ``ch_clk`` cycles before the parity unit's first beat, and it leads
       the parity unit by at most 2 x ``STAGE_DEPTH`` + 11 beats (19 at depth
       4) while the parity channel is stalled
   * - Full completion ring (64 entries for a slot, besides the completion
       offered on ``cpl_``)
     - The command that needs an entry waits, and commands behind it wait too
   * - Full staging FIFO
     - The unit's next beat waits, and ``wdata_tready`` falls when the
       pipeline behind it is full
   * - Full stripe window (four stripes of a zone not yet committed)
     - Unit 0 of the next stripe waits
   * - Errors for several commands
     - Completions leave in command order among themselves

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer. Both clocks must run during a reset. Each reset must be held
low for at least 16 periods of the slower clock (200 ns in functional mode).
That covers the synchronizers into the other domain, the flushing of the
crossing FIFOs in both directions and the handshake that ends it.

While the logic behind a port is in reset or is being flushed, its ready
output is low: ``cmd_tready`` and ``wdata_tready`` during a core reset,
``chN_ack_tready`` during a channel reset, ``cpl_tvalid`` is low during a core
reset and ``chN_tvalid`` during a channel reset. The channel side sees a core
reset through a synchronizer, so ``chN_ack_tready`` falls by the fourth
``ch_clk`` edge after ``core_rst_n`` falls, and acknowledgments taken before
then are dropped. After ``core_rst_n`` rises, ``cmd_tready`` and
``wdata_tready`` stay low for three ``core_clk`` edges, and a command offered
from the rise is accepted at the fourth, or at the fifth if the rise falls
within the synchronizer's setup time before the first edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every zone becomes UNCONFIGURED, every slot, stripe, completion and
       committed pointer is lost, and the staged entries of all eight crossing
       FIFOs are dropped. A unit that a channel has started ends with one abort
       beat once the channel accepts it. A beat already offered when the
       reset comes stays offered, with the old generation, until it is taken.
       The generation steps by one. Each channel sends nothing new until every
       complete unit that it sent earlier with the new generation value has
       been acknowledged. Acknowledgments of
       units sent before the reset are dropped. Pending completions are not
       sent.
   * - ``ch_rst_n`` alone
     - ``chN_`` outputs go idle at once, the generation becomes 0 and the
       staged entries of all eight crossing FIFOs are dropped. Every unit that
       was sent and not yet acknowledged at the core side fails, including
       units cut short. The core side drops the rest of a cut unit and starts
       every later unit at its first beat. The stripes of failed units close
       failed once all their other units are acknowledged, and their
       completions have status PROGRAM_FAIL. The zones stay open and the
       next units follow as usual. The channel controllers must drop the
       acknowledgments that they owe at ``ch_rst_n``.
   * - both
     - As for a core reset, with the generation at 0 when ``core_rst_n``
       falls more than one ``ch_clk`` period before ``ch_rst_n`` rises. With
       less overlap the synchronizers decide between 0 and 1
