Setup at SS: the loop's branch and the clock gates
==================================================

This record covers the work on setup at SS after release 1.0: the
reading of the failing paths, three trials of the tree stage started
from the release run's scan-stitched database, one trial of a repair
with a route on the release run's routed database, and the run that
followed (run record "Release 1.1 run" below).

What was read
-------------

``scripts/path_shares.tcl`` wrote the worst path to each endpoint as
JSON, and ``scripts/path_shares.py`` split each path into clock-to-output,
logic cells, buffers (repair, placement and hold buffers), wire and
setup time, with the launch and capture clock arrivals and the
pessimism removed. It read the release run's tree database
(``4_cts.odb``, placement parasitics, after the stage's repair) and its
final database with the flow's extracted parasitics. The 40 endpoints
that fail at sign-off were followed at both. Means by class, in ps;
skew is the launch arrival less the capture arrival less the pessimism
removed:

.. list-table:: Release run, the 40 endpoints that fail at sign-off
   :header-rows: 1

   * - class
     - paths
     - database
     - worst slack
     - logic (cells)
     - buffers (cells)
     - wire
     - clock-to-output
     - setup
     - skew
   * - clock gate enables
     - 5
     - tree / final
     - +5.9 / -29.5
     - 334 (14.8) / 329 (12.8)
     - 164 (5.8) / 180 (7.0)
     - 52 / 78
     - 79 / 70
     - 47 / 47
     - 116 / 125
   * - ``landing``
     - 26
     - tree / final
     - -14.6 / -15.5
     - 398 (19.1) / 395 (18.3)
     - 216 (8.1) / 213 (8.6)
     - 57 / 66
     - 69 / 66
     - 32 / 32
     - 33 / 41
   * - ``entry_valid``
     - 4
     - tree / final
     - -1.7 / -9.7
     - 421 (20.0) / 425 (18.8)
     - 201 (7.5) / 184 (7.2)
     - 45 / 51
     - 67 / 67
     - 32 / 33
     - 39 / 53
   * - SRAM addresses (banks 5 and 6)
     - 4
     - tree / final
     - +15.3 / -9.3
     - 380 (12.2) / 312 (13.0)
     - 189 (6.2) / 232 (8.8)
     - 77 / 102
     - 69 / 64
     - 50 / 50
     - 20 / 53
   * - ``stored_valid``
     - 1
     - tree / final
     - +3.2 / -7.2
     - 410 (17.0) / 443 (18.0)
     - 164 (7.0) / 175 (7.0)
     - 99 / 69
     - 69 / 64
     - 24 / 25
     - 40 / 39

The paths per endpoint are in ``runs/loop_paths.txt``. Reading them:

- The loop's paths are about 740 ps of data path: some 19 levels of
  logic (54%), 8 buffers (29%), wire (8%) and clock-to-output (9%).
  The buffers sit on the loop's own nets, which fan out to the sixteen
  entries (``pending_same``, ``stored_valid``, the victim order), not on
  the operand file's write selects.
- No failing path starts at ``landing``. The worst start at
  ``stored_valid``, ``pending_same``, ``pending_fresh`` and
  ``pending_keep`` in the loop, and at ``slot_landed`` in the bank
  writer. A copy of ``landing`` for the operand file would shorten none
  of them, so the RTL was not changed.
- Between two registers of the loop the skew after pessimism removal
  was 33 ps at the tree and 41 ps at sign-off. The tree builder gave the
  loop's 802 flops (every ungated flop of the scheduler, the issue and
  output registers among them, spread over 140 um) three to four
  levels below their root, so launch and capture diverged high in the
  tree and the 5% derate of the levels below was not given back.
- Each clock gate with a failing enable is clocked 88 to 128 ps ahead
  of its registers, the depth of its own subtree.

Changes
-------

- The tree stage (``flow/flat_branches.tcl``) rebuilds the loop's
  branch after the tree is built: the loop's 598 state registers
  (``landing``, ``a_stored``, ``b_stored``, ``stored_valid``, the
  ``entry_*`` and ``pending_*`` registers, the protect, fetched and dead
  flags), grouped in clusters of at most 24 by halving at the median,
  each cluster on a leaf buffer at its centroid, every leaf on the
  loop's root. The root is hung on the branch of the main tree whose
  arrival brings the registers' mean back to where the builder had it.
  The scheduler's other flops go back to the main tree.
