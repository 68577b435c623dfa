Runs rel-7 and rel-8: ``make signoff`` of 574d7f6 and 8f4b1f4, stopped before routing
=====================================================================================

Two release runs on a new machine (AMD EPYC, 15 cores, 47 GB), each ``make signoff`` from a clean checkout with an
empty build folder at the pinned thread counts. Each was stopped once a later commit had mended what it showed.

rel-7: 574d7f6, stopped after the global-route stage
----------------------------------------------------

574d7f6 holds the response queue as a ring, places the three flops of the ``clk`` reset synchronizer at the inner
corner of the L after global placement, and repeats the global-route stage's slew step. It started at 21:44:47,
and its global-route database was written after 1 hour 56 minutes; the run was then stopped. The stage times, from
``scripts/stage_times``::

   base/1_2_yosys                        5.3      0.7
   base/2_1_floorplan                    3.2      1.3
   base/3_3_place_gp                    12.8      2.5
   base/3_4_place_resized                5.7      1.6
   base/3_5_place_dp                     8.2      1.9
   base/4_1_cts                         21.1      2.6
   base/5_1_grt                         57.9      4.1
   total                               115.9

This machine ran synthesis in half the time of the earlier one (5.3 against 10.7 minutes) and the stages to the
global route in 116 minutes against 181.

What it showed:

- Tree stage: 1,608 hold buffers (release-6 814). On placement parasitics with the propagated tree, setup was -64.3
  ps (lane 1's partial products) and the path from ``rsp_ready`` into the head ``response/rsp_data[18]`` -50.9 ps:
  the port passed its port buffer, two hold buffers of the tree stage's repair, an OR2, four buffers, an OAI21, six
  more buffers and an AO32 select into the 128 head registers (a probe with ``report_checks`` on a copy of ``4_cts.odb``). Commit
  8f4b1f4 chooses the head's next value without ``rsp_ready``.
- Only the three flops of the reset synchronizer moved. The select that drives the logic reset (an AO21 at the top
  level) stayed at (35.6, 47.5) um, two wire buffers from the last stage, and the global-route stage's first setup
  repair began at -158.6 ps on ``param_sync.set_lambda[9]``. Commit 8f4b1f4 moves the selects too.
- Global-route stage: 1,041,842 um of global routes with no overflow; design repair 1,305 buffers in 672 nets and 623
  cells resized; setup repair 588 buffers and 1,082 cells resized (726 to a faster flavor); 46 delay buffers ahead of
  168 early port registers; setup passes on the rerouted nets -20.1 to -6.6, -3.5, -3.5 ps; 24 input hold buffers;
  slew rounds: 12 of 13 drivers given the next drive, then one driver with none larger (0 swapped). The stage ended at
  -3.5 ps of setup (margin 15 ps; ``param_sync.set_lambda[28]`` and ``[3]``, then +9.8 ps and the rest above +15 ps)
  and 0.0 ps of hold.
- The slew miss left was ``param_sync.set_lambda[3]/D`` at 341.2 ps against 320: the register sat at (192.5, 89.9) um
  at the west end of the rate region, and its hold select (an OA21 at the top level) at (16.8, 89.6) um beside the
  request unit, which alone reads the parameter set; a BUFx16f at (38.1, 89.9) drove the 154 um between. The same
  net shape gave release-6's sign-off slew miss on ``set_lambda[21]``. Commit d6dafb6 puts the parameter set in use
  in the west edge region.
- Port window on the global routes after the port-register step: -14.1 / +33.8 ps at SS (FAIL against 30 ps), the
  late side twelve of the stream input's beat registers at +31.5 to +33.8 ps; 324 port registers (the ring took the
  queue entries off the port paths, release-6 had 704). The ECO stage's clock step gives the clock buffers ahead of
  late port registers their fastest flavor.

rel-8: 8f4b1f4, stopped in the tree stage
-----------------------------------------

Started at 22:58:28. Its post-global-placement hook moved the three flops, five selects (the logic and port reset
selects and the inverters between the flops) and the inverter behind the logic reset's select to the inner corner
(FLW-1066). It was stopped at 23:53 in its tree stage, when rel-7's global-route database had shown the slew miss
that d6dafb6 mends. A first start of release run rel-9 from d6dafb6 was stopped in synthesis when the sign-off
lock was found to fail on the bench change of 8748ffb, and rel-9 started again at 00:12:46 from 0322d75,
which restores the locked bench.
