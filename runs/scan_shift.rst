Scan chains on the placed design
================================

The eight chains were stitched on a copy of a legalized ``3_place.odb`` (SHA-1 2b46da4) of the
current RTL, with 13,140 scan flops. ``tests/scan/stitch_placed.tcl`` loaded it, sourced
``flow/scan_stitch.tcl`` inside a procedure as the clock tree step will, and wrote the stitched
database and its netlist without taps (122,274 cells). ``tests/scan/run.sh`` then shifted a
pattern through every chain of that netlist.

Chains
------

The clk flops are cut into seven bands of equal count from south to north. Each band is walked
in ten rows, alternately east and west, so that it starts and ends at the west edge near the scan
ports. Wire between flops is the sum of the Manhattan distances between cell centres. The links
are the distances from ``scan_in`` to the first flop and from the last flop to ``scan_out``.

=====  =====  =====  ===========  ============  ======================================
Chain  Clock  Flops  Wire (um)    Links (um)    Last flop
=====  =====  =====  ===========  ============  ======================================
0      clk    1,833  4,273        10, 37        ``rate_unit/partial_rows[29]``
1      clk    1,833  3,087        39, 52        ``rate_unit/partial_rows[91]``
2      clk    1,833  3,087        48, 59        ``g_lane[1].lane/partial_high[1][18]``
3      clk    1,833  3,219        59, 78        ``g_lane[1].lane/partial_high[3][9]``
4      clk    1,833  3,156        81, 84        ``g_lane[1].lane/partial_low[3][13]``
5      clk    1,833  3,847        96, 132       ``response/rsp_data[13]``
6      clk    1,834  4,176        132, 198      ``rate_unit/interpolation_sum[23]``
7      pclk   308    489          232, 239      ``param_sync.status_acknowledge``
=====  =====  =====  ===========  ============  ======================================

Every chain ends on an ``SDFHx1_ASAP7_75t_L`` that is no synchronizer first stage. On chain 7 the
walk ended on ``param_sync.u_status_request_sync.stage1``, so the script moved the flop before it
(``param_sync.status_acknowledge``) to the end (``FLW-0931``). The eight ``TIELOx1`` cells on
``scan_out`` were removed, and no cell was added. Stitching took 7 s.

Shift simulation
----------------

The netlist was built with Verilator 5.046. The standard cells are modeled from the functions in
the kit's typical Liberty, because the kit's Verilog models are UDPs, which Verilator does not
read. The clock gate and the macros use the testbench models. ``scan_en`` and ``test_mode`` were
held at 1 and both resets released, with ``clk`` and ``pclk`` at 5 ns and ``pclk`` offset by
1.3 ns. Each chain received its own pseudo-random pattern of 1,935 bits (the longest chain plus
101), and every bit was compared at ``scan_out`` after exactly the chain's length, inverted once
for each stage.

::

   SCAN chain 6: 1834 flops on clk, 1935 bits checked, 0 mismatches
   SCAN chain 7: 308 flops on pclk, 1935 bits checked, 0 mismatches
   SCAN PASS: 8 chains, pattern of 1935 bits, 18845 ns simulated

All eight chains passed. That took 3,769 ``clk`` cycles and 2,243 ``pclk`` cycles. The model
built in 210 s and the shift ran in 1 s.

Broken inputs
-------------

``tests/scan/run_broken.sh`` passes only when the simulation fails on the broken chains and on
no other chain. On this netlist both of its cases failed as required.

==========================================================  =================================
Input                                                       Result
==========================================================  =================================
SI of chain 3's middle flop (order 916) tied low            chain 3, 949 of 1,935 bits wrong
last flop of chain 5 listed at the end of chain 6           chain 5, 966 wrong, chain 6, 945
==========================================================  =================================

The stitch script stopped with ``FLW-0921`` when ``scan_out[3]`` was removed from the floorplan
database, and with ``FLW-0922`` when one scan flop's clock pin was left open.

Not checked
-----------

Capture, the hold of the shift paths and four-state behaviour were not simulated, because
Verilator is two-state. The chains must be shifted again on the routed netlist, after the clock
tree, hold repair and routing. Each ``scan_out`` is driven directly by the last flop's ``QN``,
which also has functional loads, and the port links reach 239 um on chain 7. The flow's repair is
expected to buffer them.
