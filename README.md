# Durazno-HSE

Durazno-HSE is the harmonic-summing pulse search engine of a pulsar survey
processor. It takes the spectrum of one dedispersed trial from the FFT
engine on a 32-bit AXI4-Stream, forms bin and half-bin powers, normalises
them by the median of each 32-bin block, stores a segment of 4,096 powers
in eight SRAM banks, and sums 32 harmonics of every top index in five
stages. Sums that reach a stage threshold leave as 64-bit candidate
records on a second AXI4-Stream. Thresholds, counters and status are on an
AXI4-Lite slave. The block is hardened flat in ASAP7 with ten SRAM macros,
at 1.2 GHz.

![Routed block](doc/figures/layout.png)

The picture shows the final database of the release 1.2 run
(runs/release_1_2.rst), the release 1.1 layout with the ECO of release
1.2: the eight banks along the north edge, the block
buffer in the south-west corner and the hit queue in the south-east
corner (dark grey). Only flip-flops keep their register names after
synthesis, so they carry the unit colours: ingest blue, scheduler
orange, operand file red, result path green, control purple. The
scheduler loop's registers stand in the block of sixteen columns where
global placement held them. Other cells, the clock and hold buffers
among them, are light grey. `scripts/layout_picture.py` drew it from
that database written out as DEF. Wires and fill are not drawn.

## Targets and results

The figures come from the release 1.2 run (runs/release_1_2.rst): one
invocation of `make signoff` at commit 4944483 in a fresh clone whose
build folder held only the kept start database. `make start` found the
start up to date, and the run then made the ECO from an empty
`build/eco` (synthesis, patch, route, ECO stage, final stage, GDS and
views), ran `signoff run --record` on the final database and then the
project's own checks on the same database. The RTL is that of commit
a6792cd and the constraints are those of commit 708fb10. The layout is
the release 1.1 run's but for the ECO: 98 cells added, 15 removed, 105
changed in threshold voltage, none moved, and 472 nets rerouted.
Timing is on extracted parasitics with propagated clocks, 5% derates and 25 ps setup uncertainty. The SRAM views are
typical-only, so the figures that rest on them are estimates.

