Run cts-2: reading route-2's tree, and the balanced tree of route-3
====================================================================

Route-2's tree
--------------

The tree builder makes one tree for the seven clock gates, one for the ungated registers (``clk_regs``) and one
under each gate. Each is an H-tree over the bounding box of its sinks, with clusters of at most 12 sinks within
30 um. The tree of ``clk_regs`` has 389 leaves at a depth of 6 or 7 below its root, which sits at the inner
corner of the notch (141.5, 84.1 um) and is reached from the ``clk`` pin on the south edge through a repair
buffer and two delay buffers that the builder adds to balance it against the gates' tree. The arrivals at SS
below were read from route-2's ``4_cts.odb`` with the flow's placement estimates and the M5 clock-wire setting
(``flow/report_clock.tcl`` and a walk of each sink's clock path)::

   subtree                     sinks   min_ps  mean_ps  max_ps
   clk_regs (ungated)           4619    369.4    411.8   458.5
   rate_unit/gate.icg           3242    360.9    405.9   430.1
   front_gate.icg               1570    356.5    374.5   465.3
   g_lane[0..3] lane_gate.icg   4x819   391.8    404.0   422.6
   stream_in.u_stage_gate.icg    149    409.0    410.0   411.3
   all                         12856    356.5    404.3   465.3

The 109 ps of spread at SS has three sources. The strip of 383 registers between the channel store and the
notch (x from 120 to 141 um, north of the elbow), which holds the stream input's port registers, hangs on one
level-5 buffer of ``clk_regs`` at (90.9, 149.7 um), west of the macros. Its net has 16 leaves and 52.8 ps of
slew, and crosses the two 256x128 macros to reach them, so the strip's leaves arrive up to 54 ps after the
mean. The 2,613 sinks of the southeast arm, nearest the pin, average 12 ps before the mean and reach 46 ps
before it. The front tree averages 30 ps early, with one branch 61 ps late at its west end. Seven registers
hang directly on an upper level of a tree instead of a leaf, among them ``reciprocal_unit/reciprocal[18]``,
which hung on a repair buffer of the front tree with eight buffers and 35 um of wire, and had 80.1 ps of slew at
SS here and 70.0 ps at TT after routing, the only clock pin over the limit in route-2's sign-off.

Of the 6,851 cells named ``hold*`` after the repair, 5,142 end on a scan input. The chains were stitched in
3 um rows before the tree existed, so that a chain changes leaf 6,524 times, and every change to a later leaf is
a hold miss of the shift path for the repair to mend.

Changes
-------

``flow/clock_leaves.tcl`` and ``flow/scan_reorder.tcl`` run in the tree stage's hook (``flow/post_cts.tcl``)
after the macro clock buffers and before the repair, so that the repair sees the final arrivals:

- every register on a net that also drives tree buffers moves to the nearest leaf net of its own subtree
  (7 registers);
- every leaf whose sinks arrive more than 12 ps after the mean of ``clk`` gets, with its neighbours of the same
  subtree within 40 um, a chain of BUFx12 from the latest net of that subtree that is early enough, with the
  stage count set from 25 ps a stage (45 branches, 68 buffers);
- every leaf more than 15 ps before the mean gets one BUFx4 for each 20 ps ahead of it (235 buffers), and the
  late leaves are taken once more;
- each clk chain is walked again leaf by leaf, keeping its flops and its last flop: within a leaf by nearest
  neighbour, and from leaf to leaf to the nearest leaf that does not arrive later (the scan shift simulation
  passed on a netlist reordered so).

Result on the tree of route-3
-----------------------------

Route-3 starts from route-2's placed database, so the two trees differ only by these steps. Figures at SS and
FF are the flow's clock report after the hook (placement estimates)::

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_lo  port_hi   window status
   clk    slow    12856    392.5    411.2    442.8     50.3    704    -13.1     25.8     30.0   PASS
   clk    fast    12856    209.0    221.1    239.5     30.5    704     -5.8     13.8     30.0   PASS

.. list-table::
   :header-rows: 1

   * - Item (tree stage, placement estimates)
     - route-2
     - route-3
   * - skew of clk at SS / FF
     - 108.8 / 79.8 ps
     - 50.3 / 30.5 ps
   * - mean insertion of clk at SS
     - 404.3 ps
     - 411.2 ps
   * - port registers around the mean at SS
     - -7.5 to +46.8 ps (FAIL)
     - -13.1 to +25.8 ps (PASS)
   * - worst register clock slew at SS
     - 80.1 ps
     - 50.4 ps (on route-2's tree with the same steps)
   * - leaf changes along the clk chains, changes to a later leaf
     - 6,524
     - 1,334, 87 to a later leaf
   * - chain wire between flops
     - 24,613 um
     - 30,939 um
   * - hold endpoints before the repair, hold buffers inserted
     - 4,601, 4,469
     - 1,514, 2,014
   * - cells named ``hold*`` after the tree, ending on a scan input
     - 6,851, 5,142
     - 1,501, 817
   * - setup after the repair (15 ps margin)
     - +15.1 ps
     - +15.0 ps
   * - hold repair time, tree stage
     - 496 s, 19.4 min
     - 287 s, 16.6 min

The figures that the database holds for hold buffers differ from the repair's own count in both runs, so both
are given. The tree's clock gates are not balanced by the step. The stream input's gated subtree came out 22 ps
late as a whole, with no earlier net inside it to branch from, and the front tree's delay buffers overshot
(mean 374.5 to 424.0 ps), since a BUFx4 stage takes more than the 20 ps assumed. Both are left for the next
tree. The tree's trunk is still the builder's, not one planned from the floorplan.

A second attempt on the same placed database (run cts-3, tree stage only) added a step that moves whole gated
subtrees before the leaf steps, and took 32 ps for a BUFx4 stage. It gave one stage to the front gate and 16
delay buffers, but the stream input's leaves stayed late with no earlier net of their subtree to branch from::

   clk    slow    12856    387.4    409.4    471.0     83.6    704    -12.6     22.1     30.0   PASS
   clk    fast    12856    209.0    220.3    255.1     46.1    704     -5.5     11.8     30.0   PASS

Skew at SS was 83.6 ps against route-3's 50.3, so the step is not in the flow. The stream input's subtree needs
its gate fed earlier once the leaves are placed, which that step did not see, since the subtree as a whole was
only 6 ps late before the leaf steps.
