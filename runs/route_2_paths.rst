Worst endpoints of run route-2
==============================

This record groups the 20 worst setup endpoints at SS and the 20 worst hold endpoints at FF of run route-2 by
the units that they join, in the ``func`` and the ``shift`` mode. They were read from the ECO's final database
(``eco/6_final.odb``) with sign-off's extraction of the same run::

   make worst-endpoints SETUP_SPEF=build/parasitics_route2/SS.spef HOLD_SPEF=build/parasitics_route2/FF.spef

The target runs ``flow/report_worst_endpoints.tcl`` once for each mode and corner and then
``scripts/worst_endpoints`` on the four reports. Each session loads a single corner, because pin arrivals and
some slacks take the worst over every corner that is loaded, and reads the mode's own constraints
(``constraints/func.sdc`` or ``constraints/shift.sdc``) instead of ``6_final.sdc``. Sign-off's SS and FF
parasitics of route-2 are byte for byte the same file, so setup and hold rest on one extraction. The flow's
own ``6_final.spef`` was read once, for setup in ``func``, and gave the same 20 rows to 0.1 ps.

Columns
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - slack
     - setup slack at SS or hold slack at FF (ps)
   * - launch, capture
     - clock arrival at the clock pin of the start and the end register, late at launch and early at capture
       for setup, and the reverse for hold (ps)
   * - skew
     - capture less launch, before reconvergence pessimism is removed. A path from or to a port has none.
   * - data
     - endpoint arrival less the launch arrival, so clock-to-output is included. From an input port it
       starts at the pin.
   * - hold buffers
     - instances on the path named ``hold<N>``, the name that repair gives a hold buffer. The database holds
       7,814 of them, all ``BUFx2_ASAP7_75t_R``.
   * - unit
     - first component of the instance name, split at ``/`` or ``.`` (``g_lane[2]`` for
       ``g_lane[2].lane/out_valid``), ``port`` for a port and ``top`` for a top-level instance
   * - distance
     - Manhattan distance between the centres of the start and end instances (um)

The group tables give the number of endpoints, the worst slack, the mean skew and data delay, the hold buffers
summed over the group's paths and the mean distance. The macros have only a typical timing model, derated by
10%, so the figures of paths that end at a macro are estimates.

Setup at SS, func
-----------------

.. list-table::
   :header-rows: 1

   * - Units
     - Endpoints
     - Worst (ps)
     - Skew (ps)
     - Data (ps)
     - Hold buffers
     - Distance (um)
   * - g_lane[1] to gather
     - 1
     - 17.3
     - -69.8
     - 892.4
     - 0
     - 134.3
   * - g_lane[2] to work_banks
     - 16
     - 17.6
     - -22.1
     - 902.5
     - 16
     - 69.5
   * - g_lane[2] to gather
     - 2
     - 20.3
     - -88.5
     - 870.2
     - 0
     - 183.4
   * - port to response
     - 1
     - 20.4
     - none
     - 350.1
     - 0
     - 52.9

The worst slack, +17.3 ps, is the one that sign-off reported for route-2, and every group lies within 3.1 ps
of it.

