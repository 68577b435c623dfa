Run release-1: ``make signoff`` from a clean checkout
=====================================================

The release run. ``make signoff`` ran once, from a fresh checkout of commit 38f652d with an empty build folder,
at the pinned thread counts of the Makefile: eight threads for every stage but detailed routing (twelve) and
the sign-off (eight). It was started at 06:11 and is timed by ``/usr/bin/time`` around the whole command.

Two changes were committed while it ran, each before the stage that reads it, and the checkout was moved to them
by ``git checkout`` between stages. The stages that had run were not repeated, because nothing they read had
changed:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - What the commit changed for them
   * - synthesis, floorplan, placement, tree
     - 38f652d
     - (start)
   * - global route, detailed route, fill, final report
     - 0e6feff
     - ``flow/pre_global_route.tcl``: repair margins of 30% on slew and 25% on capacitance, from 15% and 10%
   * - ECO stage
     - 47a0ea7
     - ``flow/eco.tcl``: the hold step
   * - sign-off and the project's own checks
     - abf86f0
     - ``signoff/pending``: the electrical rows removed once the ECO stage read no slew or capacitance miss

A checkout of abf86f0 holds every file that each stage read, so ``make signoff`` from abf86f0 repeats this run.
The stages up to global routing gave the same figures as route-3's (runs/route_3.rst), whose placed database came
from route-2: the same tree report and 2,014 hold buffers in the tree stage, and the same global routes.

Why the two flow changes
------------------------

Route-3's sign-off failed electrical at FF on 34 pins above the 320 ps slew limit (worst 333.2 ps, all on one net
of 93 loads in the Gram build) and one pin 0.4% over its capacitance limit, none of which a threshold swap can
mend. That net, ``gram_build/net13957``, read 268 ps at its loads on the global routes and 333 ps extracted, and
the high-fanout nets of route-3 read 8 to 40% more slew once extracted than on the global routes
(``g_lane[3].lane/net16785``: 206 and 289 ps). The global-route stage is the last repair before routing, and its
15% slew margin let them through. Its margins are now 30% on slew and 25% on capacitance. On route-3's tree
database the stage then repaired 471 slew and 11 capacitance misses with 778 buffers on 395 nets and 261
resizings (334 buffers on 170 nets at the old margins), and setup at the stage's end read +13.7 ps against
+13.8 ps before (a trial of the stage alone, six threads, 51 minutes beside other jobs).

Route-3's sign-off read hold +2.3 ps at FF, with no hold margin in the global-route stage. The ECO stage's hold
step (``flow/eco.tcl``) moves cells on the paths of endpoints under 4 ps at FF to a slower threshold flavor where
setup at SS has 30 ps of room. On route-3's routed database it took the worst endpoint of its own timing from -1.9
to +1.1 ps with setup unchanged at +12.0 ps (a fresh session applying the ten swaps read the same).

Global and detailed route
-------------------------

Global routing had no overflow, with 922,827 um of wire on 127,367 nets and the same layer usage as route-3.
The repair took 526 s for design rules (245 s in route-3) and 562 s for setup, and the stage read setup +13.7 ps
and hold +0.1 ps on the global routes. Detailed routing at twelve threads ended with no violation after seven
iterations (33,584, 4,533, 3,027, 76, 6, 6 and 0) in 132.4 minutes, peak 39.8 GiB. The flow's final report read
setup +16.6 ps, no slew, capacitance or fanout miss, and two hold misses at FF on the stream input's port paths
in its own constraints.

ECO stage
---------

The ECO stage's timing on its own extraction read setup +16.6 ps and hold -0.5 ps at FF, and no pin over a slew
or capacitance limit at either corner. Its hold step moved five input buffers of the stream input
(``input84`` to ``input88`` and ``input172``, BUFx2 from LVT to RVT) and left the worst endpoint at +2.5 ps; the
setup and slew steps changed nothing. The choice took 6.5 minutes, the application 4.4 and the final report and
GDS 16.3, 27.3 minutes in all.

Sign-off
--------

``make signoff-run`` (the whole sign-off with ``--record``, eight threads, 50.5 minutes)::

   SIGNOFF PASS kellswater_gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes that the sign-off printed: the RTL comparison ran with ``scan_en`` and ``test_mode`` at 0 and without
