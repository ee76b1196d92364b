Trunk probes t1 to t13
======================

What was run
------------

``scripts/trunk_probe.tcl`` builds the clock trunks of ``flow/hooks/trunk.tcl``
on run r1's placed database (``3_place.odb``; the commits after r1 changed
routing settings only, until the scan enable tree of a627d8c), legalizes the new cells, routes
globally with the project's global-route settings and prints, at ss with the
aged derate in ``func`` mode, the input arrival and worst output slew of each
trunk level and the arrival at every register and SRAM clock pin, split into
gated registers, ungated registers and SRAM pins. Parasitics are the global
router's estimates, which do not see the double-width rule. Each probe ran
with four threads (t7 with two) in about four minutes, outside the flow; none
repairs timing, so the figures are the tree alone.

Results
-------

Latencies in ns from the ``core_clk`` port at ss; slews in ns.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Gated registers
     - Ungated registers
     - SRAM pins
     - Worst trunk slew
   * - t1
     - r1's trunk with the gated leaves connected to their gate
     - 3.391 to 6.108
     - 3.205 to 3.872
     - 3.228 to 3.757
     - 0.447 (spine)
   * - t2
     - gated drops at the leaf centres, gates fed from the middle
     - 8.908 to 10.846
     - 8.819 to 9.408
     - 8.807 to 9.298
     - 0.785 (feed; 57 feed nets, 89 root cells)
   * - t3
     - gates beside the spine cells, gated drops beside the gate
     - 3.427 to 5.431
     - 3.165 to 3.920
     - 3.209 to 3.809
     - 0.550 (step)
   * - t4
     - gated drops at the leaf centres, buffers beside the gate
     - 3.456 to 4.348
     - 3.054 to 3.799
     - 3.065 to 3.694
     - 0.497 (step)
   * - t5
     - gates cloned at the drop level, at most 40 fF each
     - 3.271 to 4.025
     - 3.072 to 3.901
     - 3.229 to 3.792
     - 0.548 (feed)
   * - t6
     - clones at most 50 fF and 8 leaves (commit f55101e)
     - 3.129 to 4.077
     - 3.252 to 3.923
     - 3.374 to 3.662
     - 0.505 (feed)
   * - t7
     - t6 with loads that stand together cut at four, and a 160 fF limit
     - 3.419 to 4.310
     - 3.512 to 4.043
     - 3.505 to 4.010
     - 0.493 (spine; 223 spine, 76 feed, 24 step and 6 root cells)
   * - t8
     - gates cloned at the leaf level, at most 15 registers and 50 fF a copy
     - 3.377 to 3.893
     - 3.241 to 3.772
     - 3.283 to 3.712
     - 0.483 (spine); 0.302 at gated register clock pins
   * - t9
     - t8 with at most 12 registers and 40 fF a copy
     - 3.306 to 4.123
     - 3.171 to 3.994
     - 3.159 to 3.959
     - 0.524 (feed); 0.259 at gated register clock pins

What was decided
----------------

- t1 showed that a gate driving all its leaf buffers puts up to 2.3 ns on its
  registers; the tree must give gated registers the same stages as the rest.
- t2 showed that loads which stand together (all the cells of the level below
  stand at one point) must be cut by fanout, not by load: the wire of a
  1.1 mm hop alone passes the 190 fF limit, and cutting by load split every
  level into single loads.
- t3 and t4 kept the gate as an extra stage and left gated registers 0.5 to
  1 ns late. Cloning the gate at the drop level (t5, t6) makes gated and
  ungated registers equal in stages, and a gate copy at about 50 fF is as fast
  as a drop's ``clkbuf_16`` at its limit. t6 went into run r2.
