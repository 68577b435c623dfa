Run release-4: ``make signoff`` of the region flow, routed and signed off with three misses
===========================================================================================

A release run for release 1.2. ``make signoff`` ran from a clean checkout of commit 2558a1e with an empty build
folder, at the pinned thread counts of the Makefile (detailed routing at ten threads), started at 11:57:04 and ended
with status 2 after 2 hours 50.0 minutes, at a peak of 41,832,428 KB (42.8 GB, in detailed routing). No checkout was
moved while it ran, and nothing else ran beside it. The sign-off gave **SIGNOFF FAIL**: 26 checks passed and
two failed (slack, electrical). Release 1.2 is therefore not made, and ``signoff run --release`` and
``make handoff`` were not run on this database.

Stages
------

From the run's logs (``scripts/stage_times``) and the flow's reports:

==========================================  ================  ================
Stage and figure                            release-2         release-4
==========================================  ================  ================
synthesis (min)                             5.8               4.2
floorplan (min)                             5.1               3.4
placement (min)                             21.7              19.0
tree stage (min)                            15.3              13.3
hold buffers of the tree stage              2,014             1,199
global-route stage (min)                    28.7              35.9
buffers of the stage's design repair        (not kept)        1,323
buffers of the stage's setup repair         26                641
hold buffers of the stage                   0                 266, and 3 in the second pass
second setup repair (ps, FLW-0962)          (none)            -27.3 before, -7.6 after (17 buffers)
setup / hold of the stage's database (ps)   +13.7 / +0.1      -7.6 / +0.1
detailed routing (min, peak)                64, 39.5 GiB      52.9, 39.9 GiB
final report, base and ECO (min)            (see release_2)   6.1, 6.0
whole run                                   3 h 11.1 min      2 h 50.0 min
==========================================  ================  ================

The second setup repair at global route (commit 2558a1e) took the stage from -27.3 to -7.6 ps, as its message
FLW-0962 in ``5_1_grt.log`` reads. The ECO stage's steps reported: the clock step swapped one clock buffer
(port registers 30.8 to 24.0 ps after the mean, FLW-0997), the hold step took 137 cells to a slower flavor in
three rounds and left 15 endpoints under its 4.0 ps aim at FF (FLW-0990), the slew step swapped 2 drivers
(FLW-0981), and 414 cells were swapped in all (FLW-0985).

Sign-off
--------

Excerpt of the sign-off's summary (``signoff run signoff/kellswater_gre.toml -j 11 --out build/signoff/full
--record``, inside ``make signoff``)::

   FAIL  electrical   7 of 13 items passed, 422 s
           fail slew/func/SS: 3 pins over; worst response/_4541_/A 0.3742 ns (at most 0.32), response/_4550_/C 0.374 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 426 s
           fail setup/func/SS: -0.006333 ns (at least 0), request/group_valid$_SDFFE_PN0P_/QN to reciprocal_unit/zero$_DFFE_PP_/D; 1 of 27296 endpoints miss, by 0.006333 ns in all
           fail hold/func/FF: -0.004183 ns (at least 0), ch_tdata[22] to stream_in.beat_data[22]$_DFFE_PP_/D; 15 of 27291 endpoints miss, by 0.03487 ns in all
           fail hold/shift/FF: -0.004183 ns (at least 0), ch_tdata[22] to stream_in.beat_data[22]$_DFFE_PP_/D; 15 of 27284 endpoints miss, by 0.03487 ns in all
   figures: ... wire_length_um=8.1288e+05 power_mw=89.768 ... setup_slack_ns=-0.006333 hold_slack_ns=-0.004183 ...
   SIGNOFF FAIL kellswater_gre (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew misses are the same three pins of the response queue (``_4541_``, ``_4550_``, ``_4533_``) that placement
trial p10 left at the end of its global-route stage; the stage's slew step (FLW-0961) and the ECO stage's flavor
swap did not mend them, and they were not traced in this run. The hold misses are input paths from the stream port
``ch_tdata`` to the notch's beat registers, whose clock now arrives early (see the clock report below); the ECO
hold step could slow no more cells on them. The setup miss is one path from the request unit at the west edge to the
reciprocal unit beside the Gram store.

Own checks
----------

Excerpts of ``build/signoff/own_checks.log``: the scan shift of all 8 chains passed on the routed netlist
(1,935 bits each, 0 mismatches), the four-state reset run passed, the SLVT share is 18.2% (23,074 of 126,516
standard cells), the floorplan check passed, no exception reaches a lane accumulator, and the region share on the
final database passed for every unit of over 1,000 cells::

   g_lane[0]          lane_0        10974   10781   98.2%   PASS
   g_lane[1]          lane_1        10789   10623   98.5%   PASS
   g_lane[2]          lane_2        10788   10609   98.3%   PASS
   g_lane[3]          lane_3        10788   10558   97.9%   PASS
   series             series         8100    8010   98.9%   PASS
   gram_build         gram_build    11874   11865   99.9%   PASS
   request            west_edge      1756    1740   99.1%   PASS
   response           west_edge      2344    2344  100.0%   PASS
   gather             gather         8362    8339   99.7%   PASS
   reciprocal_unit    gather         4124    3818   92.6%   PASS

The clock report on the extracted design failed the port window at SS::

   clock  corner  sinks   min_ps  mean_ps   max_ps  skew_ps  ports  port_lo  port_hi   window status
   clk    slow    12856    319.9    365.3    435.9    116.0    704    -45.4     24.0     30.0   FAIL
   clk    fast    12856    172.1    197.9    247.2     75.1    704    -25.9     18.0     30.0   PASS

The mean insertion of ``clk`` at SS is 365.3 ps against release-2's 363.9 ps. The port registers reach from 45.4 ps
before to 24.0 ps after the mean: the ECO stage's clock step moves only late port registers, and the early ones at
the notch, which are also the ends of the hold misses above, are out of its reach.

Against the job's targets
-------------------------

======================================  ====================  ====================
Target                                  release-2             release-4
======================================  ====================  ====================
units of >1,000 cells inside region     (no regions)          92.6 to 99.9%, met
insertion of clk at SS (ps)             363.9                 365.3 (clock report), missed
port window at SS (ps)                  23.3                  -45.4 to +24.0, missed
power (mW, workload)                    89.6 (34.7 outside)   89.768 (34.9 outside), missed
wire (um; target at most 650,000)       718,689               812,880, missed
setup at SS (ps)                        +11.4                 -6.3, missed
hold at FF (ps)                         +4.0                  -4.2, missed
SLVT share (at most 15.8%)              15.8%                 18.2%, missed
hold buffers of the tree stage          2,014                 1,199
buffers of the global-route repair      778                   641 setup, 1,323 design, 269 hold
======================================  ====================  ====================

The power outside the macros is the sign-off's 89.768 mW less the 54.9 mW that the limits give the macros. The
clock's share of the power was not taken from this run.
