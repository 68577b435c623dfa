Placement of the pipelined RTL with the final grid
==================================================

Run ``place-3`` took the RTL of commit f4ec13b, which contains the pipelining of commit 2252bfa,
through the flow exactly as configured: synthesis, the floorplan of ``floorplan.rst``, the scan
swap and scan-enable tree, taps, the denser grid of ``place_2.rst``, timing-driven global
placement, resizing, the bounded setup repair and detailed placement. It is the first run that
has both the pipelined RTL and the final grid, and it meets the placement target.

Figures
-------

Timing is read at the slow corner with the 5% derates, the uncertainty of the constraints and
every flop a scan flop, with parasitics estimated from placement and ideal clocks.

==============================  ============
Figure                          place-3
==============================  ============
Synthesized cells               118,978
Synthesized cell area           14,783 um2
Flip-flops swapped for scan     12,575
Starting utilization of the L   52.8%
Setup WNS (slow)                -3.0 ps
Setup TNS (slow)                -0.010 ns
Endpoints below 0 ps            8
Endpoints below -50 ps          0
Hold WNS (fast, no repair)      -10.6 ps
Placed standard cells           116,566
Cell area, taps included        15,771 um2
Utilization of the L            55.5%
SLVT share                      18.2% (22.8% after synthesis)
RUDY overflowed tiles           23.8%
RUDY congestion, top 0.5%       1.078
Synthesis                       9 min
Floorplan and grid              7 min
Placement                       26 min (global 15, peak 2.5 GB)
==============================  ============

All eight failing endpoints are in the lanes and miss by at most 3 ps:
``g_lane[1].lane/combined_i[29]`` (-3.0 ps, from ``partial_conj_q`` through a fanout of 45 and
the conjugate correction into the complex combine), ``g_lane[3].lane/combined_q[29]``
(-2.9 ps), four partial-product bits from ``row_operand_cross`` (-0.1 to -0.9 ps) and
``g_lane[1].lane/acc_i[39]`` (-0.6 ps). Repair after the clock tree is expected to close them.

Checks on the placed database
-----------------------------

::

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL kellswater_gre (not signed off): 5 passed

``scripts/check_floorplan`` passed every item, ``scripts/flow_reports`` found no unmatched
constraint, unconstrained endpoint, illegal macro or open supply, and
``scripts/accumulator_exceptions`` found no exception at the 320 accumulator registers in
either mode.

Static drop on the flow's own grid, estimated as in ``place_2.rst`` (slow corner, 0.63 V, 10%
input activity, the macros at 5, 3 and 1.5 mW), was 1.16% on VDD (7.3 mV) and 1.14% on VSS at
89 mW, within the limit of 2%. Sign-off will judge it at the typical corner with the workload's
activity.

Not checked
-----------

The clock tree, hold repair and routing were not run, so port skew, hold and congestion after
routing are open. The scan chains are not stitched.

.. image:: place_3.png
   :width: 600

Logic is blue, flip-flops green, taps grey, macros dark grey, M9 straps yellow.
