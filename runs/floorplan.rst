Floorplan outline from the first synthesis
==========================================

The outline was sized from the first synthesis of the complete RTL (run ``synth-1`` in
``runs.csv``). The L is a 3:2 rectangle less its northeast quarter, and its core is the die
inset by 2.16 um (eight rows) on every edge, the notch edges included.

Areas
-----

The standard-cell area is the sum of the LEF footprints in ``1_synth.odb``, before the scan
swap. The macro area is that of the eight LEF outlines.

===========================================  ==================
Item                                         Value
===========================================  ==================
Standard cells after synthesis               123,831
Standard-cell area                           15,074.6 um2
Flip-flops (before the scan swap)            11,804 (3,442 um2)
Macros: 2 x 256x128, 2 x 256x64, 4 x 64x64   5,149.8 um2
Core area needed at 54%                      37,453 um2
===========================================  ==================

Derivation
----------

With a die of width W = 1.5 H and a margin m = 2.16 um, the core of the L has the area

   A = (W - 2m)(H - 2m) - (W/2)(H/2) = 1.125 H^2 - 5 m H + 4 m^2

since the core notch keeps the size of the die notch. A = 37,453 um2 gives H = 187.3 um.
H is rounded to a multiple of 1.08 um, so that H/2 - m falls on the 0.27 um row grid and
W/2 - m on the 0.054 um site grid. The nearest such heights are 186.84 um (54.3%) and
187.92 um (53.6%). The larger one was taken, because the scan swap adds 0.073 um2 to every
flip-flop (about 860 um2, 2.3 points of utilization) after the outline is fixed.

===========================  ==================================================
Outline                      Value
===========================  ==================================================
Die bounding box             281.88 x 187.92 um
Notch                        140.94 x 93.96 um, inner corner at (140.94, 93.96)
Core corners                 (2.16, 2.16) to (279.72, 185.76)
Inner corner of the core     (138.78, 91.80)
Core area of the L           37,717 um2
Starting utilization         53.6% (15,074.6 + 5,149.8 um2)
===========================  ==================================================

The northwest arm is 93.96 um tall in the core, so the 84 um fakeram_256x128 pair now fits
inside it against the north edge and no longer hangs into the elbow. The southeast arm takes
the 42 um fakeram_256x64 pair beside each other, since stacked they would need 84 um plus a
channel. Every macro height was checked against its arm.

Macro positions
---------------

``flow/macros.tcl`` finds the macros by master and places them in the order of their instance
names, with origins on the site and row grid and a 12 um pin channel.

======================  ======================  ==================  ======
Macro                   Instance                Origin (um)         Orient
======================  ======================  ==================  ======
CS0 fakeram_256x128     channel_store.u_cs0     93.312, 101.520     R0
CS1 fakeram_256x128     channel_store.u_cs1     110.052, 101.520    MY
GS0 fakeram_256x64      gram_store.u_gs0        150.768, 2.160      R0
GS1 fakeram_256x64      gram_store.u_gs1        179.442, 2.160      R0
bank 0                  work_banks.g_bank[0]    57.294, 2.160       R0
bank 1                  work_banks.g_bank[1]    77.652, 2.160       R0
bank 2                  work_banks.g_bank[2]    98.010, 2.160       R0
bank 3                  work_banks.g_bank[3]    118.368, 2.160      R0
======================  ======================  ==================  ======

CS1 faces east into the ingest channel along the notch, and CS0 faces west to the lanes. The
working banks stand in a row along the south edge of the elbow, each facing its lane. Rows
are cut 2 um beside and 1 um above and below every macro.

Polygon die
-----------

OpenROAD took the polygon directly (``IFP-0997 Completed polygon-aware row generation using 6
vertices``). Rows, taps, the power grid and global and detailed placement all stayed inside
the L, so the fallback to a bounding box was not needed. The global router still works on the
bounding box, so every routing layer is blocked over the notch and a hard placement blockage
covers it as well. Routing was not run, so whether the router and sign-off honour the polygon
is still open.

The first trial of the outline, made on the macros and the top ports before the RTL was
complete, had 50% partial placement blockages in the pin channels. Detailed placement could
not legalize the reset synchronizer flops that global placement had pulled into one of them
(``DPL-0036 Detailed placement failed``), so the channels carry no blockage and the rows
around the macros are cut instead.

Picture
-------

.. image:: floorplan.png
   :width: 600

Macros are grey, the M9 straps are outlined in yellow and the pins are red.
