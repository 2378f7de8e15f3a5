Own sign-off checks
===================

Four scripts judge what the sign-off command does not measure. Each
exits non-zero on a miss and on anything it cannot read, and each was
made to fail once on a bad input. They were run on the third placement,
on copies of it made for these runs (a stitch, and a clock tree from a
stock ``clock_tree_synthesis``), and on the stitched and clock-tree
databases of the next flow run. Figures from the copies are not those
of the flow.

.. list-table::
   :header-rows: 1

   * - script
     - judges
     - input
   * - ``scripts/scan_shift.py``
     - every chain traced from ``scan_in[n]`` to ``scan_out[n]``, every
       scan flop on exactly one chain, chain 7 on ``lite_clk`` alone,
       then a random pattern shifted through all eight chains in Icarus
     - the final netlist
   * - ``scripts/slvt_share.tcl``
     - SLVT share of the standard cells, at most 32%
     - the final database
   * - ``scripts/file_ports.tcl``
     - worst slack of each operand file port, setup and hold at SS and
       FF, and global-route overflow in the file's region
     - the final database, sign-off's SPEF of each corner for that
       database, and the global route's congestion reports or log
   * - ``scripts/file_region.tcl``
     - usage and overflow of each routing layer in the operand file's
       region, from the global route's own gcell grid
     - the global-route database
   * - ``scripts/clock_skew.tcl``
     - mean clock arrival of the ``clk`` and ``lite_clk`` registers that
       exchange data, difference at most 30 ps at SS and at FF
     - a database with clock trees

The utilisation at the floorplan is already judged by the floorplan
check. The constraints do not limit the slew on clock paths, so the
project has no slew script.

Scan shift
----------

The script reads the flat netlist, traces each chain through buffers
and inverters, and follows every scan flop's clock back to a port
through buffers and clock gates. It then writes models of the cells
that the netlist uses from their Liberty functions (the kit's Verilog
is RVT only), with a 0.1 ns clock-to-output so that a flop behind a
zero-delay clock gate never sees data that changed at the same edge.
The testbench holds ``scan_en`` high, runs both clocks at 200 MHz and
compares each ``scan_out[n]`` with its input delayed by the chain
length, inverted where the chain has an odd number of inversions.

A first stitch of the third placement, made with the stitching stage
as it then stood, failed the trace:

.. code-block:: text

    6    1255       yes           5  clk 1088, lite_clk 167
    7      10        no           4  lite_clk 10
   problem: chain 6 holds 167 registers clocked from lite_clk, first u_control.s_axil_rdata[2]_reg
   SCAN SHIFT FAIL: 1 structural problems in the scan chains

The stage had looked up the ``lite_clk`` registers by the timer's names,
which lack the escaped brackets of the database's names, so only the ten
registers without brackets reached chain 7. With the names taken from
the database the stitch gave seven chains of 1,230 or 1,231 flops and
chain 7 of all 177 ``lite_clk`` registers, and the script passed:

.. code-block:: text

   chain 7: length 177, 1310 bits compared, 0 mismatches
   SHIFT PASS: 1487 cycles
   SCAN SHIFT PASS: 8 chains, 8791 scan flops, 1487 shift cycles

