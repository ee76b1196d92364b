Probes e1 to e5, n1 to n3 and v1: met5, hold, the east drops and the views
==========================================================================

These probes judged the changes for release 1.2 before or beside its build.
Probes e1 and e2 ran commit a9d8418's repair stage on run r18's routed
database (``5_route.odb`` of 483e7e4, three threads each), the only routed
database left on the machine, and probes e3 and e4 ran afd53af's on the same
database (two threads each). Probes n1 and n2 ran the tree stage on the
placement of the build r23 (``3_place.odb`` of a9d8418, four threads;
r23 is called r-A in the messages of f9e2220 and d2260a1), and probe n3 ran
the tree stage on the same placement at seven threads. Probe v1 timed the hand-off views of r18's routed database (one
thread per session).

e1: the last round takes signal nets off met5
---------------------------------------------

The fourth round (``ZAE_ECO_ROUTE_ONLY=1``) ran on ``5_route`` with no marks
from an earlier check. It found the two signal nets with met5 wire that r18
left and routed them again with met5 open only at the trunks' own shapes::

    eco: 13:04:05 +03:35 2 signal nets with met5 wire in the input (u_parity/net28352 net28784)
    eco: 13:04:23 +03:53 3 met5 guides of 2 nets routed again off met5 moved to met3
    zae_block_met5: met5 blocked by 474 obstructions, open along 267 trunk shapes, the guides of 0 trunk nets
    eco: 13:33:10 +32:40 0 signal nets with met5 wire after the routes
    eco: 13:33:10 +32:40 detailed route leaves 0 violations (5_7_eco_drc.rpt)
    eco: 13:35:56 +35:26 check_drc marks: {Metal Spacing li1} 114 {Metal Spacing met4} 10 {Metal Spacing met5} 1 {NS Metal li1} 26

The checker's met4 and met5 marks are the ones that r18's second round
already had, and the li1 marks are those at cell pins that sign-off passes.
The round also routed again the 109 nets whose wire ends on a pin across a
worker boundary. One net, ``u_parity/sum_q[0][56]``, broke the antenna rule
after the route and kept it through one diode round. The probe folder held
no antenna log of r18's route, so the stage could not tell whether the input
had left that net over the rule already; this was not looked into further.
FLW-0993 was not seen to fire, since no net kept met5 wire. Probe e3 ran
the same round with afd53af (two threads), whose openings come from every
trunk and clock port net and which marks every listed net: it gave the same
267 shapes of 55 nets, 0 signal nets with met5 wire and 0 violations.
Probe e5 repeated e3 at six threads to time the round: 19 minutes in all,
of which 345 s in the first detailed route and 326 s in one antenna round
(837 s and 802 s at three threads in e1).

e2: hold in every repair round
------------------------------

The first repair round ran on ``5_route`` with the hold rule of a9d8418
(every path under the 0.1 ns margin, scan paths timed)::

    eco: before hold by corner, functional mode: slow 0.269 fast 0.014
    eco: before hold by corner, shift mode: slow 0.269 fast 0.014
    eco: 13:07:38 +07:08 setup after round 1: 0.120 ns (-0.449 ns before it)
    eco: 13:09:06 +08:36 hold after setup repair 0.014 ns, 0.014 ns with the scan paths (before 0.014 ns, margin 0.100 ns)
    eco: 13:10:13 +09:43 hold after hold repair 0.062 ns with the scan paths, 140 cells added
    eco: 13:10:47 +10:17 4461 clock nets' wires kept out of the update
    eco: 13:10:47 +10:17 global_route -end_incremental done in 6 s

The incremental global route went through with 553 new cells, where r17's
first round had stopped on the router's assertion with 548. The hold repair
stopped at 0.062 ns, short of the margin, and the scan paths do not set the
worst hold slack on this database. Once routed, the round gave::

    eco:   after    setup   0.058 ns (TNS    0.000)  hold  0.061 ns  slow slew    31 cap   0 fanout   0  fast slew   0 cap   0
    eco:   after    shift mode: setup   2.754 ns  hold  0.061 ns
    eco:   detailed route violations 0, antenna nets 1, open nets 0, check_drc shorts 0
    eco: 14:17:25 +76:55 2 signal nets with met5 wire after the routes (u_completion/net33871 u_dispatch/net34082)

So a repair round leaves new signal nets on met5 for the last round to take
off. Probe e4 repeated the round with afd53af, whose hold repair keeps the
setup repair's 0.20 ns margin: it put in the same 140 cells, reached the
same 0.062 ns before routing and gave the same routed figures (setup
+0.058 ns, hold 0.061 ns, the same two new nets with met5 wire).

n1 and n2: the east drops
-------------------------

On r18's routed database the heavy drop nets were all in the east columns.
Column 14 (x 4644 to 4956 um) held 177 of the 546 drops, and its drivers
stood at x 4717 to 4786 um. The router ran one met4 line at each driver's x
with a met3 stub to each load, so ``ztrunk_core_d14s_67`` carried 1,491 um of
wire (599 um of met3 to ten loads 50 to 95 um from the driver) against
568 um by the tree stage's estimate taken at the routed cell places. Its
driver sat 97 um north of the strip, on its spine's met5 row, with its loads
263 to 303 um south of it. Over all drops the estimate's median was right
(routed over estimate 1.01), but the east columns had a 90th percentile of
1.28 and a worst of 2.62.

