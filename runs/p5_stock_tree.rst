Stock clock tree on p4
======================


This run took the p4 placement through the flow's stock clock tree builder,
its post-tree repair and global routing, with none of the plan's trunk work,
to see which classes of violation the first full pass must deal with. It is
not a result of the plan's clock structure, and nothing from it is kept.

Figures from the flow's reports (``4_cts_final.rpt``, ``5_global_route.rpt``,
logs ``4_1_cts.log`` and ``5_1_grt.log``; 9 min 10 s on 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS after global route (slow, propagated clocks)
     - -5.50 ns / -352.1 ns
   * - Worst setup endpoint after the tree's repair
     - ``wdata_tready`` (an output port)
   * - Recovery, worst before repair
     - -10.65 ns at ``RESET_B`` pins (``u_alloc`` zone table, ``u_core_rst``)
   * - core_clk worst source latency and setup skew
     - 10.23 ns and 5.26 ns (``u_stage2``, against a clock gate pin)
   * - ch_clk setup skew
     - 1.86 ns
   * - Hold buffers inserted
     - 2,907
   * - Global-route overflow
     - 0 on every layer (met1 34.7%, met2 22.4%, met3 17.7%, met4 3.9%)

Diagnosis:

- The core tree grows to about 10 ns of insertion over the 4.5 mm strip, as
  design review row R9 predicted for a tree without trunks, against the 4.0 ns
  limit. The plan's met5 trunk with two stages of paired ``clkbuf_16`` and
  met4 drops is needed.
- The port budgets were not re-sourced after the tree, so ``at_mean_arrival``
  still counts from an ideal clock while registers see up to 10 ns of
  latency. The SDC must be read again after the tree (``POST_CTS_TCL``), as
  the sign-off help says.
- The core reset synchronizer drives thousands of asynchronous resets with no
  tree of its own, so recovery fails by 10.6 ns. It needs a buffered reset
  distribution (or a pipelined one per region) before the tree.
- Gated branches (staging FIFO entries) are balanced poorly by the stock
  builder, which shows in the skew against the clock gate pins.

p6: constraints after the tree
------------------------------

p6 repeats p5 with ``SKIP_CTS_REPAIR_TIMING`` and a post-tree hook
(``flow/hooks/post_cts.tcl``) that sets ``clock_tree_built``, reads
``flow/zae.sdc`` again, propagates the clocks and then repairs setup and hold.
The figures below come from the flow's reports and from an OpenSTA session on
``5_1_grt.odb`` with global-route parasitics (slow corner, flow constraints,
so ``scan_en`` and ``test_mode`` are free).

.. list-table::
   :header-rows: 1

   * - Figure
     - p5
     - p6
   * - core_clk setup WNS, register paths
     - -5.50 (ports)
     - -1.81
   * - ch_clk setup WNS
     - not separated
     - +1.14
   * - Worst slack with recovery, flow report
     - -5.50
     - -7.01
   * - TNS, flow report
     - -352.1
     - -3,009.2
   * - Hold after repair
     - not judged
     - met (2,363 buffers)
   * - core_clk worst source latency
     - 10.23
     - 10.40

The worst core paths in p6 end at the ``SCE`` pins of the staging FIFO clock
gates, from ``scan_en``, which only shift mode times (at 40 ns). Sign-off's
``func`` mode holds ``scan_en`` at 0, so these paths will not count there.
Recovery at the ``RESET_B`` pins (down to -7.0 ns) and the 10.4 ns insertion
are what remain, and TNS grew because every port budget now counts from the
tree's real arrival.

These are the work items of the first full pass, together with scan
stitching: the plan's trunk, a buffered reset distribution, and port budgets
against the trunk's arrival. Detailed routing, IR drop and the decks were not
run.