The run took 119 s on one thread, most of it in Icarus. On the netlist
written from the flow's own stitching stage (``3_3_stitch.odb`` of the
next flow run, 85,304 instances) it passed the same way, with the same
chain lengths, in 80 s. After the clock-tree stage (``4_cts.odb``,
93,571 instances) the chains ran through 4,228 buffers of hold repair
and the shift passed again, in 76 s. The simulation
was then made to fail by tying the test enable of one clock gate low in
a copy of that netlist (``.SE(1'b0)`` on
``u_result.u_stream.u_out_gate.u_icg``, line 371306). The trace
passed, as it does not follow the gates' enables, and the shift failed:

.. code-block:: text

   chain 6: length 1231, 256 bits compared, 92 mismatches
   SHIFT FAIL: 92 mismatches
   SCAN SHIFT FAIL: the shifted pattern did not come out of every chain

SLVT share
----------

Taps, fill and decaps have no signal pin and are left out, and the
script names them. On the third placement it passed with 1,544 of
81,737 cells (1.9%), on the flow's stitched database with 1,493 of
81,628 (1.8%), and after the flow's clock-tree stage with 4,632 of
89,895 (5.2%). A copy in which two cells in five with an SLVT
twin were swapped to it (``swapMaster`` on every LVT cell whose running
index modulo 5 was 0 or 1) failed:

.. code-block:: text

   note  left out: 10 macros and 3666 TAPCELL_ASAP7_75t_L
   SLVT SHARE FAIL: 33609 of 81737 standard cells are SLVT (41.1%), at most 32%, in build/checks/cases/slvt_heavy.odb

Operand file ports and overflow
-------------------------------

The script times each port at both corners in one session, with the
macros' typical view in both. On a routed database it reads sign-off's
own SPEF of each corner, which gives the vias their resistance, and
only where that sign-off run's report lists the database's SHA-256
hash. It reads the parasitics before the constraints, as sign-off does,
since each port budget takes its reference register when the SDC is
read. An unrouted database gets placement estimates. The file's region
is the box around the middle 90% of its cells, as in the specification.
Pointed at a sign-off folder that judged another database, the script
fails:

.. code-block:: text

   FILE PORTS FAIL: the sign-off run in build/signoff/durazno_hse did not judge ...

The region script reads the gcell grid that global routing stores in
its database, with each layer's capacity and usage, and fails on any
gcell over capacity, on a database without a grid and on a layer
without capacity. It was seen to fail on a copy with one M3 gcell
pushed three tracks over, and on the clock-tree database ("holds no
gcell grid"). Its map draws the congestion picture of the region.

The global router writes its congestion report only when overflow
remains at its end. The script judges the reports of the first route
and of the incremental route after repair, where they exist. Without
either it reads every overflow table in the global route's log, and
fails unless all of them give a total of 0.

On the third placement the script gave the same setup slacks at SS as
the placement-only script it replaces. On the stock clock-tree copy it
read SPEF written from placement estimates (``estimate_parasitics
-placement -spef_file``) and timed propagated clocks. The table gives
the third placement and the flow's clock-tree stage (``4_cts.odb``,
after repair at both corners, placement parasitics with the flow's
clock-wire layer). Setup at FF and hold at SS had at least 176 ps in
both.

.. list-table:: Worst slack of the ports (ps), lowest to highest of each kind
   :header-rows: 1

   * - ports
     - check
     - third placement, ideal clocks
     - flow's clock-tree stage, propagated clocks
   * - write 0 to 7
     - setup SS
     - 202.0 to 378.3
     - 140.2 to 335.8
   * - write 0 to 7
     - hold FF
     - 214.9 to 297.3
     - 190.5 to 277.4
   * - read 0 to 5 (select)
     - setup SS
     - 92.4 to 152.8
     - 105.2 to 138.7
   * - read 0 to 5 (select)
     - hold FF
     - 107.3 to 135.7
     - 96.8 to 112.9
   * - entries to each lane register
     - setup SS
     - 322.8 to 335.1
     - 193.3 to 215.1
   * - entries to each lane register
     - hold FF
     - 90.3 to 93.9
     - 102.4 to 105.5

The run on the clock-tree stage was given no congestion report and no
log, and failed for that alone:

.. code-block:: text

   fail  no congestion report (build/checks/cases/absent.rpt), and no overflow table in build/checks/cases/absent.log
   FILE PORTS FAIL: 1 failures on build/checks/flow/4_cts.odb

For the overflow, a copy of the third placement was routed globally
with the flow's layers and a layer adjustment of 0.85
(``global_route -allow_congestion -congestion_iterations 2
-congestion_report_file``). The report held 10,000 horizontal and
10,000 vertical markers, and the script failed:

.. code-block:: text

   note  20000 overflow markers in build/checks/cases/congestion.rpt, 3432 gcells with overflow in the file's region (101.1 56.3) to (207.3 89.5) um
   fail  global-route overflow in 3432 gcells of the operand file's region, first at (197.2200 57.0000) um
   FILE PORTS FAIL: 1 failures on build/flow_r3/3_place.odb

The same route with the flow's adjustment of 0.25 ended with no
overflow and wrote no report, and the script passed on its log. This
run also read one SPEF for both corners:

.. code-block:: text

   note  parasitics from build/checks/single/4_cts.spef
   note  no congestion report, and every overflow table in build/checks/single/global_route.log (1) gives a total of 0, so the file's region has none
   FILE PORTS PASS: build/checks/single/4_cts.odb

Clock skew
----------

The registers at either end of a path between the clocks are found
from the ``lite_clk`` registers, forwards to the data inputs of ``clk``
registers and backwards from their own data inputs. Each arrival is
taken midway between the early and the late one, and each corner is
timed in its own session. On a database without a clock tree the script
fails, because there is no skew to measure there.

The clock-tree database was built with stock settings, which do not
balance ``lite_clk`` to ``clk``, and the script failed at both
corners:

.. code-block:: text

   clock clk      slow:  204 registers, mean arrival  487.8 ps, from  388.8 to  497.4 ps (spread 108.6 ps)
   clock lite_clk slow:  108 registers, mean arrival  170.0 ps, from  155.4 to  173.2 ps (spread  17.8 ps)
   skew  slow: lite_clk mean minus clk mean -317.8 ps, at most 30 ps, FAIL
   skew  fast: lite_clk mean minus clk mean -255.2 ps, at most 30 ps, FAIL

A source latency on ``lite_clk``, added in a copy of the constraints
(``set_clock_latency -source``), moved its mean by exactly that amount
at both corners. With 300 ps the slow corner passed and the fast one
failed, since the two trees scale differently between the corners:

.. code-block:: text

   skew  slow: lite_clk mean minus clk mean -17.8 ps, at most 30 ps, PASS
   skew  fast: lite_clk mean minus clk mean 44.8 ps, at most 30 ps, FAIL
   CLOCK SKEW FAIL: 1 of 2 corners failed or did not finish on build/checks/dev2/4_cts.odb

These runs estimated the clock wires with the platform's resistance.
The script now takes the flow's clock-wire layer (M5) when it estimates
parasitics, as the flow does. With that setting it passed on the flow's
own tree (``4_1_tree.odb``, after the ``lite_clk`` delay buffers and
before repair):

.. code-block:: text

   clock clk      slow:  204 registers, mean arrival  313.9 ps, from  310.2 to  317.7 ps (spread   7.5 ps)
   clock lite_clk slow:  108 registers, mean arrival  309.0 ps, from  294.0 to  311.3 ps (spread  17.3 ps)
   skew  slow: lite_clk mean minus clk mean -4.9 ps, at most 30 ps, PASS
   skew  fast: lite_clk mean minus clk mean -15.1 ps, at most 30 ps, PASS
   CLOCK SKEW PASS: build/checks/flow/4_1_tree.odb

After repair (``4_cts.odb``) the difference was -2.0 ps at SS and
-13.8 ps at FF, with spreads of 7.8 ps (``clk``) and 18.4 ps
(``lite_clk``) at SS.

Not checked
-----------

None of the scripts has run on a routed database or the final netlist,
and the SPEF reading was tried only on SPEF written from placement
estimates. The overflow count was tried on a report of a global route
made for it, not on the flow's own reports.

Pass C, final database
----------------------

Every script was run on the final database of pass C after its ECO
stage by threshold-voltage swaps, with sign-off's extraction of that
database for the operand file ports, and the global route's database
for the region. Each passed:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 8791 scan flops, 1487 shift cycles
   SLVT SHARE PASS: 8630 of 88211 standard cells are SLVT (9.8%), at most 32%
   FILE PORTS PASS: 14 ports, worst setup 17.6 ps at SS (read 0, select to lane register), worst hold 75.8 ps at FF (lane 0 entries)
   skew  slow: lite_clk mean minus clk mean 12.0 ps, at most 30 ps, PASS
   skew  fast: lite_clk mean minus clk mean -11.1 ps, at most 30 ps, PASS
   FOUR-STATE PASS: no control output unknown in 200 cycles after reset

The file ports line is a summary of the script's table (doc/plan.rst),
not its own output line, which names the database only. The region
script found no gcell over capacity. The scripts were run one by one
from the command line on that database, not through ``make own-checks``,
because the make targets depend on the flow's stages and would have
rebuilt them in another folder.

Clean sign-off run, final database
----------------------------------

``make -k own-checks`` ran in the clone of the clean sign-off run after
each of its two sign-off runs (run record "Clean sign-off run"), on the
same final database, and exited 0 both times. Its lines:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 8791 scan flops, 1487 shift cycles
   SLVT SHARE PASS: 8582 of 88215 standard cells are SLVT (9.7%), at most 32%, in build/flow/6_final.odb
   FILE PORTS PASS: build/flow/6_final.odb
   FILE REGION PASS: build/flow/5_1_grt.odb
   skew  slow: lite_clk mean minus clk mean 11.6 ps, at most 30 ps, PASS
   skew  fast: lite_clk mean minus clk mean -11.4 ps, at most 30 ps, PASS
   CLOCK SKEW PASS: build/flow/6_final.odb
   FOUR-STATE PASS: no control output unknown in 200 cycles after reset

The operand file's ports read 20.5 ps of setup at worst at SS (read 0,
select to lane register) and 76.0 ps of hold at worst at FF (lane 1
entries); the table is in doc/plan.rst.

