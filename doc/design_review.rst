Langen-ZAE design review
========================

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a fault
that was shown with a failing case, the fix that the plan or the
specification now carries, and the bench run or flow run that covers it. Bench
runs are named by their plusargs (``+test=NAME``). A second reading of the
plan later added the rows S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two zones with 16-unit appends in turn. After unit 14 the slot refused
       its own next stripe for the 258 cycles of the parity drain, and the
       in-order data stream held the other zone behind it. About 940 beats
       per 1000 cycles against 995.
     - serious
     - Unit 0 of the next stripe writes only, so it follows the drain row by
       row. A single zone runs near one beat per cycle, and 15/16 is its
       floor.
     - ``lengths``, ``workload``, ``one_zone``
   * - R2
     - Zones one stripe apart with 1-unit appends in turn. The parity drain
       and the other zone's unit 14 wanted one channel every stripe, and
       beat-by-beat priority let parity beats into a data unit.
     - serious
     - A staging FIFO is granted to one source for a whole unit, first beat
       to ``tlast``, and the R1 interlock.
     - ``lengths`` (four offsets), the channel check in every run
   * - R3
     - Staging depth 4 with one beat per entry gave about 810 beats per 1000
       cycles, since the pointer round trip is about five core cycles. A
       5-bit Gray count over 24 codes changed three bits at the wrap.
     - serious
     - Two beats per entry, full and empty straight from the synchronizers,
       and a Gray sequence of ``2 x STAGE_DEPTH`` codes with one-bit steps
       across the wrap.
     - ``tests/run_fifo.sh`` at depths 4, 8 and 12 and two clock ratios
   * - R4
     - Four acknowledgments of one stripe taken one a cycle, and two zones
       closing a cycle apart, put the first completion 3 and 16 cycles past
       the 7-cycle bound.
     - serious
     - The bound counts from the acknowledgment at the core side of its FIFO.
       All four FIFOs are read every cycle, each slot keeps its ring head in a
       register, and slots are served in turn.
     - RTL assertion on every stripe, ``review``
   * - R5
     - Acknowledgments named the open slot. A slot reused by another zone at
       the same stripe number was closed by the old zone's acknowledgments.
     - serious
     - Descriptors and acknowledgments name zone, stripe, unit and generation.
       A slot is reused only after its drain has ended and its ring region is
       empty.
     - ``review``
   * - R6
     - A core reset alone cleared the zone table while programs were still
       running, and the old acknowledgments closed the reopened zone's
       stripes. Clearing the channel side also withdrew a stalled transfer.
     - serious
     - The channel output register, its unit-in-progress flag and the
       generation are reset by ``ch_rst_n`` only. A cut unit ends with an
       abort beat, and acknowledgments of another generation are dropped.
     - ``reset_core``
   * - R7
     - A channel reset alone at beat 100 of a unit let the core side send
       beats 100 to 255 as a new packet without a descriptor.
     - serious
     - The unit fails, the core side drops its remaining beats, and a channel
       starts a packet only with a unit's first beat.
     - ``reset_ch``
   * - R8
     - A zone filled to its capacity, 4 mod 15 units, never closed its last
       stripe without a host close, so its last completion and its slot were
       held for ever.
     - serious
     - Reaching the capacity finishes the zone and closes its last stripe
       short.
     - ``zone_ops``, case ``capacity_4mod15``
   * - R9
     - Three met5 stages, a met4 drop and three leaf levels over 4.54 mm of
       trunk gave about 4.29 ns of insertion with derates, over the 4.0 ns
       bound.
     - serious
     - Two met5 stages of paired ``clkbuf_16``, about 30 met4 drops feeding
       the leaf buffers directly, leaf transition at most 0.22 ns at ss.
     - The clock tree stage and its insertion, skew and trunk reports (first
       full pass)
   * - R10
     - The SRAM views limit ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns of
       transition, which no cell meets at ss, so repair stops. A ``dout``
       pin allows only 27.6 fF.
     - serious
     - Run-time views without the limit, the block's own limit in the SDC, the
       pins listed for sign-off with their reason, and a buffer near each
       ``dout1`` pin.
     - Placement run at ss without RSZ-0090, and the ``electrical`` check of
       the first full sign-off
   * - R11
     - The plan named late derates only.
     - minor
     - 5% early and late on cells and nets at every corner, 10% on the SRAMs,
       and 4% late aging on cells and macros at ss.
     - ``signoff run --early`` in CI
   * - S1
     - Zone 0 takes 7 units, is closed, and takes one more. The plan starts a
       new stripe at offset 7, so the unit lands on a die that the LBA does
       not map to, and a 150-unit zone closed after every unit needs 150
       stripes.
     - serious
     - A short close moves the write pointer up to the next multiple of 15,
       and the skipped LBAs stay unwritten. The offset then always gives the
       stripe, unit and die.
     - ``zone_ops``, case ``zone_ops``
   * - S2
     - Three drains queue behind a channel that is held. Zone A's unit 0
       takes the channel that zone B's drain needs, while it waits for A's
       drain, which waits behind B's. Intake hangs.
     - serious
     - The parity engine takes a beat of unit 0 only after its slot's drain
       has read that row, and reads one drain at a time, so a unit 0 that
       holds a channel waits only on the drain being read, which needs
       another channel. A drain starts only when neither the open data unit
       nor the next one is on its channel, and the drain that unit 0 at the
       head waits for starts first.
     - ``review``
   * - S3
     - A core reset and then a channel reset bring the generation back to a
       value that an old program still carries, and its late acknowledgment
       is counted for a new unit. Four core resets within one program time
       do the same.
     - serious
     - Controllers drop the acknowledgments they owe at ``ch_rst_n``. The
       channel side counts unacknowledged units per generation and, after a
       core reset, starts no new unit until the new value's count is zero.
     - ``reset_core``
   * - S4
     - Four zones are open with partial stripes, and an append to a fifth
       zone stands before a close of zone 0 on the command stream. A waiting
       append blocks the close for ever.
     - serious
     - With no free slot, an append waits only if some slot is draining a
       zone that is no longer open, and otherwise gets NO_SLOT at once.
     - ``errors``
   * - S5
     - A channel reset fails units 4 to 7 of a stripe whose units 8 to 14 are
       still to come. Closing the stripe then either releases completions
       before their data is programmed or leaves them held for ever.
     - serious
     - The stripe is marked failed and stays open. It closes when its parity
       has been sent and every sent unit is acknowledged or failed.
     - ``reset_ch``
   * - S6
     - An asynchronous reset clears crossing-FIFO pointers while the other
       domain still samples them, so a multi-bit jump can be read as a
       valid pointer, and the two halves of the core domain disagree on a
       beat.
     - serious
     - Each reset reaches the other domain only through synchronizers. A
       reading side that is held flushes to the write pointer, a writing
       side waits until the reading side has stopped flushing, and pointers
       are cleared only while both domains are in reset.
     - ``reset_both`` (assertion swept over the cycles of a transfer),
       ``reset_core``, ``reset_ch``