- Run r2 (t6's tree) put the clock gates' enable checks 1.3 ns ahead of the
  registers' clocks, and its worst path at global route was an enable
  (-0.777 ns). t8 moves the gates down to the leaf level: skew 0.65 ns and
  insertion 3.89 ns, the best of the probes, with 1,274 gate copies and the
  enable checked one stage ahead of the registers. Its gated clock pins
  reach 0.30 ns against the 0.22 ns leaf limit. t9's smaller copies spread
  the drops' loads and made skew worse (0.96 ns), so t8 went into run r3.
  The probes do not repair timing, so the enable nets, which now reach up to
  about 20 copies each, were left unbuffered here (worst enable slack
  -15.7 ns in t8 before repair).
- In every probe the root, step and feed levels, whose nets each span about
  1.1 mm, have the worst slews (0.45 to 0.55 ns against 0.40 ns). t7 cut
  their loads to four a net and lowered the limit, and the slews stayed at
  0.43 to 0.49 ns while the latency grew by 0.3 ns: the 1.1 mm of wire, not
  the pins, sets the slew, so only shorter hops (another level) or stronger
  drive would meet 0.40 ns. t7 was not taken. The spread of
  arrivals at the spine inputs (0.27 ns in t6) and at the drop and clone
  inputs adds to the skew, which stays near 0.95 ns in t6.

Not done
--------

No probe repairs timing or routes in detail, and the probes do not see the
double-width rule, so sign-off's extracted figures will differ. Skew under
0.6 ns and trunk slews under 0.40 ns were not reached in any probe.
t8 and t9 ran with two threads.

Probe t10: paired drivers
-------------------------

The plan's trunk drives its met5 segments with paired ``clkbuf_16`` cells.
``scripts/paired_driver_probe.tcl`` asks the installed OpenSTA (3.1.0, the
timer that sign-off and the flow use) how it times such a pair: one net
driven by one ``clkbuf_16`` and one driven by two in parallel, each with the
same lumped load, at ss with a 0.2 ns input transition. Run on 2026-12-25
(``sta -no_init -exit scripts/paired_driver_probe.tcl``)::

    paired: lumped load 0.400 pF on each net, ss_100C_1v60, input transition 0.200 ns
    paired: single driver u_single output arrival 0.691 ns slew 0.611 ns; sink r_single/CLK arrival 0.691 ns slew 0.611 ns
    paired: pair   driver u_pair_a output arrival 0.470 ns slew 0.305 ns; sink r_pair/CLK arrival 0.470 ns slew 0.611 ns
    paired: pair   driver u_pair_b output arrival 0.470 ns slew 0.305 ns; sink r_pair/CLK arrival 0.470 ns slew 0.611 ns

The pair's delay is that of two drivers in parallel (0.22 ns less), but the
sink's transition is the single driver's (0.611 ns), so the 0.40 ns trunk
limit and the next level's delay see no gain from the pair. Asking for an
arrival on the pair's pins before a full timing update crashed ``sta``
(segmentation fault, exit 139); the probe therefore reports the checks first.
A net with two drivers would also need an ``[[allow]]`` entry of kind
``drivers`` in the sign-off configuration. Pairs were not taken: every trunk
net keeps one driver.

Probe t11: the routed tree, level by level
------------------------------------------

``scripts/level_probe.tcl`` reads a database whose tree is built and prints,
at ss in ``func`` mode with the aged derate, the input arrival, output and
load transitions and the net capacitance of each trunk level, and the
earliest and latest register clock pins with the latest path. It ran on the
routed database of the release commit (``5_route.odb`` of the build from an
empty folder, whose detailed-route database has the same checksum,
``df77f9f8``, as that of the release run) with the repair stage's extraction
of it (``5_4_eco_before_slow.spef``: the rule deck and via resistances of
sign-off's slow corner). Levels, with the tree stage's estimates from its
log for comparison::

    level  cells  input arrival (ns)  out slew (ns)  net load mean / max (fF)  tree stage's estimate (fF)
    rw, re   1+1  0.114               0.355, 0.361   226, 230                  201, 209
    mw, me   1+2  0.656, 0.682        0.439, 0.458   285, 297 to 299           223
    fw, fe   4+8  1.362 to 1.412      0.488, 0.533   306 to 320, 327 to 346    223 to 238
    spine     59  2.125 to 2.249      0.598          288 / 392 (seo_22)        63 to 227 (seo_22: 212)
    drop     406  2.701 to 3.157      0.385          123 / 245                 at most about 240
    leaf, gate    up to 3.888         0.224          up to 78                  60 (leaves), 30 (gates)

On the late side of a path that the probe printed (launch at
``u_dispatch/out_data[3][64]``, 4.065 ns at its clock pin), the hops take
0.506 ns (``re_0``, 230 fF), 0.774 (``me_1``, 299 fF), 0.767 (``fe_7``,
333 fF), 0.856 (``seo_29``, 334 fF), 0.639 (the drop) and 0.408 (the leaf).
The latest register, ``u_stage3/pair_data[64]`` at 4.413 ns, hangs on
``seo_31`` (375 fF) and ``d14n_50`` through a gate copy. At the loads that
the tree stage planned (about 200 fF at 0.3 ns input transition) a
``clkbuf_16`` takes about 0.49 ns at ss before the 1.092 derate, so each of
the four long hops loses about 0.2 to 0.3 ns to wire that the plan did not
count: the routed hops of about 1.2 mm carry 230 to 390 fF, about 0.2 to
0.3 fF per um, where the tree stage takes 0.155 fF per um, the flow's
figure for met4 and met5. This is the trunk layer miss (trunk pieces on met1 to met3, with
their neighbours' coupling) seen in the clock's delay; with the hops at their
planned load the insertion would come to about 3.5 ns (an estimate from
these figures, not a run). The skew follows the
same hops: the east outer spine nets (``seo``, 33 nets, the most loaded) feed
the latest drops.

Probe t12: drawn trunk, two tracks a gap
----------------------------------------

With ``ZAE_TRUNK_DRAW=1`` the tree stage seats every trunk buffer in a gap
between two met4 straps (at most six a gap, then fixed), and the global-route
hook draws the 81 horizontal trunk nets (root, step, feed, spine; not the port
nets) as special wiring: a double-width met5 run on a track in a gap between
met5 straps, a double-width met4 column from the run to each pin, and a via
stack in the pin's cell, with a met3 jog where a column must step aside. Both
routers leave special nets alone, and the detailed-route hook gives them back
as routed wiring (``hooks/trunk_regular.tcl``). t12 put two tracks in each
12 um gap, each 1.6 um from its strap.

The probe ran in a scratch build on the placed database of the release commit
(``3_place.odb`` of r9, 8af2a9f, with that commit's mapper), through the tree
stage, global route and detailed route at six threads, with an earlier form
of ``trunk_draw.tcl`` that put two tracks in each gap (the committed form is
t13's). The repair stage's first round ran only as far as its extraction and
was then stopped. Global route had no overflow, the detailed route ended with no
violations (51,847 after its first pass, against 53,935 for r9), and all 81
nets were drawn. On the drawn nets the trunk report finds met4 and met5 only,
double width, apart from 133 met3 jogs of 2.3 to 4.6 um. The drop nets are
routed by the router as before.

The level probe (``scripts/level_probe.tcl``) read the routed database with
the repair stage's slow extraction of it (``5_4_eco_before_slow.spef``), as
t11 did for r9::

    level   cells  r9 (t11) load mean / max (fF)  t12 load mean / max (fF)  t12 out slew (ns)
    rw, re    1+1  226, 230                        309, 311                  0.471, 0.477
    mw, me    1+2  285, 297 to 299                 404, 347 to 370           0.613, 0.563
    fw, fe    4+8  306 to 320, 327 to 346          405 to 449                0.676, 0.673
    spine      59  288 / 392                       409 / 541                 0.815
    drop      406  123 / 245                       128 / 246                 0.387

The latest register clock pin came at 4.949 ns (r9: 4.413 ns), the earliest
at 1.400 ns. The drawn hops carry about 100 fF more than the router's. On
``ztrunk_core_fe_3_net`` the extracted wire is 262 fF to ground and 144 fF of
coupling, against 151 and 155 fF in r9: the double-width met5 run 1.6 um
beside a supply strap over its whole length, with the met4 columns of up to
150 um (median track distance 51 um), costs more than the router's mix of
met3 and met5. t12 therefore does not improve insertion, skew or trunk slew.

Probe t13: drawn trunk, one track a gap
---------------------------------------

t13 repeated t12 from the same placed database with one met5 track in the
middle of each gap, 4.4 um from either strap, and every track open to every
net. The detailed route again ended clean (53,958 violations after its first
pass), and the trunk report again finds met4 and met5 only on the drawn
nets, with 132 met3 jogs of 2.3 to 5.1 um. The slow extraction came from an
OpenRCX run with sign-off's rule deck and via resistances on the routed
database (the repair stage was not run)::

    level   cells  r9 (t11) load mean / max (fF)  t13 load mean / max (fF)  t13 out slew (ns)
    rw, re    1+1  226, 230                        264, 240                  0.407, 0.372
    mw, me    1+2  285, 297 to 299                 374, 300 to 407           0.570, 0.617
    fw, fe    4+8  306 to 320, 327 to 346          361 to 402                0.566, 0.611
    spine      59  288 / 392                       487 / 775                 1.167
    drop      406  123 / 245                       128 / 243                 0.385

The root nets gained most from the distance to the straps (about 50 fF on
``rw_0``). With one track a gap, the 40 or so spine and feed nets that
overlap at a quarter point need tracks up to 715 um from their drivers
(median 109 um), and their double-width met4 columns make the spine nets
heavier than in any earlier run. The latest register clock pin came at
4.972 ns (r9: 4.413 ns).

Both probes show that the drawn double-width trunk holds the horizontal nets
to met4 and met5 but carries more than the router's mixed wiring, because a
double-width met5 run of 1.25 mm near the straps and the long met4 columns
add more capacitance than the met3 they replace. The switch
(``ZAE_TRUNK_DRAW``) stays off. Holding the trunk layers and the 0.40 ns
slew together needs shorter hops (more trunk levels) as well as the drawn
wiring, which costs insertion; neither probe tried that.
