Run lane-bench: the bench at two, three and four lanes
======================================================

The cycle figures of the specification's cycle budget at three and two lanes were derived from the schedule
(run lanes-2 and lanes-3, which stopped after synthesis). This run simulates them. ``scripts/lane_bench`` copies
the RTL files of ``design.json`` into a build folder, sets LANES in the copy of ``gre_pkg.sv``, and sets four
constants in a copy of the bench: the one-parity latency, the build time and the rise of ``ch_tready`` that the
bench holds exactly, and the error limit, raised so that the run goes on past the 300-cycle latency limit, which
only four lanes meet, and prints every figure. It builds the copy with Verilator and the project's macro and clock
gate models and runs ``test=workload`` at seed 1. The RTL is that of commit 574d7f6::

   scripts/lane_bench 4 281 9236 9222
   scripts/lane_bench 3 361 11988 11974
   scripts/lane_bench 2 439 17428 17414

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
     - fails the 300-cycle limit, the mixed range of four lanes and, with 361 given, the one-parity latency
   * - 2
     - 439
     - 424 to 436
     - 340
     - 17,428
     - 17,414
     - fails the 300-cycle limit and the mixed range of four lanes

The three-lane run was first given the derived 361 cycles and failed each one-parity group at 360, which the
table gives. The build time is the build table's cycles plus 20 at every count, and ``ch_tready`` rises 14 cycles
before ``req_ready``. Only ``test=workload`` was run at three and two lanes.

ch_tready after a build
-----------------------

The bench now holds the rise of ``ch_tready`` after a build with no group in flight to exactly 9,222 cycles after
the transfer of the last beat (``CH_TREADY_LATENCY``), beside the 9,236 of ``req_ready``. With the constant first set
to 9,221, the sign-off's bench group failed every run that builds a pool ("ch_tready rose 9222 cycles after the
last beat of a load with no group in flight, expected 9221"); at 9,222 all ten runs passed.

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