the scan outputs, and 13 of its 42,257 compare points rest on 20,000 random cycles, not on a proof; the DRC deck
ran on 111 of the die's 551 windows, with the macros as black boxes; 107,845 markers lie in 18 rules that stock
blocks break too and are not judged; the IR drop is static with ideal supplies at the M9 pins; nets with a
non-default rule were held to the LEF's spacing. Mutants 3, 27 and 104 survive, as in route-3 (tests/cases/
README.rst, section Sign-off mutants).

.. list-table::
   :header-rows: 1

   * - Item (sign-off unless named)
     - route-3
     - release-1
   * - setup, worst, func SS / TT / FF
     - +12.0 / +117.6 / +170.1 ps
     - +11.0 / +112.8 / +159.4 ps
   * - hold, worst, func SS / TT / FF
     - +24.1 / +11.6 / +2.3 ps
     - +25.5 / +13.7 / +4.0 ps
   * - setup and hold, worst, shift SS / FF
     - (not tabled)
     - +1,771.4 / +2,077.0 ps, +25.5 / +4.0 ps
   * - signal slew and capacitance
     - 34 pins of slew and 1 of capacitance over at FF
     - met at every corner
   * - clock skew, mean insertion of clk at SS
     - 62.9 ps, 363.1 ps
     - 62.1 ps, 364.0 ps
   * - clock slew, worst at TT (at most 60 ps)
     - 40.9 ps
     - 43.0 ps
   * - port skew of clk (at most 50.85 ps), own window at SS (30 ps)
     - 32.3 ps, 33.2 ps
     - 31.5 ps, 32.4 ps (FAIL)
   * - placed cells, cell area
     - 127,415, 16,975 um2
     - 127,858, 17,079 um2
   * - hold buffers named ``hold*`` in the final database
     - 2,014
     - 2,014
   * - wire, vias
     - 718,058 um
     - 718,689 um, 1,301,244 vias
   * - IR drop, power at the workload
     - 0.93%, 89.5 mW
     - 0.93% (6.5 mV), 89.5 mW (54.9 mW in the macros)
   * - mutants, all / control
     - 28 / 19
     - 28 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.2% / 96.9%
     - 99.2% / 96.9%

The project's own checks ran after it (``make own-checks``): the scan shift simulation of all eight chains on the
routed netlist (pass), the four-state reset simulation (pass), the SLVT share (15.8%, pass), the floorplan,
utilization and scan targets (pass), the exception list at the lane accumulators (pass), and the clock report on
the extracted design, which failed::

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_lo  port_hi   window status
   clk    slow    12856    362.1    388.7    426.9     64.8    704    -11.2     32.4     30.0   FAIL
   clk    fast    12856    194.4    208.4    230.7     36.4    704     -4.0     18.1     30.0   PASS

So ``make signoff`` ended with status 2, on the clock report alone. The port registers that miss the window
are the stream input's, on the ungated leaves at the notch (run cts-4, runs/cts_4.rst), and the figure stays in
signoff/pending.

``signoff run signoff/kellswater_gre.toml --release`` then ran on the same database into its own folder
(below, section Release verdict).

Worst endpoints
---------------

