Kellswater-GRE integration notes
================================

Kellswater-GRE is delivered as the ASAP7 hard macro ``kellswater_gre``. The SoC places four instances, one for
each 100 MHz carrier, and each instance is clocked from its own carrier. The block is an L whose northeast notch
is left for that carrier's channel estimator. Ports, registers and their rules are given in the Kellswater-GRE
interface specification, and the budgets behind the figures below in the Kellswater-GRE specification, section
Timing budgets.

These are the views of release 1.2. They were built from the routed database of the release run ``rel-11`` after
the ECO stage of commit 2c25e67, the run ``rel-11-eco2``, and every figure in these notes comes from that run unless another run is
named. The misses that remain are listed at the end.


Outline and placement
---------------------

The outline is a 281.88 x 187.92 µm rectangle (52,971 µm²) less its northeast quarter of 140.94 x 93.96 µm,
which leaves 39,728 µm² of block. The origin is the southwest corner, and the LEF ``SIZE`` is the bounding box.

.. list-table::
   :header-rows: 1

   * - Vertex
     - x (µm)
     - y (µm)
   * - southwest
     - 0
     - 0
   * - southeast
     - 281.88
     - 0
   * - east end of the notch floor
     - 281.88
     - 93.96
   * - inner corner of the notch
     - 140.94
     - 93.96
   * - north end of the notch side
     - 140.94
     - 187.92
   * - northwest
     - 0
     - 187.92

The block was built and timed in orientation R0. Pins on vertical edges are on M4 and pins on horizontal edges on
M5, which are the preferred directions of those layers, so the mirrored orientations (MX, MY, R180) keep every
pin reachable. A rotation by 90 degrees does not, and must not be used. A mirrored instance moves its notch to
another corner, and the carrier's estimator moves with it.

The notch belongs to the SoC. The block has no shape, pin or obstruction in it, and its channel-stream pins face
into it from the notch's two inner edges, so the estimator placed there meets them without crossing the block.
Over the L, M1 to M8 are obstructed, because the block routes signals on M1 to M7 and carries its own power
straps on M8. M9 is left free apart from the block's supply pins, for the SoC's power straps.


Pins
----

Every signal pin is 0.024 µm wide and reaches 0.3 µm into the block from the edge line, centred on the 48 nm
track grid. Positions are pin centres along the edge, x on horizontal edges and y on vertical ones. An edge is
named by the direction it faces, so ``east (notch)`` is the notch's west side and ``north (notch)`` its floor.
The tables are generated from the final database by ``scripts/pin_table.tcl`` (``make pin-table``). The second
lists the supply pins.

.. include:: integration_pins.rst


Power
-----

VDD and VSS enter through the vertical M9 straps of the second pin table, which run over the full height of each
arm. Inside the block the mesh continues on M8 at the same pitch, then on M7 (10.8 µm), M6 (4.32 µm), M5
(2.16 µm) and the M1 and M2 cell rails (0.54 µm). The SoC grid must land its own M9 straps on the block's pins at
their x positions, which change with a mirrored orientation, and must not place M8 over the L.

The sign-off of ``rel-11-eco2`` gives 90.0 mW at the activity of the workload run (the testbench run
``test=workload``), 55.0 mW of it in the macros and 7.9 mW in the clock network. The macro figure is their
typical views plus the figures of the specification added for each instance, 5 mW for each ``fakeram_256x128``,
3 mW for each ``fakeram_256x64`` and 1.5 mW for each ``fakeregfile_64x64`` (22 mW in all), so it is an estimate.
At that power, with the SoC grid ideal at the M9 pins, the static drop is 1.17% of the supply on VDD (8.2 mV) and
1.15% on VSS (8.0 mV). The block's share of the SoC budget is 2% per rail, and the drop of the SoC grid adds to
it.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source
     - Mean arrival at the registers, SS / FF
   * - ``clk``
     - south edge, x = 70.476 µm
     - 983.04 MHz (1,017 ps)
     - eight times the instance's own carrier sample rate of 122.88 MHz
     - 331.7 / 206.6 ps
   * - ``pclk``
     - south edge, x = 237.996 µm
     - 100 MHz (10 ns)
     - the SoC's APB clock, shared by the four instances
     - 107.2 / 62.9 ps

The two clocks are asynchronous. Every crossing between them is inside the block and ends at a synchronizer or at
a register that is loaded only after its synchronized request, so the SoC needs no constraint between ``clk`` and
``pclk`` of one instance. The ``clk`` of an instance must be the clock of its estimator's stream and of the
scheduler's request and result ports at the boundary, or a phase of it, because those budgets are synchronous.

