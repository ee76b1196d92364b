r13: met5 guides and chain heads
================================

Run r13 is ``make -j2 signoff NUM_CORES=8 SIGNOFF_FLAGS="--record -j 8"`` on
a clean clone with an empty build folder. It ran in two parts in the same
folder:

- The first part ran at bc6e88b from synthesis to the repair stage, where it
  was stopped by hand at 12:06 after 2 h 15 min. The repair stage's first
  detailed route, with met5 closed, stood at 13,658, 2,445 and 2,429
  violations after three iterations, as in probe b2 (below), where the same
  route ended its 20 iterations at 736.
- The second part ran at 28efd7d, which makes ``ZAE_ECO_MET5=keep`` the
  default and changes nothing else that a stage reads. The content stamps
  repeated the three repair rounds, the final stage, the GDS, the views and
  sign-off (1 h 52 min).

Every stage before the repair stage has the same inputs at both commits, and
the flow repeats exactly at 8 threads, so a build of 28efd7d from an empty
folder should give this layout. That has not been run. The scan shift through
all eight chains passed and make ended with an error, as it does whenever a
project check fails.

Changes
-------

Two changes of 08490fa are in this run:

- The port skew step keeps the scan inputs in its cones. Traced on r12's
  final database, r12's worst port register ``u_completion/ring_rd_ptr[0]``
  heads chain 4 and has no other port path, and sign-off counts chain heads
  among the port registers. The step now counts what sign-off counts::

      Port skew core_clk round 1: 572 port registers, mean 3.115 ns, earliest -0.341 ns
        (u_completion/released_end[23]$_DFFE_PN0P_/CLK), ... 67 more than 0.15 ns early
      Port skew: 38 clock buffers, worst transition 0.148 ns, 3 nets left  with no register of their own

- After global routing, the met5 guides of the nets that the plan keeps on
  met1 to met4 move to met3 (``signal_guides.tcl``, from probe g1)::

      post_global_route: 605 met5 guides of 503 signal nets moved to met3
      post_detail_route: 44 signal nets with met5 wire (...)

  r12's route stage left 286. The repair rounds, with met5 open, raised the
  count to 124, 126 and 126::

      eco: 12:28:30 +21:55 124 signal nets with met5 wire after the routes (ack_data\[39\] ...)

The repair stage's ``ZAE_ECO_MET5=lower`` (bc6e88b) routes the nets with met5
wire again with met5 closed. Its first route stalled in this run and in
probe b2. Of b2's 1,028 remaining marks, 1,018 are shorts and 1,006 of those
are with the parity SRAMs on met1 and met2. The likely cause, not traced net
by net, is met5 guides across the SRAMs moved to met3, where the macros
block met1 to met3. The mode is kept but off by default.

Results
-------

Sign-off gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. ``--record`` wrote
``runs/signoff.csv``::

    PASS  clocks       16 of 16 items passed, 770 s
    PASS  drc          3 of 3 items passed, 2004 s
    SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off and project checks, r12 against r13
   :header-rows: 1

   * - Figure
     - r12 (f338246 and 1178f25)
     - r13 (bc6e88b and 28efd7d)
   * - Verdict
     - PASS
     - PASS
   * - Port skew ``core_clk`` at ss (limit 0.5 ns)
     - 0.384 ns (``u_completion/ring_rd_ptr[0]``)
     - 0.334 ns (``u_completion/released_end[81]``, 3.362 against a
       mean of 3.696 ns)
   * - Port skew ``ch_clk`` at ss
     - 0.211 ns
     - 0.195 ns
   * - Setup at ss
     - +0.124 ns (``scan_out[6]``); ``core_clk`` +0.304 ns
     - +0.079 ns (``u_alloc/cmd_zone[0]`` to the ``cmd_gate`` enable);
       ``scan_out[6]`` +0.104 ns
   * - Hold
     - +0.055 ns (ff)
     - +0.053 ns (ff, a shift path into ``u_dispatch/skid``)
   * - Shift setup at ss
     - +2.748 ns
     - +2.764 ns
   * - Worst transition at ss (limit 0.75 ns)
     - 0.6748 ns
     - 0.7312 ns (``scan_out[7]``)
   * - Clock pin transition at tt (limit 150 ps)
     - 127.32 ps
     - 127.91 ps
   * - IR drop, power
     - 1.108%, 182.57 mW
     - 1.108%, 182.58 mW
   * - Placed cells, diodes
     - 73,816, 19,614
     - 73,807, 19,611
   * - ``core_clk`` insertion and skew at ss (targets 4.0 and 0.6 ns)
     - 4.571 and 1.149 ns
     - 4.551 and 1.147 ns
   * - Trunk pins over 0.40 ns at ss
     - 421 (worst 0.653 ns)
     - 410 (worst 0.641 ns)
   * - Leaf clock pins over 0.22 ns at ss
     - 0 (worst 0.216 ns)
     - 4 (worst 0.226 ns)
   * - Trunk report problems
     - 10,437
     - 10,423
   * - Signal nets with met5 wire
     - 322
     - 126
   * - Utilization
     - 46.07%
     - 46.07%

The repair rounds took setup from -0.222 ns (8 endpoints) to +0.098 ns,
+0.076 ns and +0.079 ns in the stage's own extracted timing, each with no
router violation, antenna net, open or short. The views were written and read back (0 nets
unannotated at every corner).

Not done
--------

- No build of one commit from an empty folder reached sign-off.
- The worst transition rose to 0.7312 ns at ``scan_out[7]``, 19 ps under the
  limit. Its port net runs 1,773 um from a ``buf_16`` to the west pin. In
  r12 the repair stage's second round found that net over the limit in its
  own timing and split it with two buffers (595 um left); in r13 no round
  found it over, since the stage buffers only port nets that its timing
  puts over the limit itself, with no margin.
- The clock and trunk targets are missed by about as much as in r12, and
  four leaf clock pins now pass 0.22 ns at ss. Their cause was not looked
  at.

.. image:: r13_routed.png
