Run cts-4: the stream input's gate fed earlier after the leaf steps (not adopted)
=================================================================================

The third attempt at the plan's 30 ps window for the port registers (specification, section Clocks). Run cts-2
(runs/cts_2.rst) balanced the tree leaf by leaf, and route-3 then read the port registers of ``clk`` up to 33.2 ps
after the mean at SS on the extracted design. Run cts-3 moved whole gated subtrees before the leaf steps and
made skew worse. The tree stage of route-3 had warned that the stream input's gated subtree, at the notch, had
no net early enough to branch its late leaves from (``FLW-0964``), so this run fed that subtree's gate earlier
once the leaves were placed.

The step
--------

After the first pass of late-leaf branches, each gated subtree whose latest leaf lay more than 8 ps after the
mean was moved earlier as a whole: the clock input of its gate was fed by a chain of BUFx12 from the net of the
parent tree, within 150 um, that arrives early enough. The shift brought the latest leaf toward 8 ps, but no
leaf of the subtree further than 15 ps before the mean. The chain was timed once built and shortened by a stage
while the gate's clock arrived after the wanted time, and the gate went back to its own net if no chain brought
it at least half the shift earlier. The step stood between the late-leaf and early-leaf steps of
``flow/post_cts.tcl``.

A first form without the timing of the chain made the tree worse (skew 72.7 ps and port registers up to
32.7 ps after the mean at SS after the leaf steps), because a BUFx12 stage with its wire took more than the
25 ps assumed, so that the stream input's gate arrived later than before.

Result
------

The tree stage only, at six threads, on the placed database of the release run, against that run's own tree
stage, which gave the same figures as route-3's. Figures are the flow's clock report at placement
estimates (slow corner), after the leaf steps and at the end of the stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's tree stage
     - cts-4
   * - gates moved
     - none
     - stream input (15.5 ps earlier at its clock input, 17.5 ps wanted); lane 0 tried and left on its own
       net (2.2 ps earlier with one stage)
   * - skew and port window after the leaf steps
     - 50.7 ps, -13.1 to +21.0 ps
     - 50.6 ps, -12.8 to +19.9 ps
   * - skew and port window at the end of the stage
     - 50.3 ps, -13.1 to +25.8 ps
     - 49.0 ps, -12.8 to +24.8 ps
   * - hold buffers of the stage's repair
     - 2,014
     - 2,184

One picosecond at the port registers, against 170 more hold buffers, so the step is not in the flow.

Why it gained so little
-----------------------

Route-3's routed database was read leaf by leaf against its tree stage's placement estimate (the mean arrival
at SS of each of the 1,096 leaf nets of ``clk``, each measured from the mean of all registers). The port
registers that miss the window after routing are not those of the gated subtree: the 104 registers more than
20 ps after the mean are ``stream_in.beat_data`` and ``stream_in.full`` on seven leaves of the ungated tree at
the notch (``clknet_leaf_148`` to ``156_clk_regs``, x 131 to 138 um, y 127 to 164 um). Their leaves read
+10 to +20 ps at the placement estimate and +23 to +31 ps routed. Over all leaves the routed arrival differs from
the estimate, relative to the mean, by 9.6 ps (standard deviation) with a regional pattern: from -25 ps on average
at the east end of the southeast arm to +10 ps in the middle of the block and +8 to +15 ps at the notch. The tree
stage balances to the estimate, so the notch, already at the edge of the window there, ends outside it once
routed.

What follows: the tree stage needs either an estimate of the clock wires that matches the extraction in the
notch region, or a target for the port leaves that allows for the difference measured here. Neither was run.
