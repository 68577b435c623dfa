Run eco-4: the capture-clock step of the ECO stage on release-6's routed database
================================================================================

Release-6 (runs/release_6.rst) left setup at -7.2 ps in sign-off on 14 endpoints after the ECO stage's
threshold swaps, the worst of them response-queue registers fed by the input ``rsp_ready``. The worst path is
SLVT throughout, so no further swap on its data side was left. Its register's leaf buffer is in LVT, and a
session on the ECO stage's database put the registers of that leaf within 1.5 ps before and 3.0 ps after the mean arrival at SS, well
inside the 30 ps port window.

Fix
---

``flow/eco_skew.tcl`` runs as a third session of the ECO stage, between the choice of swaps (``flow/eco.tcl``)
and their application (``flow/eco_apply.tcl``). It loads the routed database with the chosen swaps and its
extraction at both corners, and takes the leaf buffer of each register still below 0 ps at SS to the next slower
flavor, one leaf at a time. A swap is kept only if the worst setup slack and the total negative slack do not get
worse, the worst hold at FF stays at or above the lower of its value before and 4.0 ps, and no port register on
the leaf moves more than 25 ps after the mean. It needs a session of its own because ``flow/eco.tcl`` leaves the
global router's watch on after its setup repair.

Run
---

The trial ran in a second build folder from copies of release-6's base variant and its ECO stage's first
session (``6_0_routed.odb``, its extraction and ``eco_swaps.txt``), with the Makefile's ECO steps from
``flow/eco_skew.tcl`` on, then the final report, the GDS and ``signoff run signoff/kellswater_gre.toml -j 11
--out build/signoff/trial``. ``6_eco_skew.log``::

   [INFO FLW-1062] skew round 1: 14 endpoints below 0 ps at SS, 5 leaf buffers to a slower flavor, setup -6.6 ps, hold 3.3 ps
   [INFO FLW-1062] skew round 2: 8 endpoints below 0 ps at SS, 0 leaf buffers to a slower flavor, setup -6.6 ps, hold 3.3 ps
   [INFO FLW-1063] 5 clock leaf buffers went to a slower flavor for setup
   [INFO FLW-1064] 228 cells to swap

Sign-off of the result::

   FAIL  slack        35 of 36 items passed, 896 s
           fail setup/func/SS: -0.005976 ns (at least 0), clk_reset.stage3$_DFF_P_/QN to param_sync.set_lambda[9]$_DFFE_PP_/D; 8 of 27296 endpoints miss, by 0.03325 ns in all

=====================================  ====================  ====================
Figure (sign-off)                      release-6             eco-4
=====================================  ====================  ====================
worst setup at SS (ps)                 -7.2                  -6.0
setup endpoints missed, total (ps)     14, -70.3             8, -33.3
hold at FF (ps)                        +3.3                  +3.3
slew misses                            1 pin                 1 pin (the same)
=====================================  ====================  ====================

Every other group passed, DRC, LVS and routing among them, except ``record``. The trial ran without ``--record``, so
that group compared its figures with the recorded ones of release 1.1 (runs/signoff.csv) and failed on cell area
(17,635 against 17,079 um2) and wire (824,060 against 718,690 um), which are release-6's and not the step's. Power
read 90.554 mW, as in release-6.

The worst endpoint of release-6, ``response/g_queue[0].behind[34]``, kept its leaf. A separate session with
that leaf (``clkbuf_leaf_98_clk_regs``, BUFx4) in RVT read its clock 12.4 ps later, and in the ECO's own timing
setup -6.0 ps and a total of -19.0 ps, but hold at FF of -0.05 ps on the scan input of the same register, whose data comes straight from
its neighbour in the queue with no cell to slow. The step therefore rejected it, as it should. The new worst
endpoint is the reset synchronizer's last stage into ``param_sync``, a path that the global-route stage
already showed. Neither the scan-input hold nor the reset fan-out can be mended by a threshold swap, so they
need the flow before routing.
