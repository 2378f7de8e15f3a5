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

The picture shows the final database of the release run
(runs/release_run.rst), drawn from it again and equal byte for byte to
the picture drawn from the clean sign-off run: the eight banks along
the north edge, the block buffer in the south-west corner and the hit queue in the
south-east corner (dark grey). Only flip-flops keep their register
names after synthesis, so they carry the unit colours: ingest blue,
scheduler orange, operand file red, result path green, control purple.
The scheduler loop's registers stand in the block of sixteen columns
where global placement held them. Other cells, the clock and hold
buffers among them, are light grey. `scripts/layout_picture.py` drew it
from that database written out as DEF. Wires and fill are not drawn.

## Targets and results

The figures come from the release run (runs/release_run.rst): one
invocation of `make signoff` at commit 8b22d9b in a fresh clone with an
empty build folder, which built every stage, the GDS and the views,
ran `signoff run --record` on the final database and then the
project's own checks on the same database. Its databases, GDS and views
equal those of the clean sign-off run (runs/clean_signoff.rst) by
SHA-256, and its figures are the same. The RTL and constraints are
those of commit 708fb10. Timing is on extracted parasitics with propagated clocks, 5% derates and 25 ps setup
uncertainty. The SRAM views are typical-only, so the figures that rest
on them are estimates.

The flow has changed since the release run: the tree stage flattens the
scheduler loop's clock branch and repairs setup to a 25 ps margin, and
the ECO stage can repair with a route where threshold-voltage swaps
leave setup failing (commits 01b8f28 and 2328452,
runs/closure_loop.rst). For that flow the release 1.1 candidate run
(runs/closure_loop.rst) reads setup at SS +0.8 ps at the tree (release
run -14.8), -10.3 at global routing (-20.7), -15.4 routed (-33.9) and
-10.2 ps, TNS -17.5 ps, after the ECO stage's swaps (-29.5), and its
sign-off ends SIGNOFF FAIL: setup at SS -10.2 ps on 3 endpoints
(pending) and slew at SS 321.6 ps on 3 pins against 320 ps (failed;
the release run met it at 310.1 ps). The table below therefore still
gives the release run's figures, and `runs/signoff.csv` is the release
run's. Commit f1c70e3 turns the ECO stage's repair with a route off
again, since its route was too slow for the run; the candidate run's
ECO stage and the stages after it were rebuilt at that commit in the
same build folder, so it is not one invocation from an empty folder.

