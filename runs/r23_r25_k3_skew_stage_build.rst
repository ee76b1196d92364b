r23 to r25 and probe k3: the skew stage in a full build
========================================================

Run r23 is ``make -j2 signoff NUM_CORES=7 SIGNOFF_FLAGS="--record -j 8"`` on
a clean clone of a9d8418 with an empty build folder, started at 13:02. Its
clone and folder were not touched while it ran. It is the first full build
with the skew stage on, with hold repaired in every repair round with the
scan paths timed, and with the last round's met5 step. It ran beside probes
and, until 15:05, a second build, so its stage times are those of a shared
machine.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
     - Own figures
   * - synthesis, floorplan
     - 13:05
     - 3 min
     -
   * - placement
     - 13:24
     - 19 min
     - the same ``3_place.odb`` as r25, byte for byte
   * - tree stage
     - 13:28
     - 4 min
     - insertion 3.807 ns, skew 0.544 ns, worst tree pin 0.385 ns (project
       check with placement estimates)
   * - global route
     - 13:40
     - 12 min
     - 0 met5 guides of signal nets to move
   * - route stage
     - 15:11
     - 91 min
     - ``core_clk`` insertion 4.132 ns, skew 1.028 ns, 45 tree pins over
       0.40 ns (worst 0.563 ns), setup -0.457 ns, hold 0.016 ns
   * - skew stage
     - 15:46
     - 34 min
     - skew 1.028 to 0.679 ns, insertion 4.134 ns, 2,106 cells, 0
       violations, no open net; setup -0.454 ns, hold 0.015 ns
   * - repair round 1
     - 16:12
     - 26 min
     - 227 hold cells (hold 0.015 to 0.062 ns); setup -0.006 ns routed;
       2 new signal nets with met5 wire
   * - repair round 2
     - 16:33
     - 21 min
     - setup +0.027 ns, hold 0.061 ns, 0 signal nets with met5 wire
   * - repair round 3
     - 16:48
     - 15 min
     - setup +0.054 ns, hold 0.061 ns, no paired mark in the check
   * - repair round 4
     - 16:51
     - 3 min
     - passed its input on
   * - final stage, GDS, views
     - 16:59
     - 8 min
     - views read back
   * - sign-off
     - 17:26
     - 27 min
     - SIGNOFF PASS, 29 passed (record "Release 1.2")
   * - project checks, scan shift, four-state run
     - 17:34
     - 8 min
     - clock and trunk checks fail, layer check passes

Its final database is release 1.2. The route stage took 91 minutes, most of
it in the detailed router's antenna rounds, and the skew stage and the three
repair rounds 15 to 34 minutes each. Probe e5 timed a route-only round at
six threads, with 345 s in its first detailed route against 837 s at three
threads, so a build with the machine to itself at more threads should take
well under r23's time; that was not measured.

r24 and r25
-----------

Run r24 (a9d8418 with ``ZAE_SKEW_STAGE=0``, six threads, from an empty
folder) was started at 13:41 beside r23 as a fallback in case the skew stage
stopped the build. It was stopped during global placement at 13:55, once
the review of a9d8418 (design review rows H1 to H17) had shown fixes to
make. Run r25 (afd53af with those fixes, seven threads, from an empty
folder) was started at 13:53 and stopped after its global route at 15:05,
since at r23's pace it could not have finished before the work had to
land. Its placement was r23's, byte for byte.

Probe k3: the skew stage without its cap
----------------------------------------

The skew stage aims ``ZAE_SKEW_HEADROOM`` (0.20 ns) below the latest pin,
but no higher than ``ZAE_SKEW_CAP`` (3.9 ns) less that headroom, so that it
cannot push a pin past the 4.0 ns insertion limit. With the latest pin at
4.132 ns in r23's route stage, the cap kept the target at 3.70 ns. Probe k3
ran afd53af's skew stage on a copy of r23's route stage with
``ZAE_SKEW_CAP=4.2`` (seven threads), so the target was 3.932 ns::

    skew: core_clk at ss, aged derate, 3306 cells inserted ahead of 3306 leaf-level cells
    skew:             insertion earliest   skew tree slew sink slew
    skew:   before        4.132    3.104  1.028     0.563     0.185
    skew:   placed        4.132    3.707  0.425     0.563     0.185
    skew:   after         4.134    3.705  0.429     0.562     0.190
    eco:   detailed route violations 0, antenna nets 0, open nets 0, check_drc shorts 0

The latest pin does not move, since the stage delays only leaves below the
target. Setup at ss fell to -0.671 ns (r23's stage: -0.454 ns) and hold at
ff rose to 0.034 ns (0.015 ns). The repair rounds of afd53af then ran on
it in the same folder:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at ss, routed
     - Hold at ff
     - Cells added
   * - 1
     - -0.205 ns
     - 0.060 ns
     - 668, 251 of them for hold
   * - 2
     - +0.107 ns
     - 0.060 ns
     - 50, 16 of them for hold
   * - 3
     - +0.107 ns
     - 0.060 ns
     - 0 (1 resized)
   * - 4
     - passed its input on
     -
     -

No signal net had met5 wire after the third round. The chain ran in a copy
of r23's folder, so it is a probe and not a release. The final stage, views
and ``make signoff`` (without ``--record``, 17:43 to 18:22) then ran on it
from afd53af's clone, and the project's clock check gave::

    check_clock_tree: func ss_100C_1v60: core_clk 15463 sinks, insertion 4.141 ns, skew 0.429 ns, 0 leaf pins over 0.22 ns
    func ss_100C_1v60 core_clk: 9 buffer pins over 0.40 ns, worst 0.564 ns at zleaf_core_d14s_9/A
    func ss_100C_1v60 core_clk: 36 gate pins over 0.40 ns, worst 0.563 ns at u_stage1/u_pair_gate/u_cell_zc7/CLK

Sign-off passed 29 checks, with setup +0.195 ns on ``core_clk`` and
+0.109 ns at ``scan_out[6]`` at ss, hold +0.079 ns at ff, port skew
0.244 ns and IR drop 1.157%, and failed ``record`` only::

    FAIL  record       38 of 40 items passed, 0 s
            fail cell_area_um2: 9.9794e+05, recorded as 9.6451e+05 (within 1.93e+04)
            fail power_mw: 201.36, recorded as 187.57 (within 3.75)
    SIGNOFF FAIL zae (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The clone's ``runs/signoff.csv`` was still release 1.1's. Against release
1.2's record (195.29 mW) the 3,306 delay cells still cost 6.1 mW, over the
2% that the record allows, so a build with the cap lifted needs a new
record. The probe shows that the cap, not the delay cells, held r23's skew
over the 0.6 ns target, and that the repair rounds take back the setup that
the uncapped stage costs within two rounds. The cap is still 3.9 ns by
default, and no build from an empty folder has run without it.
