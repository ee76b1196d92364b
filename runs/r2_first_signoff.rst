r2: first routed block and whole sign-off run
=============================================

r2 is ``make signoff`` from a clean clone of commit f55101e, with a build
folder of its own and 8 threads. It is the first run that reached detailed
routing, the GDS and a complete ``signoff run`` verdict in both modes, with
the project's own checks after it. The tree is trunk probe t6's, with the
clock gates cloned at the drop level.

.. image:: r2_routed.png

Stages and times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Synthesis to placement
     - 38,143 synthesized cells, 8 scan chains stitched
     - 22 min
   * - Tree and repair
     - 749 trunk nets, 1,973 leaf buffers, 340 gate copies; 1,478 hold
       buffers (r1: 96, when the gated registers had no clock)
     - 3 min
   * - Global route
     - overflow 0, 6.30 m of wire; 17,100 diodes from five rounds of
       antenna repair, 16 nets left over the rule with its 30% margin
     - 16 min
   * - Detailed route
     - 64 iterations in 33 min, 2 met4 shorts left; then five rounds of
       antenna repair after routing (205, 23, 9, 4 and 1 nets), each with
       another detailed route
     - 85 min
   * - Fill, final report, GDS
     - 6_final.gds
     - 6 min
   * - ``signoff run``
     - SIGNOFF FAIL
     - 31 min (drc 31 min, lvs 17 min, in parallel)

The whole ``make signoff`` took 168 minutes.

Sign-off verdict
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - pass (coverage 99.85% of lines and 99.14% of branches, mutants 28 of
       30 and 20 of 20 in control logic, 999 beats per 1000 cycles)
   * - placement, macros, grid, corners, clocks, sdc, constrained,
       exceptions, lvs, drc
     - every item passes; each fails only because its row in
       ``signoff/pending`` is no longer needed (drc: 0 violations,
       density not checked; lvs clean with the SRAMs as black boxes)
   * - goals
     - macro area 2,657,733 um2 and 999 beats per 1000 cycles pass; the
       pending row for the macro area is no longer needed
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - not judged: the final netlist does not read back (below)
   * - parasitics
     - 2,268 of 53,290 loaded nets without parasitics, the clock tree's nets
       among them (same cause)
   * - slack
     - setup at ss in ``func`` -0.617 ns, 20 endpoints, TNS -2.776 ns, every
       one a clock gate enable in ``u_alloc``; hold +0.078 ns (ff); setup in
       ``shift`` +2.71 ns
   * - electrical
     - 1,315 pins over the 0.75 ns transition at ss, worst 32.5 ns at the
       179 ``DE`` pins of ``u_relay_ack``'s skid registers;
       ``scan_out[1]`` to ``scan_out[3]`` without a port buffer
   * - routing
     - 1 met4 short between the trunk net ``ztrunk_core_seo_97`` and an
       obstruction of ``u_parity/u_odd_b3/u_macro``
   * - antenna
     - 5 nets into ``din0`` pins of ``u_completion/u_ring_hi/u_macro`` on
       met4, ratios 22,559 to 22,950 against 9,407 to 20,536
   * - record
     - ``runs/signoff.csv`` has no row yet

The clock figures that sign-off gives for r2 (core clock latency 1.85 ns
mean, skew 0.553 ns) leave out the wire of the tree, whose nets had no
parasitics, and are not valid.

Causes and fixes
----------------

The trunk step and the scan enable tree name each new net after the cell that
drives it. OpenDB allows that, but Verilog keeps wires and instances in one
namespace, so the final netlist failed to read back in every check that uses
it (yosys: ``Cannot add cell `\zleaf_ch_d0n_0' because a signal with the same
name was already created``), and the same names cost the tree its
parasitics. The final stage now renames such nets before the report writes
the netlist (commit 1f91c49).

``u_relay_ack``'s skid enable is a ``nor2_1`` that drives 179 registers.
``repair_design`` leaves that net alone in every stage, also with a fanout
limit set (tried on r2's placement), so the tree stage now builds a buffer
tree by location for every signal net of more than 64 loads and buffers each
output port driven from logic (commit 39e8d1b). On r3's placement the
enable's transition falls from 30.8 ns to 0.18 ns.

With the gates at the drop level, each enable is checked against a clock
about 1.3 ns ahead of the registers, which made the ``u_alloc`` zone
configuration gates the only setup misses. Run r3 clones the gates at the
leaf level instead (trunk probes t8 and t9).

In the placement, ``repair_design`` had strung ``scan_en``'s 16,842 loads on
a chain of about 50 buffers; the flow's timing, which leaves ``scan_en``
free, read -6.7 ns there. Sign-off holds ``scan_en`` constant, so r2's
figures do not show it. Run r3 builds a tree for it after stitching.

Project checks
--------------

``scripts/own_checks.sh`` on r2's database with sign-off's parasitics:

- clock tree: fails; its figures inherit the missing parasitics;
- trunk report: fails with 7,921 problems, because the detailed router put
  much of the trunk on met3 (for example ``ztrunk_core_swo_6``: 1,004 um of
  met3 against 282 um of met4);
- layers: utilization 49.66% by the plan's definition (target 45% within 5
  points), but 237 signal nets have met5 wire, because the detailed router's
  range reaches met5 for the trunks' sake;
- scan shift: the netlist does not build in Icarus (same names);
- four-state run: passes.

Open after r2
-------------

The trunk's layers and the signal nets on met5 come from the detailed
router, which takes one layer range for all signal nets and does not hold
the trunk nets to met4 and met5. Neither is fixed yet. The antenna misses on
``u_ring_hi``'s data inputs and the met4 short next to a parity macro are
not fixed either.
