CI run time: runs ci-0, ci-t, ci-1 and ci-2
===========================================

``make ci`` took 61 minutes in run ci-0, the last CI run before this change, made in a clean clone with an
empty HOME and eight flow threads. Every part ran in sequence, and about 35 of the 61 minutes went into
steps whose results no CI check reads. Timing-driven and routability-driven global placement took 1,093 s,
the resizing step 3_4 and the setup repair ahead of detailed placement another 6 minutes, and the
floorplan's setup repair 134 s. The supply check after the power grid took 110 s::

   Took 1093 seconds: global_placement -density 0.62 ... -routability_driven -timing_driven ...
   Took 134 seconds: repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100 -setup ...
   Took 110 seconds: source .../flow/check_supply.tcl

Cause
-----

CI's flow ends in ``signoff run --early`` and ``scripts/check_floorplan``. The early run judges constraints
and taps with ideal clocks and no slack, and the floorplan check reads the outline, the starting utilization
from the synthesized database, the notch, pins, macros, layers and scan flops. Both need a legal placement
but not a timed one. ``scripts/flow_reports`` reads the synthesis log, the supply report of the power-grid
stage and the setup report written after global placement (``check_setup``, the macros and the two reset
bounds), none of which depends on placement quality.

The supply check spent its time in ``check_power_grid``. Without ``-floorplanning`` it adds filler nodes on
the top layer for the IR analysis and judges the tie cells at their provisional places. That took 41 s on
VDD and 58 s on VSS in run ci-t, in which the stages of this commit were run one at a time with the CI
settings. With ``-floorplanning`` the same database took 2.4 s and 3.1 s and gave the same verdict. Both
modes failed on a copy in which one tap cell was moved into the notch, away from the grid (``PSM-0069``).

Fix
---

- The checks (model tests, the four-state reset run and ``signoff run --only
  lock,design,bench,coverage,mutants`` at four cores) run in the background beside the flow, at nice 10, and
  their log is printed after the flow. Either part failing fails ``make ci``.
- CI's flow runs at six threads in the variant ``ci`` of the build folder. Synthesis is the release flow's.
- The floorplan removes the synthesis buffers (``REMOVE_ABC_BUFFERS=1``) in place of the setup repair, as the
  release flow does ahead of its timing-driven placement.
- Global placement is neither timing- nor routability-driven, and no stage writes its metrics report.
- Steps 3_1 and 3_2 are copies of the floorplan database, because ``flow/pins.tcl`` places every pin and
  both steps only rewrote the database in ci-0 and ci-1. Step 3_4 is a copy of the global placement.
- Detailed placement runs without the setup-repair hook and without ``improve_placement``.
- ``flow/check_supply.tcl`` calls ``check_power_grid -floorplanning``. This also shortens the power-grid
  stage of ``make signoff``, and it writes the same report lines on ci-t's floorplan as the old call.

Where the time goes
-------------------

Stage times are taken from each stage's ``Elapsed time`` line. Synthesis, the checks, the early sign-off,
``check_floorplan`` and the totals of ci-1 and ci-2 are wall times from time stamps on every line of the
output, and ci-0's synthesis is the sum of its three stages. ci-1 had the change except the nice level and
the copies of 3_1 and 3_2. ci-2 is the present ``make ci``, run as ``.ci/run`` with an empty build folder
and an empty HOME. Other jobs kept the machine's load average between 3 and 15 during ci-1 and ci-2, so
their stage times vary by about a fifth between runs (global placement 83 s in ci-1, 102 s in ci-2).

================================  ======================  ======================  ======================
Part                              ci-0 (before)           ci-1                    ci-2 (after)
================================  ======================  ======================  ======================
setup (apt, pip)                  not timed               7 s                     6 s
model tests                       7 s                     6 s, beside the flow    6 s, beside the flow
four-state reset run              not timed               beside the flow         beside the flow
sign-off checks                   design 10 s, bench      all checks done after   all checks done after
                                  78 s, coverage 89 s,    11:17 (bench 180 s,     10:27 (bench 156 s,
                                  mutants 245 s, before   coverage 188 s,         coverage 162 s,
                                  the flow                mutants 667 s)          mutants 619 s)
