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

The picture shows the final database of the release 1.1 run
(runs/release_1_1.rst): the eight banks along the north edge, the block
buffer in the south-west corner and the hit queue in the south-east
corner (dark grey). Only flip-flops keep their register names after
synthesis, so they carry the unit colours: ingest blue, scheduler
orange, operand file red, result path green, control purple. The
scheduler loop's registers stand in the block of sixteen columns where
global placement held them. Other cells, the clock and hold buffers
among them, are light grey. `scripts/layout_picture.py` drew it from
that database written out as DEF. Wires and fill are not drawn.

## Targets and results

The figures come from the release 1.1 run (runs/release_1_1.rst): one
invocation of `make signoff` at commit fc94d78 in a fresh clone with an
empty build folder, which built every stage, the GDS and the views, ran
`signoff run --record` on the final database and then the project's own
checks on the same database. The RTL and constraints are those of
commit 708fb10. Timing is on extracted parasitics with propagated
clocks, 5% derates and 25 ps setup uncertainty. The SRAM views are
typical-only, so the figures that rest on them are estimates.

| target | required | measured (release 1.1 run) |
| --- | --- | --- |
| core clock, setup | 833 ps at SS | WNS +1.4 ps, no endpoint failing (func, SS); TT +126.8, FF +170.8 |
| hold | met at every corner | +0.6 ps at FF, +15.8 at SS, +10.7 at TT, both modes |
| scan shift at 200 MHz | met | setup +2,419.4 ps at SS |
| clock slew | 60 ps at TT (sign-off's ASAP7 bar) | 54.3 ps, no clock pin over |
| port register skew | 5% of the period (41.65 ps for clk) | 26.5 ps at SS |
| static drop | 3% on each rail | VDD 1.32% (9.2 mV), VSS 0.86% (6.1 mV) |
| electrical limits | Liberty's | met: slew at most 300.3 ps (SS) and 312.6 ps (FF) against 320 ps, capacitance at most 12.2 fF against 23.0 fF |
| AXI4-Lite clock | 600 MHz, synchronous | lite_clk 14.7 ps after clk at SS, 6.7 ps before at FF, at the exchange registers (own check, at most 30 ps) |
| cycles a segment | at most 1.22 x 32,768 / LANES | 12,005 at three lanes (1.099) |
| size | about 50,000 placed cells | 87,658 placed cells, 81,274 after synthesis (see below) |
| outline | about 1.4:1, 52% starting utilisation | die 215.136 x 155.520 um (33,458 um2), 51.8% at the floorplan, 55.0% final, frozen |
| operand file ports (8 write, 6 read at three lanes) | worst slack of each at SS and FF | write 211.3 to 449.8 ps setup at SS, 133.1 to 212.6 ps hold at FF; read 26.3 to 212.2 ps setup at SS, 88.5 to 139.1 ps hold at FF; table in runs/release_1_1.rst |
| operand file region | no global-route overflow | no gcell over capacity on any layer in (125.5, 60.6) to (208.4, 106.2) um; M2 the fullest at 84.0% |
| SLVT share | at most 32% of instances | 9.3% (8,130 of 87,658) |
| signal layers | M1 to M7, one M7 track in three reserved | 709.8 um of wire on M7, none above |
| DRC, LVS, routing | clean | 0 router violations, 0 markers beyond the stock rules (71 of 352 windows), LVS passed |
| power | reported | 98.5 mW at TT on the workload, 62.9 mW of it in the SRAMs and 8.7 mW in the clock |
| scan chains | eight, shifting | 8,791 flops in eight chains shifted through `6_final.v` in 1,487 cycles, chain 7 (177 flops) on lite_clk |

Size. The first estimate was about 50,000 placed cells. The frozen RTL at
three lanes synthesises to 81,274 cells, because the ingest path alone
takes about 28,000 (27,728 in the trial synthesis) and the search path
about 38,000. Hold buffers went from about 5,200 in pass B to 2,763 in
the release run and 2,388 in the release 1.1 run.

## Status

The layout is signed off at release 1.1. The RTL at this commit carries
the function of release 1.2, `STATUS.OUTPUT_STALL` and version 2 of
`ID` (doc/interface.rst), which is released as an ECO on the release
1.1 layout, so that the released layout is the ECO's. Release 1.2 is
not made, and no layout with the new function is signed off (see
Release 1.2 below). The start is now shown to be the release 1.1
database, but the first `make signoff` of release 1.2 failed in the
ECO's route. The second, at commit 45cd168, routed clean and ended
`SIGNOFF FAIL` with `frozen` and `equiv` passing, setup at SS -4.8 ps
and 13 slews over the limit at FF (see Release 1.2 below). The table above and the hand-off views remain
those of release 1.1, on the RTL of commit 708fb10.

- Setup margin. +1.4 ps at SS is thin (trial E3 reached +5.3 ps on
  the candidate run's routed database; the release 1.1 run's detailed
  route differed from it), and hold at FF is +0.6 ps. The
  ECO stage judges hold at SS and FF only; TT is judged by the sign-off
  command (+10.7 ps).
- The ECO's route. Routing only the changed nets stops on DRT-1231 at
  an untouched scan-enable pin, on every start tried; a second route in
  the same session then kept 677 violations that no iteration worked
  on, which failed the first `make signoff` of release 1.2.
  `eco/patch.tcl` now destroys every signal wire and keeps the guides
  from the start. On the release 1.1 database that route ended with no
  violation in 68 minutes, but as a new route of the whole block it
  took setup at SS from +1.4 to -4.8 ps in sign-off (the scheduler
  loop, which release 1.1 closed with clock-buffer swaps that the ECO
  flow may not make) and put 13 pins over the slew limit at FF (329.5
  ps against 320); the ECO stage's threshold-voltage swaps recovered
  neither (`signoff/pending`, `release_1_2_eco`). A route that keeps
  the start's other wires (changed nets routed in a scratch session
  with the held nets made special, as the sign-off command's notes
  describe) was not tried.
