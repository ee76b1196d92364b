r14: one build of one commit
============================

Run r14 is ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` on
a clean clone of b103d61 with an empty build folder. It ran in one go from
16:57 to 20:11 (3 h 14 min): synthesis to the final stage in 2 h 20 min, then
the GDS, the views, sign-off (36 min), the project's checks, the scan shift
through all eight chains (545 s, passed) and the four-state run (passed).
make ended with an error, because the project's clock, trunk and layer checks
fail. It is the first SIGNOFF PASS from one ``make signoff`` of one commit.

Changes since r13
-----------------

Both changes are at global routing, and neither had run in a build from an
empty folder:

- Antenna repair in three diode-only rounds without margin (51fe1f1), in
  place of five rounds at 30%. Probe b2 had run it from r12's tree stage.
- The global route's clock range held to met3 and met4 (b103d61), so that
  no signal net gets a met5 guide. Probe g3 had run it through the first
  repair round.

The stages up to the tree stage repeat r13 exactly (the same port skew lines
and trunk loads in the tree stage's log). The global route gave::

    [INFO GRT-0015] Inserted 4423 diodes.
    [INFO GRT-0015] Inserted 1315 diodes.
    [INFO GRT-0015] Inserted 418 diodes.
    [INFO ANT-0002] Found 37 net violations.
    post_global_route: 0 met5 guides of 0 signal nets moved to met3

with no overflow. The detailed route converged to 0 violations, and its
antenna rounds placed 340, 44, 18 and 1 diodes::

    post_detail_route: 8 signal nets with met5 wire (u_parity/head\[25\] ...)

The first repair round started from +0.002 ns and 1,163 pins over the
transition limit in its own extracted timing, and left +0.121 ns and 3 pins
(78 diodes). The second and third rounds changed little (5 diodes, 0 pins
over at the end), each with no router violation, antenna net, open or short.

Results
-------

::

    PASS  slack        48 of 48 items passed, 536 s
    PASS  clocks       16 of 16 items passed, 887 s
    PASS  drc          3 of 3 items passed, 2130 s
    SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``.

.. list-table:: Sign-off and project checks, r13 against r14
   :header-rows: 1

   * - Figure
     - r13 (bc6e88b and 28efd7d, two parts)
     - r14 (b103d61, one build)
   * - Verdict
     - PASS
     - PASS
   * - Setup at ss
     - +0.079 ns (``u_alloc/cmd_zone[0]`` to the ``cmd_gate`` enable);
       ``scan_out[6]`` +0.104 ns
     - +0.121 ns (``u_alloc/cmd_op[0]`` to the enable of
       ``u_intake/head_gate``); ``scan_out[6]`` +0.133 ns
   * - Hold
     - +0.053 ns (ff)
     - +0.083 ns (ff, a shift path in ``u_stage2``)
   * - Shift setup at ss
     - +2.764 ns
     - +2.733 ns
   * - Port skew at ss (limit 0.5 ns)
     - ``core_clk`` 0.334 ns, ``ch_clk`` 0.195 ns
     - ``core_clk`` 0.316 ns (``u_completion/released_end[81]``),
       ``ch_clk`` 0.207 ns
   * - Worst transition at ss (limit 0.75 ns)
     - 0.7312 ns (``scan_out[7]``)
     - 0.717 ns (a ``din0`` buffer input of ``u_parity/u_odd_b1``)
   * - Clock pin transition at tt (limit 150 ps)
     - 127.91 ps
     - 125.78 ps
   * - IR drop, power
     - 1.108%, 182.58 mW
     - 1.104%, 181.89 mW
   * - Placed cells, diodes
     - 73,807, 19,611
     - 60,832, 6,642 (6,156 at global routing, 403 in the route stage, 83
       in the repair rounds)
   * - ``core_clk`` insertion and skew at ss (targets 4.0 and 0.6 ns)
     - 4.551 and 1.147 ns
     - 4.411 and 0.991 ns
   * - Trunk pins over 0.40 ns at ss
     - 410 (worst 0.641 ns)
     - 403 (worst 0.619 ns)
   * - Leaf clock pins over 0.22 ns at ss
     - 4 (worst 0.226 ns)
     - 0 (worst 0.214 ns)
   * - Trunk report problems
     - 10,423
     - 8,832
   * - Signal nets with met5 wire
     - 126
     - 10
   * - Utilization
     - 46.07%
     - 46.07%

The views were written and read back. The project checks that fail are
listed in ``signoff/pending`` as ``own:`` rows, with their causes and the
attempts made on each. Sign-off was run a second time on r14's build folder
from a scratch clone of b103d61 that held the ``own:`` rows, to see that
sign-off passes them by. Every group passed as before and no pending row was
reported. The record group failed on ``cell_area_um2`` (949,498 um2 against
982,277 um2), because that clone still held r13's ``runs/signoff.csv``;
main holds r14's, which has the same figures as that run.

Probes h1 to h3: the trunk hops and their layers
------------------------------------------------

h1 (``scripts/clock_path_probe.tcl`` on r14's final database with sign-off's
ss SPEF) prints the clock path of the latest and the earliest register with
the routed wire of each trunk net on it. The latest path at ss::

    0.017  0.149  0.115  0.115 ^ core_clk (in)
    0.255  0.397  0.547  0.661 ^ ztrunk_core_re_0/X (clkbuf_16)
    0.292  0.450  0.745  1.407 ^ ztrunk_core_me_1/X (clkbuf_16)
    0.321  0.498  0.747  2.154 ^ ztrunk_core_fe_5/X (clkbuf_16)
    0.360  0.555  0.879  3.032 ^ ztrunk_core_seo_21/X (clkbuf_16)
    0.140  0.237  0.700  3.732 ^ ztrunk_core_d14s_29/X (clkbuf_16)
    0.047  0.147  0.419  4.151 ^ zleaf_core_d14s_6/X (clkbuf_8)

(load in pF, transition, delay and arrival in ns). The root, step, feed and
spine hops are each about 1,250 um long and carry 255 to 377 fF, so a single
``clkbuf_16`` takes 0.55 to 0.88 ns on each. The plan's estimate of about
2.4 ns assumed two met5 stages. ``ztrunk_core_fe_5_net`` runs 1,107 um on
met3 and 136 um on met5, and ``ztrunk_core_me_1_net`` 1,236 um on met5, with
nearly the same load per um.

``scripts/latency_map_probe.tcl`` gives the late arrival at every register
clock pin of ``core_clk`` at ss along the strip (SRAM pins left out)::

    x (um)       pins   min    5%     median 95%    max (ns)
       0- 500   1907  3.555  3.691  3.808  3.936  4.059
    1000-1500    763  3.420  3.465  3.562  3.815  4.003
    3500-4000    757  3.531  3.550  3.694  3.883  3.888
    4500-5000   5954  3.765  3.923  4.128  4.316  4.411

The earliest registers sit near the spine drivers at the quarter points and
the latest at the far east end, and the east 500 um alone spreads over
0.65 ns, so the skew comes from the drops and hops inside each quarter, not
from one half of the tree against the other. A delay on one branch cannot
take it to 0.6 ns.

h2 (``scripts/trunk_layer_probe.tcl``) compares the guides and the routed
wire of the 81 horizontal trunk nets in the route stage's database. Their
guides hold 3.7 mm of met3 (via stacks to the pins) and 71.3 mm of met5, and
the router put 28.5 mm on met3 and 42.6 mm on met5 in r14 (r13: 30.0 and
40.9 mm, with other nets on met3). The met5 supply straps leave 12 um gaps,
and a 3.2 um trunk on the 3.4 um met5 track grid needs 1.6 um to a strap and
4.8 um to another trunk, so a gap holds one trunk. The flow's two-row guides
let up to four spine nets claim the same gap along the east spine.

h3 gave each horizontal trunk one met5 track of its own, a strap gap apart
from every net that overlaps it along the strip (``scripts/trunk_tracks_probe.tcl``
in place of the flow's trunk guide hook). It ran from r14's tree-stage
database through the route stage at 6 threads (no overflow, 0 violations,
10 signal nets with met5 wire). Both route-stage databases were extracted
with the repair stage's slow-corner rules and measured with the project's
clock check (ss only):

.. list-table:: Route stage, r14 against h3
   :header-rows: 1

   * - Figure
     - r14
     - h3
   * - Horizontal trunk wire on met3 and met5
     - 28.5 and 42.6 mm
     - 4.1 and 67.7 mm
   * - ``core_clk`` insertion and skew at ss
     - 4.433 and 1.015 ns
     - 4.506 and 1.138 ns
   * - Trunk pins over 0.40 ns at ss
     - 401 (worst 0.623 ns)
     - 442 (worst 0.675 ns)
   * - Trunk report problems
     - 8,829
     - 8,635
   * - Mean extracted load of the spine nets (``seo``, ``swo``)
     - 261 and 194 fF
     - 294 and 221 fF

The trunks moved to met5, but the double-width met5 wire carries about as
much capacitance per um as met3 here, and the tracks farther from the
driver row lengthen the met4 stubs to the pins, so the spine nets got
heavier and the tree slower. Most of the trunk report's pieces are pin
access on met1 to met3, which h3 does not change. The flow keeps the
two-row guides.

By the kit's ``clkbuf_16`` table at ss (about 0.35 ns at 0.45 ns input
transition plus 1.03 ns per pF) and the aged derate of 1.092, a stage costs
about 0.42 ns plus 0.25 ns for each mm of wire at 0.22 fF per um. Over the
5.4 mm from the west pin to the far east leaves, hops held to 0.40 ns (about
1 mm) give near 4.4 ns, so shorter hops would hold the trunk transition but
would not bring the insertion to 4.0 ns. This is an estimate, not a run.

Not done
--------

- The plan's clock and layer targets are missed (``own:`` rows in
  ``signoff/pending``).
- The worst transition is 0.717 ns at a ``din0`` buffer input, 33 ps under
  the limit. Probe b2's 0.7449 ns at a diode pin was on a 760 um vertical
  net in ``u_parity`` from a ``buf_4`` in the centre channel to a ``buf_4``
  at the north edge, with eleven diodes at its far end. It was not looked
  into further, and r14 does not show it.
- No release has been made from r14.

.. image:: r14_routed.png
