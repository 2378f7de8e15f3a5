Durazno-HSE integration notes
=============================

Durazno-HSE is hardened flat as the block ``durazno_hse``, with ten SRAM
macros inside, and the chip carries sixteen copies. Its ports, registers
and records are specified in Durazno-HSE interface. These notes give what
the chip must provide at the block's boundary and what the block leaves
to the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - func
     - shift
     - source
   * - ``clk``
     - 1.2 GHz
     - 200 MHz
     - chip clock generator
   * - ``lite_clk``
     - 600 MHz
     - 200 MHz
     - ``clk`` divided by 2 in the chip clock generator, rising edges
       aligned with ``clk``

The block has no synchroniser. Paths between ``clk`` and ``lite_clk`` are
timed with one ``clk`` period, which holds only while the two clocks come
from one generator with their rising edges aligned. The arrival of the two
clocks at the pins of one engine may differ by at most 15 ps, in either
direction. The block adds this skew to the uncertainty of the paths
between the clocks, which are timed with 40 ps for setup and 23 ps for
hold instead of 25 ps and 8 ps. The divider must be bypassed in shift,
where both pins carry 200 MHz.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 54

   * - pin
     - clock
     - minimum low
     - effect
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` edges
     - the search, the streams, the committed thresholds, the counters and
       the status return to reset
   * - ``lite_rst_n``
     - ``lite_clk``
     - 2 ``lite_clk`` edges
     - the staged thresholds and the AXI4-Lite slave return to reset

Both resets are synchronous and active low, and each is registered once
inside the block beside its pin. They must be driven from registers on
their own clocks. At power-up both must be asserted together, because
the ``clk`` copies of the command toggles take their first known value
from the ``lite_clk`` side. After that either may be asserted alone at
any time, or both together.

Port timing
-----------

The budgets are external delays, the part of a clock period used outside
the block, given for input and output alike. They count from the mean
arrival of the clock at the block's registers, and the block's Liberty
model carries that arrival as the insertion delay of each clock pin. The
minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - ports
     - clock
     - func (ps)
     - note
   * - ``s_axis_*``
     - ``clk``
     - 375
     - the FFT engine abuts the block
   * - ``m_axis_*``
     - ``clk``
     - 417
     - to the collector across the array
   * - ``s_axil_*``
     - ``lite_clk``
     - 900
     - on the 600 MHz clock
   * - ``rst_n``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 417
     -
   * - ``lite_rst_n``, ``scan_in[7]``, ``scan_out[7]``
     - ``lite_clk``
     - 417
     - chain 7 holds the ``lite_clk`` registers

In shift every port has a budget of 2.0 ns. Every input is assumed to be
driven by a BUFx4_ASAP7_75t_L, and every output to carry 10 fF.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``s_axis_*``
   * - east
     - ``m_axis_*``, ``s_axil_*``
   * - south
     - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - north
     - none

Pins are on M4 on the west and east edges and on M5 on the south edge.
Their positions along each edge are chosen by the flow after a first
global placement, so they follow the logic behind them and can move until
RTL freeze. Signals use M1 to M7. One M7 track in three, across the whole
block, is kept free of the block's wiring and left open in the LEF for
the chip's memory-controller buses, which cross the engine array on M7.
The reserved tracks are the first track of the block's M7 grid and every
third track after it, over the whole die height. The LEF obstructs the
rest of the routing layers over the block.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``). Its grid
has M1 and M2 follow-pin rails and M8 (horizontal) and M9 (vertical)
straps, and the M9 straps are the supply pins. The chip grid connects to
them and must not route signals on M8 or M9 over the block.

Static drop within the block is limited to 3% of the supply on each rail,
from the M9 pins to the cells. The chip grid's drop to those pins adds to
it and needs its own share of the chip's budget. The analysis assumes
2.5 mW for each of the eight 256 x 64 banks and 1 mW for each of the two
small SRAMs, 22 mW of macro power in all. The standard-cell power comes
from the activity of the testbench's workload run. Neither it nor the
drop has been analysed yet.

Scan
----

``scan_en`` high selects shift on both clocks, and it also opens every
clock gate. There are eight chains, from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 hold ``clk`` registers, and chain 7 holds
the ``lite_clk`` registers alone. The data of a chain is inverted at each
flip-flop whose successor takes its inverting output, so the chip's test
patterns follow the stitched netlist. The chains are stitched after
global placement, and ``scan_out`` is low in the RTL until then. The
chain lengths are known only once the chains are stitched, a stage that
the flow does not have yet.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final
database. ``make gds`` streams it to ``build/flow/6_final.gds`` with the
kit's cell layouts.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``durazno_hse.gds``
     - layout of the routed block
   * - ``durazno_hse.lef``
     - abstract with the pins, the obstructions and the reserved M7 tracks
   * - ``durazno_hse_func_ss.lib``, ``durazno_hse_func_ff.lib``
     - timing models in ``func`` at SS and FF
   * - ``durazno_hse_shift_ss.lib``, ``durazno_hse_shift_ff.lib``
     - timing models in ``shift`` at SS and FF
   * - ``durazno_hse.v``
     - final netlist with the scan chains
   * - ``durazno_hse_ss.spef``, ``durazno_hse_ff.spef``
     - parasitics extracted from the routed block
   * - ``durazno_hse_func.sdc``, ``durazno_hse_shift.sdc``
     - constraints of each mode with the budgets above

The SRAM macros have no layout in the kit and are empty cells of their
own names in the GDS.

The LEF obstructs every routing layer over the whole block except M7. On
M7 it leaves a strip 96 nm wide open on each reserved track, which holds
a wire of minimum width with the layer's spacing on both sides. The M7
obstruction carries a design rule width of 0.032 um, because the layer
asks 72 nm of spacing next to wider metal. In a test on the placed
block, OpenROAD's detailed router routed wires straight along the
reserved tracks with no violation, while its global router went round
the block even with no M7 obstruction in the LEF. A chip flow in
OpenROAD must therefore give the buses guides of its own or route them
as fixed wires.

Each timing model is written with one corner loaded, and from the mode's
constraints without the driving cell, which the model would otherwise
count into every arc. The clock pins carry the tree's insertion delay.
OpenSTA passes no clock through a clock gate whose test enable is held
at 1, so the ``shift`` model leaves ``scan_en`` free and holds the scan
and the functional arcs together. The supply pins are pg_pins and the
area is the die's. Arcs through a macro rest on its typical-only view
and are estimates.

The kit has one set of extraction rules, so both SPEF files hold the same
extraction. The SDC files are written out by OpenSTA from the project's
constraints and name the register that each budget refers to.
