Placement at the slow corner
============================

Three placements of the full design decided the RTL changes of commit 2252bfa. Each was timed in OpenSTA on the
database after placement resizing (``3_4_place_resized.odb``) with the slow-corner Liberty of all three threshold
flavours and the macros' views, the flow's SDC, placement parasitics from the platform's RC estimate, ideal clocks,
5% OCV, 10% on the macros and 30 ps of setup uncertainty. The flow's SDC leaves ``scan_en`` free, so paths from
that port to the scan-enable pins appear in these reports. They do not exist in functional mode, where sign-off holds
``scan_en`` at 0, and are left out of the lists below.

Run place-td0
-------------

Synthesis of commit a5dec18, the flow of ``flow/config.mk`` with ``GPL_TIMING_DRIVEN=0`` given on the command line,
in ``build/flow_b``.

::

   wns max -796.46
   tns max -166027.64
   work_banks.g_bank[0].bank/macro/wmask_in[63] (fakeregfile_64x64)  937.00 1733.46 -796.46 (VIOLATED)

The worst path runs from the series' lane ownership flag through the gather's write arbitration to the write-mask
pins of bank 0, and 640 ps of it are a serial chain of 30 ``load_slew`` buffers that placement repair built along
one long net. Most other failing paths passed through chains of ``BUFx2`` cells with a fanout of ten each, which
ABC inserts at synthesis. The flow removes those buffers (``remove_buffers``) only when global placement is timing
driven, so this setting is not used again.

Run place-1
-----------

The timing-driven placement of the RTL before commit 413bd4d is recorded in place_1.rst. On its resized database
(``3_4_place_resized.odb``) the same timing run gives:

::

   wns max -276.33
   tns max -65961.49

============================================================  ==========  =============================================
Worst path                                                    Slack (ps)  Cause
============================================================  ==========  =============================================
lane 0 ``out_round`` to the rate unit's entry squarer          -276       about 120 ps of wire before the first gate of
                                                                          a squarer that had closed only in isolation
``gather/magnitude`` to ``series/exponent_x``                  -133       a carry chain in the gather and the kX and
                                                                          fX arithmetic of the series in one cycle
``request/ready``                                              -88        ``req_valid`` fanned out to about 40 enables
                                                                          after the 550 ps input budget
``series/largest``, ``largest_square``, ``result_magnitude``   -71..-57   magnitude compare and square in one stage
============================================================  ==========  =============================================

368 of the failing endpoints were in the rate unit.

Fix
---

Commit 2252bfa registers every input of the rate unit at its boundary and squares from those registers, splits the
entry squarer and the column-power add over two stages each, registers the gather's bound before the exponent
arithmetic, gives the magnitude compare, the W bound and the dominance compare stages of their own, gives each lane
its own copy of fX and duplicate operand registers, lets each divider stage try both outcomes side by side, and loads
the request input register whenever ``req_ready`` is high. The latency of an uncontended request rose from 267 to
273 cycles and the lanes' cycles a group from 177 to 180, against limits of 300 and 200.

Run place-fix
-------------

Synthesis of commit 2252bfa, the flow as configured, in ``build/flow_c``.

The run used the flow scripts as they stood when it started, with the power grid at its earlier strap pitch (M5 and
M6 at 10.8 um, M7 to M9 at 21.6 um, as in the picture). flow/pdn.tcl has since been made denser for static drop,
which this run does not reflect. Setup repair ran ahead of detailed placement (``flow/pre_detail_place.tcl``).

::

   3_4_place_resized.odb   wns max -34.09    tns max -478.23
   3_5_place_dp.odb        wns max -5.99     tns max -30.50

=====================================  ==============  ==============  ==============
Figure                                 place-td0       place-1         place-fix
=====================================  ==============  ==============  ==============
Setup WNS after resizing (ps)          -796            -276            -34
Setup TNS after resizing (ns)          -166.0          -66.0           -0.48
Setup WNS after detailed placement     not reached     -287            -6
Units with failing endpoints           all             rate, series,   lanes (15
                                                       request         endpoints)
Standard cells                         not counted     129,778         116,654
SLVT share                             not counted     15.1%           18.2%
=====================================  ==============  ==============  ==============

The 15 failing endpoints of place-fix are in the lanes' partial-product and combine stages
(``g_lane[3].lane/row_operand_cross[3]`` to ``g_lane[3].lane/partial_low[0][22]``), within 6 ps. The run took 61
minutes on eight threads, 24 of them in global placement, with a peak of 2.4 GB. Utilization of the L after
placement is 55.5% (15,779 um2 of cells with taps and 5,150 um2 of macros).

Not checked
-----------

No clock tree was built, so clock skew, port skew and hold are not judged here. Parasitics are the placement
estimate, not extracted. Timing repair (``repair_timing``) has not run on any of these databases: ORFS runs it after
the clock tree.
