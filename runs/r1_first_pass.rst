r1: first pass with the plan's trunks
=====================================

r1 is ``make signoff`` from a clean clone of commit 73162d9, with a build
folder of its own and 8 threads. Synthesis, floorplan, placement with scan
stitching, the trunk step and global routing ran in 29 minutes. Detailed
routing stopped at once, because ``DETAILED_ROUTE_ARGS`` named
``-bottom_routing_layer``, which this OpenROAD refuses (DRT-0509; the layer
ranges now come from the global-route hook). Detailed routing, fill, the final
report and the GDS were restarted by hand on the same database with the fixed
setting, outside ``make``, so r1 does not count as the clean-checkout run that
the first full pass asks for. The restart stopped after pin access (1 min 30 s
on 12 threads) with DRT-0155: the guide of the signal net ``beat_data[88]``
uses met5, outside the router's range of met1 to met4. The global router gives
signals only met1 to met4, so the met5 piece is most likely a jumper from the
antenna repair after global routing; that is not yet confirmed. The trunk
guides on met5 need the detailed router's range to reach met5 as well, and
signals must then be kept off it. No detailed route exists yet.

.. image:: r1_grt.png

Figures from ``5_1_grt.odb`` with global-route parasitics at the slow corner
and the flow's constraints (``scan_en`` and ``test_mode`` free), from an
OpenSTA session on the run's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Scan chains
     - 6 on core_clk of 2,573 to 2,574 flops, 2 on ch_clk of 700, 54
       synchronizer stages kept in order
   * - Trunk
     - 138 trunk nets, 1,872 leaf buffers, 72 core and 16 channel gates
   * - core_clk latency, slow corner
     - up to 3.915 ns and skew 0.810 ns over the 7,100 ungated register and
       SRAM clock pins (``scripts/check_clock_tree.tcl`` with global-route
       estimates); the 8,826 gated registers had no clock, see below
   * - ch_clk latency, slow corner
     - up to 1.60 ns
   * - Worst flow path
     - -6.36 ns, ``scan_en`` into ``SCE`` pins, timed against the 12.5 ns
       functional period because the flow leaves ``scan_en`` free; sign-off
       holds it constant in both modes
   * - ch_clk setup
     - +0.37 ns
   * - Recovery
     - -0.08 ns (``u_completion`` ``RESET_B``)
   * - Hold
     - met, 96 hold buffers after the tree and 6 after global routing
   * - Global-route overflow
     - 0 (met1 36%, met2 25%, met3 29%, met4 6.8%, met5 5.7%)

Not measured yet: register-to-register setup with ``scan_en`` held, the skew
and slew figures of the project's own checks, and everything after global
routing. The ``scan_en`` network (16,842 loads) is repaired against the
functional period in the flow, which costs repair time and shows as the large
TNS; a shift-only bound for it is an open item.

The project's clock-tree check then found a fault in the trunk step of this
run: the leaf buffers below the 88 clock gates (1,075 of them) were never
connected to their gate's output, so 8,826 gated register clock pins had no
clock, and every figure above covers the ungated sinks only. On those the
check also found 31 trunk pins over the 0.40 ns clock transition (worst
0.460 ns) and 10 leaf pins over 0.22 ns. The trunk step now connects the leaf
buffers to their gate and makes the gate's net a trunk net. r1 is therefore
not a valid first pass, and the fix has not yet been run.