- ECO changes that need a route in the flow's own ECO stage. The ECO stage's repair with a route
  (every move of `repair_timing`, in a round bracketed by incremental
  global routing) is off: on the candidate run its route of 470 nets
  took 30 minutes for 70% of the router's first iteration at twelve
  threads. On the release run's routed database the same round routed
  without the DRT-1231 stop of pass C, from 8,200 violations to 972 in
  two iterations, and was stopped there; whether it ends clean, and
  when, is open.
- Runtime. `make signoff` took 3 h 31 min (2 h 54 min to the final database) in the release 1.1 run.
- Size, as above.
- The DRC deck reads 71 of the die's 352 windows.
- At four lanes the scheduler holds issue for 12 cycles a segment while
  the hit collector drains the workload's early hits, which the cycle
  model once left out. The model now runs the collector and matches the
  RTL at three to six lanes (9,407 cycles a segment at four). The hold
  grows with the density of hits near a segment start and was measured
  at the workload's density only.
- The LEF leaves the reserved M7 tracks open, but OpenROAD's global
  router still routes round the block on M7, so a chip flow needs its
  own guides for the buses (doc/integration.rst).

## Release 1.2

Release 1.2 is not signed off. Its change of function is in the RTL,
the testbench and the documents, and `make signoff` makes its ECO from
the rebuilt release 1.1 database, but that layout fails sign-off on
setup at SS and slew at FF (runs/release_1_2.rst; `signoff/pending`).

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
steers the detailed router, is the signed-off run's. Rebuilds at four
threads had the nets in another order and routed otherwise.

The ECO. It finds the four changed registers (the new `STATUS` bit and
`s_axil_rdata` bits 1, 8 and 9) on generic gates, copies their cones
from the new RTL's synthesis, sweeps 15 gates, clocks the new flop from
`clknet_leaf_183_clk_regs`, 8.1 um away, within 8 ps of the registers
it talks to, puts it on scan chain 4 (1,231 to 1,232 flops) and repairs
hold on the new paths with 4 or 5 buffers. On the first rebuild (trials,
not a release) the route with every wire destroyed ended with no
violation, and after the ECO stage, with no clock-buffer swap,
`signoff run --only frozen,slack,clocks,electrical,equiv` passed all
five (setup at SS +1.054 ps, hold at FF +0.699 ps). On the start itself,
the first `make signoff` (commit 214e3d1) passed `make start` and failed
in the ECO's route. The second (commit 45cd168, same clone,
empty `build/eco`) routed clean (0 violations, 4,056 s) and ended:

    SIGNOFF FAIL durazno_hse (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

- `frozen` passed: 99 cells added, 15 removed, 127 resized, none moved,
  46,359 nets rerouted, the clock tree changed only by the new flop.
  `equiv`, `gatesim`, `drc`, `lvs` and `routing` passed.
- Setup at SS -4.826 ps at one endpoint (`entry_valid[9]` of the
  scheduler loop); hold at FF +2.064 ps.
- Slew at FF: 13 pins over 320 ps, worst 329.5 ps.
- The project's own checks passed on it (scan shift, SLVT share 9.4%,
  operand-file ports and region, clock skew at the exchange registers,
  four-state). `make signoff` took 9,463 s and exited with status 2.
- `lock` was not applicable in the clone, which had no specification
  folder beside it; `signoff run --only lock` in the repository's
  checkout passed.

`runs/signoff.csv` and the table above stay those of release 1.1.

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
commits after fc94d78 add records and change no input of the flow or of
sign-off.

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
are drawn again and the same six survive, the second of them numbered 20
in place of 19; the one mutant drawn in the new logic (number 7,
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
| `make four-state` | Icarus four-state simulation from an unknown start through both resets |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make check-bench` | sign-off's design and bench checks |
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place`, `stitch`, `cts`, `global-route`, `route`, `eco`, `final` | flow stages, each saving a database under `build/flow/`; a stage is rebuilt when the content of its scripts changes (stamps in `build/flow/stamps/`), not their dates |
| `make gds`, `make views` | the GDS stream and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/flow/views/` |
| `make own-checks` | the project's own checks on the final database (runs/own_checks.rst) |
| `make start` | the release 1.1 database rebuilt from the repository's history at fc94d78 in `build/start/fc94d78/tree` (each stage kept by content; the tree, global-route and ECO stages repair on one thread), then compared with the signed-off run: `1_synth.v`, `3_3_stitch.odb`, `6_final.gds` and `6_final.v` by SHA-256 (`eco/start.sha256`), the databases from `4_cts.odb` on by layout content (`eco/content.tcl`, `eco/content.py`, `eco/start_content.sha256`); it fails where one differs, and runs again when the content of its own files changes. From an empty folder it takes about six hours |
| `make FLOW_BUILD=build/eco FLOW_FROM=eco gds views` | the patch of the start database (`eco/patch.tcl`, written as the routed `5_2_route.odb`), the flow's ECO stage without clock-buffer swaps, the final stage, the GDS and the views in `build/eco/`; the route destroys every signal wire and keeps the guides; `ECO_ROUTE=changed_nets` routes only the nets whose pins changed and `ECO_THREADS` sets the route's threads, both for trials only |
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
