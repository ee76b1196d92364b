Release 1.1
===========

Release 1.1 of ``zae`` is the final database of run r22, signed off with
``make signoff`` at commit c4008cc: **SIGNOFF PASS**, 29 checks passed and
none failed. It is **not signed off against the specification**: the
project's own checks miss the plan's ``core_clk`` insertion, skew and trunk
transition targets, the trunk report and the met5 rule (below, and in
``signoff/pending``). It is also **not one build of one commit from an empty
build folder**: its routed database was made by four commits in three
build folders, as listed below. No build from an empty folder had reached a
final database when it was made (runs r19 to r21, below).

.. image:: release_1_1.png

The picture is r22's final database (``scripts/layout_picture.py``), one
colour for each unit and the SRAMs in black.

How the database was made
-------------------------

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Run and build folder
     - Own figures at the end of the stages
   * - synthesis to the route stage (``5_route``), the skew stage passing
       its input on
     - 483e7e4
     - r18, ``make -j2 signoff NUM_CORES=7 SIGNOFF_FLAGS="--record -j 7"``
       from an empty folder, 3 h 31 min
     - ``core_clk`` insertion 4.137 ns, skew 1.032 ns (record "r15 to
       r18")
   * - repair rounds 1 and 2 (``5_4_eco``, ``5_5_eco``)
     - eca3e2c (``flow/eco.tcl`` and ``flow/skew.tcl`` differ from 483e7e4,
       nothing that the earlier stages read)
     - r18, the same make, the clone moved before its skew stage
     - setup -0.449 to -0.122 to -0.033 ns, hold +0.016 ns
   * - repair round 3 (``5_6_eco``)
     - 0f86c66 (RSZ-0074 retry, setup margin 0.20 ns)
     - probe f1 on a copy of r18's folder, 7 threads
     - setup -0.033 to +0.107 ns, 1 met3 spacing seen by the checker only
   * - repair round 4 (``5_7_eco``, route only)
     - efd753e with the fence rule of 64e3637 (uncommitted at the time;
       the rule is in 64e3637)
     - probe f3c on a copy of f1's folder, 4 threads
     - 8 trunks given back, 0 violations, no pair of nets in the check
   * - final stage, GDS, views, sign-off, project checks, scan shift,
       four-state run
     - c4008cc (none of these read ``flow/eco.tcl``, the only file that
       differs from 64e3637 in the flow)
     - r22, ``make -j2 signoff NUM_CORES=7 SIGNOFF_FLAGS="--record -j 7"``
       in f1's folder with f3c's round copied in and the repair stamps
       moved, 08:35 to about 09:50
     - below

The stages after 5_7 read ``flow/names.tcl``, the sign-off configuration,
the scripts of the views and the project's checks, none of which changed
between 483e7e4 and c4008cc. The repair rounds of the flow at the release's
main (8a6de06 and after) differ from those that made this database: the
clock nets' wires are kept out of the incremental global route's update
(record "Probes f1 to f3, a1 to a7 and k2"), and the setup margin, the
RSZ-0074 retry and the fourth round are in. A build of main from an empty
folder (r21) was still running when this release was recorded.

``signoff run signoff/zae.toml --release`` was not run, because its bars
allow nothing open and the five ``own:`` rows of ``signoff/pending`` are
open.

Verdict
-------

::

    SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run's line
   * - lock, design, size, structure, bench, equiv, crossings, coverage
     - PASS
     - 2, 14, 2, 7, 16, 6, 7 and 5 items, by 194 s
   * - placement, grid, antenna, power
     - PASS
     - 4, 7, 1 and 4 items; power 187.6 mW on the workload run at ss
   * - parasitics, electrical, corners, slack
     - PASS
     - 3, 19, 12 and 48 items, by 790 s; worst transition 0.6647 ns at a
       ``din0`` buffer input of ``u_parity/u_odd_b1`` (at most 0.75)
   * - exceptions, clocks, constrained, sdc
     - PASS
     - 3, 16, 19 and 23 items; ``core_clk`` port skew 0.266 ns at ss
       (at most 0.5), ``ch_clk`` 0.163 ns
   * - lvs, macros, gatesim, ir, rtl
     - PASS
     - 11, 11, 24, 2 and 7 items; IR drop 1.116% on VDD and 1.101% on VSS
       (at most 2%)
   * - routing, mutants, drc
     - PASS
     - 5, 2 and 3 items, the last by 2404 s; two mutants survive (lost
       resets of ``u_relay_data.skid_valid`` and ``u_parity.read_beat_valid``,
       as in r14)
   * - goals
     - PASS
     - 7 of 7
   * - frozen, rebuilt, levels, faults, record
     - N/A
     - nothing frozen or rebuilt, no hardened macro, no ``[[fault]]``; the
       record run wrote 38 figures to ``runs/signoff.csv``

Slack at each corner and mode (sign-off's lines):

.. list-table::
   :header-rows: 1

   * - Check
     - ss, 1.60 V, 100 C
     - tt, 1.80 V, 25 C
     - ff, 1.95 V, -40 C
   * - setup, ``func``
     - +0.128 ns (``u_alloc/cmd_op[2]`` to the ``GATE`` of
       ``u_alloc/g_zone[0].config_gate/u_cell_zc1``)
     - +3.106 ns
     - +4.225 ns
   * - output setup, ``func``
     - +0.106 ns (``scan_out[6]``, in the ``ch_clk`` group)
     - +3.021 ns
     - +4.136 ns
   * - hold, ``func``
     - +0.267 ns
     - +0.126 ns
     - +0.049 ns (``u_stage0/pair_data[37]`` to
       ``u_stage0/g_entry[3].word[37]``)
   * - setup and hold, ``shift`` (ss)
     - +2.754 ns and +0.267 ns
     -
     -

Against r14, the newest build of one commit that reached SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (b103d61)
     - Release 1.1 (r22)
     - Plan
   * - setup at ss (sign-off)
     - +0.121 ns
     - +0.106 ns
     - at least 0
   * - hold at ff (sign-off)
     - +0.083 ns
     - +0.049 ns
     - at least 0
   * - worst data transition at ss
     - 0.717 ns
     - 0.665 ns
     - 0.75 ns
   * - ``core_clk`` insertion at ss (project check)
     - 4.411 ns
     - 4.116 ns
     - 4.0 ns
   * - ``core_clk`` skew at ss (project check)
     - 0.991 ns
     - 1.035 ns
     - 0.6 ns
   * - tree pins over 0.40 ns at ss (project check)
     - 403, worst 0.619 ns
     - 45, worst 0.560 ns
     - 0
   * - trunk pieces on met1 to met3 (trunk report)
     - 8,832
     - 11,407
     - 0
   * - signal nets with met5 wire (layer check)
     - 10
     - 3
     - 0
   * - ``ch_clk`` insertion and skew at ss (project check)
     - not reported
     - 1.651 ns and 0.307 ns
     - (integration notes)
   * - IR drop, power
     - 1.104%, 181.89 mW
     - 1.116%, 187.57 mW
     - 2%
   * - utilization (project check)
     - 46.07%
     - 46.21%
     - 45% within 2 points

Project checks, views, scan shift and the four-state run
--------------------------------------------------------

r22's ``make signoff`` ran from 08:35 to 09:36 (1 h 01 min at seven
threads: the final stage and GDS by 08:38, the views read back by 08:43,
sign-off's 40 minutes, then the project's checks, the scan shift and the
four-state run). It exited with an error because the project's checks
failed, as intended for a miss::

    own_checks: verdicts
    clock_tree         FAIL (exit 1)     273 s  .../checks/clock_tree.log
    trunk_report       FAIL (exit 1)       5 s  .../checks/trunk_report.log
    layers             FAIL (exit 1)      14 s  .../checks/layers.log
    own_checks: FAIL

    check_clock_tree: func ss_100C_1v60: core_clk buffer   3280 pins, worst slew 0.560 ns, 9 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk gate     5082 pins, worst slew 0.560 ns, 36 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk leaf    15463 pins, worst slew 0.190 ns, 0 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk 15463 sinks, insertion 4.116 ns, skew 1.035 ns, 0 leaf pins over 0.22 ns
    check_clock_tree: func ss_100C_1v60: ch_clk 1400 sinks, insertion 1.651 ns, skew 0.307 ns, 0 leaf pins over 0.22 ns
    trunk_report: FAIL (11407 problems)
    check_layers:   utilization                        46.21% (target 45.0% within 2.0 points)
    check_layers:   FAIL, signal nets above met4: 3

The views were written and read back (``build/views/handoff/read_back.log``
of r22): every pin of ``zae.lef`` modelled in each Liberty view, 2,142 port
budgets applied, 0 loaded nets unannotated in each SPEF, the model against
flat timing at ss input setup 0.321 ns (written 0.321) and output setup
-0.076 ns against 0.106 ns written, at ``scan_out[6]``: the model is
0.18 ns more pessimistic than the flat timing there and goes negative
(release 1.0's views were 0.50 ns apart in the same direction, 0.925 against
1.428 ns); the cause was not looked into in this run, and an integrator who
times with the ss model sees a miss of 0.076 ns at that port that the flat
sign-off does not,
61,510 instances, ``zae.gds`` from (0, 0) to (5000, 1530) um. The scan
shift passed through all 8 chains (2,574, 2,574, 2,573, 2,574, 2,574,
2,574, 700 and 700 flops, 470 s) and the four-state run passed (``XPROP
PASS``).

Worst clock paths
-----------------

``scripts/clock_path_probe.tcl`` on r22's final database with sign-off's ss
SPEF, for the latest and earliest ``core_clk`` pins of the project's check.
The latest pin's clock (early arrival, as the probe's setup path captures
it) runs through::

    2    0.277    0.312    0.330   13.059 v ztrunk_core_r_0/Y (sky130_fd_sc_hd__clkinv_16)
    2    0.340    0.345    0.450   13.509 ^ ztrunk_core_me_0/Y (sky130_fd_sc_hd__clkinv_16)
    7    0.329    0.364    0.370   13.879 v ztrunk_core_fe_1/Y (sky130_fd_sc_hd__clkinv_16)
    5    0.188    0.208    0.661   14.540 v ztrunk_core_qe_6/X (sky130_fd_sc_hd__clkbuf_16)
    8    0.329    0.323    0.330   14.870 ^ ztrunk_core_seo_28/Y (sky130_fd_sc_hd__clkinv_16)
   10    0.346    0.533    0.619   15.489 ^ ztrunk_core_d14s_67/X (sky130_fd_sc_hd__clkbuf_16)
    5    0.027    0.161    0.612   16.101 ^ u_stage1/g_entry[1].u_gate/u_cell_zc16/GCLK (sky130_fd_sc_hd__sdlclkp_4)
      ztrunk_core_d14s_67_net: driver ztrunk_core_d14s_67 at (4761, 860), 10 loads, wire met1 39, met2 36, met3 599, met4 816

