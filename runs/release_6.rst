Run release-6: ``make signoff`` of 59b0110 and b4d264f in one checkout, routed and signed off with two misses
=============================================================================================================

A release run for release 1.2, on the machine of runs pc-1, pc-2 and release-5 (15 cores at 2.0 GHz, 47 GB).
``make signoff`` ran from a clean checkout of commit 59b0110 with an empty build folder, at the pinned thread
counts of the Makefile, started at 00:14:32, with nothing else of this project running except a 7 s drawing of
release-5's tree database by ``scripts/unit_picture.py`` during synthesis.

Attempt 1: 59b0110, stopped in the global-route stage
----------------------------------------------------

The run ended with make status 2 at 03:31, after 3 hours 17 minutes, in its global-route stage (76.8 minutes).
The stages, from their logs (``scripts/stage_times``)::

   step                              minutes  peak GB
   base/1_2_yosys                       10.7      0.7     (synthesis in all 11.4)
   base/2_1_floorplan                    5.7      1.3     (floorplan in all 7.3)
   base/3_3_place_gp                    23.7      2.5
   base/3_4_place_resized                9.4      1.6
   base/3_5_place_dp                    13.1      1.9     (placement in all 47.1)
   base/4_1_cts                         31.5      2.6
   base/5_1_grt (stopped)               76.8      4.3

The tree stage repeated release-5's figures exactly (59b0110 differs from c75bcbe only in the global-route stage's
scripts, a trial script and records): ``4_clock_tree_balanced.rpt`` reads::

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_lo  port_hi   window status
   clk    slow    12856    347.6    378.4    417.9     70.3    704    -22.2     23.0     30.0   PASS
   clk    fast    12856    185.4    203.2    223.3     37.8    704    -11.0     13.9     30.0   PASS

and its hold repair inserted 814 buffers (release-4 1,199, release-2 2,014). Detailed placement ended at
-135.1 ps of setup on the placement's estimate, before the tree.

The global-route stage, from ``5_1_grt.log``:

- global routing: 1,040,972 um of global routes, overflow removed in the extra iterations;
- design repair: 1,348 buffers in 688 nets and 648 cells resized (1,026 slew and 4 capacitance misses found);
- setup repair: 442 buffers, 965 cells resized (674 of them to a faster flavor), 29 cloned, its last iteration at
  -5.8 ps on ``response/g_queue[0].behind[34]``; its hold repair 28 buffers;
- the port-register step (FLW-0977, FLW-0978): 28 delay buffers ahead of 258 early port registers of ``clk``. The
  port window at SS on the global routes went from -36.2 / +9.6 ps (``5_clock_tree_global_route.rpt``, FAIL) to
  -12.6 / +15.2 ps (``5_clock_tree_port_delays.rpt``, PASS), and at FF from -21.7 / +8.1 to -10.9 / +7.8 ps. The
  hold repair after it inserted 23 buffers. Insertion of ``clk`` at SS on the global routes is 393.6 ps, skew 90.6 ps;
- the setup passes on the rerouted nets (FLW-0962): -16.3 ps before the first (the delay buffers and hold buffers of
  the step before cost 10.5 ps), -6.1 ps after it (29 buffers), -5.3 ps after the second (6 buffers), which gained
  under 1 ps and ended the loop;
- the slew step (FLW-0961): 8 drivers, 7 given the next drive, swapped in the database;
- the input hold step then stopped the stage: its ``insert_buffer`` found the parasitics of the swapped cells'
  nets still marked invalid and ended with EST-0104 (inconsistent parasitics state). In trial pc-2 the same step
  had run after a hold repair and not after the slew step.

Commit b4d264f runs the input hold step ahead of the slew step and changes nothing else.

Attempt 2: b4d264f, from the tree-stage database
------------------------------------------------

The same checkout was moved to b4d264f, which differs from 59b0110 only in ``flow/post_global_route.tcl`` and in
``scripts/unit_picture.py`` (a drawing script that no stage reads), and ``make signoff`` was started again at 03:34:07. The flow's make found
synthesis, floorplan, placement and the tree stage up to date and began at the global-route stage.

