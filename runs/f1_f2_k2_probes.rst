Probes f1 to f3, a1 to a7 and k2: r18 finished, a fourth round, the global router's assertion, and the skew stage with its cells apart
=====================================================================================================================================

These probes ran beside the builds r19 to r21. The f and k probes ran on
copies of run r18's build folder (483e7e4 up to the route stage, eca3e2c after it; record "r15 to
r18: the inverter trunk in full builds"). Each ran in a clean clone of the
commit that it names, with its own build folder. The a probes (named g1 to g7 in the commit messages of 64e3637 to
8a6de06; g1 and g3 name older probes) ran r19's
first repair round again on a copy of r19's ``5_3_skew.odb``.

Probe f1: r18's third round again, and the rest of the build
------------------------------------------------------------

r18's third repair round had stopped on RSZ-0074 in ``repair_timing
-setup``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_alloc/_2069_/Y' and net 'u_alloc/_0534_' at grid (631350, 672750): found route to 1 pins, expected 2

Two trials on r18's ``5_5_eco.odb`` with ``ZAE_ECO_STOP=repaired``:

- ``est::set_parasitics_src placement`` just before ``repair_timing`` (aeb3a9e
  plus that line): the same stop after 5 s, so the resizer builds its
  rebuffering trees from the stored global routes whatever the parasitics
  source is set to;
- the round repeated without ``BufferMove`` after the stop (FLW-0991): the
  retry ran with sizing, pin swaps and load splitting and reached +0.056 ns
  in the resizer's own estimate (margin 0.05 ns).

Probe f1 then ran ``make -j2 signoff NUM_CORES=6 SIGNOFF_FLAGS="-j 6"`` in a
clone of 0f86c66 (the retry, and setup repaired to a 0.20 ns margin) on a
copy of r18's folder, with the repair stamps moved so that only the third
round, the final stage and sign-off ran (05:12 to 06:45). The third round's
summary::

    eco:   before   setup  -0.033 ns (TNS   -0.050)  hold  0.016 ns  slow slew     0 cap   0 fanout   0  fast slew   0 cap   0
    eco:   repaired setup   0.136 ns (TNS    0.000)  hold  0.016 ns  slow slew     0 cap   0 fanout   0  fast slew   0 cap   0
    eco:   after    setup   0.107 ns (TNS    0.000)  hold  0.016 ns  slow slew     0 cap   0 fanout   0  fast slew   0 cap   0
    eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 0
    eco: 05:30:05 +16:58 check_drc marks: {Metal Spacing li1} 114 {Metal Spacing met4} 10 {Metal Spacing met5} 1 {Metal Spacing met3} 1 {NS Metal li1} 27

