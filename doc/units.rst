Langen-ZAE unit boundaries
==========================

This note gives the signals between the units of the RTL, so that each unit
can be written and tested against its neighbours. The ports of the block are
in the interface document, and the reasons for the structure are in the plan.

Every core-domain unit takes ``clk`` (``core_clk``) and ``rst_n``, the core
reset after its synchronizer (asserted asynchronously, released on a clock
edge). Control registers use an asynchronous active-low reset. Wide data
registers have no reset. A unit that gates clocks takes ``scan_en`` for the
test input of its clock gates. Streams use valid and ready as on the ports.
Arrays of channels are packed, channel 0 in the low bits.

Chain of units
--------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``zae_intake``
     - ``zae_allocator``
     - ``req_*``: one parsed command
   * - ``zae_intake``
     - ``zae_stripe_mapper``
     - ``beat_*``: append data
   * - ``zae_allocator``
     - ``zae_stripe_mapper``
     - ``job_*``: one job for each append, refused append and seal
   * - ``zae_allocator``
     - ``zae_completion``
     - ``imm_*`` completions, ``bind_*`` slot binding
   * - ``zae_stripe_mapper``
     - ``zae_parity``
     - ``tb_*``: tagged beats and seal tokens
   * - ``zae_stripe_mapper``
     - ``zae_completion``
     - ``ring_wr_*`` ring entries, ``open_*`` stripe openings
   * - ``zae_parity``
     - ``zae_dispatch``
     - ``db_*`` data beats and ``pb_*`` parity beats, each through a
       ``zae_relay``
   * - ``zae_parity``
     - ``zae_allocator``
     - ``seal_done``
   * - ``zae_dispatch``
     - ``zae_stage_fifo`` (four)
     - ``fw_*``: staging FIFO writes
   * - ``zae_dispatch``
     - ``zae_completion``
     - ``sent_*`` and ``chrst_mark``, through the acknowledgment relay
   * - ``zae_ack_fifo`` (four)
     - ``zae_completion``
     - ``ack_*``, through the acknowledgment relay
   * - ``zae_completion``
     - ``zae_allocator``
     - ``ring_free``, ``slot_idle``
   * - ``zae_completion``
     - ``zae_stripe_mapper``
     - ``window_free``

Intake to allocator and mapper
------------------------------

.. list-table:: ``zae_intake`` outputs
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``req_valid`` / ``req_ready``
     - 1 / 1
     - one command (both words of a CONFIG)
   * - ``req_op``
     - 4
     - opcode as received
   * - ``req_zone``
     - 4
     - zone
   * - ``req_units``
     - 7
     - units of an APPEND, 1 to 64
   * - ``req_tag``
     - 16
     - tag
   * - ``req_capacity``
     - 22
     - CONFIG capacity
   * - ``req_base``
     - 32
     - CONFIG base LBA (word 1)
   * - ``req_malformed``
     - 1
     - unknown opcode, reserved bit set or zero capacity
   * - ``beat_valid`` / ``beat_ready``
     - 1 / 1
     - one data beat
   * - ``beat_data``
     - 128
     - ``wdata_tdata``
   * - ``beat_last``
     - 1
     - ``wdata_tlast``

Allocator to mapper
-------------------

The allocator decides every command in one cycle and keeps the zone table
(state, base, capacity, write pointer, its stripe and unit position, and the
slot held). A zone's write pointer, stripe and unit position move when the
command is accepted. ``job_*`` is a stream; the allocator accepts the next
command only when the job of the previous one has been taken.