The mean arrivals are those from which the port budgets count. They are the sign-off's, measured on the extracted
design with the sign-off derates and a ``BUFx4_ASAP7_75t_L`` driving the clock pins, as the midpoint of the early
and late arrival at each register clock pin, with the macros left out. The SDC step of ``make handoff`` measured
the same four values. The clock report of the project's own checks gives other means (354.8 / 192.8 ps for ``clk``
and 115.2 / 58.4 ps for ``pclk``), because it takes the late arrival at SS and the early one at FF over every clock
sink, the macros' clock pins included. The Liberty models already hold these insertion delays in their arcs.


Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low and asynchronous at
the pin, and each is synchronized inside the block, so it is asserted and released on an edge of its own clock.
A pulse must last at least 1.5 periods of that clock, and the clock must run while the pin is low. The pins may
be asserted at any time and released in either order, and what each reset does at the ports is given in the
interface specification, section Resets.

After power-up the SoC should proceed as follows:

#. Assert both resets with both clocks running, and release them in either order.
#. Wait until COMMIT reads 0, which shows that the default parameter set has reached the ``clk`` side. Software
   may then write LAMBDA, SIGMA2 and POWER, write COMMIT, and poll COMMIT until it reads 0 again.
#. Send a pool of 512 beats on the channel stream. STATUS shows the pool valid once its Gram build has ended,
   and ``req_ready`` rises then.

The scheduler should match results by tag and pool count. A result with ZERO, DUP, NEG or DOM set has rates that
cannot be ranked against others, and SAT alone marks a layer at the top of the rate range.


Port budgets
------------

Each port is registered in the block. The block was closed to the inside figures below, and the SoC must meet
the outside delay in return, measured from the mean arrival of the port's clock at the block's registers (the
figures under Clocks) and derated by 5% as the block was. Minimum outside delays are 0 in and out. An input must
not change before the mean arrival, and an output does not change until 8 ps after it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside delay, max
     - Inside the block
   * - channel stream
     - ``ch_tvalid``, ``ch_tdata``, ``ch_tlast``, ``ch_tready``
     - ``clk``
     - 360 ps
     - 627 ps
   * - request and result
     - ``req_*``, ``rsp_*``
     - ``clk``
     - 550 ps
     - 437 ps
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 5 ns
     - 4,970 ps
   * - scan ports in functional mode
     - ``scan_in``, ``scan_out``
     - ``clk`` (chain 7: ``pclk``)
     - 300 ps
     - 687 ps (chain 7: 9,670 ps)

The inside figure is the period less the outside delay and the 30 ps setup uncertainty. The block assumes that
every input is driven by a ``BUFx4_ASAP7_75t_L`` or a stronger cell and that every output sees at most 5 fF
outside the block. ``rst_n`` and ``presetn`` reach only the first stage of their synchronizers, within 500 ps of
the pin, and need no timing from the SoC beyond the pulse width. ``scan_en`` and ``test_mode`` must be held at 0
in functional operation.


Scan
----

The block has eight scan chains, each in one clock domain and each with its own ``scan_in`` and ``scan_out``
pin. Shift runs at 200 MHz on both clocks with ``scan_en`` and ``test_mode`` held at 1, and ``test_mode``
bypasses the reset synchronizers, so the tester drives each domain's reset from its pin. In shift the scan ports
have 1.0 ns outside delay against the 5 ns period, and the resets are bounded at 2.5 ns. The chains were shifted
through the routed netlist of ``rel-11-eco2`` by the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Ports
   * - 0 to 6
     - ``clk``
     - 1,843 or 1,844
     - ``scan_in[6:0]``, ``scan_out[6:0]``
   * - 7
     - ``pclk``
     - 313
     - ``scan_in[7]``, ``scan_out[7]``

The longest chain takes 1,844 shift cycles, 9.2 µs at 200 MHz.


Hand-off views
--------------