and the earliest's through ``ztrunk_core_swo_7``, a one-load drop
``ztrunk_core_d1n_4`` (``clkbuf_8``) and ``zleaf_core_d1n_11``. The drop of
column 14 south carries 0.346 pF over 816 um of met4 and 599 um of met3 and
leaves 0.533 ns of transition at the gate copies, which the plan holds to
0.40 ns: this is the slow part of the latest paths named in the pending
rows.

Builds from an empty folder that had not reached a final database
-----------------------------------------------------------------

- r19 (0f86c66, ``make -j2 signoff NUM_CORES=8`` from an empty folder,
  05:10 to 07:31): stopped in its first repair round on the global router's
  assertion in ``GlobalRouter::removeWireUsage``, as r17's first round had.
  Probes a1 to a7 traced it to the wires of clock nets that the router's
  callbacks marked beside the repair's new cells; 8a6de06 keeps those
  wires out of the update (probe a7 passed the step on r19's input).
- r20 (efd753e, ``make -j2 signoff NUM_CORES=7`` from an empty folder,
  06:29 on): stopped during its route stage's antenna rounds, since its
  repair rounds would have met the same assertion; its route database was
  not complete and was not used.
- r21 (started at 64e3637 from an empty folder, 08:04, eight threads; its
  clone was moved to c4008cc during placement and to 8a6de06 and b504147
  during its route stage, each time before any stage that reads the
  changed file): in its route stage when this record was written. It then
  ran all four repair rounds (own timing after each: setup +0.051, +0.088,
  +0.095 ns, the last unchanged by the fourth round, which passed its input
  on; hold +0.016 ns; 0 violations and no open net; RSZ-0074 repeated the
  third round once without rebuffering), and its sign-off at b504147's
  content gave: SIGNOFF PASS zae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record (signoff run 11:48 to 12:30; setup +0.147 ns on core_clk and +0.094 ns at scan_out[6] at ss, hold +0.049 ns at ff, 187.6 mW). Its project checks had not finished when this
  line was written. The run table has its row.
