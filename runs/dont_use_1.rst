Run du-1: the dont-use list ahead of the port buffers, a placement trial
========================================================================

A trial of the placement stages alone on rel-11's synthesized and floorplanned database (copied into a build
folder of its own), at four threads where ``make signoff`` uses eight. It ran beside run rel-12. No change of it
is in the flow, which still gives release 1.2's layout.

Cause
-----

The platform bars the cells named ``*x1p*`` and ``*xp*`` (``DONT_USE_CELLS``), and the flow keeps that list, yet
rel-11's final database holds 363 port buffers ``HB3xp67_ASAP7_75t_L``, two repair buffers ``HB3xp67_ASAP7_75t_SL``
and four ``NAND2x1p5`` cells. Counting them in each stage's database of rel-11 gave:

.. code-block:: text

   2_1_floorplan.odb           NAND2x1p5 3 (from the synthesized netlist)
   3_3_place_gp.odb            HB3xp67 port buffers 392, NAND2x1p5 3
   3_4_place_resized.odb       HB3xp67 port buffers 385, NAND2x1p5 3
   6_final.odb                 HB3xp67 port buffers 363, HB3xp67 repair buffers 2, NAND2x1p5 4

The port buffers come from ``buffer_ports`` in ``flow/place_regions.tcl``, which the global-placement stage sources
as its first hook, before the stage's own ``set_dont_use``. The stage of detailed placement sets no dont-use list
at all, and ``flow/pre_detail_place.tcl`` runs its setup repair there.

Trial
-----

``set_dont_use $::env(DONT_USE_CELLS)`` was added ahead of ``buffer_ports`` in ``flow/place_regions.tcl`` and at the
top of ``flow/pre_cts.tcl``, and ``do-3_1_place_gp_skip_io`` to ``do-3_5_place_dp`` were run. The tree stage was
not run, because rel-12's detailed routing then held 40 GB of the 47.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-11 (eight threads)
     - du-1 (four threads)
   * - ``HB3xp67`` port buffers at global placement
     - 392
     - 0
   * - ``NAND2x1p5`` and ``NOR2x1p5`` after detailed placement
     - 4 and 1
     - 7 and 0
   * - Setup repair in detailed placement, end
     - -50.4 ps, 263 endpoints
     - -47.5 ps, 116 endpoints

The port buffers took allowed cells. In both runs the repair in detailed placement, where no dont-use list is set,
resized cells into barred ones beyond the three of the netlist, so ``flow/pre_detail_place.tcl`` needs the same
line. The repair's figures
are not a fair comparison, since the thread counts differ.

The fix for the next layout run is therefore the dont-use list at the top of every hook that buffers or repairs
(``flow/place_regions.tcl``, ``flow/pre_detail_place.tcl`` and ``flow/pre_cts.tcl``). Whether the last of these also
keeps the tree stage's four ``HB3xp67_ASAP7_75t_SL`` buffers away was not tried. The stage runs
``repair_clock_inverters`` between the hook and its own ``set_dont_use``, but ``report_buffers`` on rel-11's placed
database listed the same 36 allowed buffers with either order of the two, so the step that took them is still not
found.