Closure changes
---------------

The floorplan and clock-tree changes of the closure step (the 5000 x 1530 um
outline, the lighter leaf buffers and gate copies, the own met5 guides of the
horizontal trunk nets, the strong roots of the net-repair trees, the SRAM
input buffers and the flow's 40 ns bound on the test inputs) were read once
more against the requirements, the plan and the changed scripts by a reader
who had no part in them. The rows C1 to C10 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The met5 supply straps repeat every 13.6 um, about two routing rows,
       so a strap can fall where a trunk would sit inside its one-row
       guide. Between 3 and 15 of 30 neighbouring rows cannot hold a
       double-width trunk with its spacing.
     - serious
     - Each met5 trunk guide also covers the row above, which a neighbour
       may share. Run r6 showed that the router still leaves the guides of
       some feed nets altogether (one ran 1,259 um on met3), so the finding
       stays open.
     - run r6 (trunk report)
   * - C2
     - At the 4980 um core a quarter hop is about 193 fF of wire alone, so
       the root, step and feed nets reach 200 to 238 fF by the estimate,
       above the 190 fF limit, and co-located loads were cut by fanout
       alone without a bound.
     - serious
     - Co-located loads of a fixed driver are cut until the estimate is at
       most 240 fF, and the tree step stops with an error above that.
       Run r6's insertion fell from 4.576 to 4.413 ns and its skew from
       1.073 to 0.996 ns.
     - run r6 (clock check)
   * - C3
     - The comment on the flow's 40 ns bound said sign-off times the test
       inputs at the shift cycle, but sign-off holds them constant in both
       modes, so the flow's bound is the only check on those paths.
     - moderate
     - The comment gives the tester's once-a-cycle change of ``scan_en`` as
       the reason. The integration notes carry the rule for the tester.
     - run r6 (tree stage)
   * - C4
     - The row search of a root net starts at the clock pin's height, so a
       pin far from the spine would run the root across the ring macro.
     - moderate
     - No change. ``core_clk`` enters at y = 777 um, within 12 um of the
       spine, and the ``ch_clk`` trunk stays beside its east pin.
     - runs r4 and r5 (trunk report)
   * - C5
     - The strong root of a net-repair tree drives whatever top level is
       left after grouping, without a bound on its load or spread.
     - moderate
     - Open. Transitions left after routing go to the routed-database
       repair.
     - run r5 (electrical)
   * - C6
     - The plan gave the old leaf and gate-copy limits, the old root
       length, no SRAM input buffers, and a relay wire length that the
       placed relays do not keep.
     - moderate
     - The plan was brought in line with the scripts and the placed relays.
     - plan (Floorplan, Clock trees)
   * - C7
     - The exemption for co-located loads also covered leaf and gate
       groups, so a tight group could exceed 60 fF or 30 fF.
     - minor
     - The exemption applies only where the driver is fixed.
     - run r6 (no leaf pin of ``core_clk`` over 0.22 ns)
   * - C8
     - The drop nets keep the global router's guides, which the own guides
       were written to replace for the horizontal nets.
     - minor
     - Open. The trunk report lists any drop segment off met4 and met5.
     - run r5 (trunk report)
   * - C9
     - Nothing checked that the SRAM input buffers stay next to their pins
       after legalization.
     - minor
     - The floorplan check holds each SRAM input pin to a buffer of its own
       within 40 um. It fails run r4's placement and passes run r5's.
     - ``scripts/check_floorplan.py``
   * - C10
     - The detailed router may put signal wire on met5, which is kept for
       supply and clock trunks.
     - minor
     - Open. The floorplan check's layers section and the layer report
       list every signal net with met5 wire.
     - run r5 (layers)

Port skew step
--------------

The tree stage's clock delay on early port registers (``port_skew.tcl``) was
read against the requirements, the plan, the constraints and the changed
scripts by a reader who had no part in it, before its first full run. The
rows P1 to P7 are its findings, against the step's first version.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One ``clkbuf_2`` took every early register of a clock net. On r11's
       placement one buffer drove seven registers at 0.263 ns of transition
       at ss, over the 0.22 ns leaf limit and near 150 ps at tt, and
       nothing after the tree stage repairs clock nets.
     - critical
     - Groups are cut to four registers and 15 fF, and the step stops the
       flow if a new buffer passes 0.20 ns at ss (worst 0.148 ns on r11's
       placement).
     - the step's own check; run r12 (clocks)
   * - P2
     - The scan outputs were left out of the port cones, although the
       chain ends drive them in the functional mode too.
     - moderate
     - The scan outputs are in. The scan inputs were left out too (569 and
       1,195 port registers against sign-off's 572 and 1,196) until
       08490fa, which keeps them, since sign-off counts the chain heads.
     - run r13 (the step's log: 572 and 1,196)
   * - P3
     - The step never failed. Registers still early after the last round,
       late port registers and registers without a clock pin went by with
       a log line.
     - moderate
     - Each of these now stops the flow.
     - the step's own checks
   * - P4
     - A net whose registers are all early keeps only the new buffers, so
       the global router gives it the clock layers and it may take met5
       wire outside the trunk names.
     - moderate
     - Closed by b103d61. The step still leaves three such nets (r14's
       tree stage), but the global route's clock range is now met3 to met4,
       so no clock net below the trunks gets a met5 guide. r14's layer
       report lists 10 nets with met5 wire, all signal nets, none of them a
       leaf or gate net.
     - run r14 (layers)
   * - P5
     - The new cells were not joined to the supplies until the fill step.
     - minor
     - The step runs ``global_connect``.
     - run r12 (lvs)
   * - P6
     - The step reads the latencies through the constraints helper's own
       measure, which is not a documented command, and only at the slow
       corner, while sign-off judges every corner.
     - minor
     - Open. The slow corner has the widest spread (r11: 0.510 ns at ss,
       0.272 ns at tt, 0.169 ns at ff; r14 after the step: 0.316, 0.172
       and 0.107 ns, each within sign-off's 0.5 ns).
     - run r14 (clocks)
   * - P7
     - The cell names did not follow the tree's (``core``, ``ch``).
     - minor
     - The cells are ``zskew_core_*`` and ``zskew_ch_*``.
     - the step's log

Signal nets off met5
--------------------

The first version of the met5 changes (08490fa: guide lowering after global
routing, met5 closed in the repair stage, scan inputs in the port skew step)
was read against the requirements, the plan and the changed scripts by a
reader who had no part in it, before any run. Rows M1 to M9 are its findings.
Nothing was run for the review. The repair stage's ``ZAE_ECO_MET5=lower``,
which rows M1 to M5 concern, is off by default since 28efd7d, because its
first route stalled (record "r13: met5 guides and chain heads").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An antenna round's incremental global route gives new guides, which
       a route with met5 closed refuses (DRT-0155).
     - critical
     - The met5 guides of nets outside the fence move to met3 before every
       route while met5 is closed (bc6e88b).
     - probe b2's first antenna round ("3 new met5 guides of 3 nets moved
       to met3"); no run with met5 closed reached its end
   * - M2
     - A trunk outside the fence (at a violation of the input's routes,
       with ``ZAE_ECO_TRUNKS=free``, or drawn without guides) could lose its
       met5 wire and be routed on met1 to met4.
     - critical
     - Trunks are never routed again by this step, and one outside the
       fence with met5 wire or guides, or a released one, keeps met5 open
       (bc6e88b).
     - not run: the paths need ``ZAE_TRUNK_DRAW=1``, ``ZAE_ECO_TRUNKS=free``
       or a violation at a trunk
   * - M3
     - A met5 guide across an SRAM, moved to met3, lies in the macro's
       met1 to met3 blockage.
     - moderate
     - Nets with met5 wire lose their wire before the incremental global
       route ends, with a pin connected again (bc6e88b). The route with
       met5 closed still stalled near 740 violations, nearly all shorts
       with the parity SRAMs, so the step is off by default (28efd7d).
       Open for the guide lowering after global routing, where the router
       then takes met5 for such nets (44 in r13).
     - probe b2, run r13
   * - M4
     - A lowered met5 guide's met4 partner keeps met5 as its via layer.
     - minor
     - Open. The detailed router does not read the via layer; the global
       router rebuilds a via from it only for guides read back from the
       database.
     - none
   * - M5
     - Leaf clock nets with met5 wire are routed again after the tree stage
       set the port registers' skew, and two comments said that no clock
       net is routed again.
     - moderate
     - FLW 974 names such nets, and the comments say when it happens
       (bc6e88b). Only with ``ZAE_ECO_MET5=lower``.
     - the stage's log (none in b2)
   * - M6
     - A chain head given a ``zskew_*`` buffer captures later, so hold from
       ``scan_in`` to its ``SCD`` pin loses the inserted delay.
     - minor
     - Left to hold repair and sign-off's hold check.
     - run r13 (slack)
   * - M7
     - The notes put the whole gap between 569 and 572 port registers down
       to chain heads without a count.
     - minor
     - The notes give the trace, and r13's tree stage counted 572 and 1,196,
       as sign-off does.
     - run r13 (tree stage log)
   * - M8
     - The flow notes differed from the code (order of the hook's steps, net
       counts, the probe g1 figure, what was run).
     - minor
     - Corrected in bc6e88b and 28efd7d, and the header comment of
       ``signal_guides.tcl`` after run r13.
     - none
   * - M9
     - ``<stem>_drt.odb`` is written while the trunks' guides are set aside.
     - minor
     - The variable list says so.
     - none

Inverter trunk, skew stage and met5 blockages
---------------------------------------------

The inverter trunk (a7b52a9), the clock skew stage and the met5 obstructions
with one met5 track per horizontal trunk (branch ``integrate`` at cafc58e)
were read against the requirements, the plan, the flow notes and the changed
scripts by a reader who had no part in them, before any run of the skew
stage or the obstructions. The reading used the kit's Liberty tables and
nothing else was run for it. Rows K1 to K12 are its findings. The skew
stage was then run twice (probe k1 and run r17); both runs stopped with
FLW-0962 (nets left unrouted after its detailed route), so the stage was off
by default from 95df0b3 to a9d8418, when probe k2 had run it clean on r18's
routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The repair rounds repaired hold only where setup repair had made it
       worse than the round's input, so a hold miss made by the skew stage
       would pass through all three rounds, and the scan shift paths
       (``Q`` to ``SCD``), the shortest ones, were never repaired after
       routing.
     - serious
     - Every round repairs hold below the 0.1 ns margin with ``scan_en``
       freed (3f100cf, again since a9d8418), and prints hold by corner in
       functional mode, with the scan paths timed, and in shift mode. In
       r17's first round that rule put in 548 cells and the incremental
       global route stopped on an assertion in
       ``GlobalRouter::removeWireUsage``, which 8a6de06 removed by keeping
       the clock nets' wires out of the update. Since afd53af the hold cells
       keep the setup repair's margin (row H2).
     - r17 (first repair round), probe e2 (140 cells, the route went
       through), r23 (227, 14 and 1 cells in its three repair rounds)
   * - K2
     - The root and step limit of 370 fF is where ``clkinv_16`` reaches
       0.40 ns at ss, and the root's estimate is 358 fF.
     - moderate
     - Open. The comment now gives the margin, and the routed check
       decides (r18 (clock tree check)).
     - r18 (clock tree check)
   * - K3
     - Horizontal trunks that overlap along the strip take different met5
       rows or tracks, so their pins need met4 risers that the tree stage
       does not estimate.
     - moderate
     - One track for each trunk (r16) was stopped at global route, with
       tracks up to 234 um from their pins. The tree stage now chooses each
       spine's row and seats its drops on it (483e7e4): probe d1 cut the
       riser wire at global route from 33.8 mm to 9.6 mm.
     - r16 (global route), probe d1, r18 (clock tree check)
   * - K4
     - The skew target was the latest pin, so every leaf 0.15 ns early got
       a cell, which costs hold and raises the port registers' mean
       arrival.
     - moderate
     - The target is 0.20 ns below the latest pin (``ZAE_SKEW_HEADROOM``),
       so only leaves 0.35 ns or more early are delayed (3f100cf).
     - probe k1 and r17 (the skew stage, which then stopped with FLW-0962)
   * - K5
     - A leaf whose net also feeds a port skew buffer was passed over,
       although those are the earliest leaves.
     - moderate
     - Such a leaf is fitted with the buffer's pins folded into its own
       (3f100cf; probe k0 folded 17 buffers into 13 leaves).
     - probe k0, probe k1 (17 buffers into 13 leaves)
   * - K6
     - The skew stage did not stop on a worse routed result, on clock nets
       without extracted parasitics, or on open extracted nets.
     - moderate
     - FLW-0987, FLW-0985 and FLW-0964 (an error in the skew mode) stop it
       (3f100cf). FLW-0985 fired in probe k0 on an estimated SPEF whose
       edited drop nets had lost their parasitics.
     - probe k0, probe k1 and r17 (FLW-0962 stopped both before the check)
   * - K7
     - With nothing to delay, the stage still routed the access-risk,
       antenna and violation nets again from stored guides.
     - moderate
     - With nothing to delay, the input passes on unchanged (3f100cf).
       Where cells are inserted the stage routes in any case, and the nets
       routed again are those whose kept wire ends on a pin across a
       worker boundary (the router stopped on such a pin with DRT-1231 in
       r6), those that broke the antenna rule and those at the input's
       violations, so they stay in. Each costs only its own wire.
     - not run with nothing to delay; probe k2 and r23 with cells inserted
   * - K8
     - The obstructions would be written with ``SKIP_DETAILED_ROUTE=1``
       and in the stage's checkpoint.
     - minor
     - The route hook leaves met5 open where detailed routing is skipped,
       and the checkpoint write takes the obstructions out (3f100cf).
     - not run (neither setting is used)
   * - K9
     - A met5 opening ended at the column edge of the outermost pin.
     - minor
     - Each opening reaches one met5 pitch past each end (3f100cf).
     - r17 and r18 (route stage)
   * - K10
     - The polarity rule did not look at gate copy ``CLK`` pins, and the
       skew stage accepted any master.
     - minor
     - The check takes gate ``CLK`` pins into the rule, and the stage
       stops on a master that is not a buffer (FLW-0984) (3f100cf).
     - r17 and r18 (repair rounds, hold with the scan paths)
   * - K11
     - The flow notes and messages disagreed with the code in seven places.
     - minor
     - Corrected (ce3bc46).
     - none
   * - K12
     - The delay masters were said to be fastest first, and slew rejects
       were counted as overshoots.
     - minor
     - The comment says "roughly", and the stage counts the two apart
       (3f100cf).
     - probe k0 (log)

Hold, met5 and the skew stage in the build
------------------------------------------

The changes of a9d8418 (hold in every repair round with the scan paths
timed, the last round's met5 step, the skew stage on by default) were read
against the requirements, the plan and the changed scripts by a reader who
had no part in them, while run r23 was building. The reading checked the
OpenROAD behaviour that the code relies on against its source, and nothing
was run for it. Rows H1 to H17 are its findings. The fixes are in afd53af,
which no full build has run to its end (r25 was stopped in its route stage).
Rows marked "not changed" say why.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The met5 nets whose wire the step before had already destroyed (nets
       at the input's violations or with a wire across a worker boundary)
       were skipped: never marked for the global route and never given
       guides off met5, since destroying a wire alone marks no net.
     - serious
     - The nets are listed before any wire is destroyed, and each is marked
       in any case (afd53af).
     - probes e3 and e5 (afd53af)
   * - H2
     - Hold repair ran with ``-setup_margin 0``, so hold cells of the third
       round could take setup to 0 by the estimate, where routed setup
       comes out 0.09 to 0.17 ns lower and no later round repairs it.
     - serious
     - Hold repair keeps the setup repair's 0.20 ns margin (afd53af).
     - probe e4 (the same 140 cells as with a margin of 0)
   * - H3
     - Freeing ``scan_en`` times the scan paths with the functional
       exceptions and leaves ``test_mode`` at 0, and the shift mode's hold
       from the child session is printed but gates nothing.
     - moderate
     - Not changed. The constraints set no exception on the scan paths,
       and sign-off times both modes at every corner and fails on a hold
       miss in either. Reading the shift constraints as a second mode in
       the stage was not tried.
     - sign-off of r23 (a9d8418)
   * - H4
     - ``unset_case_analysis`` frees the scan paths only if the case was
       set on the port, which the stage does not confirm.
     - moderate
     - Not changed. ``flow/zae.sdc`` sets the case on the port
       ``scan_en`` itself. No check in the stage.
     - none
   * - H5
     - The last round routes leaf clock nets with met5 wire again after
       the last repair, and nothing in the stage gates their slew or skew.
     - moderate
     - Not changed. The project's clock check and sign-off run on the
       final database.
     - r23's project checks (its fourth round passed its input on)
   * - H6
     - The met5 openings came only from the held clock nets, and an empty
       list fell back to the tracks and guides.
     - moderate
     - Openings from every trunk and clock port net, and FLW-0994 if there
       is none (afd53af).
     - probes e3 and e5 (267 shapes of 55 nets)
   * - H7
     - With the skew stage on by default, a worse routed result, an open or
       an unrouted net (FLW-0987, FLW-0964, FLW-0962) stopped the build.
     - moderate
     - The stage warns and passes its input on (afd53af), with 5 ps of
       tolerance on skew. More tree pins over a limit stay a warning
       (FLW-0986), since the stage changes only the drop loads.
     - not seen to fire (r23's skew stage and probe k3 improved the skew)
   * - H8
     - FLW-0993 stops the flow before the last round's database is written,
       so one met5 net blocks the final stage and sign-off.
     - moderate
     - Not changed. A signal net on met5 breaks the plan's layer rule, and
       the stop names the nets and writes ``5_7_eco_met5.odb``. A second
       route of the leftover nets before the stop was not added.
     - not seen to fire (probes e1, e3 and e5, and r23, whose rounds 2 and 3 left no such net)
   * - H9
     - Moving met5 guides to met3 over an SRAM, which blocks met1 to met3,
       is the likely cause of the stall of ``ZAE_ECO_MET5=lower``, and now
       runs in every round for the nets routed again.
     - moderate
     - Not changed. It concerns the few nets with met5 wire (2 in probes
       e1 and e2, with no violation left).
     - probes e1 and e2
   * - H10
     - The hold margin defaulted to 0 where the environment lacks
       ``HOLD_SLACK_MARGIN``.
     - minor
     - The default is the flow's 0.1 ns (afd53af).
     - none (the flow sets it)
   * - H11
     - A checkpoint write blocked met5 again with the wide openings.
     - minor
     - The checkpoint keeps the last round's shapes (afd53af).
     - not run (no checkpoint is written)
   * - H12
     - The database that FLW-0993 writes keeps the stage's
       ``dont_touch`` flags.
     - minor
     - Not changed, since it is for reading only.
     - none
   * - H13
     - A comment named an issue, and the option list at the top of the
       stage keeps growing.
     - minor
     - The reference is gone (afd53af). The list stays, because the stage
       reads every option from the environment.
     - none
   * - H14
     - ``ZAE_SKEW_STAGE`` is not in the skew stage's stamp, and the changed
       hook file also restamps the global and detailed route stages.
     - minor
     - Not changed. A release builds from an empty folder.
     - none
   * - H15
     - The skew stage judges only against its input, not against the 0.6 ns
       target, and does not judge ``ch_clk``.
     - minor
     - Not changed. The project's clock check holds both clocks to the
       targets, and its miss stands in the README's known issues.
     - the README's known issues
   * - H16
     - The slow corner's hold view may carry the aging derate.
     - minor
     - Not changed. Hold is worst at ff, which carries no aging, and
       sign-off times hold with its own derates.
     - sign-off of r23 (a9d8418)
   * - H17
     - A log line said "after hold repair" where no repair ran.
     - minor
     - It says "after the round's repair" (afd53af).
     - none