Lane valid into gather. The worst path leaves ``g_lane[1].lane/out_valid``, passes the decode in ``series``
and a top-level buffer of fanout 13, then eight levels of the candidate select in ``gather`` with a buffer of
fanout 45, and ends at ``gather/candidate_data[12]``. The launching register hangs on lane 1's gated clock,
behind three delay buffers and the lane's clock gate, while the capturing register is on ``front_clk``::

                   19.1    0.3  380.0 ^ g_lane[1].lane/out_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                   20.6    0.4 1327.2 ^ gather/candidate_data[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                               1289.7   data required time
                               -1272.4   data arrival time
                                 17.3   slack (MET)

The capturing clock arrives 69.8 ps earlier than the launching one, and the two registers are 134 um apart. Lane 2's valid
register reaches ``gather/raw_real[2]`` and ``[3]`` the same way over 180 um with 88.5 ps of skew. Skew is the
main cause of this group and the wire across the floorplan the second.

Lane valid into the bank 2 write mask. The 16 endpoints are ``wmask_in[48]`` to ``wmask_in[63]`` of bank 2,
all driven from ``g_lane[2].lane/out_valid`` through the same decode and select logic, a top-level AOI21, one
hold buffer and two buffers of fanout 16 in the bank wrapper::

        1    5.1   45.6   68.6 1112.6 ^ hold21086/Y (BUFx2_ASAP7_75t_R)
                   49.4    5.1 1385.5 ^ work_banks.g_bank[2].bank/macro/wclk (fakeregfile_64x64)
                         -50.0 1311.5   library setup time
                                 17.6   slack (MET)

The bank's clock arrives through its own macro clock buffer 22.1 ps ahead of the lane register, and the
macro's setup time is 50 ps. The hold buffer costs about four times the slack, so this group is a hold buffer
on a near-critical path, on top of the logic depth.

Result ready into the response queue. ``rsp_ready`` enters 550 ps after the reference edge (380.5 ps, the
mean arrival that the port budgets count from), passes an OR2 of fanout 18 and a buffer of fanout 75, and
reaches ``response/g_queue[0].behind[21]``. Its clock arrives at 337.5 ps, 43 ps ahead of the reference, which
takes that much from the 437 ps that the block has for this port. The early capture clock is the cause, with
the fanout of ``rsp_ready`` over the queue.

Hold at FF, func
----------------

.. list-table::
   :header-rows: 1

   * - Units
     - Endpoints
     - Worst (ps)
     - Skew (ps)
     - Data (ps)
     - Hold buffers
     - Distance (um)
   * - gram_build to gather
     - 6
     - 9.7
     - 20.0
     - 41.6
     - 3
     - 3.5
   * - g_lane[3] to work_banks
     - 4
     - 10.0
     - 43.8
     - 109.0
     - 0
     - 47.6
   * - rate_unit to g_lane[0]
     - 1
     - 10.1
     - 28.3
     - 42.5
     - 1
     - 1.1
   * - gram_build to reciprocal_unit
     - 1
     - 10.4
     - 37.7
     - 59.7
     - 1
     - 3.6
   * - rate_unit to series
     - 1
     - 10.9
     - 43.8
     - 64.8
     - 3
     - 1.8
   * - gather to gather
     - 1
     - 11.2
     - 30.2
     - 36.4
     - 0
     - 0.9
   * - gather to request
     - 1
     - 11.3
     - 45.6
     - 66.8
     - 1
     - 0.6
   * - g_lane[0] to g_lane[0]
     - 1
     - 11.4
     - 32.7
     - 36.2
     - 0
     - 1.9
   * - rate_unit to g_lane[1]
     - 1
     - 11.4
     - 22.9
     - 37.4
     - 0
     - 2.6
   * - port to g_lane[2]
     - 1
     - 11.8
     - none
     - 54.5
     - 2
     - 86.7
   * - series to reciprocal_unit
     - 1
     - 12.1
     - 8.3
     - 31.6
     - 0
     - 0.9
   * - request to g_lane[0]
     - 1
     - 12.1
     - 31.8
     - 53.8
     - 2
     - 0.8

The worst slack, +9.7 ps, is sign-off's figure. Fifteen of the 20 endpoints are scan inputs (SI). They are scan
hops between neighbouring registers, most of them under 7 um apart, and the chain order often takes them
across a unit boundary. Their data paths are 31 to 67 ps long and their capturing clock comes 8 to 46 ps after the launching
one, so repair gave eight of the 20 paths one to three hold buffers::

        2    0.9   12.3   27.8  233.6 v rate_unit/lane_power[58]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5    4.9   13.7  247.3 v hold25104/Y (BUFx2_ASAP7_75t_R)
        1    0.6    5.0   11.6  258.8 v hold20623/Y (BUFx2_ASAP7_75t_R)
        1    0.7    5.1   11.7  270.5 v hold25105/Y (BUFx2_ASAP7_75t_R)
                                 10.9   slack (MET)

Repair worked to a 15 ps hold margin after the tree and after global route, and with sign-off's parasitics
these paths end 3 to 5 ps short of that margin. Skew on short scan hops is the cause.

Lane 3 into bank 3. Four endpoints are ``wdata_in`` bits of bank 3, launched by ``g_lane[3].lane/out_round`` at
202 ps and captured at the macro's ``wclk`` at 246 ps through its macro clock buffer. The 44 ps of skew and the
macro's 50 ps hold time are covered by 108 ps of data over 47 um, without a hold buffer. Lane 3 is placed in the
southeast arm, away from its bank in the elbow (see the picture below), and the late macro clock is the cause.

Setup at SS, shift
------------------

.. list-table::
   :header-rows: 1

   * - Units
     - Endpoints
     - Worst (ps)
     - Data (ps)
     - Distance (um)
   * - port to rate_unit
     - 18
     - 1,775.0
     - 675.2
     - 66.1
   * - port to gram_build
     - 1
     - 1,782.5
     - 693.5
     - 127.8
   * - port to g_lane[3]
     - 1
     - 1,797.9
     - 643.7
     - 192.6

All 20 start at ``rst_n``, which the shift constraints bound at 2,500 ps without a clock, so they have no skew.
Every clocked setup path in shift has more slack than these.

Hold at FF, shift
-----------------

.. list-table::
   :header-rows: 1

   * - Units
     - Endpoints
     - Worst (ps)
     - Skew (ps)
     - Data (ps)
     - Hold buffers
     - Distance (um)
   * - gram_build to gram_store
     - 6
     - 12.6
     - 39.6
     - 88.8
     - 12
     - 22.5
   * - response to response
     - 4
     - 12.8
     - 29.2
     - 32.5
     - 0
     - 2.1
   * - gram_build to gram_build
     - 9
     - 12.9
     - 29.7
     - 37.1
     - 0
     - 4.5
   * - series to series
     - 1
     - 13.7
     - 36.3
     - 41.5
     - 0
     - 2.5

Six endpoints, the worst two among them, are write-data bits of the Gram store (five of ``gram_store.u_gs0``
and one of ``u_gs1``) from the write-data registers of ``gram_build``, each behind two hold buffers. The macro
clock comes through its macro clock buffer 40 ps after the launching register, against the macro's 50 ps hold
time, as for bank 3 in ``func``. The other 14 are short paths inside ``response``, ``gram_build`` and
``series``, 11 of them scan hops, with the same cause as the scan hops in ``func``.

Hold buffers near the setup limit
---------------------------------

In ``func`` at SS, 21 of the 7,814 hold buffers have less than 50 ps of setup slack. The count reads the worst
setup slack at the output pin of every instance named ``hold<N>``, which is the worst over every path through
the buffer. As a lower bound, the worst paths of the 379 endpoints that are
below 50 ps pass 15 distinct hold buffers. One of them is ``hold21086`` on the bank 2 write mask, at
17.6 ps.

The repair logs of route-2 report 4,469 hold buffers inserted after the tree and 392 after global route, while
the final database holds 7,814 instances named ``hold<N>``. That difference was not traced. Of the 7,814,
7,223 are at the top level, so their unit is ``top``.

Placed picture
--------------

.. image:: placed_units.png

The picture shows route-2's placed database (``base/3_place.odb``), drawn by ``make placed-units``
(``scripts/unit_picture.py``) with the standard cells coloured by unit and the cell count of each unit in the
legend. The hold buffers are not in it, because they are inserted with the clock tree. Lanes 0 to 2 are placed
in the west half, lane 3 across the southeast arm north of the Gram store, and the four working banks along
the south edge of the elbow between x = 57 and 127 um. The rate unit is spread over the northwest
arm, the southwest corner and the middle of the die. This differs from the regions of the specification
(Floorplan, Regions), which put the lanes in the elbow beside their banks and the rate unit at the east end of
the southeast arm, and it accounts for the 130 to 190 um from the lanes to ``gather`` and the 47 um from lane 3
to its bank.

Run
---

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
   * - setup, func, SS, with the hold buffer count
     - 157
   * - hold, func, FF
     - 123
   * - setup, shift, SS
     - 119
   * - hold, shift, FF
     - 106
   * - placed picture
     - 9

Every session ran at two threads, one at a time. The largest took 2.2 GB and the picture 0.5 GB. The target
was run twice with the same figures, and these times are from the second run.

What was not checked
--------------------

Each session found 490 drivers without parasitics. They are 483 dummy loads of the clock tree (``clkload``),
five leaf buffers of ``clk_regs`` whose nets have no load, and the unused ``paddr[0]`` and ``paddr[1]``, so
none of them drives a timed pin. Hold at SS, setup at FF and the TT corner were not read, and the flow's SPEF
was read only for setup in ``func``. The first sessions stopped on faults of the new script (a variable that the
flow's Liberty loader unsets, a lookup of instances by name and a Tcl typo) before they wrote a report, and every
figure here comes from the run after those fixes. Distances are taken between instance centres, so a distance
to a macro, whose pins are on one long edge, can be off by up to half the macro's width.
``scripts/worst_endpoints`` was run on a report with a corrupted field and on one cut short, and failed on both.