- The tree stage repairs setup to a margin of 25 ps (was 15).
- The ECO stage keeps its threshold-voltage swaps, and where setup still
  fails after them it runs a second session: every move of
  ``repair_timing``, in a round bracketed by ``global_route
  -start_incremental`` and ``-end_incremental``, then a route of the
  changed nets. Its database replaces the swaps' database only if the
  route ends without a violation and its extracted setup and hold are
  better.
- Cloning the clock gates is in ``flow/flat_branches.tcl`` but off
  (``gate_cloning`` in ``flow/config.tcl``), for the reason below.

Trials of the tree stage
------------------------

Each trial ran ``flow/cts.tcl`` on the release run's
``3_3_stitch.odb`` at four threads, the flow's count. Slacks at SS,
placement parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - trial
     - before the stage's repair
     - after setup repair
     - after the stage (``4_cts.rpt``)
     - hold buffers
   * - release run (builder's loop branch)
     - -132.2, TNS -9,249
     - -13.5
     - -14.8, TNS -161.0
     - 2,627
   * - loop branch flattened (run "T3")
     - -149.6, TNS -4,946
     - +1.7
     - +0.8, TNS 0
     - 2,262
   * - loop branch flattened, gates cloned (run "T1")
     - -250.3, TNS -47,882
     - -42.1 at the 2,900th move, when it was stopped
     - not reached
     - not reached
   * - loop branch flattened, each gate on one level of leaf buffers (run "T2")
     - gate clocks 129 to 335 ps, registers up to 468 ps; the gates were hung early on the tree and their registers late
     - stopped before repair
     - not reached
     - not reached

With the loop's branch flat, the skew on the worst path into
``landing`` fell from 26.7 ps (launch 356.8 ps, capture 296.1 ps,
34.0 ps removed) to 16.3 ps (320.6, 269.3 and 35.0 ps), the mean over
the 26 ``landing`` endpoints from 32.8 to 26.3 ps, and their worst slack
at the tree went from -14.6 to +7.4 ps.

Clock gates. The cloning trial (T1) gave every gate with less than
40 ps of enable slack after the tree one ICGx4 clone for each cluster of
at most 24 of its registers, at the cluster's centroid and driving it
without buffers, hung so that the registers kept their arrival. It
moved the gates' clock pins 27 to 110 ps later, as intended, but each
enable, now one net to up to eight clones across the gate's registers,
read from 22 ps better to 176 ps worse before repair (``u_a_gate``:
clock pin from 207.2 to 234.8 to 317.6 ps, enable from -141.0 to
-118.9 to -184.4 ps; ``u_slot_generator.u_stage_1_gate``: enable from
-60.0 to -219.6 to -235.5 ps),
and the stage's repair was at -42.1 ps after 2,900 moves, when the
loop-only trial had ended at +1.7 ps. Cloning stays off. In the
loop-only trial the gates are as the builder leaves them
(``scripts/gate_room.tcl`` on each tree database, placement
parasitics, SS, ps):

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - clock at the gate, release / T3
     - mean clock at its registers, release / T3
     - enable slack, release / T3
   * - ``u_a_gate``
     - 175
     - 232.5 / 170.8
     - 362.4 / 300.5
     - +13.2 / +0.8
   * - ``u_b_gate``
     - 181
     - 232.4 / 195.7
     - 355.4 / 318.3
     - +5.9 / +7.8
   * - ``u_slot_generator.u_stage_2_gate``
     - 124
     - 253.4 / 272.5
     - 360.8 / 380.1
     - +6.6 / +45.7
   * - ``u_slot_generator.u_stage_3_gate``
     - 132
     - 233.0 / 196.3
     - 348.2 / 311.2
     - +26.7 / +31.6
   * - ``u_slot_generator.u_previous_gate``
     - 66
     - 269.9 / 215.4
     - 358.7 / 304.3
     - +24.1 / +16.2

These are after the stage's repair; the release run's final database
read the same enables at -13.2 to -29.5 ps. The gates stay 89 to 130 ps
ahead of their registers in both.

The bar for routing
-------------------

The release run lost 14.7 ps of setup at SS from the tree to sign-off:
``4_cts.rpt`` reads -14.82 ps after the stage's repair and sign-off
-29.47 ps (global route -20.67 ps, the routed database -33.9 ps before
the ECO stage's swaps). Routing was to start only with the tree at
+24.7 ps or better (that loss and 10 ps). The loop-only tree reads
+0.77 ps, 23.9 ps short of that bar. The run below routed it all the
same: it was the one run that the session had time for, and its ECO
stage now has the repair with a route, which the release run's loss
does not include. The bar was not met, and this record does not claim
it.

ECO repair with a route
-----------------------

On pass C the ECO route of two nets after one new buffer held 676
violations, and the stage has since made only threshold-voltage swaps.
The stage's guides came from ``grt::add_net_to_route`` and a plain
``global_route``. A trial ran the stage's script on the release run's
routed database (``5_2_route.odb`` with its extraction) with every move
of ``repair_timing`` in place of the swaps, and with the repair
bracketed by ``global_route -start_incremental`` and
``-end_incremental`` in place of those guides, at three threads:

- The repair took setup at SS from -33.9 to -4.5 ps on the parasitics
  that the stage reads (the SPEF, with estimates for the changed nets):
  1,378 cells resized (1,141 of them swaps), 112 buffers inserted, 5
  cells cloned; no hold miss was found. 1,241 nets lost their wires.
- ``global_route -end_incremental`` and the router ran without an error
  and without DRT-1231. The router's track assignment read every net's
  guides (706,519), and each of its iterations took 56 minutes and 2.8
  hours of processor time, at 32 GB.
- Violations: 8,200 after the first iteration, 972 after the second.
  The trial was stopped in the third iteration, to free the memory for
  the run below; it was not routed to the end, and its database was not
  extracted or judged.

The incremental round therefore routes without the stop seen on pass C,
and its violations fell as a full route's do (39,727, 10,634, 8,867,
502, 26 in the release run's detailed route), but whether it ends clean,
and in what time at the flow's twelve threads, was not seen in this
trial. The ECO stage runs it only where the swaps leave setup failing,
and keeps the swaps' database if the route leaves a violation after one
retry.

Release 1.1 candidate run
-------------------------

``make signoff`` at commit 2328452 ran in a fresh clone with an empty
build folder, the specification folder beside it, at the flow's
threads. Its stages to the tree equal the loop-only trial's (the same
``4_cts.rpt``). Setup at SS, func, in ps, against the release run:

.. list-table::
   :header-rows: 1

   * - stage
     - release run
     - candidate run
   * - tree, after its repair (placement parasitics)
     - -14.8, TNS -161.0
     - +0.8, TNS 0
   * - global route, after its repair (global-route parasitics)
     - -20.7, TNS -955.8
     - -10.3, TNS -82.2
   * - detailed route (extracted)
     - -33.9, TNS -1,117.7
     - -15.4, TNS -195.0
   * - ECO stage, after the swaps (extracted)
     - -29.5, TNS -282.8
     - -10.2, TNS -17.5

Hold at the ECO stage: +0.3 ps, both corners loaded. Hold buffers:
2,262 at the tree and 126 at global routing. The detailed route ended
with no violation.

Where the swaps left setup failing, the ECO stage's repair with a route
ran: its repair took setup to +10.5 ps on the stage's parasitics (166
cells resized, 105 of them swaps, 41 buffers, one clone; no hold miss),
and 470 nets lost their wires. Its route had reached 70% of the
router's first iteration, with 1,464 violations at 36 GB, after
30 minutes at twelve threads, and at that pace it could not have ended,
with the final stage, views and sign-off after it, in the time left.
The run was stopped there. Commit f1c70e3 turns the repair with a route
off, and in the same build folder ``make gds views`` rebuilt the ECO
stage (the one stage whose script changed) and the stages after it,
then ``signoff run --record`` and the own checks ran, as the recipe of
``make signoff`` does after its build. Every other database is the
clean build's at 2328452, whose flow equals f1c70e3's up to the ECO
stage. This is therefore not one invocation from an empty folder at
one commit; a clean ``make signoff`` at f1c70e3 is expected to build the
same databases, since the stages repeat exactly at a fixed thread count,
but that was not run.

