Placement with setup repair and the denser grid
===============================================

Run ``place-2`` repeats ``place-1`` on the same synthesized netlist, the RTL from before commit
413bd4d, with three changes: a denser power grid, a setup repair ahead of legalization, and a
second cycle on ``scan_en`` in the flow's own constraints. The early sign-off, the floorplan
check and the exception list were run on its placed database.

Power grid
----------

A static analysis of the ``place-1`` database with OpenROAD's ``analyze_power_grid`` (slow
corner, 0.63 V, 10% input activity, the macros at 5, 3 and 1.5 mW) read the first grid
(straps at 10.8 um on M5 and M6 and 21.6 um on M7 to M9) as far too sparse::

   Net              : VDD
   Total power      : 9.90e-02 W
   Worstcase IR drop: 6.85e-02 V
   Percentage drop  : 10.87 %

The worst cells were in the bottom rows of the elbow, where the M1 and M2 rails carried the
current of 5 um of row to each M5 strap. The grid of ``flow/pdn.tcl`` now has M5 every
2.16 um, M6 every 4.32 um and M7 to M9 every 10.8 um. On the same placement it gave:

=========  ===================  ===================
Net        10.8/21.6 um straps  2.16/4.32/10.8 um
=========  ===================  ===================
VDD        10.87% (68.5 mV)     2.18% (13.8 mV)
VSS        11.73% (73.9 mV)     2.29% (14.4 mV)
=========  ===================  ===================

Only 16 of 135,280 instances lay beyond 2%, all in one corner of the series unit. Sign-off
judges the drop at the typical corner (0.7 V) with the activity of the bench's workload, which
was not run here, so the figure is an estimate and the limit of 2% is not yet shown to hold.

Setup repair
------------

The flow's placement stage only repairs slew and capacitance. ``flow/pre_detail_place.tcl``
now runs ``repair_timing -setup`` on the worst tenth of the failing endpoints before
legalization. A first trial without a bound took the worst slack from -321 ps to -179 ps in
500 moves and then ran 2,200 more without gain, so the repair stops after 600 moves.

==============================  =========  =========
Figure (slow corner)            place-1    place-2
==============================  =========  =========
Setup WNS                       -287.3 ps  -181.9 ps
Setup TNS                       -66.85 ns  -48.77 ns
Endpoints below 0 ps            760        655
Endpoints below -50 ps          517        442
Hold WNS (fast, no repair)      -10.6 ps   -10.5 ps
Standard cells                  129,778    130,042
Cell area, taps included        16,637     16,661 um2
Utilization of the L            57.8%      57.8%
SLVT share                      15.1%      16.4%
RUDY overflowed tiles           23.6%      23.9%
RUDY congestion, top 0.5%       1.062      1.066
Floorplan to placement          44 min     64 min
Peak memory                     2.5 GB     2.6 GB
==============================  =========  =========

The target of about -50 ps is missed by 130 ps. Of the 655 failing endpoints, 478 are in the
rate unit, 113 in the request unit, 55 in the series unit and 8 in the lanes. The lane
accumulators meet timing.

Failing paths
-------------

The failing paths were those of ``place-1``, a little shorter: the rate unit's squares of the
lane results (-182 ps), its operand selects in front of the partial products (-153 to -163 ps),
``gather/magnitude`` into ``series/exponent_x`` (-124 ps) and the admission decision behind
``req_valid`` (-88 ps). Commit 2252bfa has since pipelined all of them (``placement.rst``). The
lane accumulators met timing here as well.

Not checked
-----------

Routing, the clock tree and hold repair were not run. Congestion rests on the placer's RUDY
estimate, and the drop on an estimate at the slow corner with default activity.

.. image:: place_2.png
   :width: 600

Logic is blue, flip-flops green, taps grey, macros dark grey, M9 straps yellow.
