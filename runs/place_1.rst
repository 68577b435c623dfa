First placement of the full design
==================================

Run ``place-1`` took the first synthesis through the floorplan of ``floorplan.rst``, the scan
swap, taps, the power grid, timing-driven global placement, resizing and detailed placement.
It decided two changes to the flow and gave the first timing of the placed design.

Scan enable
-----------

The first attempt stopped in global placement. After the buffer removal ahead of
timing-driven placement, the resizer worked for over 35 minutes on one net without reporting
progress::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    115916

A stack sample showed ``RepairDesign::repairNet`` rebuilding the Steiner tree of one large net.
After the swap, ``scan_en`` drives 11,800 SE pins, more than ten times any other signal net
(``build_busy`` has 999 loads). The swap script now gives ``scan_en`` a two-level tree of 21
BUFx4 and 492 BUFx2, 24 loads each, and the tree is held through the buffer removal and
released after global placement. Global placement then took 22 minutes.

The first hold on the tree was set when the buffers were made, ahead of the power grid, and
``global_connect`` skips held instances. ``scripts/flow_reports`` caught it::

   FAIL floating supply pins: 1026

The hold is now set just before global placement, after the grid has connected the buffers.

Timing after detailed placement
-------------------------------

Timing is read at the slow corner with the 5% derates, the uncertainty of the constraints and
every flop a scan flop, with parasitics estimated from placement. No timing repair ran in this
run, only the resizer's electrical repair.

==========================  ==========
Figure                      Value
==========================  ==========
Setup WNS (slow)            -287.3 ps
Setup TNS (slow)            -66.85 ns
Endpoints below 0 ps        760
Endpoints below -50 ps      517
Hold WNS (fast, no repair)  -10.6 ps
Standard cells              129,778
Cell area, taps included    16,637 um2
Utilization of the L        57.8%
SLVT share                  15.1%
RUDY congestion, top 0.5%   1.062
Overflowed RUDY tiles       23.6%
==========================  ==========

Almost all failing endpoints are in the rate unit. The worst register families, one path each:

===========================================  ======  =========  =====================================
Endpoint family                              Slack   Endpoints  Logic between
===========================================  ======  =========  =====================================
``rate_unit/square_imag[*]``                 -287    52         ``g_lane[1].lane/out_round[17]`` to
                                                                ``entry_square()`` of a 16-bit Z
                                                                component, 33 cells in one cycle
``rate_unit/product_c_low[*]``               -220    20         ``stage_valid[7]`` select of the
                                                                multiplicand, then the 8 x 40 bit
                                                                ``power[7:0] * right_c``, 34 cells
``rate_unit/alpha_square_low[*]``            -202    10         ``alpha_square_rows()`` on
                                                                ``result_b[26:0]``
``rate_unit/product_a_low[*]``               -201    21         ``stage_valid[6]`` select, then
                                                                ``left_a[7:0] * right_a``
``rate_unit/square_real[*]``                 -198    50         as ``square_imag``, real part
``rate_unit/product_b_low[*]``               -198    22         ``lambda`` times the column power
``rate_unit/column_power[*]``                -167    71         ``lane_column`` select of the lane
                                                                square and the running sum
``rate_unit/denominator_sum[*]``             -163    11         ``result_a`` into the 44-bit sum
``rate_unit/log_result[*]``                  -135    12         ``table_step`` interpolation
``series/exponent_x[*]``                     -132    3          ``gather/magnitude`` through the
                                                                ``bitlen`` and clamp of kX
===========================================  ======  =========  =====================================

The two Z squares take a whole 16 x 16 product straight after the lane's output register and
across the die, since the lanes sit in the elbow and the rate unit in the southeast arm. Each
of the ``product_*_low`` stages puts an operand select in front of an 8-bit by 35 to 40-bit
partial product. These are RTL pipelining faults: every one needs a register between the
select and the product, or the product split across two stages. The remaining paths of the
report, from ``scan_en`` and ``req_valid``, came from a budget of 300 ps on ``scan_en`` in the
flow's constraints (now 0 ps with a second cycle, since it moves only with the clocks stopped)
and from ``request/ready`` at -88 ps behind the 550 ps input budget.

The size is the other fault. Synthesis gives 123,831 cells against about 48,000 planned, and
the rate unit alone is 37,233 cells (4,480 um2), more than the four lanes together.

Not checked
-----------

No global route was run, so congestion rests on the placer's RUDY estimate. Hold was not
repaired, since that waits for the clock tree.

.. image:: place_1.png
   :width: 600

Logic is blue, flip-flops green, taps grey and macros dark grey.