The global-route stage ran through in 84.1 minutes (peak 4.3 GB) and repeated attempt 1's figures up to its
input hold step, which now ran second to last: 15 endpoints of input paths under 10 ps at FF (worst +2.59 ps), 14
buffered, one left without setup room or at an output; in its second round that one endpoint (+7.38 ps) and
nothing else (FLW-0973, FLW-0975). The slew step then gave 8 drivers the next drive (7 swapped), and the stage's
closing report reads setup -5.3 ps and hold +0.5 ps on the global routes, with one slew miss,
``param_sync.set_lambda[21]`` at 331.9 ps against 320 ps. Buffers of the stage's repairs: 1,348 of the design
repair, 442 + 29 + 6 of the setup repairs, 28 + 23 hold buffers of its hold repairs, 28 delay buffers of the
port-register step and 14 of the input hold step, 1,918 in all. Detailed routing began at 04:59.

Detailed routing (ten threads) took 11.8 minutes for pin access and 34.3 minutes for its first iteration
(5 h 20 min of processor time), which left 38,490 violations (10,137 end-of-line keep-out and 6,338 rechecks on M2,
4,035 spacing misses on M3, 2,293 shorts on M2) and 828,909 um of wire, at a peak of 38.4 GB. Its second
iteration had reached 70% (21,368 violations) after 37 minutes at 06:28, when the run was stopped: with about
1 hour 45 minutes left in the session, neither the rest of detailed routing nor the final report, the ECO stage
and the sign-off after it could end in time. No routed database was written. The global-route database
``5_1_grt.odb`` of the run stays in the run's build folder.

Trial sp-1: the paths of the global-route database, read again
--------------------------------------------------------------

After the stop, ``flow/trial_setup_paths.tcl`` loaded release-6's ``5_1_grt.odb``, routed it globally once more
with the stage's layer adjustments (``flow/pre_global_route.tcl``) and reported the worst setup paths at SS. A first
form, which read the stage's ``route.guide`` in place of routing, left routes missing on many nets (EST-0026) and read
+25.3 ps of setup, and is not used. The second form read -81.1 ps of setup and -4.6 ps of hold, against the stage's
closing -5.3 and +0.5 ps. Its worst paths are not those of the stage: lane 2's rounding (``window_acc_i[39]`` to
``out_round[13]``, -81.1 ps, whose last net of one load carries 16.4 fF and a 262 ps slew), lane 0's ``out_valid``
into the Gram store's macro (-41.4 ps), the reset synchronizer ``clk_reset.stage3`` to ``param_sync.set_lambda``
(-34.3 ps) and the input ``rsp_ready`` (-22.3 ps). Its log holds none of the router's messages, so whether it routed
as the stage does was not established, and no change was made from it. What it does show is that the timing of this
placement depends on how the router takes single nets: a fresh global route of the same cells gives a worst path
76 ps away from the stage's incremental routes, where release-4's global-route stage and sign-off were 1.3 ps apart.

Attempt 3: b4d264f, from the global-route database
--------------------------------------------------

In the next session the same checkout, still clean at b4d264f with its build folder on the same machine, ran
``make signoff`` once more at 07:17:06. The flow's make found every stage up to the global-route stage up to date
and began at detailed routing from the database of attempt 2. Nothing else of this project ran beside it except a
picture drawn from its final database after sign-off. The run ended with make status 2 after 4 hours 12.4 minutes,
at a peak of 41,927,864 KB (42.9 GB, in detailed routing). So the database is one flow of commit b4d264f whose
stages up to the tree were run by 59b0110 in the same checkout. Those stages read none of the files in which the
two commits differ.

Detailed routing (ten threads) ran 2 hours 26.6 minutes: pin access 12.6, then iterations of 46.5, 47.1, 27.9,
17.1 and 3.6 minutes and four short ones, with 38,490, 6,250, 4,849, 214, 8, 5, 5 and 0 violations, and
824,061 um of wire. The first iteration's count equals attempt 2's. The final report took 13.3 minutes.

The ECO stage (``6_eco.log``) read setup -71.6 ps at SS (total -2,690.9 ps) and hold -6.5 ps at FF on the
routed extraction. The global-route stage's closing report had read -5.3 and +0.5 ps, and trial sp-1's fresh
global route -81.1 ps, so the stage's own incremental routes had hidden about 66 ps of setup. Its steps: the
clock step swapped one buffer (port registers 29.5 to 24.3 ps after the mean, FLW-0997), the hold step took 32
cells to a slower flavor (FLW-0991), the setup repair and slew step together gave 223 swaps in all (FLW-0985), and
the stage's own timing after them read setup -6.6 ps (total -63.4 ps) and hold +3.3 ps.

