r8: trunks fenced in the repair stage, and a second repair round
================================================================

r8 repeats r7 up to detailed routing (synthesis to ``5_route`` from r7's
build of d4c9809; the stage stamps of main are equal for every stage up to
detailed routing, so ``make`` kept them) and runs the new repair stage of
commits 75b08d7 and 6b287f7 twice, at 8 threads, in the checkout ``r8`` of
main. The sign-off ran as ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"``
on that checkout at 6b287f7.

What changed in the repair stage
--------------------------------

- The trunk nets are fenced off from the router instead of frozen: for the
  detailed routes each trunk net's wire is kept aside, its pins are
  disconnected, and every shape of its wire becomes a routing obstruction at
  its drawn width (61,688 obstructions for 514 nets). The two port nets
  (``core_clk`` and ``ch_clk``) stay with the router, since its reader
  crashed on a port without a net (signal 11 in
  ``processBTermsAboveTopLayer``) and stopped on a port net without its other
  pins (DRT-0222).
- The new and resized cells are legalized with each trunk met1 shape as a
  placement blockage (13,900 shapes).
- Trunks that the first route's violations touch go back to the router for a
  second route, and the first route ends after 20 iterations.
- ``u_parity/net27931``, which the route stage left over the antenna rule,
  is routed again with its 331 um met1 guide lifted to met3 (met1 and met2
  kept only in the end cells), and gets no diode rounds of its own.
- The stage runs twice, ``5_4_eco`` from ``5_route`` and ``5_5_eco`` from
  ``5_4_eco``, so that the second round repairs against the first round's
  routed wires.
- After the trunks are back, the router's checker runs over the whole design
  and names every short.

Trials on the way
-----------------

Each ran the first round on r7's ``5_route.odb``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Trunks left to the router (``ZAE_ECO_TRUNKS=free``, checkout
       ``r8b``, 7 threads, 50 minutes)
     - routed to 0 violations, no short in the checker, antenna 0 nets
       (the lifted net passed), but 11 trunk nets open in the extracted
       wires (``ztrunk_core_d2s_4_net`` and ten more) and hold -0.059 ns at
       ff; 42 slew pins and 1 capacitance pin after the route. Not usable.
   * - Fenced trunks, first version
     - stopped at once: ODB-0370, the stage's dont_touch on clock nets and
       buffers forbids disconnecting them (now lifted while fenced)
   * - Fenced trunks, ports disconnected too
     - signal 11 in the router's reader (``processBTermsAboveTopLayer``)
   * - Fenced trunks, ports kept on their nets
     - DRT-0222 on ``core_clk`` and ``ch_clk`` (now left to the router)
   * - Fenced trunks, port nets to the router
     - 10,467 violations at iteration 0, 4 at iteration 7, held to the
       64th (2,262 s): met1 shorts between the fence and two repair
       buffers' pins on ``u_mapper/net25143`` and
       ``u_completion/ring_rd_addr[5]``, the nets of r7's shorts. Stopped.
   * - The same, first route cut at 20 iterations, then the three trunk
       nets at the violations given back to the router
     - the second route went from 758 violations to 76 and then held 24 to
       28 (mcon cut spacing, met1 spacing and shorts) past its 50th
       iteration. Stopped; the placement blockages under trunk met1 came
       from this.

Both rounds
-----------

Round one (``5_4_eco``, 29 minutes) added 406 cells and resized 403,
destroyed 1,181 wires; its legalizer, with the trunk met1 shapes as
blockages, moved 141 of the 786 placed cells more than 20 um, as many as in
r7 without them. Its
first route went from 10,396 violations to 0 at iteration 6 (787 s), so no trunk went back
to the router, and one antenna round (34 nets) left none. Round two
(``5_5_eco``, 20 minutes) added 19 cells and resized 18, and routed again
the two signal nets of the two met3 spacing marks that round one's check
paired with trunk nets (``u_alloc/net22113`` with
``ztrunk_core_d1s_62_net`` and ``u_completion/_07570_`` with
``ztrunk_core_d6n_1_net``); those two trunk nets were left to the router
in that round. Its route reached 0 violations at iteration 3 and one
antenna round (2 nets) left none. The stage's own summaries, with
parasitics extracted by sign-off's rule decks::

    round one (5_4_eco)
    eco:   before   setup  -0.309 ns (TNS   -9.523)  hold  0.007 ns  slow slew  3208 cap   0
    eco:   repaired setup   0.058 ns (TNS    0.000)  hold  0.007 ns  slow slew     3 cap   0
    eco:   after    setup   0.005 ns (TNS    0.000)  hold  0.010 ns  slow slew    32 cap   0
    eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 10000
    round two (5_5_eco)
    eco:   before   setup   0.005 ns (TNS    0.000)  hold  0.010 ns  slow slew    32 cap   0
    eco:   repaired setup   0.005 ns (TNS    0.000)  hold  0.010 ns  slow slew     0 cap   0
    eco:   after    setup   0.033 ns (TNS    0.000)  hold  0.008 ns  slow slew     0 cap   0
    eco:   after    shift mode: setup   2.941 ns  hold  0.008 ns
    eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 10000
    eco: 3 of 3725 clock nets have other wires than before (zleaf_core_g49_5_net
         ztrunk_core_d1s_62_net ztrunk_core_d6n_1_net)

