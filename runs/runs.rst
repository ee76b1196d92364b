Runs
====

One row per run of the flow. Slack is setup slack at the slow corner (ss,
1.60 V, 100 C, 5% OCV and 4% aging late, 0.40/0.45 ns uncertainty) with ideal
clocks and placement parasitics unless the row says otherwise. Hold is not
judged before the clock tree. From r2 on, the figures are sign-off's, with
extracted parasitics and propagated clocks, unless the row says otherwise. Utilization follows the plan's definition (cell and
macro area over the core area).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS (ns)
     - ch_clk WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - s1
     - Yosys synthesis, typical library
     - not timed
     - not timed
     -
     -
     -
     -
     - 37,601 synthesized
     -
   * - p1
     - placement
     - -3.180
     - -4.197
     - -329.4
     - not judged
     - estimate only
     -
     - 41,283 synthesized
     - 51% (flow's figure)
   * - p2
     - placement
     - +0.415
     - -0.970
     - -27.3
     - not judged
     - estimate only
     -
     - 37,890 synthesized
     -
   * - p3
     - placement, then global-route estimate
     - +1.275 (global route +0.870)
     - +1.659 (global route +1.513)
     - 0
     - not judged
     - 0
     -
     - 45,771 placed
     - 49.4%

   * - p4
     - placement
     - +1.173
     - +1.654
     - 0
     - not judged
     - not run
     -
     - 38,143 synthesized, 45,967 placed
     - 49.4%

   * - p5
     - stock clock tree, then global route (exploratory)
     - -5.50 (global route, propagated clocks)
     - see record
     - -352.1
     - 2,907 hold buffers inserted
     - 0
     -
     - 45,967 before the tree
     - not measured

   * - p6
     - stock clock tree with the constraints read again after it, then global route (exploratory)
     - -1.81 (global route, propagated; register paths; -7.01 with recovery)
     - +1.14
     - -3,009.8
     - 2,363 hold buffers, hold met after repair
     - 0
     -
     - 45,967 before the tree
     - not measured

   * - r1
     - clean-checkout ``make signoff``: global route with the plan's trunks and
       stitched chains; detailed routing stopped on a bad router option and was
       restarted by hand (see record)
     - register paths: see record; flow worst -6.36 at ``SCE`` pins from
       ``scan_en`` (flow mode only), recovery -0.08
     - +0.37
     - -23,477 (mostly ``scan_en`` into ``SCE``)
     - met after repair (96 hold buffers)
     - 0
     - not reached
     - 63,550 placed with taps
     -
   * - r2
     - clean-checkout ``make signoff`` to GDS and a whole ``signoff run``
       (SIGNOFF FAIL, see record)
     - -0.617 at sign-off (ss, extracted, propagated clocks; clock gate
       enables in ``u_alloc``)
     - met at sign-off
     - -2.776 at sign-off
     - +0.078 (ff), 1,478 hold buffers
     - 0
     - 0 (sign-off deck), 1 met4 short in the router's check
     - 70,829 placed with taps, fill and 18,201 diodes
     - 49.66%
   * - r3
     - commit 1f91c49 built in stages in one folder (see record), whole
       ``signoff run``: SIGNOFF FAIL, only on rows no longer needed and on
       slack, clocks, electrical, structure and rtl
     - -0.032 (2 endpoints)
     - met
     - -0.033
     - +0.071 (ff), 472 and 141 hold buffers
     - 0
     - 0, router clean
     - 68,426 placed with taps, fill and diodes
     - 50.21%
   * - r4
     - r3's placement, commit 39e8d1b from the tree stage, whole
       ``signoff run``: SIGNOFF FAIL on routing and antenna, open on rtl,
       slack, clocks, electrical and record
     - -0.233 (5 endpoints, gate copy enables)
     - met
     - -0.705
     - +0.080 (ff), 471 and 243 hold buffers
     - 0
     - 0, 1 met4 short in the router's check
     - 68,989 placed with taps, fill and diodes
     - 50.25%
   * - r5
     - commit 830cccc from synthesis in one folder (see record), new
       outline, whole ``signoff run --record``: SIGNOFF FAIL only on four
       pending rows with nothing left to fail, open on slack, electrical
       and antenna
     - -0.261 (17 endpoints, gate copy enables)
     - met
     - -2.552
     - +0.058 (ff), 437 and 4 hold buffers
     - 0
     - 0, 1 met5 spacing in the router's check, clean in sign-off
     - 72,108 without taps and fill, with 18,704 diodes and the 10 SRAMs
     - 45.2%
   * - r6
     - r5's placement, commit c72c343 from the tree stage, whole
       ``signoff run --record``: SIGNOFF OPEN on slack, electrical and
       antenna, 26 checks pass
     - -0.304 (60 endpoints)
     - met
     - -9.31
     - +0.040 (ff)
     - 0
     - 0, router clean
     - r5's placement
     - 45.2%
   * - r7
     - build from synthesis, final database from d4c9809 with the repair
       stage after routing, whole ``signoff run --record``: SIGNOFF FAIL on
       routing, drc and lvs (shorts between signals and frozen trunks) and on
       a stale slack row, open on electrical and antenna
     - +0.050
     - met
     - 0
     - +0.036 (ff)
     - 0
     - 118 router rule errors, 107 drc, 3 shorts
     - 72,532 with taps and fill left out, 18,615 diodes
     - 46.04%
   * - r8
     - r7's routed database, repair stage of 6b287f7 in two rounds with the
       trunks fenced, ``make signoff`` with ``--record``: SIGNOFF FAIL only
       on five pending rows with nothing left to fail; signed off again from
       this kept folder at 8af2a9f with the rows removed: SIGNOFF PASS
     - +0.033
     - met
     - 0
     - +0.041 (ff)
     - 0
     - 0 router violations, 0 drc, lvs clean
     - 72,563 with taps and fill left out, 18,627 diodes
     - 46.04%
   * - r9
     - release run: ``make signoff`` at 8af2a9f from an empty build folder,
       with ``--record``: SIGNOFF FAIL on slack, electrical (1 pin at
       0.7527 ns), routing and drc (1 met3 spacing), 25 checks pass
     - -0.032 (1 endpoint)
     - met
     - -0.032
     - +0.040 (ff)
     - 0
     - 1 router violation, 1 drc (the same spacing), lvs clean
     - 72,553 with taps and fill left out, 18,611 diodes
     - 46.04%
   * - r9c
     - r9's routed database (detailed route again, same checksum), repair
       stage of e59becf (router check in a child session), two rounds;
       no sign-off run
     - stage: -0.032
     - not timed
     - stage: -0.032
     - stage: +0.007
     - 0
     - same DEF as r9 after both rounds; router check: no short
     - as r9
     - as r9
   * - r10
     - r9c's build, a third repair round (main's flow.mk); sign-off:
       slack FAIL, electrical, routing, lvs and antenna pass, drc not
       finished when recorded
     - -0.099 (1 endpoint)
     - not timed
     - -0.099
     - stage: +0.006
     - 0
     - 0 router violations, lvs clean, drc not finished
     - not counted
     - not measured
   * - r11
     - ``make signoff`` at 9268f57 (mapper window lookup registered) from an
       empty build folder, with ``--record``: SIGNOFF FAIL on clocks (port
       skew 0.510 ns) and on four pending rows with nothing under them
     - +0.140
     - +0.058 (``scan_out[6]``)
     - 0
     - +0.057 (ff)
     - 0
     - 0 router violations, drc clean, lvs clean
     - 73,921 (sign-off's count), 19,766 diodes
     - 46.07%
   * - r12
     - ``make signoff`` from an empty build folder, at f338246 (port skew
       step) to the views, whose read-back stopped make, then at 1178f25
       (repair stage antenna fix) from the repair stage on, with
       ``--record``: SIGNOFF PASS
     - +0.304
     - +0.124 (``scan_out[6]``)
     - 0
     - +0.055 (ff)
     - 0
     - 0 router violations, drc clean, lvs clean
     - 73,816 (sign-off's count), 19,614 diodes
     - 46.07%
   * - r13
     - ``make signoff`` from an empty build folder, at bc6e88b (met5 guides
       lowered, chain heads in the port skew step) into the repair stage,
       stopped there, then at 28efd7d (met5 open in the repair stage) from
       the repair stage on, with ``--record``: SIGNOFF PASS
     - +0.079
     - +0.104 (``scan_out[6]``)
     - 0
     - +0.053 (ff)
     - 0
     - 0 router violations, drc clean, lvs clean
     - 73,807 (sign-off's count), 19,611 diodes
     - 46.07%
   * - b2
     - probe from r12's tree stage at 6 threads: global-route antenna repair
       in three rounds without margin, the route and repair stages of
       28efd7d: SIGNOFF PASS
     - +0.359
     - +0.099 (``scan_out[6]``)
     - 0
     - +0.058 (ff)
     - 0
     - 0 router violations, drc clean, lvs clean
     - 62,687 (sign-off's count), 8,557 diodes
     - 46.07%
   * - r14
     - ``make signoff`` from an empty build folder at b103d61 in one go (antenna
       repair in three rounds without margin, clock range met3 to met4 at
       global routing), with ``--record``: SIGNOFF PASS
     - +0.121
     - +0.133 (``scan_out[6]``)
     - 0
     - +0.083 (ff)
     - 0
     - 0 router violations, drc clean, lvs clean
     - 60,832 (sign-off's count), 6,642 diodes
     - 46.07%
   * - h3
     - probe from r14's tree stage at 6 threads through the route stage: one
       met5 track for each horizontal trunk; not in the flow
     - not timed
     - not timed
     -
     - not judged
     - 0
     - 0 router violations
     - route stage only
     -
   * - i1, i2
     - tree stage on r14's placement with the inverter trunk (i2 is
       a7b52a9), judged by the placement estimate at ss: insertion 3.984
       and 3.839 ns, skew 0.646 and 0.574 ns (r14 by the same estimate:
       4.300 and 0.798 ns)
     - not timed
     - not timed
     -
     - not judged
     - 0 (i2's global route)
     -
     - tree stage only
     -
   * - r15
     - route stage of b3450fb (inverter trunk) from an empty folder, then
       stopped; project clock check at ss: insertion 3.997 ns, skew
       0.869 ns, 96 tree pins over 0.40 ns
     - -0.315 (repair stage's own timing before repair)
     -
     - -1.754
     - +0.022 (own timing)
     - 0
     - 0 after the route stage
     - 59,972 at the tree stage
     -
   * - k1
     - skew stage (3f100cf) on r15's routed database: placed estimate skew
       0.751 ns from 0.869 ns, then FLW-0962 (nets unrouted)
     - not timed
     - not timed
     -
     - not judged
     -
     - 0 (router)
     - 1,524 cells added
     -
   * - r16
     - global route of 3f100cf (one met5 gap per trunk), stopped: tracks up
       to 234 um from their pins
     - not timed
     - not timed
     -
     - not judged
     - 0
     -
     -
     -
   * - d1
     - tree stage and global route of 483e7e4 (spine drops on their met5
       rows) on r15's placement: met4 riser 9.6 mm against r15's 33.8 mm
     - not timed
     - not timed
     -
     - not judged
     - 0
     -
     -
     -
   * - r17
     - ba1e87e from an empty folder (met5 obstructions): route stage
       insertion 4.033 ns, skew 0.904 ns, 78 tree pins over 0.40 ns; skew
       stage FLW-0962; first repair round stopped on a global router
       assertion
     - -0.322 (own timing before repair)
     -
     - -1.842
     - +0.012 (own timing)
     - 0
     - 0 after the route stage
     -
     -
   * - r18
     - 483e7e4 from an empty folder (spine drops seated), eca3e2c from the
       skew stage on: route stage insertion 4.137 ns, skew 1.032 ns, 45 tree
       pins over 0.40 ns; third repair round stopped on RSZ-0074
     - -0.033 after the second repair round (own timing)
     -
     - -0.050
     - +0.016 (own timing)
     - 0
     - 0 after each round
     - 60,061 at the tree stage
     -
   * - f1
     - r18 finished from its second round at 0f86c66 (RSZ-0074 retry,
       setup margin 0.20 ns): third round setup +0.107 ns; SIGNOFF FAIL on
       one met3 spacing (routing, drc) and the record
     - +0.107 (own timing after the third round); sign-off slack passed
     -
     - 0.000
     - +0.016 (own timing); sign-off passed
     - 0
     - 1 met3 spacing (sign-off)
     -
     - 46.21% (project check)
   * - k2
     - skew stage of e426fe0 on r18's routed database: skew 1.032 to
       0.687 ns routed, 2,103 cells, no overlap, 0 violations
     - -0.438 (own timing, before repair)
     -
     - -3.147
     - +0.013 (own timing)
     - 0
     - 0 (router)
     - 2,103 cells added
     -
   * - r19
     - 0f86c66 from an empty folder (RSZ-0074 retry, setup margin 0.20 ns):
       first repair round stopped on the global router's assertion in
       removeWireUsage
     - -0.459 (own timing before repair); +0.120 repaired (estimate)
     -
     - -2.707
     - +0.013 (own timing)
     - 0
     - 0 (route stage)
     -
     -
   * - a1 to a7
     - r19's first round again: the assertion traced to clock nets' wires
       in the route's update (a4 under gdb), passed with their wires
       detached (a7)
     - +0.120 repaired (estimate)
     -
     -
     -
     -
     -
     -
     -
   * - r20
     - efd753e from an empty folder; stopped during its route stage's
       antenna rounds, since its repair rounds would have met the same
       assertion; not resumed
     - not timed
     -
     -
     -
     -
     -
     -
     -
   * - r22
     - release 1.1: final stage, views, sign-off and project checks at
       c4008cc on the database of r18, f1 and f3c; SIGNOFF PASS, project
       checks miss insertion 4.116 ns, skew 1.035 ns, 45 tree pins, trunk
       report 11,407, 3 met5 nets
     - +0.128 (a ``config_gate`` copy's ``GATE``)
     - +0.106 (``scan_out[6]``)
     - 0.000
     - +0.049 at ff
     - 0
     - 0 (sign-off routing and drc)
     - 61,510 instances
     - 46.21%
   * - r21
     - started at 64e3637 from an empty folder; the clone moved to c4008cc
       during placement and to 8a6de06 and b504147 during the route stage,
       each before any stage that reads the changed file. All four repair
       rounds ran (the third repeated once on RSZ-0074, FLW-0991; the
       fourth passed its input on). Sign-off: SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (signoff run 11:48 to 12:30; setup +0.147 ns on core_clk and +0.094 ns at scan_out[6] at ss, hold +0.049 ns at ff, 187.6 mW)
     - +0.147
     -
     -
     - +0.049 at ff
     - 0
     - 0 (sign-off routing and drc)
     -
     -

Records, by title: "First placements on the designed floorplan" (p1 to p4),
"Stock clock tree on p4" (p5 and p6), "r1: first pass with the plan's
trunks", "Trunk probes t1 to t13", "r2: first routed block and whole sign-off
run", "r3: gate copies at the leaves, scan enable tree, mended net names", "r4: net repair in the tree stage", "r5: outline at 45%, trunk guides and SRAM input buffers", "r6: feed nets cut at 240 fF and two-row trunk guides", "r7: repair after routing, and the trunks routed first", "r8: trunks fenced in the repair stage, and a second repair round", "Release 1.0" (r9), "r9c and r10: the router check in a child session, and a third repair round", "r11: the window lookup off the mapper's job step", "Probe g1: signal guides off met5", "r12: clock delay on the early port registers", "r13: met5 guides and chain heads", "Probes c1, b2 and g3: diodes and met5 at global routing", "r14: one build of one commit" (with probes h1 to h3), "Probes i0 to i2: the inverter trunk at the tree stage", "Probes k0, k1 and d1, and run r16: skew stage and trunk rows", "r15 to r18: the inverter trunk in full builds", "Probes f1 to f3, a1 to a7 and k2: r18 finished, a fourth round, the global router's assertion, and the skew stage with its cells apart", "Release 1.1" (r22), and "Project checks seen to fail".