RSZ-0074 came again on the same net in the round's first pass, and FLW-0991
repeated it. The sign-off verdict (without ``--record``)::

    SIGNOFF FAIL zae (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen, rebuilt, levels, faults
    FAIL  routing      4 of 5 items passed, 2212 s
            fail rules/Metal_Spacing/met3: 1 in .../routing/violations.txt: net34165 and ztrunk_core_d14s_104_net at 4819.195 710.940 um
    FAIL  drc          3 of 4 items passed, 3146 s
            fail rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (4819.19, 711.07) in zae
    FAIL  record       39 of 40 items passed, 0 s
            fail power_mw: 187.57, recorded as 181.89 (within 3.64)

Slack, electrical, corners, lvs, antenna and every other check passed. The
record check compares with r14's figures in ``runs/signoff.csv``, which a
run without ``--record`` does not replace. The met3 spacing is the kind that
the third round was added for (r9): the round routed ``net34165`` again,
since the second round's check had paired it with
``ztrunk_core_d14n_61_net``, and the new wire ends 0.375 um from a via of the
drop net ``ztrunk_core_d14s_104_net``, which was fenced, so the router saw
it only as obstructions and reported nothing; the router's checker found it
afterwards. The exact rule that the two checkers apply there (both name a
spacing, the gap to the nearest drop-net shape in the database is 0.375 um)
was not worked out. Commit efd753e adds a fourth round that only routes
again what the third round's check names (probe f2).

The project's checks on f1's final database: ``core_clk`` insertion
4.116 ns and skew 1.035 ns at ss, 45 tree pins over 0.40 ns (worst
0.560 ns; 9 buffer and 36 gate copy inputs), ``ch_clk`` 1.651 ns and
0.307 ns, trunk report 11,407 pieces, 3 signal nets with met5 wire
(``u_parity/net28352``, ``net28784``, ``u_completion/net33898``).

Probe f2: the fourth round on f1's third round
----------------------------------------------

Probe f2 ran the fourth round of efd753e (``ZAE_ECO_ROUTE_ONLY=1``, three
threads, 06:29 to 06:56) on f1's ``5_6_eco.odb``. It gave the one trunk at
the mark back to the router and routed the marked net and 19 nets whose
wire ends on a pin across a worker boundary again::

    eco: 0 nets changed, 1 more from 5_6_eco_drc.rpt and 5_6_eco_check_drc.rpt (net34165), 19 kept nets whose wire ends on a pin across a worker boundary, 20 wires destroyed
    eco: 665 clock trunk nets fenced by 66939 obstructions (...); left to the router: ch_clk core_clk ztrunk_core_d14s_104_net
    eco: 06:49:49 +20:19 detailed route leaves 0 violations (5_7_eco_drc.rpt)
    eco: 06:53:00 +23:30 check_drc marks: {Metal Spacing li1} 114 {Metal Spacing met4} 10 {Metal Spacing met5} 1 {Metal Spacing met3} 1 {NS Metal li1} 27

The one met3 mark is back where the second round had left it::

    violation type: Metal Spacing
    	srcs: net:ztrunk_core_d14n_61_net net:net34165
    	bbox = (4750.8000, 716.9100) - (4750.9500, 717.2100) on Layer met3

So the router takes ``net34165`` past both drop nets, and leaves the spacing
at whichever of the two is fenced. Setup (+0.107 ns) and hold (+0.016 ns)
were unchanged.

Probe f3: two ways to give the trunks back
------------------------------------------

Both trials ran the fourth round on f1's ``5_6_eco.odb`` with four threads,
in a clone of efd753e with the changed ``flow/eco.tcl``.

- Every fenced trunk that crosses the bounding box of the guides of a net
  routed again. With the 19 nets at worker boundaries counted, 282 trunks
  went back, the feeds and spines among them; the trial was stopped in its
  detailed route. With the marked net alone (``net34165``), 76 trunks went
  back (61 drop nets of column 14, nine east spines, three ``ch_clk``
  drops). The met3 mark was gone, but the router changed the wires of 74
  trunk nets and left three of them open in the extraction, which the
  stage only warns of in its repair mode::

      eco: 07:31:41 +16:38 74 of 4461 clock nets have other wires than before (ztrunk_core_d14n_34_net ...)
      eco: 07:33:32 +18:29 check_drc marks: {Metal Spacing li1} 114 {Metal Spacing met4} 10 {NS Metal li1} 27 {Min Area met4} 4
      [WARNING FLW-0964] 3 nets are open in the extracted wires: ztrunk_core_d14n_62_net 8 9, ztrunk_core_d14s_99_net 5 7, ztrunk_core_seo_31_net 2 10

  Dropped.
- The trunks that the marks of this round's check and of the earlier
  rounds' checks touch (f3c, 07:37 to 07:58): 8 marks kept 8 trunks with
  the router (``ztrunk_core_d0s_20``, ``d1s_18``, ``d13n_28``, ``d13s_5``,
  ``d14n_9``, ``d14n_47``, ``d14n_61`` and ``d14s_104``). The router left 0
  violations, no clock net got another wire, no net was open, and the
  check found no pair of nets (152 single-net marks: li1, met4 10, met5 1)::

      eco: 07:52:38 +15:08 0 of 4461 clock nets have other wires than before
      eco: 07:54:39 +17:09 check_drc marks: {Metal Spacing li1} 114 {Metal Spacing met4} 10 {Metal Spacing met5} 1 {NS Metal li1} 27
      eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 0

  This is the rule of the fourth round from 64e3637 on.

Probe k2: the skew stage with its cells legalized after the fit
---------------------------------------------------------------

Probe k1's unrouted database holds 58 overlaps of new cells with others
(``check_placement`` counts 57): the stage fitted the cells again after its
only legalization, and the fit swapped some for wider masters in place. Two
of them overlapped their own leaves, whose nets got no wire (FLW-0962).
e426fe0 legalizes again after that fit and stops if a new cell overlaps
another (FLW-0992); ``scripts/skew_overlap_bad_input.tcl`` shows the check
stopping on k1's database::

    [ERROR FLW-0992] 58 new cells overlap other cells after placement: zskew_342/zskew_339 zskew_248/u_stage2/g_entry\[1\].u_gate/u_cell_zc11 ...

Probe k2 ran the skew stage of e426fe0 (``ZAE_SKEW_STAGE=1``,
``ZAE_ECO_MODE=skew``, three threads, 05:16 to 06:42) on a copy of r18's
``5_route.odb``. It placed 2,148 cells, found no overlap after the second
legalization, routed with 0 violations, no antenna net and no open net, and
passed its own judgement (FLW-0987 did not fire)::

    skew: core_clk at ss, aged derate, 2103 cells inserted ahead of 2103 leaf-level cells
    skew:             insertion earliest   skew tree slew sink slew
    skew:   before        4.137    3.105  1.032     0.563     0.185
    skew:   placed        4.137    3.461  0.676     0.563     0.185
    skew:   after         4.140    3.452  0.687     0.562     0.191
    eco:   before   setup  -0.449 ns (TNS   -2.658)  hold  0.014 ns
    eco:   after    setup  -0.438 ns (TNS   -3.147)  hold  0.013 ns
    eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 0

The routed skew, 0.687 ns, is still over the plan's 0.6 ns. The stage only
delays leaves, up to its target of 3.70 ns (the latest pin capped at 3.9 ns,
less 0.20 ns of headroom), while 43 pins stay between 4.0 and 4.2 ns behind
the slow drops that the route-stage record names (column 14 south). Its
check_drc found met4 4, met5 1 and li1 spacing marks, and no met3 mark. ``ch_clk`` is unchanged (1.653 ns,
0.309 ns). The stage took 86 minutes at three threads, 62 of them in its
three detailed routes. The stage stays off in the release builds r19 and
r20, which had started before this result; it has not run inside a full
build with its repair rounds after it.

Probes a1 to a7: the global router's assertion in the first round
-----------------------------------------------------------------

Run r19 (0f86c66, eight threads) stopped in its first repair round with the
assertion that r17's first round had hit twice::

    eco: 414 cells added, 367 resized, 0 moved, 0 removed
    eco: 1486 nets changed, 0 more from 5_3_skew_drc.rpt and 5_3_skew_check_drc.rpt (), 105 kept nets whose wire ends on a pin across a worker boundary, 1177 wires destroyed
    eco: 07:30:46 +07:57 global_route -end_incremental ...
    .../stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
     7# grt::GlobalRouter::removeWireUsage(odb::dbWire*) in /usr/local/bin/openroad.bin
     8# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
     9# grt::GlobalRouter::endIncremental(bool) in /usr/local/bin/openroad.bin

The router's update takes the wire of each net that its callbacks marked
(the published source of ``updateDirtyNets`` and ``removeRectUsage`` was
read; the installed build's source was not) and books each shape off its
grid by layer and tile. The stage destroys the wires of the nets whose pins
changed, but the callbacks also mark nets whose changes the resizer took
back, whose pins and wires stay. Three trials of r19's first round, eight
and six threads:

- a1 (8 threads): the two signal nets with met5 wire (``u_parity/net28352``,
  ``net28784``) routed again off met5, since the global route ends at met4:
  the same assertion at the same step.
- a2 (64e3637, 8 threads): the incremental route started only after the
  repair, each changed net marked by connecting a pin again. The step
  passed, but the repair's 414 new nets got no guides, and the stage
  stopped after its detailed route with ``[ERROR FLW-0962] The ECO leaves
  414 nets unrouted``: a route started after the nets were made does not
  know them.
- The grid: its last column ends at x = 4995.6 um and the die at 5000 um,
  and 786 nets of r19's routed database have wire past 4995.6 um, all on
  ports (the east ports' nets and ``ch_clk``). A wire there gives a tile
  index one past the grid. c4008cc starts the route before the repair
  again and destroys those port nets' wires before the update, so that the
  detailed route routes them again from their guides.
- a3 (c4008cc, 6 threads): 785 port nets' wires taken before the update;
  the same assertion at the same step. So the east edge is not its cause
  either.
- a4 (c4008cc, 4 threads, run under gdb with a breakpoint on
  ``removeWireUsage`` that printed each wire's net): 57 nets with wires
  reached the update, and the last before the assertion was the east spine
  ``ztrunk_core_seo_13_net``. Among the 57 were 17 trunk nets (13 drops of
  column 14 north, 3 of column 14 south, that spine), leaf nets
  ``zleaf_core_g12_*`` behind gate copies, scan enable nets ``zse_1`` to
  ``zse_3`` and ``u_stage1`` data nets: the pins of ``u_stage1``'s gate
  copies. The stage held clock buffers with ``dont_touch`` but gate copies
  only by ``dont_use`` on ``sdlclkp_4``, so the resizer could size a copy to
  ``sdlclkp_2`` (its ``GATE`` pins are the worst setup endpoints) and take
  it back; the callbacks then marked the copy's clock nets, and a spine's
  met5 wire indexes past a global route that ends at met4. The first guess: the
  resizer sized gate copies and took the change back.
- a5 (every cell that drives a clock net held with ``dont_touch``, 4
  threads): the first ``repair_design`` stopped at once::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_alloc/g_zone\[15\].dynamic_gate/u_cell_zc4/GATE' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net u_alloc/dynamic_write\[15\]

- a6 (every drive strength of each clocked cell's family with
  ``dont_use`` instead, so that no gate copy can be sized, and without
  c4008cc's port-wire step; under gdb): the same 57 nets reached the
  update and the same assertion followed, so the first guess was wrong. The callbacks
  mark those nets for another reason; the installed build's callback list
  has ``inDbITermPostSetAccessPoints`` besides connections, moves and master
  swaps, and the likeliest trigger is the placement of the repair's new
  cells beside them, which was not traced further.
- a7 (8a6de06's rule: the clock nets' wires detached while the route
  updates and attached again after it; 6 threads, 09:02 to 09:38 up to
  its check): the step passed and the round routed to the end::

      eco: 09:12:09 +09:33 4461 clock nets' wires kept out of the update
      eco: 09:12:09 +09:33 global_route -end_incremental done in 7 s
      eco: 09:37:16 +34:40 0 nets break the antenna rule
      eco: 09:37:20 +34:44 2 signal nets with met5 wire after the routes (u_parity/net28352 u_completion/net33871)
      eco: 09:37:20 +34:44 detailed route leaves 0 violations (5_4_eco_drc.rpt)
      eco: 09:37:38 +35:02 51 of 4461 clock nets have other wires than before (ch_clk core_clk zleaf_core_g11_77_net ...)

  No net was left unrouted (FLW-0962 did not fire). The 51 clock nets with
  other wires are leaf nets and the two clock ports' nets, which the
  detailed router may move; r18's first round had 61. The two met5 signal
  nets were routed again with new guides, and the router still put
  ``u_parity/net28352`` and one new net on met5. The round's summary (its
  own extraction): setup -0.459 ns before, +0.120 ns repaired (estimate),
  +0.020 ns after routing (r18's first round: -0.122 ns), hold +0.016 ns, 0
  detailed-route violations, 0 antenna and 0 open nets; its check marked
  met3 6, met4 10 and met5 1 spacings besides li1, for the later rounds.
