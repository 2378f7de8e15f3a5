Release 1.2: start database and ECO trial
==========================================

Release 1.2 adds ``STATUS.OUTPUT_STALL`` and version 2 of ``ID``
(Durazno-HSE interface, Registers) as an ECO on the release 1.1 layout.
The ECO must start from the release 1.1 final database, rebuilt from
the repository's history at commit fc94d78 and shown to be that
database by SHA-256. The rebuild differs from the signed-off run from
the tree stage on, so the ECO has not started from the release 1.1
database, and release 1.2 is not made. The ECO flow was run as a trial
on the rebuilt database. This record gives the rebuild, the trace of
its difference and the trial.

Start database
--------------

``make start`` lays commit fc94d78 out of git into
``build/start/fc94d78/tree`` and runs that tree's own ``make gds``,
whose stamps keep every stage by content, then compares the files with
``eco/start.sha256``, which holds the figures of a run of ``make
signoff`` at commit 0e1c6d0 (flow and sign-off inputs equal to
fc94d78) that reproduced every figure of the release 1.1 run.

The rebuild ran on this machine with the flow's pinned thread counts (4,
and 12 for detailed routing and the ECO stage). During its first
stages a second ``make`` in the same tree ran the same stages for
about 30 minutes and was stopped in the tree stage; it rewrote
``3_1_global.odb``, ``3_place.odb`` and ``3_3_stitch.odb`` with equal
content and truncated the tree stage's log. The tree stage of the kept
run had read ``3_3_stitch.odb`` before that.

.. list-table::
   :header-rows: 1

   * - file
     - signed-off run (``eco/start.sha256``)
     - rebuild
   * - ``1_synth.v``
     - 5aa00b8a
     - 5aa00b8a, equal
   * - ``3_3_stitch.odb``
     - 081c8743
     - 081c8743, equal
   * - ``4_cts.odb``
     - c9ab61e9
     - f8225e28
   * - ``5_1_grt.odb``
     - 0651b4bb
     - 9cc3e292
   * - ``5_2_route.odb``
     - 09100ea1
     - 0a513148
   * - ``6_final.odb``
     - cf14221c
     - 0cd5cea4
   * - ``6_final.gds``
     - 2384fce3
     - e7a884b6
   * - ``6_final.v``
     - 0b8a84a7
     - 549e3be8

The full SHA-256 figures of the rebuild are in
``build/start/fc94d78/sha256.txt`` and are not committed.

The rebuild is another layout. Its detailed route found 40,231
violations after the first iteration against 40,454 in the signed-off
run and ended with none. Setup at SS read -17.7 ps routed and -1.18 ps
after its ECO stage (the flow's own extraction; 696 swaps, no clock
buffer move kept, 11 pins still over 304 ps of slew), where the
signed-off run read -14.0 ps and, in sign-off, +1.4 ps.

Trace
-----

The first database that differs is the tree stage's, ``4_cts.odb``. A
second run of the tree stage alone, in a copy of the tree at fc94d78
(``build/start/fc94d78/rerun``), from the same ``3_3_stitch.odb``, gave
a third ``4_cts.odb`` (0d3b4bc4). Its intermediate ``4_1_tree.odb`` is
equal to the first rebuild's by SHA-256, so the difference arises in
the stage's repair after the tree is built.

The two local ``4_cts.odb`` files differ in 6 bytes, at offsets
29,923,260 to 29,929,624, in the block's table between the last net
record and the first module record, where OpenDB keeps its instance
headers (one record for each master in use). The values differ as a
permutation of four small identifiers (40, 122, 125, 132), so the
masters' headers were created in another order. A dump of both
databases (every instance with its master, place, orientation and
status, every net with its type, rule and pins in order) is equal. This
points to the repair's swaps and sizings ending the same while reaching
the masters in another order; the repair's moves themselves were not
logged, so that is not shown.

The global-route stage run on each of the two gave databases that
differ in 2,385 bytes, with equal reports. Whether global routing then
differs for that reason alone or also on its own was not separated,
because each run takes 25 minutes. The signed-off run and the run at
0e1c6d0 agreed, so the order is often the same, but it is not fixed by
the flow. Thread counts are pinned. The stage's repair was not run on
one thread, and no other fix was tried, so the cause in the tool is not
known beyond the order of the instance headers, and it is not fixed.

ECO trial
---------