synthesis                         9:40 (ABC 433 s)        13:36 (ABC 518 s)       11:19 (ABC 448 s)
floorplan 2_1                     4:49                    0:52                    0:46
macros, taps 2_2 and 2_3          0:45                    0:57                    0:49
power grid 2_4                    2:19 (check 110 s)      0:45 (check 15 s)       0:48 (check 12 s)
steps 3_1 and 3_2                 0:46                    0:53                    copies
global placement 3_3              21:57                   2:31                    2:59
``scripts/flow_reports``          under 1 s               under 1 s               under 1 s
resizing 3_4                      5:33                    copy                    copy
detailed placement 3_5            6:25                    0:57                    1:06
early sign-off                    about 3 min (longest    3:07                    3:33
                                  group 175 s)
``scripts/check_floorplan``       not timed               0:12                    0:09
**make ci, total**                **61:04**               **24:56**               **22:27**
================================  ======================  ======================  ======================

In ci-2 the flow sets the length of the run. Synthesis takes 11.3 of its 22.5 minutes and the early sign-off
3.5, and about a minute goes into starting the ORFS make and OpenROAD between stages. The nice level shortened
the main synthesis step from 11:38 in ci-1 to 9:45 in ci-2. The same step took 8:27 (ABC 384 s) in ci-t with
nothing of this project beside it, and the early sign-off took 2:39 there.

Result
------

ci-2 passed: ``flow_reports`` and ``check_floorplan`` passed every line, the early sign-off gave SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passed, and the sign-off checks gave SIGNOFF
PARTIAL with lock, design, bench, coverage and mutants passed (survivors 3, 15 and 27 of the full draw and
93, 104, 105 and 106 of the control draw, as in route-2). The floorplan check read a starting utilization of
54.6%. The figures of CI's placement (55.8% utilization after legalization, no slack) are not the release
placement's.

Not checked
-----------

The aim of 20 minutes is missed by about 2.5 minutes in ci-2. Synthesis is the release's, and the early
sign-off is the installed command's, so neither was shortened. ``make signoff`` was not run after the change
to ``flow/check_supply.tcl``. The new call was compared with the old one only on ci-t's floorplan and on the
copy with the moved tap. ci-0's log gives no time for the four-state reset run or ``check_floorplan``,
and ci-1 and ci-2 ran the model tests and the reset run in the background without time stamps. Run alone
after ci-2 they took 7.4 s and 0.7 s.

Run ci-3 on the present machine
-------------------------------

The machine was replaced after ci-2, so ``.ci/run`` ran once more at commit ebea8c0, in a fresh checkout with an
empty build folder and an empty HOME, with nothing else of this project running. It passed in 809 s, of which
``make ci`` took 13 minutes 23 seconds (17:15:52 to 17:29:15)::

   part                              ci-2       ci-3
   synthesis (1_1 to 1_synth)        11:19      6:27 (main step 5:56)
   floorplan (2_1 to 2_4)             2:23      1:28
   global placement 3_3               2:59      1:43
   detailed placement 3_5             1:06      0:42
   early sign-off                     3:33      1:53
   make ci, total                    22:27     13:23

The checks in the background (model tests, the four-state reset run and the sign-off checks) had ended at 17:23:03,
7:11 in, by the time of their report, with the mutants at 426 s, against 10:27 and 619 s in ci-2.

Before ci-3, two settings were tried on the same machine, beside the synthesis and placement of run release-2: the
flow at twelve threads in place of six gave global placement in 1:31.7 against 1:33.7, and the early sign-off with
``-j 12`` took 124 s against 133 s without it. Neither is kept. On this machine the run is inside the aim of 20
minutes with no further change. The CI service times its own machine, which took 1,299 s (21.7 minutes) for the
landing of release-1's records; ci-3 says nothing of that machine.

The CI service's time for the landing of commit 59b0110
--------------------------------------------------------

The CI service ran ``.ci/run`` for the landing of commit 59b0110 and passed it in 1,564 s (26.1 minutes), as the
service reports it. That is over the aim of 20 minutes. The stage times of that run were not available to this
record, so its split between synthesis, placement and the sign-off checks is not known. CI's synthesis is the
release flow's, which took 11.4 minutes in release run release-6 (runs/release_6.rst) on the machine of that
run, against 5.8 in release-2.
