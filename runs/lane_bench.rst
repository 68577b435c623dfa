Run lane-bench: the bench at two, three and four lanes
======================================================

The cycle figures of the specification's cycle budget at three and two lanes were derived from the schedule
(run lanes-2 and lanes-3, which stopped after synthesis). This run simulates them. ``scripts/lane_bench`` copies
the RTL files of ``design.json`` into a build folder, sets LANES in the copy of ``gre_pkg.sv``, and sets three
constants in a copy of the bench: the one-parity latency and the build time that the bench holds exactly, and the
error limit, raised so that the run goes on past the 300-cycle latency limit, which only four lanes meet, and
prints every figure. It adds a monitor to the copy that prints the cycles from the last beat of a load that finds
no group in flight to the first edge at which ``ch_tready`` is sampled high. It builds the copy with Verilator and
the project's macro and clock gate models and runs ``test=workload`` at seed 1, whose one such load is the first.
The RTL is that of commit 8f4b1f4::

   scripts/lane_bench 4 281 9236
   scripts/lane_bench 3 360 11988
   scripts/lane_bench 2 439 17428

.. list-table::
   :header-rows: 1

   * - LANES
     - One-parity group, uncontended
     - Mixed groups, uncontended
     - group_cycles
     - ``req_ready`` after the last beat
     - ``ch_tready`` after the last beat
     - Verdict
   * - 4
     - 281
     - 266 to 278
     - 180
     - 9,236
     - 9,222
     - BENCH PASS
   * - 3
     - 360
     - 345 to 357
     - 260
     - 11,988
     - 11,974
     - fails the 300-cycle limit and the mixed range of four lanes
   * - 2
     - 439
     - 424 to 436
     - 340
     - 17,428
     - 17,414
     - fails the 300-cycle limit and the mixed range of four lanes

A first three-lane run, given the derived 361 cycles, failed each one-parity group at 360. The build time is the build table's cycles plus 20 at every count, and ``ch_tready`` rises 14 cycles
before ``req_ready``. Only ``test=workload`` was run at three and two lanes.

ch_tready after a build
-----------------------

The rise of ``ch_tready`` was first held exactly in the bench itself (9,222 cycles). With the constant set to 9,221
the bench group of the sign-off failed every run that builds a pool ("ch_tready rose 9222 cycles after the last
beat of a load with no group in flight, expected 9221"), and at 9,222 all ten runs passed. The bench file is under
the sign-off lock, whose comparison then failed, so the check was taken out again and the figure is measured by
the monitor of ``scripts/lane_bench`` instead. That monitor is no check: nothing fails if the figure changes.

req_ready with a request held
-----------------------------

A probe, not kept, counted in copies of the bench the longest stretch of cycles in which ``req_ready`` was low while
a request waited in the request unit's input register (``held_valid``) and the conditions of the interface
specification held (a pool valid, no build waiting or running, a parameter set, fewer than four slots used). In all
ten runs at four lanes and at two it was at most 43 cycles (workload and order 40, apb 33, degenerate 42, reload,
the reset runs and stream_errors 43). The probe looked for no other case. The request unit's ready register
(``rtl/gre_request.sv``) is the AND of those conditions, a free input register and no accept in the cycle, taken one
cycle ahead, which is how the interface specification states ``req_ready``; that reading, not a simulation, is
why it says that no other case holds ``req_ready`` low.
