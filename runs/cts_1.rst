Clock tree runs cts-0 and cts-1
===============================

Run cts-0 built the tree on a placed database of the RTL with the group shift (review R19) but the earlier
reset synchronizers, with the tree builder's default clusters and BUFx4 to BUFx12. Run cts-1 is the clock-tree
step of the frozen RTL (the reset rework of review R20 as well), and the route run continues from it. Both ran
the project's hooks: scan stitching and the removal of the macro clock pins before the tree
(``flow/pre_cts.tcl``), the pins hung on the nearest register leaf, the constraints read again with propagated
clocks, setup and hold repair at both corners, and the clock report (``flow/post_cts.tcl``). Clock wires were
estimated at the M5 rate.

Cause
-----

In cts-0 the registers on port paths spread up to 41.6 ps after the mean arrival at the slow corner, against
the 30 ps window of the specification. The default clusters on the ``front_clk`` branch (1,710 sinks behind the
ingest clock gate) came out up to 90 um wide next to the notch, and a long-wire buffer that the tree's own repair
inserted drove nine leaves across that span. The clock tree report showed 103 ps of skew at the slow corner, and
the hold repair that followed stopped with RSZ-0064 (hold not met within its margin) after 404 buffers.

Three settings of the tree builder were tried on the cts-0 placement, each without timing repair:

.. list-table::
   :header-rows: 1

   * - Setting
     - Mean arrival, SS
     - Skew, SS
     - Port registers around the mean, SS
     - Port registers, FF
   * - default clusters (cts-0)
     - 418.2 ps
     - 102.9 ps
     - -2.5 to +41.6 ps
     - +0.4 to +27.5 ps
   * - clusters of 12 sinks within 30 um
     - 419.5 ps
     - 135.4 ps
     - -24.5 to +22.2 ps
     - -11.2 to +17.7 ps
   * - clusters of 16 within 40 um, BUFx8 and BUFx12 only, BUFx16f root
     - 410.7 ps
     - 93.3 ps
     - -5.2 to +34.0 ps
     - -1.8 to +22.4 ps

Fix
---

The small clusters went into the flow (``CTS_ARGS``). On the frozen RTL they left one port register exactly at
the edge of the window, so ``flow/balance_port_registers.tcl`` now moves each port register of ``clk`` that arrives
more than 15 ps from the mean onto the leaf of the ungated register tree, within 25 um and at most four extra
sinks a leaf, whose arrival lies closest to the mean. In cts-1 it moved 15 registers. Eight ingest registers
(``stream_in.beat_*``) stay 26 to 30 ps late with no better leaf in reach.

.. list-table::
   :header-rows: 1

   * - cts-1, frozen RTL
     - Before the move
     - After
   * - ``clk`` insertion delay SS (min, mean, max)
     - 359.3, 389.6, 460.7 ps
     - unchanged
   * - ``clk`` insertion delay FF (min, mean, max)
     - 196.8, 210.0, 260.4 ps
     - unchanged
   * - ``clk`` skew SS / FF
     - 101.4 / 63.6 ps
     - unchanged
   * - port registers around the mean, SS
     - -10.5 to +30.0 ps
     - -10.5 to +28.1 ps
   * - port registers around the mean, FF
     - -3.6 to +23.5 ps
     - -3.6 to +23.1 ps
   * - ``pclk`` insertion SS / FF, skew
     - 113.7 / 57.2 ps, 2.6 ps
     - unchanged

After the tree, the repair resized 225 instances and inserted 6,993 hold buffers for 4,494 endpoints, most of
them scan shift paths (QN to SI) and the inputs of the macros. With placement parasitics the design then read::

   tns max -0.1
   wns max -0.1
   worst slack min -0.7
   hold endpoints below 0 ps at the fast corner: 1
   setup endpoints below 0 ps at the slow corner: 1
   Design area 22489 um^2 44% utilization.

The step took 24 minutes on eight threads (2.7 GB). The 13,148 scan flops were stitched into seven ``clk`` chains
of 1,833 or 1,834 flops and one ``pclk`` chain of 312, and the 12 clock pins of the eight macros were hung on
register leaves 2 to 70 um from their drivers.

Not checked here
----------------

The figures are the project's clock report (``flow/report_clock.tcl``) with every corner loaded, late arrivals
for the slow corner and early ones for the fast corner. Clock slew, and the spread that the sign-off ``clocks``
check measures on extracted parasitics, are judged on the routed design only. cts-0's setup and hold after
repair are not recorded, since its netlist was superseded.