``make handoff`` builds the views from the final ECO database of ``make signoff`` into ``build/handoff`` and reads
each one back with the tool that uses it. It fails on any error of a tool or of a read-back. On the database of
``rel-11-eco2`` it took 17.9 minutes at two threads, while that database's release verdict and another layout
run were running, in ten OpenROAD sessions run one after another, each netlist timed one corner to a session. Its
last step writes the comparison of the models' port arcs with the sign-off's port timing
(``scripts/port_arc_table``) to ``build/handoff/port_arcs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Contents
     - Read back by
   * - ``kellswater_gre.gds``
     - the layout, a copy of the flow's GDS
     - not read back by ``make handoff``
   * - ``kellswater_gre.lef``
     - abstract: the L outline, every signal pin on its edge and layer, VDD and VSS on M9, obstructions on M1 to
       M8 over the L and none in the notch
     - OpenROAD, which checks outline, pins and obstructions and links the block in a top netlist
   * - ``kellswater_gre_SS.lib``, ``kellswater_gre_FF.lib``
     - timing models in ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), arcs referred to ``clk`` and ``pclk``
     - OpenROAD, which times the block's ports in that top netlist at both corners
   * - ``kellswater_gre.v``
     - the final netlist without taps, fillers and decaps
     - OpenROAD's timer with the SPEF and the ``func`` SDC at SS and FF
   * - ``kellswater_gre_physical.v``
     - the final netlist with every cell and the supply connections
     - OpenROAD's timer with the SPEF and the ``shift`` SDC at SS and FF
   * - ``kellswater_gre.spef``
     - parasitics of the routed design, for every corner
     - in both timer runs, which require every driver with a load to be annotated
   * - ``kellswater_gre_func.sdc``, ``kellswater_gre_shift.sdc``
     - the block's constraints in each mode, as the sign-off reads them
     - in the timer runs

The read-back of the views of ``rel-11-eco2`` gave the following. The netlist, SPEF and SDC reproduce the
sign-off's worst slack in both modes and at both corners within 0.2 ps. The read-back's SDC refers the port delays
to one register for both corners, where the sign-off takes the register nearest the mean at each corner, so the
port paths that the read-back reports differ from the sign-off's by at most 0.8 ps (setup of ``req_ready`` at SS
+7.5 ps, against +6.9 ps in the sign-off).

In ``shift``, ``test_mode`` holds the test enable (SE) of every clock gate at 1. The kit's ICG cells have two CLK
to GCLK arcs, an unconditional one for both edges and a falling-only one under the condition
``(ENA) + (!ENA * SE)``. OpenSTA disables the unconditional arc while that condition is 1, so with the kit's
Liberty no rising edge passes a gate held open, and the registers behind it are neither launched nor captured. The
sign-off reads the sequential libraries from copies without that condition. The SDC step of ``make handoff``
writes copies of the libraries that hold ICG cells (the SEQ libraries of SS and FF), without that condition, to
``build/handoff/work/liberty``, and the SDC step and the netlist read-backs read them, so ``shift`` gives the
sign-off's slack at both corners (table below). The written case analysis sits on the ``scan_en`` and
``test_mode`` ports only. An SoC that times the block in OpenSTA must remove the condition from the kit's ICG
cells in the same way, or the block's gated registers stay untimed in ``shift``.

.. list-table::
   :header-rows: 1

   * - Read-back
     - Result
     - Sign-off of ``rel-11-eco2``
   * - LEF
     - L outline, 414 signal pins on M4 and M5 on the outline, VDD and VSS on M9, obstructions of exactly the L
       (39,728 µm²) on M1 to M8
     - no counterpart
   * - Liberty, SS and FF
     - every data port timed in the top netlist, except ``paddr[1:0]``, which the block does not decode
     - no counterpart
   * - ``kellswater_gre.v``, SPEF, ``func``
     - setup +1.3 ps and hold +13.1 ps at SS, setup +164.7 ps and hold +3.1 ps at FF
     - +1.3, +13.1, +164.5 and +3.1 ps
   * - ``kellswater_gre_physical.v``, SPEF, ``shift``
     - setup +1,373.0 ps and hold +13.1 ps at SS, setup +1,722.2 ps and hold +3.1 ps at FF
     - +1,373.0, +13.1, +1,722.2 and +3.1 ps

In the ``func`` runs 692 drivers have no parasitics (694 in the ``shift`` runs, with the physical netlist), and
none of them has a load. In ``kellswater_gre.v`` they are the tree's 573 dummy loads, 117 tree buffers whose
outputs drive nothing (115 delay buffers and two branch buffers) and ``paddr[1:0]``.

The views have these limits:

* The SRAM macros have only a typical timing view. Sign-off used it at every corner with a 10% derate, and
  figures that rest on it are estimates. No port path of the block passes through a macro, so the Liberty models
  do not depend on it.
* The GDS holds the macros as empty cells, because the kit's SRAMs have no layout. The SoC must merge the macro
  layouts before its own DRC and LVS.
