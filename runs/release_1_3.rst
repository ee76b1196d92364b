Release 1.3
===========

Release 1.3 of ``zae`` is the final database of run r26. It carries three
repairs of the RTL: the abort beat owed to a unit whose stalled beat is taken
after a core reset (1249653), the crossing FIFO pointers after any order of
the resets (1249653), and the order of the parity drains with two or more
open zones (c50fd3e). It gave **SIGNOFF PASS** with 29 checks passed and none
failed, and for the first time it meets the plan's ``core_clk`` insertion
and skew targets in the project's clock check. It is **not signed off
against the specification**: the project's own checks still miss the tree
transition and trunk targets (below, and in ``signoff/pending``).

.. image:: release_1_3.png

The picture is r26's final database (``scripts/layout_picture.py``), one
colour for each unit and the SRAMs in dark grey.

How it was built
----------------

Run r26 is two commands in one clean clone with an empty build folder, on a
machine of its own:

1. ``make layout NUM_CORES=12`` at c50fd3e, the last commit that changed the
   RTL, from 00:00:53 to 03:21:05 (3 h 20 min).
2. After ``git pull`` to 5fe5013, ``make -j2 signoff NUM_CORES=10
   SIGNOFF_FLAGS="--record -j 8"`` in the same clone and folder, from
   03:21:06 to 04:34:56 (1 h 14 min).

The commits between c50fd3e and 5fe5013 change only the testbench, its
scripts, the ``function`` target and documents, none of which is an input
of a layout stage, so the layout stages were up to date by their content
stamps. Make ran one stage again: the fourth repair round, which had passed
its input on by copying the file with its old date, so the copy looked older
than its input. It passed its input on again, and the final database kept
its date. Sign-off, the views, the project's checks, the scan shift and the
four-state run are those of 5fe5013, whose testbench holds the tests of the
three repairs.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
     - Figures
   * - synthesis, floorplan
     - 00:02:52
     - 2 min
     - 38,376 cells synthesized
   * - placement
     - 00:21:03
     - 18 min
     -
   * - tree stage
     - 00:24:50
     - 4 min
     -
   * - global route
     - 00:33:51
     - 9 min
     - no overflow, 0 met5 guides of signal nets to move
   * - route stage
     - 01:23:57
     - 50 min
     - 0 violations, 0 antenna nets; ``core_clk`` insertion 3.942 ns,
       skew 0.926 ns, 99 tree pins over 0.40 ns (worst 0.477 ns); setup
       -0.138 ns, hold 0.040 ns
   * - skew stage
     - 01:49:56
     - 26 min
     - skew 0.926 to 0.499 ns, insertion 3.943 ns, 2,217 cells; setup
       -0.172 ns, hold 0.029 ns
   * - repair round 1
     - 02:24:52
     - 35 min
     - 213 hold cells, 597 cells added in all; setup +0.001 ns, hold
       0.054 ns
   * - repair round 2
     - 02:53:36
     - 29 min
     - setup +0.255 ns, hold 0.054 ns; one signal net with met5 wire left
   * - repair round 3
     - 03:08:16
     - 15 min
     - 0 signal nets with met5 wire
   * - repair round 4
     - 03:16:04
     - 8 min
     - passed its input on
   * - final stage, GDS
     - 03:21:05
     - 5 min
     -
   * - round 4 again, views, sign-off
     - 04:19:30
     - 58 min
     - round 4 and views by 03:32:43, then sign-off 47 min: SIGNOFF
       PASS, 29 passed
   * - project checks, scan shift, four-state run
     - 04:34:56
     - 15 min
     - clock check (transition only) and trunk report fail, layer check
       passes

The stage figures are the flow's own, at the slow corner with its own
extraction. The route stage took 50 minutes at twelve threads, against 91 at
seven on a shared machine for r23.

Verdict
-------

::

    SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run's line
   * - lock, design, size, structure, bench, coverage, equiv
     - PASS
     - 2, 14, 2, 7, 16, 5 and 6 items, by 142 s
   * - crossings, antenna, grid, placement, power
     - PASS
     - 7, 1, 7, 4 and 4 items, by 798 s; power 194.4 mW on the workload run
   * - macros, parasitics, electrical, corners, slack
     - PASS
     - 11, 3, 19, 12 and 48 items, by 952 s; worst transition 0.686 ns at
       ``cpl_tdata[58]`` (at most 0.75)
   * - gatesim, ir, mutants, rtl
     - PASS
     - 24, 2, 2 and 7 items, by 1476 s; IR drop 1.138% (18.2 mV, at most
       2%); the same survivor of a lost reset as in release 1.2
   * - exceptions, clocks, constrained, sdc, routing, lvs, drc
     - PASS
     - 3, 16, 19, 23, 5, 11 and 3 items, the last by 2797 s;
       ``core_clk`` port skew 0.213 ns at ss (at most 0.5), ``ch_clk``
       0.182 ns; register clock pins at most 105.0 ps at tt (at most 150)

