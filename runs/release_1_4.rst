Release 1.4
===========

Release 1.4 of ``zae`` is the final database of run r27. The RTL is release
1.3's (c50fd3e). The flow changed in two ways, both for the antenna rule
that layouts of 329179f built from clean checkouts broke at sign-off
(``u_parity/u_even_b0/net34320`` on met4, ratio 4324.73 for 4199.48, a
figure reported with those builds, whose logs were not seen here):

- The layout stages run on twelve threads whatever ``NUM_CORES`` says
  (e7c4fe1). Release 1.3 was built with ``NUM_CORES=12``, while the flow's
  default was four.
- A repair round gives diodes to the nets that its input left over the
  antenna rule, once lifting their met1 guides has not mended them
  (a9b205a). Before, such a net kept no more diodes in any later round, and
  a net over the rule on met2 to met4 reached the final database.

It gave **SIGNOFF PASS** with 29 checks passed and none failed. It is
**not signed off against the specification**: the project's own checks still
miss the tree transition and trunk targets (below, and in the README's
known issues).

.. image:: release_1_4.png

The picture is r27's final database (``scripts/layout_picture.py``), one
colour for each unit and the SRAMs in dark grey.

How it was built
----------------

Run r27 is three commands in one clone with an empty build folder, on a new
machine:

1. ``make layout NUM_CORES=12`` at 329179f, from 01:30 to 02:59. Its thread
   count is the one that e7c4fe1 fixes. It was stopped in the skew stage,
   after the route stage, when the repair rounds' antenna loop changed.
2. ``make layout`` at a9b205a, from 03:02 to 04:51. No input of a stage up
   to the route stage had changed (content stamps), so make started at the
   skew stage, which reads ``flow/eco.tcl``.
3. At d13e8eb, which changes only notes and a probe script after a9b205a,
   ``make -j2 signoff SIGNOFF_FLAGS="--record -j 8"`` in the same
   clone and folder, from 05:04 to 06:05:14 (1 h 1 min). Make ran the fourth repair round
   again, which passes its input on by copying the file with its old date;
   it passed its input on again and the final database kept its date.

Probes x1 and x2 (below) ran beside the build on three threads each, from
03:05 to 04:06, so the stage times from the skew stage to the first repair
round are those of a shared machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
     - Figures
   * - synthesis, floorplan
     - 01:33:20
     - 3 min
     - 38,376 cells synthesized (38,386 with the ten SRAMs)
   * - placement
     - 01:48:05
     - 15 min
     -
   * - tree stage
     - 01:50:52
     - 3 min
     -
   * - global route
     - 01:57:50
     - 7 min
     - no overflow, 0 met5 guides of signal nets to move
   * - route stage
     - 02:41:43
     - 44 min
     - 0 violations, 0 antenna nets; 6 signal nets with met5 wire
   * - skew stage
     - 03:34:23
     - 32 min
     - before: ``core_clk`` insertion 3.941 ns, skew 0.925 ns, 98 tree
       pins over 0.40 ns (worst 0.478 ns), setup -0.155 ns, hold 0.040 ns;
       after: skew 0.469 ns, insertion 3.942 ns, 2,219 cells; setup
       -0.175 ns, hold 0.029 ns; antenna nets 28, then 2, then 0
   * - repair round 1
     - 04:00:27
     - 26 min
     - 214 hold cells, 599 cells added in all; setup +0.009 ns, hold
       0.056 ns; antenna nets 37, then 0; one signal net with met5 wire
   * - repair round 2
     - 04:28:44
     - 28 min
     - setup +0.198 ns, hold 0.056 ns; antenna nets 7 (one of them
       ``u_parity/u_even_b0/net34330``), then 1, then 0
   * - repair round 3
     - 04:43:26
     - 15 min
     - setup +0.195 ns; 0 antenna nets, 0 signal nets with met5 wire
   * - repair round 4
     - 04:47
     - 4 min
     - passed its input on
   * - final stage, GDS
     - 04:51:21
     - 4 min
     -

The stage figures are the flow's own, at the slow corner with its own
extraction. No round of r27 had a net that its input had left over the
antenna rule, so the changed loop was not exercised by this build; probe x1
exercised it.

r27 against r26
---------------

Both builds ran the layout stages at twelve threads from the same stage
inputs, r26 on another machine. They did not give the same layout: the skew
stage read a skew of 0.925 ns before its work in r27 and 0.926 ns in r26,
and setup of -0.155 ns against -0.138 ns. The first differing stage was not
found, since r26's databases are gone. So a fixed thread count makes a build
independent of ``NUM_CORES``, but does not make two machines build the same
layout, and ``make signoff`` on another machine builds its own layout, which
sign-off must judge again.

Probes x1 and x2: a round given nets over the antenna rule
-----------------------------------------------------------