Probe n2 (c7249c0 and f9e2220, no longer in the flow) stood each drop at its
own loads' x on the strip and estimated a drop as at least the comb from its
driver's x. Probe n1 also hung the north and south drops of each quarter on
spines of their own, with met5 rows searched on their own side of the strip.
Both stopped the tree stage on FLW-0927:

.. list-table:: Tree stage on r23's placement
   :header-rows: 1

   * - Level
     - r23 (a9d8418)
     - n2 (drops at their loads' x)
     - n1 (and spines by side)
   * - Drops
     - 546
     - 539
     - 539
   * - Spines (west, east)
     - 25, 38
     - 29, 45
     - not counted
   * - East splits, feeds, steps
     - 8, 2, 1
     - 9, 3, 2
     - 10, 3, 2
   * - Roots
     - 1
     - 2 (FLW-0927)
     - 2 (FLW-0927)

Drops spread along a spine break the clusters that let one spine carry
several of them, and the east half already uses 38 of the 40 spines that its
two feeds of four splits of five spines can drive. Probe n3 (seven threads)
ran a9d8418's tree stage with only the spine split of c7249c0, a change that
was not committed: the north and south drops of a column no longer share a
spine, so each side's last spine is part full, and the east half needed 42
spines (37 in the outer quarter against 34), 9 splits, 3 feeds and 2 roots
(FLW-0927 again). A finer east end therefore needs another
tree level or another fan-out there, which was not tried.

The tree stage's own figures for r23, from the project's clock check with
placement estimates on ``4_cts.odb``, are insertion 3.807 ns, skew 0.544 ns,
worst tree pin 0.385 ns and worst leaf 0.164 ns at ss. Against r18's routed
figures (4.137, 1.032, 0.563 and 0.185 ns) the route adds about 0.33 ns at
the latest pin and 0.49 ns of skew, nearly all of it at the east drops.

Buffers at the drops and splits
-------------------------------

The kit's ss table (sky130_fd_sc_hd, ss_100C_1v60, 0.3 ns input transition,
no derate) gives:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input
     - 200 fF
     - 300 fF
   * - ``clkbuf_16``
     - 7.5 fF
     - 0.526 ns delay, 0.321 ns transition
     - 0.629 ns, 0.465 ns
   * - ``clkinv_16``
     - 38.3 fF
     - 0.315 ns, 0.233 ns
     - 0.392 ns, 0.330 ns

An inverter at a drop would be about 0.21 ns faster at the same load, but
each drop then loads its spine with 30.8 fF more. An east spine already
carries about 220 fF of wire and seven drops (about 300 fF), so seven
inverting drops would put it near 520 fF, where a ``clkinv_16`` is slower
than the buffer it replaces and over the 0.40 ns transition limit. A split
is the same case one level up: a feed carries about 274 fF of wire and four
splits, and four inverting splits would take it to about 445 fF. The root
(0.559 ns in release 1.1's latest path) is one of the four hops of about
1,245 um that span the strip, and its net of about 361 fF is set by that
hop length, not by a detour.

v1: the views' output setup at ``scan_out[6]``
----------------------------------------------

The model read-back (``scripts/read_views.tcl``) moved every output setup
budget by the early clock arrival at the reference pin, but flat timing
counts a reference pin's arrival on the side of the check, for outputs as for
inputs. On r18's routed database at ss, flat timing captures
``scan_out[6]`` at ``u_ack0/g_entry[3].word[20]$_DFF_P_/CLK`` at 13.074 ns
(11.764 plus the late arrival of 1.310 ns) with no reconvergence credit,
while the read-back used the early arrival of 1.141 ns:

.. list-table:: ``scan_out[6]``, ss, r18's routed database
   :header-rows: 1

   * - Term
     - Flat
     - Model
     - Model's slack against flat
   * - Data arrival at the port
     - 7.647 ns
     - 7.667 ns
     - -0.021 ns
   * - Reference pin arrival in the required time
     - 1.310 ns (late)
     - 1.141 ns (early)
     - -0.169 ns
   * - Slack
     - -0.022 ns
     - -0.212 ns
     - -0.190 ns

Common path pessimism is not the cause, as the integration notes had said:
the flat report shows no reconvergence credit on that path. The 0.021 ns left
is the SDC's 0.020 pF output load, which the model's delays already hold and
its load table adds again. Since 4050e2c the read-back moves output setup
by the late arrival and output hold by the early one. On the same database
this gave -0.043 ns at ss against -0.022 ns flat (tt 2.944 against 2.958, ff
4.104 against 4.110). Output hold of the model now shows the full optimism
of its late-only arcs (1.125 ns at ss against 0.762 ns flat). The release
build r23 ran the read-back of a9d8418, before this change.