.. list-table:: Figures, release 1.2 (r23) and release 1.3 (r26)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at ss, ``func``
     - +0.054 ns
     - +0.255 ns (``u_alloc/cmd_op[1]`` to the enable of a
       ``dynamic_gate`` cell of zone 1)
   * - Output setup at ss
     - +0.086 ns at ``scan_out[6]``
     - +1.558 ns at ``scan_out[6]``
   * - Hold at ff, both modes
     - +0.079 ns
     - +0.071 ns (``ch3_ack_tdata[9]``)
   * - Shift setup at ss
     - +2.754 ns
     - +2.610 ns
   * - Power, IR drop
     - 195.3 mW, 1.143%
     - 194.4 mW, 1.138%
   * - ``core_clk`` insertion and skew at ss (project check)
     - 4.110 ns, 0.667 ns
     - **3.946 ns, 0.510 ns** (targets 4.0 and 0.6)
   * - Tree pins over 0.40 ns at ss
     - 45, worst 0.560 ns
     - 98, worst 0.475 ns
   * - Trunk report
     - 12,517
     - 11,870
   * - Signal nets with met5 wire, utilization
     - 0, 46.21%
     - 0, 46.22%

The clock figures improved without a change to the tree or the skew stage.
Between a9d8418 (r23) and c50fd3e (r26) the flow changed only in its repair
rounds and skew stage (``flow/eco.tcl``, ``flow/skew.tcl``), and the route
stage alone gave 3.942 ns and 0.926 ns against r23's 4.132 ns and 1.028 ns.
So the placement of the changed RTL moved the latest pins. That was read from
the two runs' logs and the commits' file lists, and not probed further.

Project checks
--------------

::

    check_clock_tree: func ss_100C_1v60: core_clk buffer   7582 pins, worst slew 0.475 ns, 36 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk gate     4984 pins, worst slew 0.442 ns, 62 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk 15474 sinks, insertion 3.946 ns, skew 0.510 ns, 0 leaf pins over 0.22 ns
    check_clock_tree: func ss_100C_1v60: ch_clk 1408 sinks, insertion 1.686 ns, skew 0.329 ns, 0 leaf pins over 0.22 ns
    trunk_report: FAIL (11870 problems)
    check_layers:   utilization                        46.22% (target 45.0% within 2.0 points)
    check_layers: PASS

The scan shift through all eight chains passed (``SCAN PASS 8 chains``, 631
s), and so did the four-state run (``XPROP PASS``). ``make signoff`` then
ended with an error, because the clock check and the trunk report fail.

The repairs and their tests
---------------------------

The testbench's tests of the three repairs (811b14f) failed at befaf3f and
pass at 5fe5013. In this sign-off the bench, the gate-level runs on the
synthesized and final netlists from three random starts and all ones, and
the mutants ran them:

- ``reset_core`` stalls a beat over a core reset on each channel and checks
  that the unit ends with one abort beat before any other unit.
- ``four_zones`` runs the two-zone input of the drain-order defect:
  ``two_zone_drain_beats_per_kcycle`` is 999 (968 at befaf3f, bar 995).
- ``reset_core``, ``reset_ch`` and ``reset_both`` power up with the resets
  apart or barely overlapping. The gate-level runs start them from random
  register states, which is where the pointer defect shows.
  ``tests/run_reset_orders.sh`` runs the same three from four random states
  at ``STAGE_DEPTH`` 4 and 12 on the RTL, and CI runs it.

Not checked
-----------

- ``signoff run --release`` was not run, because two ``own:`` rows are open.
- The protocol models were not run, since they leave out the drain order.
- The drain order was swept at ``STAGE_DEPTH`` 4 only (455 variants of two
  to four zones, lengths and offsets, in a scratch copy of the bench, with
  at least 999.1 beats per 1000 cycles); at depth 12 only the defect's
  input was run.
- The probe scripts were not run on this layout.