Release run, final database
---------------------------

``make signoff`` at commit 8b22d9b ran ``make -k own-checks`` as its
last step, on the final database of the release run (run record
"Release run"), and every check passed with the same lines as above
(``make signoff`` exited 0). The operand file's port and region tables
that the checks wrote equal those of the clean sign-off run byte for
byte, as does the congestion picture.

Four-state simulation at the minimum reset lengths
--------------------------------------------------

``make four-state`` (``tb/four_state_tb.sv``) runs three cases from the
unknown start, each reset held for exactly its minimum (Durazno-HSE
interface, Resets): ``rst_n`` sampled low at 4 ``clk`` edges and
``lite_rst_n`` at 2 ``lite_clk`` edges, each pin changing at a falling
``clk`` edge. In ``together`` both are asserted from the start and
released after ``clk`` edge 4; in ``lite_first`` both are asserted from
the start, ``lite_rst_n`` is released after edge 3 and ``rst_n`` after
edge 4; in ``rst_first`` ``lite_rst_n`` is asserted after edge 2, so
``rst_n`` is released after edge 4 and ``lite_rst_n`` after edge 5. A
fourth run keeps ``lite_rst_n`` high throughout and must fail. On the
RTL of commit a6792cd the target printed:

.. code-block:: text

   FOUR-STATE PASS (together): rst_n low at 4 clk edges, released after clk edge 4; lite_rst_n low at 2 lite_clk edges, released after clk edge 4; no control output unknown in 200 cycles after reset
   FOUR-STATE PASS (lite_first): rst_n low at 4 clk edges, released after clk edge 4; lite_rst_n low at 2 lite_clk edges, released after clk edge 3; no control output unknown in 200 cycles after reset
   FOUR-STATE PASS (rst_first): rst_n low at 4 clk edges, released after clk edge 4; lite_rst_n low at 2 lite_clk edges, released after clk edge 5; no control output unknown in 200 cycles after reset
   FOUR-STATE FAIL (together, no lite reset): 200 cycles with an unknown control output

