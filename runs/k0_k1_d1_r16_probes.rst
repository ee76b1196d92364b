Probes k0, k1 and d1, and run r16: skew stage and trunk rows
============================================================

These probes followed the inverter trunk (a7b52a9) while the full builds r15
to r18 ran. Each started from a database of run r15 (b3450fb, the inverter
trunk with the two-row met5 guides of the route stage), so their "before"
figures are r15's.

Probe k0: the skew stage on the tree stage's estimate
------------------------------------------------------

``scripts/skew_estimate_probe.tcl`` runs ``flow/skew.tcl`` (3f100cf) on r15's
``4_cts.odb`` with the placement estimate written to SPEF and read back, with
one thread, through the ORFS ``run`` target. The stage measured::

    skew: before core_clk 15463 sinks, insertion 3.877 ns, earliest 3.292 ns, skew 0.585 ns
    eco: target 3.677 ns (latest 3.877 ns, cap 3.900 ns, headroom 0.200 ns), tolerance 0.150 ns
    eco: 17 port skew buffers folded into 13 leaves
    eco: 3561 leaf-level cells, 1058 with every sink at least 0.15 ns before the target, 0 passed over

It then stopped with FLW-0985 at its placed report::

    [ERROR FLW-0985] 145 clock tree drivers have no extracted parasitics: ztrunk_core_d14n_15/X ...

The estimate's SPEF has no name map, so the stage's SPEF edit, which moves
each leaf's pin to its new cell by the map's index, changed nothing, and the
reader then dropped the drop nets whose pins no longer matched (STA-1651).
That is the check's failing case: without FLW-0985 the fit would have run on
drop nets without parasitics. The probe says nothing about the fit itself.

Probe k1 and r17: the skew stage on a routed database
-------------------------------------------------------

The skew stage (3f100cf) ran on a copy of r15's ``5_route.odb`` with three
threads (``ZAE_ECO_MODE=skew``, 70 min). Run r17 ran it again in its own
build (ba1e87e, with the met5 obstructions, seven threads, 26 min). Both
extracted, fitted and routed, and both then stopped with FLW-0962, nets left
unrouted after a detailed route with 0 violations and no antenna net left.

.. list-table:: ``core_clk`` at ss with the aged derate, the stage's own figures
   :header-rows: 1

   * - Figure
     - k1, before
     - k1, placed (estimate)
     - r17, before
     - r17, placed (estimate)
   * - Insertion
     - 3.997 ns
     - 3.997 ns
     - 4.033 ns
     - 4.033 ns
   * - Earliest arrival
     - 3.128 ns
     - 3.246 ns
     - 3.129 ns
     - 3.245 ns
   * - Skew
     - 0.869 ns
     - 0.751 ns
     - 0.905 ns
     - 0.788 ns
   * - Tree pins over 0.40 ns (worst)
     - 96 (0.592 ns)
     - 96
     - 78 (0.613 ns)
     - 78
   * - Leaves delayed, cells
     -
     - 1,524
     -
     - 1,472

In k1 the cells were ``clkbuf_4`` (828), ``clkdlybuf4s18_2`` (187),
``clkdlybuf4s15_2`` (172), ``clkbuf_2`` (130), ``clkbuf_1`` (119),
``clkdlybuf4s18_1`` (82) and ``clkdlybuf4s25_2`` (6). The earliest pins of
r15 (``scripts/early_sinks_probe.tcl`` on the stage's extracted SPEF) are on
small leaves of ``u_completion`` and ``u_parity`` under the drops of column
1, from 3.128 ns. Twelve pins stayed between 3.2 and 3.3 ns after the fit.
Why they did was not found. The latest pin (``u_stage0``) is not delayed,
and the stage cannot bring it under 4.0 ns.

The routes after the stage left, in k1, 3 signal nets with met5 wire (r15's
input has no met5 openings) and 0 violations. Which nets were unrouted was
not printed by that version. FLW-0962 now names them and writes the database
(95df0b3), and the skew stage is off by default (``ZAE_SKEW_STAGE=1`` turns
it on), so r17 passed its input on by hand and r18 by the flow. k1 was run again
with the naming (``ZAE_SKEW_STAGE=1``, three threads, 34 min)::

    [ERROR FLW-0962] The ECO leaves 2 nets unrouted (zskew_865_net zskew_1556_net); the database is in 5_3_skew_unrouted.odb.

In that database each of the two new cells overlaps its own leaf buffer
after the stage's legalization (``zskew_865`` ends at x = 2238.36 um and
``zleaf_core_d4s_34`` starts at 2237.90 um; ``zskew_1556`` and
``zleaf_core_d1s_3`` overlap by 0.92 um), so the output pin of the new cell
touches the leaf's input pin and the router leaves the net without wire.
The stage starts each new cell on its leaf's location, and the
legalization's ``check_placement`` is reported only. Starting the cell
beside its leaf and stopping on an overlap were not tried.