* The Liberty models cover mode ``func`` at SS and FF only. Their arcs include the insertion delay but no OCV
  derate and no clock uncertainty, which the SoC applies as for its own cells. Each output has one
  clock-to-output arc, taken from the longest path at the model's corner, so hold at an output is checked
  against that longest path, which is optimistic for hold.
* The kit has one set of extraction rules, so one SPEF serves SS, TT and FF, and the corners differ only in the
  cell libraries.
* The SDC files give times in ps and capacitances in fF, as the project's constraints do. They refer the port
  delays to one register's clock pin (``gather/raw_imag[13]`` for ``clk``, ``apb_regs.committed_sigma2[14]``
  for ``pclk``), chosen near the mean arrival at SS and at FF together, where the sign-off takes the register
  nearest the mean at each corner. They serve timing
  with the netlist. With the Liberty models the SoC times against its own clocks, and the budgets count from the
  mean arrivals under Clocks.

The port arcs of the models are compared below with the port timing of the sign-off of ``rel-11-eco2`` in mode
``func``, setup at SS and hold at FF (``scripts/port_arc_table``). The models' slack is that of the port with the
worst slack in each group, with the budgets above applied from the mean arrivals under Clocks and the 5 fF load,
and the arc shown is that port's. An input's arc is its setup or hold constraint at ``clk`` or ``pclk``, and an
output's arc its clock-to-output delay. The models carry neither the 5% derates nor the sign-off's input driver.
Their slack is up to 52.2 ps larger than the sign-off's, and only on the APB outputs at SS is it smaller (by
14.9 ps).

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Worst arc of the model (ps)
     - Slack from the model (ps)
     - Slack in sign-off (ps)
   * - stream inputs
     - setup, SS
     - 159.0
     - 136.3
     - 99.9
   * - ``ch_tready``
     - setup, SS
     - 763.3
     - 195.4
     - 188.5
   * - request inputs and ``rsp_ready``
     - setup, SS
     - 5.3
     - 100.1
     - 77.4
   * - ``req_ready`` and result outputs
     - setup, SS
     - 720.0
     - 48.6
     - 6.9
   * - APB inputs
     - setup, SS
     - 482.2
     - 4,380.7
     - 4,342.3
   * - APB outputs
     - setup, SS
     - 384.7
     - 4,692.4
     - 4,707.3
   * - ``scan_in``
     - setup, SS
     - -125.7
     - 481.0
     - 462.9
   * - ``scan_out``
     - setup, SS
     - 633.1
     - 385.5
     - 350.4
   * - stream inputs
     - hold, FF
     - 149.2
     - 49.4
     - 14.8
   * - ``ch_tready``
     - hold, FF
     - 444.4
     - 229.8
     - 177.6
   * - request inputs and ``rsp_ready``
     - hold, FF
     - 154.7
     - 43.9
     - 8.8
   * - ``req_ready`` and result outputs
     - hold, FF
     - 270.1
     - 55.5
     - 53.0
   * - APB inputs
     - hold, FF
     - 10.9
     - 43.9
     - 34.9
   * - APB outputs
     - hold, FF
     - 131.5
     - 60.6
     - 54.4
   * - ``scan_in``
     - hold, FF
     - 157.9
     - 40.7
     - 6.3
   * - ``scan_out``
     - hold, FF
     - 273.9
     - 59.3
     - 56.2

The SoC must apply its own derates to the block's arcs. Where it cannot, its margin must cover the differences
above, which are largest on ``ch_tready`` for hold at FF (52.2 ps) and on the result outputs for setup at SS
(41.7 ps), where the sign-off leaves 6.9 ps.


Listed misses
-------------

The sign-off of ``rel-11-eco2`` passed with 28 checks, and so did the project's own checks. In their clock report
the registers on the ``clk`` data port paths arrive between 14.6 ps before and 13.6 ps after their mean arrival at
SS (13.7 ps before and 1.0 ps after at FF), within the window of 30 ps. The sign-off's port skew is 34.1 ps at SS
(at most 50.85 ps), set by ``g_lane[0].lane/preload_q[5]``, the last flop of scan chain 3, which drives
``scan_out[3]``. The clock report leaves the scan ports' registers out and counts from its own mean, so the two
figures are not comparable.

Two limits of the views remain. The Liberty models carry no derate, so their port slack is up to 52.2 ps larger
than the sign-off's (above). An SoC that times the block in OpenSTA with the kit's own SEQ Liberty must make the
same correction of the ICG cells as the hand-off does, or the registers behind the clock gates stay untimed in
``shift`` (above).