The earlier form of the test held ``lite_rst_n`` low for 4 ``lite_clk``
edges and ``rst_n`` for about 8 ``clk`` edges, twice each minimum. The
target failed, as it should, on an unknown case name.

Probe with shorter resets. The bench's edge counts are parameters, and
the three cases were also run with them set below the minimum (Icarus
``-P``, not a make target):

.. list-table::
   :header-rows: 1

   * - reset lengths
     - ``together``
     - ``lite_first``
     - ``rst_first``
   * - ``rst_n`` 3 edges
     - pass
     - pass
     - pass
   * - ``rst_n`` 2 edges
     - pass
     - pass
     - fail, 1 cycle unknown
   * - ``rst_n`` 1 edge
     - pass
     - pass
     - fail, 1 cycle unknown
   * - ``lite_rst_n`` 1 edge
     - fail, 2 cycles unknown
     - fail, 1 cycle unknown
     - fail, 2 cycles unknown

So the ``lite_rst_n`` minimum is tight for the control outputs, while
the ``rst_n`` minimum is not: what the fourth edge covers (the shadow
threshold sets and a whole ``lite_clk`` period of ``rst`` seen by the
AXI4-Lite readies, Durazno-HSE specification, Resets) does not show as an
unknown control output. A change that needs a fifth ``rst_n`` edge for
the control outputs now fails the target; one that makes the fourth
edge too short for those internal states is not caught by this target.
Whether the bench's reset tests would catch it was not run.
