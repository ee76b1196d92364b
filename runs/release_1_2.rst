Release 1.2
===========

Release 1.2 of ``zae`` is the final database of run r23, one
``make -j2 signoff NUM_CORES=7 SIGNOFF_FLAGS="--record -j 8"`` on a clean
clone of commit a9d8418 with an empty build folder. Nothing in its clone or
folder was moved, copied or restamped while it ran (13:02 to 17:34, 4 h 33 min). It
gave **SIGNOFF PASS** with 29 checks passed and none failed. It is **not
signed off against the specification**: the project's own checks miss the
plan's ``core_clk`` insertion, skew and trunk transition targets and the
trunk report (below, and in ``signoff/pending``). It meets the met5 rule for
the first time, and its skew (0.667 ns) is within 0.07 ns of the target.

.. image:: release_1_2.png

The picture is r23's final database (``scripts/layout_picture.py``), one
colour for each unit and the SRAMs in dark grey.

Main after the release
----------------------

a9d8418 is the commit that first ran the skew stage by default, hold repair
in every round with the scan paths timed and the last round's met5 step.
Main has moved on since in ways that the release does not contain:

- afd53af, the fixes from the review of a9d8418 (design review rows H1, H2,
  H6, H7, H10, H11, H13 and H17): the nets with met5 wire are listed before
  any wire is destroyed and all marked, hold repair keeps the 0.20 ns setup
  margin, the last round's met5 openings come from every trunk and clock
  port net, and the skew stage passes its input on instead of stopping the
  build. Probes e3 to e5 ran its repair rounds on r18's routed database; no
  full build has run it to its end (r25 was stopped in its route stage, see
  the record "r23 to r25 and probe k3").
- 4050e2c, the views' read-back rule for output budgets (probe v1). r23's
  read-back ran the rule before it; its figures with both rules are below.
- Records and documents.

Run r23's stages up to the skew stage are those that a build of main would
make (r25's placement was the same database byte for byte), and its three
repair rounds differ from main's only in the hold repair's setup margin and
the met5 marking, neither of which changed anything in probes e4 and e3.
That is a reading of the code and two probes, not a build.

``signoff run signoff/zae.toml --release`` was not run, because four
``own:`` rows of ``signoff/pending`` are open.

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
     - 2, 14, 2, 7, 16, 5 and 6 items, by 88 s
   * - placement, antenna, grid, crossings
     - PASS
     - 4, 1, 7 and 7 items, by 485 s
   * - parasitics, electrical, corners, slack, power
     - PASS
     - 3, 19, 12, 48 and 4 items, by 530 s; worst transition 0.695 ns at
       ``ANTENNA_1874/DIODE`` (at most 0.75); power 195.3 mW on the workload
       run at ss
   * - macros, gatesim, rtl, constrained, exceptions, clocks, sdc
     - PASS
     - 11, 24, 7, 19, 3, 16 and 23 items, by 962 s; ``core_clk`` port skew
       0.203 ns at ss (at most 0.5), ``ch_clk`` 0.164 ns; register clock
       pins at most 113.8 ps at tt (at most 150)
   * - lvs, ir, mutants, routing, drc
     - PASS
     - 11, 2, 2, 5 and 3 items, the last by 1639 s; IR drop 1.143%
       (18.3 mV, at most 2%); the same two mutants survive as in r14 and
       release 1.1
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
     - +0.054 ns (``u_alloc/cmd_op[2]`` to the ``GATE`` of
       ``u_alloc/g_zone[4].config_gate/u_cell``)
     - +3.092 ns
     - +4.216 ns
   * - output setup, ``func``
     - +0.086 ns (``scan_out[6]``)
     - +3.006 ns
     - +4.122 ns
   * - hold, ``func`` and ``shift``
     - +0.267 ns
     - +0.148 ns
     - +0.079 ns (``ch3_ack_tdata[15]`` to
       ``u_ack3/g_entry[1].word[15]``)
   * - setup, ``shift``
     - +2.754 ns
     - +4.012 ns
     - +4.416 ns

Against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r22)
     - Release 1.2 (r23)
     - Plan
   * - setup at ss (sign-off)
     - +0.106 ns
     - +0.054 ns
     - at least 0
   * - hold at ff, both modes (sign-off)
     - +0.049 ns
     - +0.079 ns
     - at least 0
   * - worst data transition at ss
     - 0.665 ns
     - 0.695 ns
     - 0.75 ns
   * - ``core_clk`` insertion at ss (project check)
     - 4.116 ns
     - 4.110 ns
     - 4.0 ns
   * - ``core_clk`` skew at ss (project check)
     - 1.035 ns
     - 0.667 ns
     - 0.6 ns
   * - tree pins over 0.40 ns at ss (project check)
     - 45, worst 0.560 ns
     - 45, worst 0.560 ns
     - 0
   * - trunk pieces on met1 to met3 (trunk report)
     - 11,407
     - 12,517
     - 0
   * - signal nets with met5 wire (layer check)
     - 3
     - 0
     - 0
   * - ``ch_clk`` insertion and skew at ss (project check)
     - 1.651 ns and 0.307 ns
     - 1.651 ns and 0.308 ns
     - (integration notes)
   * - IR drop, power
     - 1.116%, 187.57 mW
     - 1.143%, 195.29 mW
     - 2%
   * - utilization (project check)
     - 46.21%
     - 46.21%
     - 45% within 2 points
   * - one build of one commit from an empty folder
     - no
     - yes (a9d8418)
     -

Project checks, views, scan shift and the four-state run
--------------------------------------------------------

