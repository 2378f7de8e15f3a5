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
`ID` (doc/interface.rst), which is to be released as an ECO on the
release 1.1 layout, so that the released layout is the ECO's. Release
1.2 is not made, and no layout with the new function is signed off (see
Release 1.2 below): the release 1.1 database cannot be rebuilt exactly
on this machine, so the ECO has no start that equals it, and `make
signoff` stops at that comparison. The table above and the hand-off
views remain those of release 1.1, on the RTL of commit 708fb10.

The release 1.1 run, `make signoff` at commit fc94d78 from an empty
build folder, ends:

    SIGNOFF PASS durazno_hse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and `lock` passed. Nothing stands in
`signoff/pending`.

The classes that pass B failed, with their fixes (runs/runs.rst):

| class | pass B | release 1.0 | release 1.1 | fix |
| --- | --- | --- | --- | --- |
| static drop | VDD 6.8%, VSS 8.1% | VDD 1.33%, VSS 0.86% | VDD 1.32%, VSS 0.86% | an M8 bar with stacks from M4 along every macro supply pin, M8 straps joined to their rails (runs/closure_drop.rst) |
| clock slew at TT | 86.6 ps at 19 pins | 47.6 ps | 54.3 ps | a driver beside each SRAM clock pin, fed from the branch that matches its registers, and clock pins sized to 45 ps at SS (runs/closure_tree.rst) |
| port register skew | 44.5 ps at the last flop of chain 6 | 32.5 ps | 26.5 ps | chains start and end at the flops beside their pins (runs/closure_scan.rst) |
| setup at SS | -29.7 ps, 156 endpoints | -29.5 ps, 40 endpoints | +1.4 ps | loop registers held together in placement, setup margins, the scheduler loop's registers on a flat clock branch, and in the ECO stage threshold-voltage swaps of data cells and of clock buffers (runs/closure_placement.rst, runs/closure_eco.rst, runs/closure_loop.rst) |
| hold at FF | +1.8 ps, about 5,200 hold buffers | +1.6 ps, 2,763 hold buffers | +0.6 ps, 2,388 hold buffers | the tree and the chain order |
| slew at SS (failed in the release 1.1 candidate run) | met | 310.1 ps | 300.3 ps | the drivers of pins over 304 ps at SS made SLVT in the ECO stage (runs/closure_loop.rst) |

How setup closed. The failing paths were read stage by stage
(runs/closure_loop.rst, `scripts/path_shares.tcl` and
`scripts/path_shares.py`): the scheduler loop's paths are about 740 ps
of data path, 54% logic in some 19 levels, 29% buffers on the loop's
own fan-outs, 8% wire, and no failing path starts at `landing`, so the
RTL was not changed. Two registers of the loop lost 33 ps (tree) to
41 ps (sign-off) to skew, since the builder gave the loop's 802 flops a
tree three to four levels deep. The tree stage rebuilds that branch as
one level of leaf buffers for the loop's 598 state registers and
repairs to a 25 ps margin, which took the tree's setup at SS from -14.8
to +0.8 ps. Routed, that flow read -15.4 ps, and the ECO stage's swaps
of data cells left -10.2 ps with every cell of the worst path already
SLVT. The ECO stage now also swaps the flavour of the clock buffer that
drives a failing path's capturing register (slower) or launching
register (faster), on the routed extraction, keeping a swap only where
setup improves and hold stays met with 5 ps at the buffer's registers;
no wire changes. In the release 1.1 run it moved six clock buffers (from -14.0 ps routed,
716 swaps in all), and setup at SS reads +1.4 ps. Cloning the five clock gates, one clone a cluster of
registers, loaded their enables and is left off; the gates' enables
pass through the swaps of the buffers that clock them
(`delaybuf_16_clk` for `u_previous_gate`).

