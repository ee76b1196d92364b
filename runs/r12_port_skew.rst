r12: clock delay on the early port registers
============================================

Run r12 is ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` on
a clean checkout with an empty build folder. It ran in two parts in the
same folder:

- The first part ran at f338246 (the port skew step) through the hand-off
  views in 2 h 44 min. The commits pulled in during it (to 125f8b6) touched
  only documents and ``signoff/pending``, which no stage reads. The views'
  read-back then stopped make before sign-off::

      read: parasitics_ss_100C_1v60: FAIL zae_ss_100C_1v60.spef leaves 6 loaded
      nets unannotated, such as u_completion\/place25286/X

- The second part ran at 1178f25 (the repair stage's antenna fix below).
  The content stamps repeated the three repair rounds, the final stage, the
  GDS, the views and sign-off; synthesis to detailed routing were kept.

The second part took 1 h 58 min. The scan shift through all eight chains
passed in 440 s and the four-state run passed. make ended with an error, as
the target does whenever a project check fails (below).

Placement repeated r11's exactly, so the tree stage started from the same
database as r11.

Cause
-----

r11 missed sign-off's port skew by 10 ps: ``u_completion/released_end[23]``
was clocked 0.510 ns before the mean arrival of ``core_clk``, where the limit
with macros is 0.5 ns. The tree's skew over every clock pin is about 1.0 ns,
so the spread of the port registers follows where they are placed.

Fix
---

The tree stage now delays the early port registers (``port_skew.tcl``,
described in the flow notes). On this placement it gave::

    Port skew core_clk round 1: 569 port registers, mean 3.115 ns, earliest -0.341 ns
      (u_completion/released_end[23]$_DFFE_PN0P_/CLK), latest +0.244 ns, 66 more than 0.15 ns early
    Port skew core_clk round 3: 569 port registers, mean 3.116 ns, earliest -0.150 ns
      (u_completion/released_end[81]$_DFFE_PN0P_/CLK), latest +0.243 ns, 0 more than 0.15 ns early
    Port skew ch_clk round 1: 1195 port registers, mean 1.364 ns, earliest -0.134 ns, 0 more than 0.15 ns early
    Port skew: 37 clock buffers, worst transition 0.148 ns, 3 nets left with no register of their own

Hold repair in the stage inserted 598 buffers (r11: 582). After detailed
routing, the flow's own extraction put the earliest ``core_clk`` port
register at -0.353 ns (``u_intake/data_skid[75]``, which has no delay) and
the latest at +0.151 ns; on r11's routed database the same measure gave
-0.523 ns.

Repair stage
------------

In the first part, the second and third repair rounds each found seven nets
over the antenna rule, one of them the leaf clock net
``zleaf_core_g62_10_net`` (a gate copy with three registers). The stage holds
clock nets with dont_touch, so ``repair_antennas`` placed the diodes of the
six signal nets and then stopped on that net (``ODB-0373``). The stage logged
the stop and wrote its database with those diodes unwired, which the views'
read-back caught. Since 1178f25 the stage lifts dont_touch from the held nets
in the violation list for the repair, and a failing repair stops the flow.
In the second part::

    eco: 07:12:07 +09:27 7 nets break the antenna rule (... zleaf_core_g62_10_net)
    eco: 07:12:07 +09:27 dont_touch lifted for the repair from 1 clock nets (zleaf_core_g62_10_net)
    eco: 07:16:49 +14:09 2 nets break the antenna rule (u_completion/net25285 u_parity/u_odd_b0/net33825)
    eco: 07:22:05 +19:25 0 nets break the antenna rule

The rounds started at -0.172 ns (r11: -0.075 ns) and ended at +0.039 ns,
+0.127 ns and +0.127 ns, with no router violation, short or open.

Results
-------

Sign-off gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge (``--record`` wrote 38 figures to
``runs/signoff.csv``)::

    PASS  clocks       16 of 16 items passed, 767 s
    PASS  drc          3 of 3 items passed, 2021 s
    SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off, r11 against r12
   :header-rows: 1

   * - Figure
     - r11 (9268f57)
     - r12 (f338246 and 1178f25)
   * - Verdict
     - FAIL: clocks (port skew), and four stale pending rows
     - PASS
   * - Port skew ``core_clk`` at ss (limit 0.5 ns)
     - 0.510 ns (``u_completion/released_end[23]``)
     - 0.384 ns (``u_completion/ring_rd_ptr[0]``, 3.352 against a mean
       of 3.736 ns)
   * - Port skew ``ch_clk`` at ss
     - 0.191 ns
     - 0.211 ns
   * - Setup at ss
     - +0.058 ns (``scan_out[6]``); ``core_clk`` +0.140 ns
     - +0.124 ns (``scan_out[6]``); ``core_clk`` +0.304 ns
       (``u_alloc/cmd_gate`` enable)
   * - Hold
     - +0.057 ns (ff)
     - +0.055 ns (ff)
   * - Shift setup at ss
     - +2.754 ns
     - +2.748 ns
   * - Worst transition at ss
     - 0.6749 ns
     - 0.6748 ns
   * - Clock pin transition at tt (limit 150 ps)
     - 123.69 ps
     - 127.32 ps
   * - IR drop, power
     - 1.108%, 182.60 mW
     - 1.108%, 182.57 mW
   * - Placed cells (sign-off's count), synthesized cells
     - 73,921 and 38,341
     - 73,816 and 38,341
   * - Routing, drc, lvs, antenna
     - clean
     - clean

The worst port register of r12 is not one that the step measured. The step
finds 569 ``core_clk`` port registers where sign-off counts 572, and
``u_completion/ring_rd_ptr[0]`` is one of the three it misses; its paths to
the ports probably run through an SRAM, where the step's cones stop. It
stands 0.384 ns early, inside the limit.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r12
   * - ``core_clk`` insertion at ss (target 4.0 ns)
     - 4.481 ns
     - 4.571 ns
   * - ``core_clk`` skew at ss (target 0.6 ns)
     - 1.078 ns
     - 1.148 ns
   * - Trunk pins over 0.40 ns at ss
     - 406, worst 0.664 ns
     - 421, worst 0.653 ns
   * - Trunk report
     - 10,501 problems
     - 10,437 problems
   * - Signal nets with met5 wire
     - 319
     - 322
   * - Utilization by the plan's definition
     - 46.07%
     - 46.07% (pass)
   * - Antenna diodes in the final database
     - 19,766
     - 19,614

The delayed port registers now stand up to about 0.25 ns behind their
neighbours, which raised the project's insertion and skew figures. Leaf
pins stayed under 0.22 ns at ss (worst 0.216 ns).

.. image:: r12_routed.png

Not done
--------

- The step measures at the slow corner only, in the tree stage's estimate,
  and misses three of sign-off's port registers (above).
- The three nets that the step leaves with only its buffers (design review
  P4) were not looked at in the routed database.
- The first part's views stopped make before sign-off, so no sign-off ran
  on the first part's layout.
- The plan's clock and layer targets are still missed (project checks
  above).