Run r16: one met5 gap for each horizontal trunk
-----------------------------------------------

Run r16 (3f100cf, ``make signoff`` from an empty build folder) had the route
guide hook that gives every horizontal trunk a strap gap of its own, apart
from every trunk that overlaps it. It was stopped after global routing. The
guide lines of its log against r15's, as "offset of the met5 track or row
from the driver's row, times the pins" (``Trunk guides`` lines)::

    r16  73 nets; max offset 234 um (ztrunk_core_seo_0_net); sum offset x pins 52,024 um
         east outer spines: 34, median offset 111 um
    r15  73 nets; max offset 117 um (ztrunk_core_seo_0_net); sum offset x pins 24,219 um
         east outer spines: 34, median offset 55 um

The 34 east outer spines overlap over the whole quarter, so one gap each
spread them over twice the height that the two-row guides do. Every drop of
such a spine then needs a met4 riser of that length, about 0.21 fF per um
that the tree stage does not count. The two-row guides came back (ba1e87e).

Probe d1: spine drops seated on their met5 rows
-----------------------------------------------

Commit 483e7e4 has the tree stage choose each horizontal trunk's met5 row by
the guide hook's rule, keep it in the net property ``zae_met5_row``, and move
each spine's drops onto that row. The guide hook keeps such a row. The probe
reran the tree stage and global routing from r15's ``3_place.odb`` on two
threads. ``scripts/trunk_riser_probe.tcl`` reads the riser of each pin from
the global route's guides.

.. list-table:: Probe d1 against r15, at global route
   :header-rows: 1

   * - Figure
     - r15
     - d1
   * - Met4 riser, all pins of the 73 horizontal trunk nets
     - 33,789 um (7.10 pF)
     - 9,632 um (2.02 pF)
   * - of it at the trunk loads
     - 30,567 um
     - 5,009 um
   * - of it at the drivers
     - 2,836 um
     - 4,485 um
   * - Largest riser sum on one net
     - 1,090 um (``seo_1``)
     - 297 um (``seo_27``)
   * - Placement check at ss: insertion, skew, tree pins over 0.40 ns
     - 3.839 ns, 0.574 ns, 0
     - 3.807 ns, 0.544 ns, 0
   * - Global route overflow
     - 0
     - 0

The placement check estimates from pin positions and sees neither run's
risers, and its small gain is within what the rerun's other differences
(two threads against seven, 8 port skew buffers against 18) move. Legalization
left 214 of the 580 moved drop pins in their row and 427 within one row. The
driver risers grew, because the 34 east outer spine inverters legalize over
rows 107 to 115 and were not seated. Run r18 builds 483e7e4 in full.

Trunk report of r15's route stage
---------------------------------

``scripts/trunk_report.py`` on r15's ``5_route.odb`` gives 11,687 problems
(r14's final database: 8,832). ``scripts/trunk_report_breakdown.py`` groups
them::

    level          layer kind                                pieces  length (um)
    core drop      met2  at a pin's via stack, too long        1962      13938.8
    core drop      met3  not at a pin's via stack              1941      36555.5
    core drop      met1  not at a pin's via stack              1884       4967.2
    core drop      met3  at a pin's via stack, too long        1721      43207.3
    core drop      met2  not at a pin's via stack              1187      12796.5
    core spine     met3  not at a pin's via stack               677      23856.8

About 9,100 of the pieces and 114 mm of met1 to met3 are on the drop nets.
A drop net runs vertically on met4 from its drop cell, but its leaf buffers
and gate copies sit at the centres of their registers, up to half a drop
column (about 170 um) to either side, so the router reaches them on met3.
Seating the leaves and gate copies under the drop's met4 line would move that wire into the leaf nets, which are not trunk,
but each leaf net would then carry up to about 35 fF more against its 60 fF
limit, so it needs more drop columns than the 15 of the tree stage. It was
not tried.