The bar for routing that the loss from tree to sign-off set (the
release run's 14.7 ps and 10 ps to spare, so +24.7 ps at the tree) was
not met: the tree read +0.8 ps, and the run routed all the same. The
ECO stage recovered the loss without a route.

Closed: the specification and review table, the bit-exact reference
model, the RTL of every unit at full size with three lanes, the
testbench (12 runs), the mutants check (26 of 30 and 18 of 20 caught,
the bars being 26 and 14) and coverage (99.0% of lines and 98.6% of
branches, no exclusion), both in CI, the constraints of both modes,
setup and hold at every corner in both modes, static drop, clock slew,
port register skew, the electrical limits, DRC and LVS, and the
project's own checks.

RTL freeze is declared at commit 708fb10. The outline is frozen in
`flow/config.tcl`; the specification's limits hold it as a goal of at
most 33,458 um2 on `die_area_um2`. Later RTL changes need a reason from
a report, a review or a failing test. The one change since, release
1.2's status bit and version, comes from a change of the specification
and is made as an ECO.

Open:

- Setup margin. +1.4 ps at SS is thin (trial E3 reached +5.3 ps on
  the candidate run's routed database; the release 1.1 run's detailed
  route differed from it), and hold at FF is +0.6 ps. The
  ECO stage judges hold at SS and FF only; TT is judged by the sign-off
  command (+10.7 ps).
- The start database (`signoff/pending`, `start_database`). Rebuilds
  of release 1.1 agree in every cell, connection, place and guide that
  was compared, but timing repair at four threads leaves OpenDB's
  master headers in another order from run to run, so no rebuild has
  the signed-off bytes. `make start` now repairs on one thread, which
  made two runs of the tree stage equal and two of the global-route
  stage equal; the detailed route repeated from equal bytes in a test
  of its own. The rest of that rebuild (its detailed route on) has not
  run, and its ECO stage on one thread is not yet shown to repeat.
- The ECO's route. The round that destroys only the changed nets'
  wires stops on DRT-1231 at an untouched scan-enable pin; `eco/patch.tcl`
  then destroys every wire, keeps the guides and routes again, which on
  the first rebuild ended with no violation in 86 minutes. Together
  about two hours at twelve threads. That trial's patch process ended
  with exit status 1 (a Tcl message at its very end, after its database
  and figures were written) for a cause not found; a `make` of that
  stage would stop there.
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

Release 1.2 is not made. Its change of function is in the RTL, the
testbench and the documents, and its ECO flow is in `eco/`, but the ECO
has no start that equals the release 1.1 database (runs/release_1_2.rst).

The start. Rebuilt at fc94d78 on this machine, the release 1.1
database first differs in the tree stage. Six runs of that stage from
one `3_3_stitch.odb` (equal to the signed-off run's) end with the same
cells, connections and places; every pair at four threads differs in
the order of OpenDB's master headers, and two runs on one thread are
equal byte for byte. Global routing repeats from equal bytes and is not
steered by that order, and the detailed route repeated from equal bytes
at twelve threads. `make start` therefore runs the stages with
timing repair (tree, global route, ECO) on one thread. Such a start
cannot have the signed-off bytes, so `start_database` stays in
`signoff/pending` and `make signoff` stops at the comparison. That
rebuild has reached global routing.

The ECO, on the first rebuild (trials 1 to 5, with the comparison left
out by hand). It finds the four changed registers (the new `STATUS` bit
and `s_axil_rdata` bits 1, 8 and 9), adds 97 cells (the cones, the scan
flop and 4 hold buffers), sweeps 15 gates, clocks the new flop from the
nearest leaf of the `clk` tree within 8 ps of the registers it talks
to, puts it on scan chain 4 (1,231 to 1,232 flops), and leaves 171
nets whose pins changed. Their incremental route stops on DRT-1231 at
an untouched scan-enable pin; with every wire destroyed and the guides
kept, the route ended with no violation in 86 minutes. The flow's ECO
stage then made 79 threshold-voltage swaps and, in this flow, swaps no
clock buffer. `signoff run --only frozen,slack,clocks,electrical,equiv`
on that trial passed all five: setup at SS +1.054 ps, hold at FF +0.699
ps, 97 cells added, 15 removed, 79 resized, none moved, 46,727 nets
rerouted; the project's own checks passed on it too (the operand-file
ports check given that trial's sign-off folder). The full set ran on
the trial before it, whose ECO stage
still swapped one clock buffer: 29 checks passed and `frozen` failed on
that swap alone. None of this is a release: the start is not the
release 1.1 database.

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