Its sign-off, in the same build folder after the ECO stage's rebuild
at f1c70e3 (``signoff run --record``, then the own checks)::

    SIGNOFF FAIL durazno_hse (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - candidate run
   * - setup, func, SS
     - -29.5 ps, TNS -282.8 ps, 40 endpoints (pending)
     - -10.2 ps, TNS -17.5 ps, 3 of 18,398 endpoints (pending);
       ``stored_valid[0]_reg`` to ``landing[1][32]_reg``
   * - setup at TT and FF
     - +143.2 and +183.6 ps
     - +126.4 and +169.1 ps
   * - hold at FF, SS, TT
     - +1.6, +7.1, +6.1 ps
     - +0.3, +18.1, +11.3 ps (func)
   * - slew at SS, limit 320 ps
     - 310.1 ps
     - **321.6 ps, failed**: 3 pins over in func and in shift, the worst
       ``place13335/A`` (321.6 ps) and ``_118693_/B`` (320.9 ps)
   * - clock slew at TT
     - 47.6 ps
     - 52.1 ps
   * - port register skew, clk, SS
     - 32.5 ps
     - 24.9 ps
   * - static drop
     - VDD 1.33%, VSS 0.86%
     - VDD 1.32%, VSS 0.86%
   * - power at TT on the workload
     - 99.3 mW
     - 98.5 mW
   * - standard cells, SLVT share (own check)
     - 88,215 placed cells; 9.7%
     - 87,658 standard cells; 9.0% (7,925)
   * - hold buffers
     - 2,627 at the tree, 136 at global routing
     - 2,262 at the tree, 126 at global routing
   * - DRC, LVS, router
     - clean
     - clean (0 router violations; the deck on its windows)

Every own check passed: the four-state simulation, the scan shift
through ``6_final.v`` (8 chains, 8,791 flops, 1,487 cycles), the SLVT
share, the operand file ports and region, and the lite_clk skew
(+11.5 ps at SS, -9.5 ps at FF). ``lock`` passed.

The new failure is slew at SS: three pins 0.9 to 1.6 ps over the
Liberty's 320 ps, which the release run met with 9.9 ps to spare. The
global-route stage repairs slew to a 10 ps margin on global-route
parasitics, and the ECO stage's swaps do not look at slew; the pins'
drivers were not read in this session. The run's ``runs/signoff.csv``
was not committed: the committed one stays the release run's. The
layout picture of the candidate run's final database is
``doc/figures/layout_candidate.png`` (``scripts/layout_picture.py``).

Stage times (s): synthesis 132, floorplan 13, scan 8, grid 115, global
placement 894, placement 274, stitch 131, tree 3,712, global route
1,102, detailed route 4,394, the repair with a route stopped after some
40 minutes; then ECO stage 436, final 190.

ECO stage: flavours of clock buffers
------------------------------------

After the candidate run, the final database was read at SS with its
extraction (``6_final.odb``, ``6_final.spef``):

- The three pins over the slew limit, ``place13335/A`` (321.6 ps),
  ``_118693_/B`` (320.9 ps) and ``_119913_/B`` (320.4 ps), are loads of
  one net, ``net13336``: 43 loads spread over x 180 to 212 um, 26.9 fF of
  wire and 50.6 fF in all, driven by ``place13336`` (``BUFx5``, LVT). Its
  output slew is 105 ps at the driver; the rest is the wire's
  resistance.
- The worst path, ``stored_valid[0]_reg`` to ``landing[1][32]_reg``
  (-10.2 ps), has every cell at the fastest flavour (SLVT) after the
  ECO stage's swaps, so swaps of data cells have nothing left on it. It
  is launched at 298.8 ps of clock arrival and captured at 250.4 ps
  (282.8 ps with the pessimism removed): the loop's flat branch still
  leaves 16 ps of skew against the path.

The clock buffers are LVT (``BUFx8`` at the loop's leaves), and their
SLVT and RVT flavours share the footprint and pins, so a leaf can be
made faster or slower without touching a wire. ``flow/eco_vt.tcl``, run
by the ECO stage in swaps mode after ``repair_timing``'s swaps:

- reads the routed extraction again (``repair_timing`` reads its
  swapped cells' nets from placement, which read 3.8 ps optimistic on
  this database: -6.4 ps in the stage against -10.2 ps on the
  extraction);
- makes the driver of every load pin over 304 ps of slew at SS (5%
  under the limit) the fastest flavour;
- for each path under +5 ps, tries the buffer that drives the capturing
  register one flavour slower and the one that drives the launching
  register one flavour faster, one move at a time with a full timing
  update, and keeps a move only where setup at SS improves (worst
  slack, else total negative slack with the worst slack no worse), hold
  stays met at both loaded corners, the hold slack at the buffer's
  registers stays at 5 ps or no worse than before (the typical corner is
  not loaded in the stage, and lies between the two), and no clock pin
  of its registers gets more slew than the worst clock pin had before
  the stage (79.0 ps at SS);
- runs ``repair_timing``'s swaps once more for the paths that the moved
  edges made critical, and then the same two steps again.

Each move's full update was needed: after a swap of a clock buffer the
timer's incremental worst slack read -1,194 ps where its paths read
-10.2 ps. The slew step reads the timer's own report of pins over the
limit and stops on any line that it does not read; fed a copy of that
report with one line altered (a word after ``(VIOLATED)``), it stopped
with "unread line in the slew report".

Two trials ran the ECO stage's script on the candidate run's routed
database (``5_2_route.odb``), each in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - trial
     - parasitics of the skew step
     - swaps (clock buffers kept)
     - setup at SS, the stage's extraction
     - hold
   * - E2
     - the stage's (estimates for the swapped cells' nets)
     - 577 (5)
     - +0.5 ps, TNS 0
     - +0.3 ps
   * - E3 (the flow of commit d9f46d1)
     - the routed extraction, read again
     - 738 (8 moves on 7 buffers; ``clkbuf_loop_24`` went to RVT and
       back)
     - +5.3 ps, TNS 0
     - +0.3 ps

E3's kept clock moves: ``clkbuf_loop_26`` to RVT (19 registers, setup
-10.2 to -7.3 ps), ``clkbuf_loop_27`` to SLVT (-7.3 to -4.1),
``delaybuf_16_clk`` to RVT (one clock gate, ``u_previous_gate``; -4.1
to -0.0), then after the second swaps ``clkbuf_loop_13``,
``clkbuf_leaf_126_clk_regs`` and ``clkbuf_loop_12`` to SLVT, to +4.5 ps,
and ``clkbuf_loop_24`` to RVT and back, to +5.3 ps. The lowest hold slack
at a moved buffer's registers was 7.8 ps. Every cell of the slew step's
three nets went to SLVT (``place13336``, ``place13299``,
``place12994``); no pin was over 304 ps with a driver that could go
faster. The ECO stage took 1,007 s, against 436 s.

E2's final database went through the final stage, the GDS and
``signoff run`` (a run of its own, without ``--record``): every check
that ended passed, electrical among them (slew at SS now under 320 ps),
and the slack group failed only its pending row: "nothing fails under
the pending row durazno_hse:slack:setup/func/SS: remove the row". That
run was stopped in its routing check, to free the processors for the
clean run below. The setup row was therefore taken off
``signoff/pending`` (commit fc94d78).

Release 1.1 run
---------------

``make signoff`` at commit fc94d78 (the flow of d9f46d1, no pending
row) from an empty build folder ended SIGNOFF PASS, with setup at SS
+1.4 ps; its record is runs/release_1_1.rst. Its detailed route was not
the candidate run's (-14.0 ps routed against -15.4 ps), so its ECO stage
made its own moves: six clock buffers and 710 data cells and slew
drivers, from -14.0 to +1.4 ps. The bar for routing (+24.7 ps at the
tree) was not met in that run either: its tree read +0.8 ps, and the ECO
stage recovered the loss from tree to sign-off without a route.