The "check_drc shorts 10000" of both rounds is wrong, a defect of the stage:
the checker runs in the same session as the router and reads the router's
fenced view of the design, in which the trunk buffers' pins have no net, so
it marks every trunk shape on a buffer pin as a short (20,184 single-net
marks in round one). The same checker in a fresh session on each round's
database found no short: on ``5_4_eco.odb`` 108 Metal Spacing and 21 NS
Metal marks, of which 92 and 21 are li1 marks at cell pins and 14 are met4
and met5 marks within single trunk nets (the kinds that the flow's own route
leaves and sign-off passes), and the two paired met3 marks named above; on
``5_5_eco.odb`` the same without the paired marks. Round two took those two
paired marks from the stale file, which holds them too. The step needs to run
in a child session; that changes the stage's script and with it both rounds,
so it was left for after the release and stands in the open list.

Sign-off
--------

``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` ran at
6b287f7 from 14:44 to 15:35 (the final stage, GDS and views first, then the
sign-off run of 34 minutes with drc the longest at 14 minutes, then the
project checks, the scan shift and the four-state run). With r7's pending
rows still in place its verdict was::

    SIGNOFF FAIL zae (not signed off): 24 passed; failed: routing, antenna, drc, lvs, electrical

and each of the five failed only on its pending row ("nothing fails under
the pending row ...: remove the row"). The rows were removed (8af2a9f) and
the sign-off run again from the same build; that run is the release run,
recorded in "Release 1.0".

.. list-table::
   :header-rows: 1

   * - Check
     - r7
     - r8
   * - setup at ss in ``func``
     - +0.050 ns
     - +0.033 ns, ``u_mapper/current_stripe[1]`` to
       ``u_mapper/stripe_end[2]``; next +0.101 ns in ``u_completion``
   * - hold, every corner and mode
     - +0.036 ns at ff
     - +0.041 ns at ff
   * - transition and capacitance at ss
     - 47 pins and 1 pin over
     - none
   * - antenna
     - 1 net
     - none
   * - routing, drc, lvs
     - FAIL: 118 router errors, 107 drc errors, 3 shorts
     - pass: 0 router violations, 0 drc errors (density not checked), lvs
       clean with the SRAMs as black boxes
   * - power, drop
     - 182.4 mW, 1.11%
     - 182.35 mW, 1.107% (17.7 mV)
   * - port skew, clocks
     - 0.480 ns, pass
     - 0.480 ns, pass

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - core insertion and skew at ss
     - 4.424 and 1.013 ns
     - 4.415 and 1.003 ns (miss)
   * - trunk pins over 0.40 ns at ss
     - 420, worst 0.625 ns
     - 421, worst 0.621 ns (miss)
   * - trunk report
     - 10,707 problems
     - 10,707 problems (miss)
   * - signal nets with met5 wire
     - 347
     - 314 (miss)
   * - utilization by the plan's definition
     - 46.04%
     - 46.04% (pass)

The scan shift through all 8 chains (362 s) and the four-state run passed.
The clock figures are the tree stage's; the repair stage holds every clock
pin, and changed only the wires of the three clock nets named above.

.. image:: r8_routed.png

Not done
--------

- The stage's in-session ``check_drc`` reports false shorts (above).
- The clock tree's insertion, skew and trunk transition, the trunk layers
  and the signal wire on met5 are unchanged by this run; they come from the
  tree stage and the flow's route.