``scripts/antenna_rounds_bad_input.tcl`` disconnected the diodes of
``ack_data\[96\]`` and ``req_capacity\[14\]`` in a copy of r27's
``5_route.odb`` (both then over the rule on met3, side-area ratios 877 and
1446 for 400) and wrote the antenna log that the route stage would have left
with it. A route-only round (``ZAE_ECO_ROUTE_ONLY=1``, input ``5_route``,
three threads) then ran on it:

::

    x1 (a9b205a):
    eco: 03:20:31 +14:38 2 nets break the antenna rule (ack_data\[96\] req_capacity\[14\])
    eco: 03:20:31 +14:38 2 of them the input's route left over the rule, and lifting did not mend them: they join the diode round (ack_data\[96\] req_capacity\[14\])
    eco: 03:34:10 +28:17 0 nets break the antenna rule
    eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 0

    x2 (the loop of 329179f):
    eco: 03:59:32 +17:52 2 nets break the antenna rule (ack_data\[96\] req_capacity\[14\])
    eco: 03:59:32 +17:52 only nets that the input's route left over the rule remain: no more rounds
    eco:   detailed route violations 0, antenna nets 2, open nets 0, check_drc shorts 0

The probe databases were not judged by sign-off.

Verdict
-------

::

    SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run's line
   * - lock, design, size, structure, bench, equiv, coverage
     - PASS
     - 2, 14, 2, 7, 16, 6 and 5 items, by 125 s; 36,288 cells (buffers and
       ties aside)
   * - crossings, antenna, placement, grid, power
     - PASS
     - 7, 1, 4, 7 and 4 items, by 565 s; ``antenna nets``: 0 nets break an
       antenna rule; power 194.4 mW on the workload run
   * - parasitics, electrical, corners, slack
     - PASS
     - 3, 19, 12 and 48 items, by 614 s; worst transition 0.688 ns at
       ``cpl_tdata[58]`` (at most 0.75)
   * - exceptions, constrained, clocks, sdc, macros, gatesim, ir, routing,
       mutants, lvs, rtl, drc, goals
     - PASS
     - the last by 2323 s; ``core_clk`` port skew 0.210 ns at ss (at most
       0.5), ``ch_clk`` 0.182 ns; register clock pins at most 105.0 ps at tt;
       IR drop 1.138% (18.2 mV, at most 2%); the same survivor of a lost
       reset as in release 1.3

.. list-table:: Figures, release 1.3 (r26) and release 1.4 (r27)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup at ss, ``func``
     - +0.255 ns
     - +0.195 ns (``u_alloc/cmd_op[1]`` to the enable of a
       ``dynamic_gate`` cell of zone 1)
   * - Output setup at ss
     - +1.558 ns at ``scan_out[6]``
     - +1.567 ns at ``scan_out[6]``
   * - Hold at ff, both modes
     - +0.071 ns
     - +0.074 ns (``ch3_ack_tdata[9]``)
   * - Shift setup at ss
     - +2.610 ns
     - +2.611 ns
   * - Power, IR drop
     - 194.4 mW, 1.138%
     - 194.4 mW (194.394), 1.138%
   * - ``core_clk`` insertion and skew at ss (project check)
     - 3.946 ns, 0.510 ns
     - 3.947 ns, 0.472 ns (targets 4.0 and 0.6)
   * - Tree pins over 0.40 ns at ss
     - 98, worst 0.475 ns
     - 94, worst 0.475 ns
   * - Trunk report
     - 11,870
     - 11,828
   * - Signal nets with met5 wire, utilization
     - 0, 46.22%
     - 0, 46.22%

Project checks
--------------

::

    check_clock_tree: func ss_100C_1v60: core_clk buffer   7586 pins, worst slew 0.475 ns, 32 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk gate     4984 pins, worst slew 0.441 ns, 62 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk 15474 sinks, insertion 3.947 ns, skew 0.472 ns, 0 leaf pins over 0.22 ns
    check_clock_tree: func ss_100C_1v60: ch_clk 1408 sinks, insertion 1.686 ns, skew 0.331 ns, 0 leaf pins over 0.22 ns
    trunk_report: FAIL (11828 problems)
    check_layers:   utilization                        46.22% (target 45.0% within 2.0 points)

The layer check passed. The scan shift through all eight chains passed
(``SCAN PASS 8 chains``, 472 s), and so did the four-state run (``XPROP
PASS``). ``make signoff`` then ended with an error, because the clock check
and the trunk report fail.

Not checked
-----------

- The reported layout (a build at another thread count, or on another
  machine) was not rebuilt here, so it is not shown that the changed loop
  mends ``net34320`` in it. The loop's gap that is left: the fourth round
  passes its input on when its checks name nothing to route again, even
  where the third round left a net over the antenna rule.
- No build ran at a thread count other than twelve.
- ``signoff run --release`` was not run, because two ``own:`` rows are open.
- The protocol models were not run.