Sign-off
^^^^^^^^

From ``signoff run signoff/kellswater_gre.toml -j 11 --out build/signoff/full --record`` inside ``make signoff``
(45 minutes)::

   FAIL  electrical   7 of 13 items passed, 932 s
           fail slew/func/SS: 1 pins over; worst param_sync.set_lambda[21]$_DFFE_PP_/D 0.3603 ns (at most 0.32)
           (and the same pin at TT, 0.3539 ns, and FF, 0.3508 ns, in both modes)
   FAIL  slack        35 of 36 items passed, 946 s
           fail setup/func/SS: -0.007193 ns (at least 0), rsp_ready to response/g_queue[0].behind[34]$_DFFE_PP_/D; 14 of 27296 endpoints miss, by 0.07025 ns in all
   figures: ... wire_length_um=8.2406e+05 power_mw=90.554 ... setup_slack_ns=-0.007193 hold_slack_ns=0.003323 ...
   SIGNOFF FAIL kellswater_gre (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold passed in both modes (+3.3 ps at FF), as did DRC, LVS, routing, IR drop, equivalence and the bench on the
netlist. The setup miss is the scheduler's ``rsp_ready`` into the response queue at the west edge. Its path in
``timing/func/SS/setup.rpt`` has four gates of logic and 13 repair buffers in a row, all SLVT (363 ps from the
input buffer to the register), and its register's leaf (``clkbuf_leaf_98_clk_regs``, a BUFx4 in LVT) arrives
321.8 ps after the clock edge against the reference register's 365.0 ps with the 5% OCV applied to both. The
slew miss is the same pin that the global-route stage left at 331.9 ps. Its level at FF is close to that at SS,
so the wire and not the driver's flavor sets it, and the swap-only ECO stage cannot mend it.

Own checks
^^^^^^^^^^

All passed (``build/signoff/own_checks.log``): the scan shift of all 8 chains on the routed netlist (1,935 bits
each, 0 mismatches), the four-state reset run, the SLVT share (17.9%, 22,737 of 126,765 standard cells), the
floorplan check, the exception list at the lane accumulators (empty) and the region share, in which every unit
of over 1,000 cells has 90.3% (reciprocal unit) to 100% of its cells inside its region. The clock report on the
extracted design::

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_lo  port_hi   window status
   clk    slow    12856    321.4    365.0    409.9     88.5    704    -13.5     24.3     30.0   PASS
   clk    fast    12856    172.0    196.3    227.4     55.4    704    -10.3     12.7     30.0   PASS

The final database coloured by unit is ``runs/release_6_units.png``, drawn by ``scripts/unit_picture.py``.
``signoff run --release`` and ``make handoff`` were not run, since the sign-off failed.

Against the job's targets
^^^^^^^^^^^^^^^^^^^^^^^^^

======================================  ====================  ====================  ====================
Target                                  release-2             release-4             release-6
======================================  ====================  ====================  ====================
units of >1,000 cells inside region     (no regions)          92.6 to 99.9%         90.3 to 100%, met
insertion of clk at SS (ps)             363.9                 365.3                 365.0, missed
port window at SS (ps)                  23.3                  -45.4 to +24.0        -13.5 to +24.3, met
ECO clock step swaps                    8                     1                     1
power (mW, workload)                    89.6 (34.7 outside)   89.768 (34.9)         90.554 (35.7), missed
wire (um; at most 650,000)              718,689               812,880               824,061, missed
setup at SS (ps)                        +11.4                 -6.3                  -7.2, missed
hold at FF (ps)                         +4.0                  -4.2                  +3.3, missed
SLVT share (at most 15.8%)              15.8%                 18.2%                 17.9%, missed
hold buffers of the tree stage          2,014                 1,199                 814
buffers of the global-route repair      778                   2,233                 1,918
======================================  ====================  ====================  ====================

The power outside the macros is the sign-off's 90.554 mW less the 54.9 mW that the limits give the macros.
The clock's share was not taken from this run.