The make exited with an error, because the project's clock and trunk checks
fail, as intended for a miss::

    own_checks: verdicts
    clock_tree         FAIL (exit 1)     198 s  /work/relA/build/checks/clock_tree.log
    trunk_report       FAIL (exit 1)       4 s  /work/relA/build/checks/trunk_report.log
    layers             PASS                8 s  /work/relA/build/checks/layers.log
    own_checks: FAIL

    check_clock_tree: func ss_100C_1v60: core_clk buffer   7492 pins, worst slew 0.560 ns, 9 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk gate     5082 pins, worst slew 0.560 ns, 36 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk leaf    15463 pins, worst slew 0.192 ns, 0 over 0.40 ns
    check_clock_tree: func ss_100C_1v60: core_clk 15463 sinks, insertion 4.110 ns, skew 0.667 ns, 0 leaf pins over 0.22 ns
    check_clock_tree: func ss_100C_1v60: ch_clk 1400 sinks, insertion 1.651 ns, skew 0.308 ns, 0 leaf pins over 0.22 ns
    trunk_report: FAIL (12517 problems)
    check_layers:   utilization                        46.21% (target 45.0% within 2.0 points)
    check_layers:   nets with routed wires: 57323, with global-route guides only: 0, trunk nets left out: 668
    check_layers: PASS

The trunk report grew by 1,110 pieces against release 1.1, most of them on
the drop nets that the skew stage's 2,106 delay cells now join (the
breakdown counts 2,317 met3 pieces off a via stack on drop nets).

The views were written and read back (``build/views/handoff/read_back.log``
of r23). At ss the model against flat timing gave input setup 0.3 ns
(written 0.3) and output setup -0.096 ns against 0.086 ns written, at
``scan_out[6]``, with the read-back rule of a9d8418. The read-back of
4050e2c, run afterwards on r23's views with its own ``openroad`` session for
each corner, gives output setup 0.074 ns at ss (written 0.086), 2.998 ns at
tt (3.006) and 4.116 ns at ff (4.122): the model is 6 to 12 ps pessimistic,
the output load that it counts twice. The scan shift passed
through all 8 chains (2,574, 2,574, 2,573, 2,574, 2,574, 2,574, 700 and
700 flops, 287 s) and the four-state run passed (``XPROP PASS``). The make
ended at 17:34 with exit status 2, from the project's checks.

Repair rounds
-------------

.. list-table:: Own figures of each stage after routing (stage logs)
   :header-rows: 1

   * - Stage
     - Setup at ss
     - Hold, functional and shift, ss and ff
     - Cells added
     - Signal nets with met5 wire after the stage
   * - route stage
     - -0.457 ns
     - 0.269 and 0.016 ns
     -
     - 2
   * - skew stage
     - -0.454 ns
     - 0.268 and 0.015 ns
     - 2,106 delay cells
     - 2
   * - round 1
     - -0.006 ns
     - 0.267 and 0.061 ns
     - 645, 227 of them for hold
     - 2 (new nets)
   * - round 2
     - +0.027 ns
     - 0.267 and 0.061 ns
     - 37, 14 for hold
     - 0
   * - round 3
     - +0.054 ns
     - 0.267 and 0.061 ns
     - 3, 1 for hold
     - 0
   * - round 4
     - passed its input on (no pair of nets in the check, no met5 net)
     -
     -
     - 0

Each round printed hold by corner in functional mode, with the scan paths
timed and in shift mode; the scan paths never set the worst hold slack.

Worst clock paths
-----------------

``scripts/clock_path_probe.tcl`` on r23's final database with sign-off's ss
SPEF, for the latest and earliest ``core_clk`` pins of the project's check.
The latest pin's clock (early arrival, as the probe's setup path captures
it) runs through the same drop as in release 1.1::

    2    0.275    0.310    0.329   13.057 v ztrunk_core_r_0/Y (sky130_fd_sc_hd__clkinv_16)
    2    0.342    0.346    0.450   13.507 ^ ztrunk_core_me_0/Y (sky130_fd_sc_hd__clkinv_16)
    7    0.328    0.363    0.370   13.877 v ztrunk_core_fe_1/Y (sky130_fd_sc_hd__clkinv_16)
    5    0.187    0.207    0.659   14.536 v ztrunk_core_qe_6/X (sky130_fd_sc_hd__clkbuf_16)
    8    0.326    0.321    0.327   14.863 ^ ztrunk_core_seo_28/Y (sky130_fd_sc_hd__clkinv_16)
   10    0.346    0.533    0.620   15.483 ^ ztrunk_core_d14s_67/X (sky130_fd_sc_hd__clkbuf_16)
    5    0.027    0.161    0.612   16.095 ^ u_stage1/g_entry[1].u_gate/u_cell_zc16/GCLK (sky130_fd_sc_hd__sdlclkp_4)
      ztrunk_core_d14s_67_net: driver ztrunk_core_d14s_67 at (4761, 860), 10 loads, wire met1 39, met2 36, met3 599, met4 816

The earliest pin is now ``u_mapper/g_queue[1].entry[4]``, behind
``ztrunk_core_swo_15``, the drop ``ztrunk_core_d1s_79`` and a gate copy of
``u_mapper`` with no delay cell (release 1.1's earliest was a ``u_completion``
leaf). The skew stage aims 0.20 ns below the latest pin, capped at 3.9 ns
(``ZAE_SKEW_CAP``), and leaves out a leaf that even its fastest delay cell
would push past that target (43 in r23). Probe k3 shows what a higher cap
gives (record "r23 to r25 and probe k3").