.. list-table:: ``job_*``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``job_kind``
     - 2
     - 0 WRITE (an accepted append), 1 DROP (a refused append, whose data is
       consumed and dropped), 2 SEAL (end of the zone's current stripe)
   * - ``job_zone``, ``job_slot``
     - 4, 2
     - zone and its slot
   * - ``job_start``
     - 22
     - WRITE: offset of the first unit. SEAL with ring entry: write pointer
       before the command
   * - ``job_stripe``, ``job_unit``
     - 20, 4
     - WRITE: stripe and unit position of ``job_start``. SEAL: the stripe
       and its number of data units (0 to 14, 0 for none written)
   * - ``job_units``
     - 7
     - WRITE and DROP: number of units
   * - ``job_tag``
     - 16
     - tag
   * - ``job_op``
     - 4
     - opcode (for the ring entry)
   * - ``job_capacity``
     - 22
     - zone capacity, for the end of each stripe
   * - ``job_ring``
     - 1
     - SEAL of a CLOSE or FINISH of an OPEN zone: write a ring entry at the
       seal

A WRITE that fills the zone to its capacity is followed by a SEAL without a
ring entry. A SEAL travels behind every earlier beat of its zone.

.. list-table:: Allocator, other signals
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``imm_valid`` / ``imm_ready``, ``imm_cpl``
     - out
     - 1 / 1, 64
     - a completion that needs no slot, in the port format
   * - ``bind_valid``, ``bind_release``, ``bind_slot``, ``bind_zone``,
       ``bind_base``
     - out
     - 1, 1, 2, 4, 32
     - a slot is bound to a zone (``bind_release`` 0) or returned (1)
   * - ``ring_free``
     - in
     - 4
     - one pulse for each ring entry that leaves, by slot
   * - ``slot_idle``
     - in
     - 4
     - the slot has no stripe in its window and an empty ring region
   * - ``seal_done``
     - in
     - 4
     - pulse: the parity engine has finished a seal of this slot (its drain
       has read every row, or it needed none)

The allocator counts the ring entries of each slot, reserving one when it
accepts an append or a ring-entry seal, and waits while a slot has 64. A slot
is returned when its zone is not OPEN, every seal issued for it is done, its
ring count is zero and ``slot_idle`` is high.

Mapper to parity engine and tracker
-----------------------------------

.. list-table:: ``tb_*``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tb_valid`` / ``tb_ready``
     - 1 / 1
     - one beat or seal token
   * - ``tb_seal``
     - 1
     - a seal token without data
   * - ``tb_data``
     - 128
     - beat data
   * - ``tb_slot``, ``tb_zone``, ``tb_stripe``
     - 2, 4, 20
     - where the beat belongs
   * - ``tb_unit``
     - 4
     - beat: unit position 0 to 14. Seal: number of data units in the stripe
   * - ``tb_beat``
     - 8
     - beat index in the unit
   * - ``tb_channel``
     - 2
     - channel of the unit's die
   * - ``tb_stripe_end``
     - 1
     - last beat of unit 14

The mapper pulses ``open_valid`` for one cycle, with ``open_slot``,
``open_stripe`` (20) and ``open_end`` (22, the zone offset after the stripe's
last unit, at most the capacity), in the first cycle in which beat 0 of unit 0
of a stripe is shown on ``tb_*``, and holds that beat until
``window_free[4 x slot + stripe mod 4]`` is high. The mapper samples that bit
one cycle ahead, for the slot and stripe of the next cycle, so a window that
the completion unit frees is seen one cycle later. Only the mapper's own
``open_valid`` takes a window entry, so the sampled bit is never stale the
other way. ``ring_wr_valid`` likewise
pulses once, in the cycle in which the last beat of a WRITE or a ring-entry
seal is first shown. At the last beat of a WRITE,
and at a ring-entry seal, it sends ``ring_wr_valid``, ``ring_wr_slot`` and
``ring_wr_entry`` (64).

.. list-table:: Ring entry
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - start offset
   * - 28:22
     - units (0 for CLOSE and FINISH)
   * - 44:29
     - tag
   * - 45
     - FRAMING seen
   * - 49:46
     - opcode
   * - 53:50
     - zone
   * - 63:54
     - zero

Parity engine to dispatch
-------------------------

``db_*`` and ``pb_*`` are alike: ``valid``, ``ready``, ``data`` (128),
``channel`` (2), ``desc`` (28, laid out as bits 27:0 of ``chN_tuser``),
``first`` and ``last`` (first and last beat of the unit). The parity engine
passes every data beat on once it has taken it, and sends each parity unit
as 256 beats of ``pb_*``.

Dispatch to staging FIFOs and tracker
-------------------------------------

For channel ``c``: ``fw_valid[c]``, ``fw_ready[c]``, ``fw_data`` (128 a
channel), ``fw_last[c]`` and ``fw_user`` (32 a channel, bits 29:28 and 30
zero, the generation being added on the channel side). ``ch_reset`` is the
channel reset as seen in the core domain. A unit that has written its first
beat when ``ch_reset`` is high is cut: the dispatch takes and drops its
remaining beats. No unit starts while ``ch_reset`` is high.

The dispatch reports each unit whose first beat enters a staging FIFO:
``sent_valid[0]`` and ``sent_desc[27:0]`` for data, ``sent_valid[1]`` and
``sent_desc[55:28]`` for parity. ``chrst_mark`` pulses once when
``ch_reset`` rises, at least one cycle after every unit reported before it.

Every data unit of a stripe is reported before its parity unit. This follows
from the buffering between the parity engine and the dispatch, which holds
far fewer than 256 beats: the parity engine cannot take beat 255 of unit 14,
which queues the drain, before unit 14's first beat has entered its FIFO.

Acknowledgments to tracker
--------------------------

``ack_valid[c]`` and ``ack_data`` (32 a channel) carry acknowledgments of the
current generation. The tracker takes all four in every cycle.

Tracker
-------

The tracker keeps for each slot its zone, base LBA, committed pointer, ring
head, and a window of four stripes (``stripe mod 4``), each with its stripe
number, end offset, sent mask, done mask, failed flag and sealed flag (set
when the parity unit is sent). A stripe closes when it is sealed and its done
mask equals its sent mask. ``chrst_mark`` marks every sent and not yet done
unit of every stripe done and failed. The committed pointer moves to the end
offset of the oldest stripe of the window once it has closed, and that window
entry is freed.