| target | required | measured (release run) |
| --- | --- | --- |
| core clock, setup | 833 ps at SS | WNS -29.5 ps, TNS -282.8 ps, 40 of 18,398 endpoints (func, SS), pending; TT +143.2, FF +183.6 |
| hold | met at every corner | +1.6 ps at FF, +7.1 at SS, +6.1 at TT, both modes |
| scan shift at 200 MHz | met | setup +2,418.4 ps at SS |
| clock slew | 60 ps at TT (sign-off's ASAP7 bar) | 47.6 ps, no clock pin over |
| port register skew | 5% of the period (41.65 ps for clk) | 32.5 ps at SS |
| static drop | 3% on each rail | VDD 1.33% (9.3 mV), VSS 0.86% (6.1 mV) |
| electrical limits | Liberty's | met: slew at most 310.1 ps (SS) and 295.9 ps (FF) against 320 ps, capacitance at most 12.8 fF against 23.0 fF |
| AXI4-Lite clock | 600 MHz, synchronous | lite_clk 11.6 ps after clk at SS, 11.4 ps before at FF, at the exchange registers (own check, at most 30 ps) |
| cycles a segment | at most 1.22 x 32,768 / LANES | 12,005 at three lanes (1.099) |
| size | about 50,000 placed cells | 88,215 placed cells, 81,274 after synthesis (see below) |
| outline | about 1.4:1, 52% starting utilisation | die 215.136 x 155.520 um (33,458 um2), 51.8% at the floorplan, 55.2% final, frozen |
| operand file ports (8 write, 6 read at three lanes) | worst slack of each at SS and FF | write 158.4 to 399.2 ps setup at SS, 156.2 to 207.2 ps hold at FF; read 20.5 to 224.9 ps setup at SS, 76.0 to 122.2 ps hold at FF; table in doc/plan.rst |
| operand file region | no global-route overflow | no gcell over capacity on any layer in (125.5, 60.6) to (208.4, 106.2) um; M2 the fullest at 84.1% |
| SLVT share | at most 32% of instances | 9.7% (8,582 of 88,215) |
| signal layers | M1 to M7, one M7 track in three reserved | 705.0 um of wire on M7, none above |
| DRC, LVS, routing | clean | 0 router violations, 0 markers beyond the stock rules (71 of 352 windows), LVS passed |
| power | reported | 99.3 mW at TT on the workload, 62.9 mW of it in the SRAMs and 9.5 mW in the clock |
| scan chains | eight, shifting | 8,791 flops in eight chains shifted through `6_final.v` in 1,487 cycles, chain 7 (177 flops) on lite_clk |

Size. The first estimate was about 50,000 placed cells. The frozen RTL at
three lanes synthesises to 81,274 cells, because the ingest path alone
takes about 28,000 (27,728 in the trial synthesis) and the search path
about 38,000. Hold buffers went from about 5,200 in pass B to 2,763 in
pass C, in the clean sign-off run and in the release run (2,627 at the
tree, 136 at global routing, none in the ECO stage).

## Status

The design is not signed off. The release run, `make signoff` at
commit 8b22d9b from an empty build folder, ends:

    SIGNOFF OPEN durazno_hse (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- **setup at SS** misses by 29.5 ps and stands in `signoff/pending`.
  Every other check of the command passes or has nothing to judge.

The classes that pass B failed, with their fixes (runs/runs.rst):

| class | pass B | release run | fix |
| --- | --- | --- | --- |
| static drop | VDD 6.8%, VSS 8.1% | VDD 1.33%, VSS 0.86% | an M8 bar with stacks from M4 along every macro supply pin, M8 straps joined to their rails (runs/closure_drop.rst) |
| clock slew at TT | 86.6 ps at 19 pins | 47.6 ps | a driver beside each SRAM clock pin, fed from the branch that matches its registers, and clock pins sized to 45 ps at SS (runs/closure_tree.rst) |
| port register skew | 44.5 ps at the last flop of chain 6 | 32.5 ps | chains start and end at the flops beside their pins (runs/closure_scan.rst) |
| setup at SS | -29.7 ps, 156 endpoints | -29.5 ps, 40 endpoints (pending) | loop registers held together in placement, setup margins, the scheduler's flops on one branch, an ECO stage (runs/closure_placement.rst, runs/closure_eco.rst, runs/second_full_pass.rst) |
| hold at FF | +1.8 ps, about 5,200 hold buffers | +1.6 ps, 2,763 hold buffers | the tree and the chain order |
| slew at FF (failed in pass C) | met | met, 295.9 ps at most | slew repaired at global routing to a 10% margin (runs/clean_signoff.rst) |

Setup has had four attempts: pass B, the ECO trial on pass B's routed
database, pass C with every closure change, and the clean sign-off run.
The scheduler loop's own skew fell from 64 ps to 17 ps, but the enables
of the scheduler's clock gates, whose clock pins sit near the root,
are clocked 90 to 125 ps before the loop's registers that launch them
(the release run; the pending row's "about 150 ps" was read on an
earlier database), and the worst paths end there
(`u_slot_generator.u_stage_2_gate`, `u_a_gate`) and at the loop's
`landing` registers. A full repair in the ECO stage reached -11.3 ps at
sign-off on pass C once its leftover router violations had been
rerouted, but that stage took about 2.6 hours, so the flow repairs
setup by swaps of threshold voltage, which keep every wire. A reading
of the release run's final database at SS and FF
(runs/gate_room.rst, `scripts/gate_room.tcl`) shows how far useful
skew at the gates could go: the paths out of `u_a_gate`'s registers
have +4.8 ps, less than its enable's miss of 28.9 ps; three of the
other four gates would need hold repair at FF on 124 to 181 registers;
and 35 of the 40 failing endpoints, the loop's `landing`,
`entry_valid` and `stored_valid` registers and four bank addresses,
are behind no gate. No delayed gate was built or run.

Since the release run, the failing paths were read stage by stage
(runs/closure_loop.rst, `scripts/path_shares.tcl` and
`scripts/path_shares.py`). The loop's paths are about 740 ps of data
path, 54% logic in some 19 levels, 29% buffers on the loop's own
fan-outs, 8% wire; no failing path starts at `landing`, so the RTL was
not changed. Two registers of the loop lost 33 ps (tree) to 41 ps
(sign-off) to skew, since the builder gave the loop's 802 flops a tree
three to four levels deep. The tree stage now rebuilds that branch as
one level of leaf buffers for the loop's 598 state registers and
repairs to a 25 ps margin (was 15), which took the tree's setup at SS
from -14.8 to +0.8 ps after its repair.
Cloning the five clock gates, one clone a cluster of registers, moved
their clock pins 27 to 110 ps later but loaded their enables, and its
repair stood at -42.1 ps when stopped, so it is left off. The tree's
+0.8 ps is 23.9 ps short of the bar for routing, the release run's
14.7 ps loss from tree to sign-off and 10 ps to spare.

Closed: the specification and review table, the bit-exact reference
model, the RTL of every unit at full size with three lanes, the
testbench (12 runs), the mutants check (26 of 30 and 18 of 20 caught,
the bars being 26 and 14) and coverage (99.0% of lines and 98.6% of
branches, no exclusion), both in CI, the constraints of both modes,
static drop, clock slew, port register skew, hold, the electrical
limits, DRC and LVS, and the project's own checks.

RTL freeze is declared at commit 708fb10. The outline is frozen in
`flow/config.tcl`; the specification's limits hold it as a goal of at
most 33,458 um2 on `die_area_um2`. Later RTL changes need a reason from
a report, a review or a failing test.

Open:

- Setup at SS: -29.5 ps in the release run, -10.2 ps (3 endpoints) in
  the candidate run, with the cause above; `signoff/pending` now gives
  the candidate run's figure.
- Slew at SS in the candidate run: three pins 0.9 to 1.6 ps over the
  320 ps limit (`place13335/A`, `_118693_/B`), a failure of the
  sign-off command that the release run did not have; their drivers
  were not read.
- The ECO stage no longer runs `repair_design`. On pass C its route of
  two nets after one new buffer did not converge (377 violations in the
  router's first pass, a DRT-1231 stop on the untouched scan pin
  `u_ingest.u_median_sorter.rank[0][3]_reg/SI`, then 676). The stage
  now repairs with a route where swaps leave setup failing, in a round
  bracketed by incremental global routing. On the release run's routed
  database that round repaired 1,241 nets' worth of changes and routed
  without DRT-1231, from 8,200 violations to 972 in two iterations of
  56 minutes each at three threads, and was stopped there; whether it
  ends clean, and when, is open.
- Runtime. `make signoff` takes 3 h 35 min on this machine (the
  release run: 3 h 0 min to the final database, 5 min for the GDS and
  views, 25 min for the sign-off command, 5 min for the own checks).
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

## Release 1.0

Release commit: **8b22d9b**. `make signoff` ran there once, in a fresh
clone with an empty build folder and the specification's folder beside
it, and ended (runs/release_run.rst):

    SIGNOFF OPEN durazno_hse (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is not SIGNOFF PASS: **the block is not signed off**, and
no release tag is set. Every own check passed, and the command's exit
status was 0 since the verdict is OPEN, not FAIL. The figures of the
README's table and `runs/signoff.csv` (which the run rewrote without a
change) come from that run, and
`make views` wrote every hand-off view from its final database
(doc/integration.rst). The commits after 8b22d9b add records and a
report script and change no input of the flow or of sign-off up to
af33496; 01b8f28 and 2328452 change the tree and ECO stages
(runs/closure_loop.rst).

Open items, each with its best figure and its cause:

| item | best figure | cause |
| --- | --- | --- |
| setup at SS (`signoff/pending`) | -29.5 ps, TNS -282.8 ps, 40 of 18,398 endpoints (release run); -10.2 ps, 3 endpoints, in the candidate run (runs/closure_loop.rst), which fails slew at SS | the scheduler loop: the enables of its clock gates, clocked 90 to 125 ps before the registers that launch them, and its `landing`, `entry_valid` and `stored_valid` registers and four bank addresses; useful skew at the gates reaches at most four of the 40 (runs/gate_room.rst); missed by four attempts |
| ECO changes that need a route | not run in the flow | on pass C the ECO route of two nets after one new buffer held 676 violations; cause not traced |
| DRC coverage | 71 of 352 windows read | the sign-off command's deck samples windows |
| four-lane hit hold | 9,407 cycles a segment at four lanes, model and RTL equal | measured at the workload's hit density only |
| M7 bus guides | none | OpenROAD's global router routes round the block on M7; a chip flow needs its own guides |

Surviving mutants. Six drawn mutants survive, although both bars are
met. Each was run in step with the design in every run of the bench,
with every output port compared in every cycle after the first reset,
and none differed. The reasons, from reading the mutated RTL:

| mutant | change | why no port can see it | shown by (each port compared in every cycle, with the mutant applied by hand) |
| --- | --- | --- | --- |
| 6 | `slot_generator.sv:140`, bit 5 of `base` stuck at 1 in `power[7]` of lane 0, which feeds only the keep hint of the second word | the changed term counts only when the next group's item starts in the item's first word, and the item then ends in that word and does not request the second, so the hint is dropped at the generator's last stage | ports equal in 18 runs; all 32,768 groups and harmonics computed: the hint changes for 2,016, none of which requests the word |
| 19 | `result_path.sv:38`, `slot_valid` stuck at 1 in lane 0's valid | `lane_valid` and `slot_valid` are registered from `issue_valid` at one edge and `lane_valid` is low without it, so the two differ only in the cycle after the first edge of a reset. The lane power then reaches the running sums inside the reset, and the first slot after it starts group 0, whose group start clears them before any compare | ports equal in 18 runs; lane valid without slot valid seen only inside a reset |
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
| `make signoff` | every stage from an empty `build/flow` to the views, then `signoff run` and the own checks; it takes hours |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gather_cycles.py` | cycle model of the gather scheduler |
| `scripts/layout_picture.py DEF PNG` | the layout picture (run with `$PYTHON_EXE`) |
| `CHECK_DB=DB openroad -no_init -exit scripts/power_drop.tcl` | static drop of both rails with sign-off's sources and powers, and the maps' data |
| `CLOCK_DB=DB openroad -no_init -exit scripts/clock_tree_report.tcl` | clock insertion, skew, clock-pin slew, SRAM and loop arrivals at SS, TT and FF |
| `GATE_CORNER=SS\|FF GATE_DB=DB [GATE_SPEF=SPEF] GATE_OUT=FILE openroad -no_init -exit scripts/gate_room.tcl` | a report of each clock gate's enable slack and of the setup and hold slack into and out of its registers, at one corner, on extracted or (without a SPEF) placement parasitics (runs/gate_room.rst) |
| `PATH_DB=DB [PATH_SPEF=SPEF] PATH_OUT=JSON [PATH_COUNT=N] openroad -no_init -exit scripts/path_shares.tcl`, then `python3 scripts/path_shares.py [--endpoints FILE] [--summary] JSON` | the worst setup path to each endpoint at SS, split into clock-to-output, logic, buffers, wire, setup and skew (runs/closure_loop.rst, runs/loop_paths.txt) |
| `python3 scripts/view_tables.py VIEWS --run NAME --report REPORT_JSON [--mode func]` | the clock insertion, input and output tables of the integration notes, from the Liberty views and sign-off's `report.json` of the same database |