| target | required | measured (release 1.2 run) |
| --- | --- | --- |
| core clock, setup | 833 ps at SS | WNS +1.6 ps, no endpoint failing (func, SS); TT +127.2, FF +169.8 |
| hold | met at every corner | +0.6 ps at FF, +17.4 at SS, +11.2 at TT, both modes |
| scan shift at 200 MHz | met | setup +2,417.9 ps at SS |
| clock slew | 60 ps at TT (sign-off's ASAP7 bar) | 54.3 ps, no clock pin over |
| port register skew | 5% of the period (41.65 ps for clk) | 26.7 ps at SS |
| static drop | 3% on each rail | VDD 1.32% (9.2 mV), VSS 0.86% (6.1 mV) |
| electrical limits | Liberty's | met: slew at most 300.3 ps (SS) and 312.6 ps (FF) against 320 ps, capacitance at most 12.2 fF against 23.0 fF |
| AXI4-Lite clock | 600 MHz, synchronous | lite_clk 13.5 ps after clk at SS, 8.4 ps before at FF, at the exchange registers (own check, at most 30 ps) |
| cycles a segment | at most 1.22 x 32,768 / LANES | 12,005 at three lanes (1.099) |
| size | about 50,000 placed cells | 87,741 placed cells, 81,296 after synthesis (see below) |
| outline | about 1.4:1, 52% starting utilisation | die 215.136 x 155.520 um (33,458 um2), 51.8% at the floorplan, 55.0% final, frozen |
| operand file ports (8 write, 6 read at three lanes) | worst slack of each at SS and FF | write 211.3 to 449.8 ps setup at SS, 132.9 to 212.5 ps hold at FF; read 26.4 to 212.4 ps setup at SS, 88.3 to 139.0 ps hold at FF (own check on the final database) |
| operand file region | no global-route overflow | no gcell over capacity on any layer in (125.5, 60.6) to (208.4, 106.2) um; M2 the fullest at 84.0% (the start's global route, which the ECO keeps) |
| SLVT share | at most 32% of instances | 9.4% (8,235 of 87,741) |
| signal layers | M1 to M7, one M7 track in three reserved | 713.2 um of wire on M7, none above |
| DRC, LVS, routing | clean | 0 router violations, sign-off's routing check clean, 0 markers beyond the stock rules (71 of 352 windows), LVS passed |
| power | reported | 98.5 mW at TT on the workload, 62.9 mW of it in the SRAMs and 8.7 mW in the clock |
| scan chains | eight, shifting | 8,792 flops in eight chains shifted through `6_final.v` in 1,488 cycles, chain 7 (177 flops) on lite_clk |

Size. The first estimate was about 50,000 placed cells. The frozen RTL at
three lanes synthesises to 81,274 cells, because the ingest path alone
takes about 28,000 (27,728 in the trial synthesis) and the search path
about 38,000. Hold buffers went from about 5,200 in pass B to 2,763 in
the release run and 2,388 in the release 1.1 run, to which the ECO of
release 1.2 added 5.

## Status

Release 1.2 is signed off. It carries `STATUS.OUTPUT_STALL` and version
2 of `ID` (doc/interface.rst) as an ECO on the release 1.1 layout, so
the released layout is the ECO's: `make signoff` at commit 4944483
found the kept start up to date, made the ECO and ended SIGNOFF PASS
with every own check passing (see Release 1.2 below). The table above, the picture, the hand-off views and `runs/signoff.csv` are
that run's.

- Setup margin. +1.6 ps at SS is thin (+1.4 ps in release 1.1; trial
  E3 reached +5.3 ps on the candidate run's routed database), and hold
  at FF is +0.6 ps. The ECO stage judges hold at SS and FF only; TT is
  judged by the sign-off command (+11.2 ps).
- The ECO's route holds every net that the patch leaves untouched as
  fixed metal and routes the changed nets, the nets whose wires cross
  the new cells and, attempt by attempt, the held nets that the
  router's own checker finds in a violation with a routed wire
  (`eco/route.tcl`). It needed four attempts for release 1.2 (480 nets
  routed of 87,732). The router does not judge corner spacing against
  the held wires while they stand as special wires, so the check after
  each attempt is what keeps sign-off's routing check clean; a change
  whose route does not settle in five attempts stops the stage.
- The flow's own ECO stage still routes a change (a hold buffer, say)
  with every other wire free to move, and its repair with a route
  (every move of `repair_timing`, in a round bracketed by incremental
  global routing) stays off. In the release 1.2 run the stage made
  threshold-voltage swaps only and routed nothing, so whether that
  repair now serves timing repair was not shown.
- Repair beyond the patch. The flow's ECO stage keeps its setup margin
  of 20 ps for every path, so in the release 1.2 run its 105
  threshold-voltage swaps were not limited to the paths that the patch
  changed. `frozen` allows resized cells. A margin of 0 for the ECO
  flow was not tried.
- Runtime. `make signoff` took 3 h 31 min (2 h 54 min to the final database) in the release 1.1 run, and 1 h 42 min in the release 1.2 run with the kept start (49 min of it in the ECO's four route attempts).
- Size, as above.
- The DRC deck reads 71 of the die's 352 windows.
- At four lanes the scheduler holds issue for 12 cycles a segment while
  the hit collector drains the workload's early hits, which the cycle
  model once left out. The model now runs the collector and matches the
  RTL at three to six lanes (9,407 cycles a segment at four). The hold
  grows with the density of hits near a segment start and was measured
  at the workload's density only.
- The four-state simulation holds each reset for exactly its minimum,
  but the `rst_n` minimum of 4 edges is not tight for the control
  outputs: with `rst_n` held for 3 edges every case still passes, and
  with 1 or 2 edges two of the three (runs/own_checks.rst). A change
  that makes the fourth edge too short for the state behind it is not
  caught by that simulation.
- The LEF leaves the reserved M7 tracks open, but OpenROAD's global
  router still routes round the block on M7, so a chip flow needs its
  own guides for the buses (doc/integration.rst).

## Release 1.2

Release commit: **4944483**. `make signoff` ran there once, in a fresh
clone with the specification's folder beside it, whose build folder
held only a link to the kept start database, and ended
(runs/release_1_2.rst, Release run 4):

    SIGNOFF PASS durazno_hse: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed, `lock` passed, and `make signoff` exited 0 after
6,119 s. The README's table, the picture, `runs/signoff.csv` (as
the run rewrote it) and the tables of doc/integration.rst come from
that run, and `make views` wrote every hand-off view from its final
database. The commits after 4944483 add records and empty
`signoff/pending`; they change no input of the flow and no check of
sign-off. One later commit changes an own check: the four-state
simulation now holds both resets for exactly their minimum lengths in
three orders of release. It passed on the release RTL
(runs/own_checks.rst); `make signoff` was not run again after it.

The change of function is in the RTL (commit a6792cd), the testbench
and the documents. The flow from RTL stays as it is and runs in CI
through placement on the new RTL, but the released layout is the ECO's.

The start. `make start` rebuilds the release 1.1 database from the
repository's history at fc94d78 and compares it with the signed-off
run. Its GDS (2384fce3), final netlist, synthesis netlist and placed
database equal the signed-off run's byte for byte, and every database
from the tree stage on equals the signed-off run's in layout content:
every component, pin, via, net with its wiring, special net and routing
guide (`eco/content.tcl`, `eco/content.py`). The database files differ
in OpenDB's order of master headers, which timing repair at four threads
leaves as it happens to run; the start therefore repairs on one thread,
where two runs wrote equal bytes and where the order of the nets, which
steers the detailed router, is the signed-off run's. The start was built
from an empty folder and passed this comparison in an earlier session;
the release run found it up to date by content.

The ECO. It finds the four changed registers (the new `STATUS` bit and
`s_axil_rdata` bits 1, 8 and 9) on generic gates, copies their cones
from the new RTL's synthesis, sweeps 15 gates, clocks the new flop from
`clknet_leaf_183_clk_regs`, 8.1 um away, within 8 ps of the registers
it talks to, puts it on scan chain 4 (1,231 to 1,232 flops) and repairs
hold on the new paths with 5 buffers (`eco/patch.tcl`). The route
(`eco/route.tcl`) holds every other net's wires as fixed metal and
routes the 172 changed nets, 292 nets whose wires crossed the new cells
and 16 held nets that the router's checker named in three attempts;
the fourth ended with no violation. The flow's ECO stage then made
105 threshold-voltage swaps and no other change.

| | setup SS | hold FF | slew FF (worst) |
| --- | --- | --- | --- |
| release 1.1 (and the start, by content) | +1.405 ps | +0.649 ps | 312.6 ps |
| release run 2 (every wire routed again) | -4.826 ps | +2.064 ps | 329.5 ps, 13 pins over 320 |
| release 1.2 (run 4) | +1.647 ps | +0.649 ps | 312.6 ps |

`frozen` passed: 98 cells added, 15 removed, 105 resized, none
moved, 472 nets rerouted, and the clock tree changed only by the new
flop. `equiv` passed against the new RTL's synthesis.

## Release 1.1

Release commit: **fc94d78**. `make signoff` ran there once, in a fresh
clone with an empty build folder and the specification's folder beside
it, and ended (runs/release_1_1.rst):

    SIGNOFF PASS durazno_hse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, `lock` passed, and `make signoff` exited 0. The
figures of the README's table and `runs/signoff.csv`, which the run
rewrote and which is committed as written, come from that run, and
`make views` wrote every hand-off view from its final database
(doc/integration.rst, whose tables were drawn from those views). The
commits that followed, until the work on release 1.2, added records and
changed no input of the flow or of sign-off. Release 1.1's final
database is the start of release 1.2's ECO.

## Release 1.0

Release commit: **8b22d9b**. `make signoff` ran there once, in a fresh
clone with an empty build folder, and ended (runs/release_run.rst):

    SIGNOFF OPEN durazno_hse (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0 was not signed off: setup at SS missed by 29.5 ps (TNS
-282.8 ps, 40 of 18,398 endpoints) and stood in `signoff/pending`. Its
figures are in runs/release_run.rst. The release 1.1 candidate run
(commit 2328452, ECO stage rebuilt at f1c70e3; runs/closure_loop.rst)
reached -10.2 ps and failed slew at SS on three pins (321.6 ps against
320 ps).

## Surviving mutants

Six drawn mutants survive, although both bars are met; the release 1.1
run's sign-off lists the same six. With the release 1.2 RTL the mutants
are drawn again and the same six survive in the release 1.2 run, the
second of them numbered 20 in place of 19; the one mutant drawn in the new logic (number 7,
`!m_axis_tready` stuck at 1) is caught. Each was run in step with the design in every run of the bench,
with every output port compared in every cycle after the first reset,
and none differed. The reasons, from reading the mutated RTL:

| mutant | change | why no port can see it | shown by (each port compared in every cycle, with the mutant applied by hand) |
| --- | --- | --- | --- |
| 6 | `slot_generator.sv:140`, bit 5 of `base` stuck at 1 in `power[7]` of lane 0, which feeds only the keep hint of the second word | the changed term counts only when the next group's item starts in the item's first word, and the item then ends in that word and does not request the second, so the hint is dropped at the generator's last stage | ports equal in 18 runs; all 32,768 groups and harmonics computed: the hint changes for 2,016, none of which requests the word |
| 20 | `result_path.sv:38`, `slot_valid` stuck at 1 in lane 0's valid | `lane_valid` and `slot_valid` are registered from `issue_valid` at one edge and `lane_valid` is low without it, so the two differ only in the cycle after the first edge of a reset. The lane power then reaches the running sums inside the reset, and the first slot after it starts group 0, whose group start clears them before any compare | ports equal in 18 runs; lane valid without slot valid seen only inside a reset |
| 26 | `gather_scheduler.sv:52`, in the sorter of the dispatching slot's fetches that frees entries at a release, the AND of the compare of places 4 and 6 stuck at 0 | the AND is 1 only with two fetches, and the last slot of a segment fetches on bank 7 alone at three to six lanes (harmonics 29 and 31 of group 1,023, with 25 and 27 at four lanes) | ports equal in 18 runs; banks of the last slot computed for three to six lanes; 89 releases in 14 runs, none with two fetches |
| 29 | `gather_scheduler.sv:371`, bit 4 of a bank stuck at 0 in the compare of requests 0 and 1 of the next slot | requests 0 and 1 are words w and w + 1 of lane 0, never on one bank | ports equal in 18 runs; all 1,024 words computed |
| 93 | `gather_scheduler.sv:650`, reset of `landing` lost | the write selects stay on for one more cycle inside the reset. The entries they write are invalid and loaded with zero at the next reset edge, and the tag state takes none of them | ports equal in 18 runs; the extra cycle of write selects seen inside a reset only |
| 104 | `candidate_stream.sv:63`, `!rst` dropped from the last flag | `m_axis_tlast` stays high for one more cycle inside a reset that cuts an end-of-segment record, with `m_axis_tvalid` low. The last flag counts only with `m_axis_tvalid`, and the design without the mutant also shows it high with `m_axis_tvalid` low, at a reset's first edge and after a last record that nothing follows, so no test is added | ports equal in 18 runs; a scratch run that held two end-of-segment records at the output showed the extra cycle |

These verdicts rest on reading, on the in-step runs at three lanes and on
the computed cases in the last column, not on a proof.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the
  derivation of sizes, margins and the cycle bound
- `doc/interface.rst`: ports, registers, records, framing and resets
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review table and the runs that cover it
- `runs/runs.rst`: the table of runs and a record of each

## Building and testing

The project needs the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus Verilog,
KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. Python 3 runs the reference model and
the case generator.

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's unit tests and the
four-state simulation, then
`signoff run signoff/durazno_hse.toml --only lock,design,bench,mutants,coverage`
beside the flow through a quick, legalised global placement
(`QUICK_PLACEMENT=1`, without the timing-driven passes), the floorplan
check on that placement and `signoff run --early` on it.

| command | what it does |
| --- | --- |
| `make lint` | Verilator lint of the RTL |
| `make model` | unit tests of the reference model |
| `make four-state` | Icarus four-state simulation from an unknown start: both resets at their minimum lengths, released together, `lite_rst_n` first and `rst_n` first, and a run without the lite reset that must fail (runs/own_checks.rst) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-bench` | sign-off's design and bench checks |
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place`, `stitch`, `cts`, `global-route`, `route`, `eco`, `final` | flow stages, each saving a database under `build/flow/`; a stage is rebuilt when the content of its scripts changes (stamps in `build/flow/stamps/`), not their dates |
| `make gds`, `make views` | the GDS stream and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/flow/views/` |
| `make own-checks` | the project's own checks on the final database (runs/own_checks.rst) |
| `make start` | the release 1.1 database rebuilt from the repository's history at fc94d78 in `build/start/fc94d78/tree` (each stage kept by content; the tree, global-route and ECO stages repair on one thread), then compared with the signed-off run: `1_synth.v`, `3_3_stitch.odb`, `6_final.gds` and `6_final.v` by SHA-256 (`eco/start.sha256`), the databases from `4_cts.odb` on by layout content (`eco/content.tcl`, `eco/content.py`, `eco/start_content.sha256`); it fails where one differs, and runs again when the content of its own files changes. From an empty folder it takes about six hours |
| `make FLOW_BUILD=build/eco FLOW_FROM=eco gds views` | the patch of the start database (`eco/patch.tcl`, written as `5_2_patch_placed.odb`), its route (`eco/route.tcl`, up to five attempts, each checked by the router's checker in `eco/route_check.tcl`, written as the routed `5_2_route.odb`), the flow's ECO stage without clock-buffer swaps, the final stage, the GDS and the views in `build/eco/`; the route holds every untouched net's wires; `ECO_ROUTE=all_nets` (every wire routed again) or `changed_nets` (the changed nets, other wires free) and `ECO_THREADS` (the route's threads) are for trials only |
| `make signoff` | `make start`, the ECO from an empty `build/eco` to the views, then `signoff run -D flow=build/eco` (with `[frozen]` against the start) and the own checks; it takes hours |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gather_cycles.py` | cycle model of the gather scheduler |
| `scripts/layout_picture.py DEF PNG` | the layout picture (run with `$PYTHON_EXE`) |
| `CHECK_DB=DB openroad -no_init -exit scripts/power_drop.tcl` | static drop of both rails with sign-off's sources and powers, and the maps' data |
| `CLOCK_DB=DB openroad -no_init -exit scripts/clock_tree_report.tcl` | clock insertion, skew, clock-pin slew, SRAM and loop arrivals at SS, TT and FF |
| `GATE_CORNER=SS\|FF GATE_DB=DB [GATE_SPEF=SPEF] GATE_OUT=FILE openroad -no_init -exit scripts/gate_room.tcl` | a report of each clock gate's enable slack and of the setup and hold slack into and out of its registers, at one corner, on extracted or (without a SPEF) placement parasitics (runs/gate_room.rst) |
| `PATH_DB=DB [PATH_SPEF=SPEF] PATH_OUT=JSON [PATH_COUNT=N] openroad -no_init -exit scripts/path_shares.tcl`, then `python3 scripts/path_shares.py [--endpoints FILE] [--summary] JSON` | the worst setup path to each endpoint at SS, split into clock-to-output, logic, buffers, wire, setup and skew (runs/closure_loop.rst, runs/loop_paths.txt) |
| `python3 scripts/view_tables.py VIEWS --run NAME --report REPORT_JSON [--mode func]` | the clock insertion, input and output tables of the integration notes, from the Liberty views and sign-off's `report.json` of the same database |
