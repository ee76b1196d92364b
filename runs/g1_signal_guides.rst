Probe g1: signal guides off met5
================================

Every routed build since r4 has put a few hundred signal nets on met5, which
the plan keeps for the supply straps and the clock trunks (319 in r11's
final database, 278 after r11's detailed route). This probe looked for the
cause and tried one fix outside the flow, on a scratch build folder.

Cause
-----

The global-route hook asks for signals on met1 to met4 and clock nets on
met4 and met5. The router then reports its own layer range as met1 to met5
(``GRT-0021 Max routing layer: met5``), and signal nets get met5 guides all
the same. A global route of r11's tree-stage database with the hook's
settings, alone in a session, gave::

    g5exp: after global_route: signal nets with met5 guides 380
    g5exp: after one antenna round: signal nets with met5 guides 424

r11's ``5_1_grt.odb`` held 484 such nets (ordinary data nets such as
``req_malformed``, one met5 guide of 83 um). The detailed-route hook opens
met5 to signals, because the trunk guides need it, so the router follows
those guides onto met5.

Fix tried
---------

``scripts/signal_guide_probe.tcl`` moves each met5 guide of a signal net to
met3, the horizontal layer below, over the same global-route cells. The
trunk nets, the clock port nets and every net marked CLOCK keep theirs. It
ran on the global-route database of the scratch build that tried the port
skew step on r11's placement, and moved 583 guides of 478 nets. The flow's
detailed route then ran from that database with four threads (2 h), with
its antenna rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (flow)
     - g1 (guides lowered)
   * - Router violations by iteration
     - 55,663, 13,955, 11,784, 1,117, 144, 41, 10, 10, 0
     - 60,590, 14,315, 12,490, 1,222, 166, 60, 39, 0
   * - Antenna violations after the route, first round
     - 148
     - 186
   * - Antenna violations left by the last round
     - 1 net
     - 1 net
   * - Signal nets with met5 wire after detailed route (layer check)
     - 278
     - 54
   * - Wire on met5, every net
     - 126.6 mm
     - 88.0 mm

Of the 54 nets still on met5, 52 carry diodes from the antenna rounds that
follow the detailed route, and 20 have met5 guides again. Those rounds call
``repair_antennas`` with jumpers allowed, and its incremental global route
uses the same met1 to met5 range, so the nets it touches can return to met5.

Second try (g2)
---------------

g2 repeated the detailed route from the same lowered database with the
route stage's antenna rounds replaced by five diode-only rounds, each
followed by the same lowering of any new met5 guide
(``scripts/signal_guide_probe_route.tcl`` in place of the route stage's
post-route hook) (21 guides of 19 nets
after the first round, then 4, 1, 0 and 0). It also took 2 h on four
threads and converged to 0 router violations, with 2 nets left over the
antenna rule after the fifth round (the flow's rounds left 1). The layer
check then found 34 signal nets with met5 wire. None of the 34 has a met5
guide, and 32 carry diodes, so the router itself took met5 when it routed
those nets again after the diodes were placed. Keeping them off would need
the antenna rounds' detailed route to stop at met4, which the trunks, already
routed by then, would allow; that was not tried.

Not done
--------

Both probes stopped after detailed routing. The repair stage, timing and
sign-off were not run on it, so it says nothing yet about slack or the
final layer count. The lowered guides are not in the flow. A full run would
need the same lowering after each antenna round of the route stage, and
diode-only antenna rounds there, as the global-route stage already has.