``make worst-endpoints`` on the ECO's database (11.7 minutes at two threads, beside the sign-off)::

   setup func slow (/work/rel/build/flow/results/asap7/kellswater_gre/eco/6_final.spef)
     unit pair                            count    worst  mean skew  mean data hold bufs  mean um
     port -> response                         9     11.0          -      347.0         0     30.1
     g_lane[3] -> g_lane[3]                   6     16.6      -66.9      905.8         0    141.1
     reciprocal_unit -> reciprocal_unit       4     20.2      -58.0      913.1         0     32.9
     series -> g_lane[3]                      1     26.6      -56.5      856.5         0     27.0
     hold buffers: 2014 in the design, 2 with setup slack below 50 ps through their output, 2 on the worst paths of the 320 endpoints below 50 ps
   setup shift slow (/work/rel/build/flow/results/asap7/kellswater_gre/eco/6_final.spef)
     unit pair                            count    worst  mean skew  mean data hold bufs  mean um
     port -> gram_build                       1   1771.4          -      704.4         0    127.8
     port -> rate_unit                       18   1774.1          -      680.0         0     66.7
     port -> g_lane[3]                        1   1784.6          -      656.0         0    192.6
   hold func fast (/work/rel/build/flow/results/asap7/kellswater_gre/eco/6_final.spef)
     unit pair                            count    worst  mean skew  mean data hold bufs  mean um
     g_lane[3] -> series                      1      4.0       42.9       56.7         2     18.3
     port -> stream_in                       10      6.1          -       67.4        16     68.5
     stream_in -> stream_in                   2      6.7       33.8       33.5         0      1.2
     rate_unit -> series                      2      8.3       48.4       67.5         3      4.5
     rate_unit -> stream_in                   1      8.4       51.9       67.9         3      7.6
     g_lane[3] -> work_banks                  1      9.0       45.5      109.0         0     57.5
     gram_build -> reciprocal_unit            1      9.1       32.3       49.4         0     42.4
     gram_build -> stream_in                  1      9.5       33.4       30.7         0      6.0
     gather -> gather                         1      9.7       43.3       48.2         1     13.8
   hold shift fast (/work/rel/build/flow/results/asap7/kellswater_gre/eco/6_final.spef)
     unit pair                            count    worst  mean skew  mean data hold bufs  mean um
     stream_in -> stream_in                   4      6.7       33.9       34.3         0      2.9
     port -> stream_in                       13      8.0          -       67.3        21     67.2
     gram_build -> stream_in                  3      9.5       33.0       31.0         0      4.2

The worst setup group at SS is now the port paths into the result queue (``rsp_ready`` to the 34 ``behind``
registers, +11.0 ps), and lane 3's internal paths, route-3's worst, have +16.6 ps. The worst hold endpoint at FF
is one lane-3-to-series path with two hold buffers (+4.0 ps), and the stream input's port paths have +6.1 ps after
the ECO's five swaps. Placement is unchanged from route-3, so the causes in runs/route_3.rst (lane 3's spread
over the southeast arm, the early capture leaf) stand.

Release verdict
---------------

``signoff run signoff/kellswater_gre.toml --release -j 8 --out build/signoff/release`` on the same database, from
commit abf86f0, after ``make signoff`` had ended (57.4 minutes, peak 12.1 GB; the own checks ran beside its first
minutes)::

   SIGNOFF PASS kellswater_gre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars every item passed, and the figures of ``runs/signoff.csv`` written by the sign-off above
compared equal (record, 20 of 20). The project's clock report is not one of the sign-off's checks, and its miss
stands in signoff/pending.

Stage times
-----------

``scripts/stage_times`` on the run's logs, and file times for the ECO stage. The tree and global-route stages
shared the machine with trial runs of six threads (the global-route trial above and run cts-4), which slowed
them: route-3's tree stage took 16.6 minutes alone, and the global-route stage's design-rule repair took 281 s
more than route-3's for its wider margins::

   step                              minutes  peak GB   threads
   synthesis (1_1 to 1_synth)           12.1      0.9         8
   floorplan (2_1 to 2_4)               10.1      1.3         8
   placement (3_1 to 3_5)               33.5      2.4         8
   tree (4_1_cts)                       22.5      2.7         8
   global route (5_1_grt)               40.9      4.1         8
   detailed route (5_2_route)          132.4     39.8        12
   fill and final report (5_3 to 6)     16.6      4.4         8
   ECO stage (6_eco to GDS)             27.3      4.3         8
   sign-off                             50.5         -        8
   project's own checks                 about 12     -     1 to 8
   make signoff, whole                 368.5     41.7 (GB, /usr/bin/time)

The steps add up to about 358 minutes, and the rest went between them (copies, metrics and the GDS merge of the
base variant). The whole command took 6 hours 8.5 minutes from 06:11:23 to 12:19:53, 8.5 minutes over the six hours that a
session allows it. The trials beside it added about 6 minutes to the tree stage, and the wider repair margins
about 5 minutes to global routing. Detailed routing, 36% of the run, took 10 minutes more than route-3's at the
same thread count, with 443 more cells. Peak memory was that of detailed routing, 41.7 GB (39.8 GiB) of the
machine's 47 GiB, under the 44 GB bound.
