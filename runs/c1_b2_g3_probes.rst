Probes c1, b2 and g3: diodes and met5 at global routing
========================================================

The three probes ran beside and after run r13 on scratch build folders.
None is a build of a commit from an empty folder.

c1: nets over the antenna rule at global routing
------------------------------------------------

``scripts/antenna_probe.tcl`` ran as the global-route stage's post hook on
r12's tree-stage database (4 threads). Without a ratio margin, the global
route's estimate had 1,666 nets (2,026 pins) over the rule. One diode-only
round without margin placed 5,330 diodes and left 316 nets::

    probe_c: check_antennas before repair: 1666
    [INFO GRT-0015] Inserted 5330 diodes.
    probe_c: after one round at margin 0: 316

The flow's hook runs five rounds at a 30% margin, which placed 11,334, 3,998,
2,059, 1,106 and 718 diodes in r12, with 9 nets left over the rule in the
estimate. The route stage's own antenna rounds then placed 258 more.

b2: three rounds without margin, through sign-off
-------------------------------------------------

b2 copied r12's build folder and ran ``make -j2 signoff NUM_CORES=6`` from
global routing on. Its flow was main at 020ad8b with these changes:

- The guide lowering of 08490fa after global routing.
- ``repair_antennas -diode_only -iterations 3 -ratio_margin 0`` in place of
  five rounds at 30%.
- The repair stage of 28efd7d (met5 open). A first attempt with met5 closed
  stalled in the stage's first route (12,421 violations, then 736 after 20
  iterations, 1,006 of them shorts with the parity SRAMs) and was stopped.

Its tree stage is r12's, without the scan inputs in the port skew step.

.. list-table:: Diodes and sign-off, r12, b2 and r13
   :header-rows: 1

   * - Figure
     - r12
     - b2
     - r13
   * - Diodes at global routing
     - 19,215 (five rounds at 30%), 9 nets left in the estimate
     - 7,633 (5,330, 1,660, 643), 52 nets left
     - 19,163, 12 nets left
   * - Diodes in the route stage's five antenna rounds
     - 258, 1 net left
     - 744 (579 in the first), 3 nets left
     - 357, 3 nets left
   * - Route stage time
     - 1 h 10 min at 8 threads
     - 1 h 54 min at 6 threads
     - 1 h 19 min at 8 threads
   * - Diodes in the final layout
     - 19,614
     - 8,557
     - 19,611
   * - Placed cells
     - 73,816
     - 62,687
     - 73,807
   * - Sign-off
     - PASS
     - PASS (29 checks)
     - PASS
   * - Setup at ss
     - +0.124 ns
     - +0.099 ns (``scan_out[6]``); ``core_clk`` +0.359 ns
     - +0.079 ns
   * - Hold at ff
     - +0.055 ns
     - +0.058 ns
     - +0.053 ns
   * - Worst transition at ss (limit 0.75 ns)
     - 0.6748 ns
     - 0.7449 ns (``ANTENNA_8115/DIODE``)
     - 0.7312 ns
   * - Port skew ``core_clk`` at ss
     - 0.384 ns
     - 0.363 ns
     - 0.334 ns
   * - Signal nets with met5 wire
     - 322
     - 108
     - 126
   * - ``core_clk`` insertion and skew at ss
     - 4.571 and 1.149 ns
     - 4.500 and 1.068 ns
     - 4.551 and 1.147 ns

The repair stage mended the three nets left by the route stage in its first
round (40 nets over the rule after its first route, 5 after one round of
diodes, 0 after two) and found 10 and 0 in its later rounds. The worst
transition, 6 ps under the limit at a diode pin, was not looked at further.

g3: global routing with the clock range held to met3 and met4
-------------------------------------------------------------

The global router gives signal nets met5 guides whenever the clock range
reaches met5, and after their guides are moved to met3 the detailed router
still takes met5 for some of them, most likely where they cross an SRAM. g3
ran the global-route stage on r12's tree-stage database (one thread) with
``-clock met3-met4`` in place of ``-clock met4-met5`` in the pre hook, and
``scripts/clock_range_probe.tcl`` as the post hook. ``trunk_guides.tcl``
then gives the horizontal trunks their met5 guides, as in the flow::

    probe_g3: 0 nets of the signal layers with met5 guides
    probe_g3: 81 of 509 trunk nets with met5 guides

The route had no overflow on any layer (met1 36.5%, met2 24.4%, met3 30.5%,
met4 9.4%), and its wire length was 6,871,951 um against r12's 6,785,618 um
(1.3% more).

g3 then ran on r13's tree-stage database at 8 threads, with the flow of
28efd7d and only the clock range changed, through global routing (16,454
diodes in the five rounds at 30%), the route stage (1 h 0 min, converging to
0 violations, 1 net left over the antenna rule) and the repair stage's first
round (setup -0.232 ns to +0.101 ns, 0 violations, 0 antenna nets). The
project's clock check ran on that round's database with the round's own
extraction (slow rules for ss; the tt figures are not used). On r13's first
round the same measure gave r13's sign-off figures within 1 ps.

.. list-table:: Clock range met4-met5 (r13) against met3-met4 (g3), after the first repair round
   :header-rows: 1

   * - Figure
     - r13
     - g3
   * - Signal nets with met5 wire after the route stage
     - 44
     - 11
   * - Signal nets with met5 wire after the first repair round
     - 124
     - 12
   * - ``core_clk`` insertion and skew at ss
     - 4.552 and 1.148 ns
     - 4.395 and 0.973 ns
   * - Trunk pins over 0.40 ns at ss
     - 410 (worst 0.641 ns)
     - 409 (worst 0.635 ns)
   * - Leaf clock pins over 0.22 ns at ss
     - 4 (worst 0.226 ns)
     - 0 (worst 0.214 ns)
   * - Trunk report problems
     - 10,423
     - 8,934
   * - Trunk shapes fenced on met5 in the repair stage
     - 1,226
     - 375

The trunk nets hold less met5 (375 fenced met5 shapes against 1,226), yet
the trunk report counts fewer problems; which pieces moved was not looked
at. g3 did not run the later repair rounds, the views or sign-off.
