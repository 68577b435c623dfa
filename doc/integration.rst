Kellswater-GRE integration notes
================================

Kellswater-GRE is delivered as the hard macro ``kellswater_gre``, one for each 100 MHz carrier, so the SoC places
four. Each instance is an L-shaped block whose northeast notch is left for that carrier's channel estimator. The
ports, registers and their rules are given in the Kellswater-GRE interface specification, and the budgets behind the
figures below in the Kellswater-GRE specification.

Views
-----

The hand-off contains the GDS, the LEF abstract, Liberty models at the SS and FF corners, the final netlist, SPEF
and the SDC of each mode. The LEF carries the L outline. Where a tool cannot take the polygon, the abstract is the
bounding box with the notch blocked on every layer. Figures that rest on the typical-only SRAM views are estimates.

Placement and pins
------------------

The channel estimator sits in the notch and meets the channel-stream pins on the notch's two inner edges, which
start at the inner corner. The scheduler's request and result pins are on the west edge, and APB, scan, clocks and
resets on the south edge, with ``clk`` below the elbow. Routing inside the block uses M1 to M7. M8 and M9 carry the
block's power mesh, and the power pins are the M9 straps, which the SoC grid should meet from above.

Clocks and resets
-----------------

Each instance takes its own ``clk`` at eight times its carrier's 122.88 MHz sample rate (983.04 MHz), and all four
share the 100 MHz ``pclk``. ``clk`` must be the clock of the estimator and the scheduler ports at the boundary, or
its phase, because the stream and request budgets are synchronous to it.

``rst_n`` and ``presetn`` may be asserted at any time and released in either order. The block scores nothing until
both have ended, the default or committed parameter set has reached the ``clk`` side, and one pool has been loaded
and built.

Boundary budgets
----------------

The SoC must deliver inputs and take outputs within the outside delays of the interface specification, measured from
the clock at the block's pins. The channel stream has the smallest outside share because the estimator abuts the
notch, and request and result a larger one for the route across the die. The block's static IR drop stays within 2%
of the supply on each rail with the SoC grid ideal, and the SoC's own drop adds to it.

Software and scheduler
----------------------

Software writes LAMBDA, SIGMA2 and POWER, writes COMMIT and polls COMMIT until it reads 0, after which every new
group uses the new set. The estimator then sends a pool, and STATUS shows the pool valid once its Gram build has
ended.

The scheduler should match results by tag and pool count, and treat a result with ZERO, DUP, NEG or DOM set as one
whose rates it cannot rank against others. SAT alone marks a layer at the top of the rate range. A request accepted
with nothing in flight returns within the latency limit of the specification, and while a load is being built
``req_ready`` stays low.

Test
----

Scan shift runs at 200 MHz on both clocks with ``scan_en`` and ``test_mode`` held at 1. There are eight chains, each
in one clock domain, between ``scan_in[7:0]`` and ``scan_out[7:0]``. ``test_mode`` bypasses the reset synchronizers,
so the tester drives each domain's reset from its pin. Both signals must be held at 0 in functional operation.