The ECO stage (``eco/patch.tcl``) ran on the rebuilt final database,
with the start's hash check left out by hand (``make -o
build/start/fc94d78/tree/matched FLOW_BUILD=build/eco FLOW_FROM=eco gds
views``).

Finding the change. The two RTLs synthesised to generic gates
(``eco/generic.tcl``) differ in structure at 109 of 11,898 endpoints and
in function, on 4,096 random vectors, at four:
``u_control.output_stall_seen_reg`` (new),
``u_control.s_axil_rdata[1]_reg``, ``[8]`` and ``[9]``. The flow's
synthesis of the new RTL differs from the start's at 3,432 of 9,932
mapped endpoints, because ABC restructures the whole flattened design,
which is why the change is found ahead of ABC. The cones of the four,
92 cells, are copied from the flow's synthesis of the new RTL.

Patch. 93 cells added (the cones and the scan flop), 15 gates swept
(the old read multiplexer's gates for the three bits). The new flop is
clocked from ``clknet_leaf_183_clk_regs`` (8.1 um away) and joins scan
chain 4 ahead of ``u_result.u_accumulator.shadow_set[1].thresholds[59]_reg``:
chain lengths 1230 1231 1230 1231 1231 1231 1230 177 before and 1230
1231 1230 1231 1232 1231 1230 177 after. Clock arrival at the new flop
against the registers it talks to, at placement:

.. list-table::
   :header-rows: 1

   * - register
     - relation
     - skew (ps)
   * - ``u_control.s_axil_rdata[1]_reg``
     - samples the new flop
     - -7.9
   * - ``u_control.lite_rst_reg``
     - sampled
     - +1.6
   * - ``rst_reg``
     - sampled
     - +6.5
   * - ``u_control.clear_toggle_reg``
     - sampled
     - +1.3
   * - ``u_control.clear_copy_reg``
     - sampled
     - -1.0
   * - ``u_result.u_stream.m_axis_tvalid_reg``
     - sampled
     - +2.8

Repair. With 90,977 start cells and 87,560 start nets that the patch did
not touch set dont_touch, hold on the new paths went from -13.6 ps to
met with 4 buffers; setup was not touched (-1.2 ps, the start's own
worst path). 97 cells in all, 171 nets to route.

Route. The round of incremental global routing gave guides for the
171 nets, and the detailed route ran at twelve threads. Its first
attempt stopped after 14 minutes of its first pass with

::

    [ERROR DRT-1231] Pin u_search.u_operand_file.g_entry\[13\].value\[46\]_reg/SE does not have access point

on a flop of the operand file. That pin is on ``net14985``, a branch
of the scan enable's tree with 60 pins between (170.3, 93.2) and
(189.8, 109.4) um, which the patch did not touch (the chain member
beside the new flop takes its scan enable from ``net15080``). The stage
destroyed that net's wires and ran the route once more, which passed
pin access. Violations after each pass of the
second attempt, at 35 to 37 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 1,422
     - 16
   * - 1
     - 1,044 (M2 spacing 515, M2 end-of-line keep-out 147, M1 spacing 105, shorts on M2 and M3 127)
     - 17
   * - 2
     - 1,041 at half way; then ``DRT-1231`` on
       ``u_result.u_collector.entry[6].stored[34]_reg/SE``, also
       untouched, and no progress on one thread for 20 minutes
     - stopped after 37

The route was stopped there: it was not converging, and the session had
no room for its end. The trial therefore has no routed database.

The nets whose pins changed include start nets that the patch only
loads, each of which loses its whole route: the scan enable branch
``net15080`` (66 pins within 13.1 x 12.2 um), the clock leaf
``clknet_leaf_183_clk_regs`` (6 pins), the reset register's output, the
address bits' port buffer outputs (2 to 6 pins, up to 44.3 um long) and
the counters' and thresholds' register outputs. None is long, so the
length of the reroute does not explain 1,044 violations. The router's
report of places and nets is written only when it ends, so neither was
read, and the cause is not known.

Not run
-------

- The trial's final stage, GDS, views, sign-off and own checks, since
  its route had not ended (``frozen`` and ``equiv`` among them, so the
  ``[frozen]`` table's ``except`` list, which names the new flop and the
  fifteen swept gates, has not been read by the command).
- Gate-level simulation of the bench on a patched netlist.
- A run of the tree stage's repair on one thread, or any other change
  that might fix the order of instance headers.
