r9c and r10: the router check in a child session, and a third repair round
=========================================================================

Both runs used the checkout ``r9`` of main with the build of the release
commit: its global-route database was copied from the first, stopped attempt
of the release run r9 (same stamps; see "Release 1.0"), and detailed routing
ran again there. 8 threads throughout.

Detailed routing and ``make -j2``
---------------------------------

``make -j2 route NUM_CORES=8`` with c236b4b's ``-j1`` for the flow's make
routed (3,687 s) and then filled, in order. The detailed-route database has
the checksum of both release attempts::

    5_2_route                       3687           6871 df77f9f8dfd8576062ed

r9c: the router check in a child session (e59becf)
--------------------------------------------------

``make eco`` ran the repair stage's two rounds on that routed database with
the check in a child openroad on the written database::

    eco: 19:57:37 +27:26 check_drc done in 60 s
    eco: 19:57:37 +27:26 check_drc marks: {Metal Spacing li1} 92 {Metal Spacing met4} 11 {Metal Spacing met5} 3 {Metal Spacing met3} 2 {NS Metal li1} 21
    eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 0
    eco: 85 nets changed, 2 more from 5_4_eco_drc.rpt and 5_4_eco_check_drc.rpt (u_alloc/net22113 u_completion/_07570_), ...
    eco: 20:17:55 +17:43 check_drc marks: {Metal Spacing li1} 92 {Metal Spacing met3} 1 {Metal Spacing met4} 11 {Metal Spacing met5} 3 {NS Metal li1} 21

The release run's own rounds (in-session check) read the same two paired
marks in their second round and reported "check_drc shorts 10000" in both.
``write_def`` of each round's database gave byte-equal DEFs in r9c and in
the release run r9 (``cmp``), so the change leaves the layout as it was; the
database files differ (checksums c9b59a7 and ec936f1 for the first round),
most likely in the markers that the in-session check stored, which was not
checked. The one met3 mark left after the second round is the spacing that
sign-off's routing and drc checks failed in r9 (``net33066`` and
``ztrunk_core_d0s_9_net`` at (86.6, 512.9) um).

r10: a third repair round
-------------------------

Main's flow then ran ``5_6_eco`` from ``5_5_eco`` (21:24 to 21:46), which
read the second round's paired mark and routed ``net33066`` again with the
drop net left to the router::

    eco: before  setup -0.032 ns (1 endpoints, TNS -0.032), hold 0.007 ns (0 endpoints)
    eco: before at slow: max_slew 1, max_capacitance 0, max_fanout 0
    eco: repaired setup -0.019 ns (1 endpoints, TNS -0.019), hold 0.007 ns (0 endpoints)
    eco: 25 nets changed, 1 more from 5_5_eco_drc.rpt and 5_5_eco_check_drc.rpt (net33066), ...
    eco: ... left to the router: ch_clk core_clk ztrunk_core_d0s_9_net
    eco: 21:43:18 +18:30 check_drc marks: {Metal Spacing li1} 92 {Metal Spacing met4} 11 {Metal Spacing met5} 3 {NS Metal li1} 21
    eco: after   setup -0.099 ns (1 endpoints, TNS -0.099), hold 0.006 ns (0 endpoints)
    eco: after at slow: max_slew 0, max_capacitance 0, max_fanout 0
    eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 0

The third round cleared the transition pin and the met3 mark, but setup on
the one path without margin (``u_mapper/current_stripe[1]`` to
``u_mapper/stripe_end[2]``) came out at -0.099 ns after its route, against
-0.019 ns in its own estimate before routing: the round's repair of that path
does not survive the route. The figures are the stage's own, from sign-off's
rule decks in a child extraction. ``make -j2 signoff NUM_CORES=8
SIGNOFF_FLAGS="-j 8"`` of this build (no ``--record``) gave, by 22:39::

    PASS  antenna      1 of 1 items passed, 353 s
    PASS  electrical   19 of 19 items passed, 668 s
    FAIL  slack        47 of 48 items passed, 671 s
            fail setup/func/ss_100C_1v60: -0.098584 ns (at least 0), u_mapper/current_stripe[1]$_DFFE_PP_/Q to u_mapper/stripe_end[2]$_DFFE_PP_/D; 1 of 41793 endpoints miss
    PASS  routing      5 of 5 items passed, 1213 s
    PASS  lvs          11 of 11 items passed, 1404 s

The drc check, the verdict line and the project's checks had not finished
when this record was written, so they are not part of it.

What is open
------------

- Setup on ``u_mapper/stripe_end[2]`` moves by 0.06 to 0.07 ns from build
  to build (+0.033 in r8, -0.032 in r9, -0.099 in r10), and each repair
  round's estimate is off by as much. Giving that path margin at its cause
  (its logic depth, or its flops' placement) is not tried.
- The cause of the difference between r8's kept build and r9's build from
  synthesis was not found.
