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

![Block after global routing](doc/figures/layout.png)

The picture shows pass B of the first full pass after global routing
(runs/first_full_pass.rst): the eight banks along the north edge, the
block buffer in the south-west corner and the hit queue in the
south-east corner (dark grey). Only flip-flops keep their register
names after synthesis, so they carry the unit colours: ingest blue,
scheduler orange, operand file red, result path green, control purple.
Other cells, the clock and hold buffers among them, are light grey.
`scripts/layout_picture.py` drew it from the database written out as
DEF. Wires are not drawn.

## Targets and results

Figures come from the RTL and constraints of commit 708fb10 and the flow
of commit c1368e0, in pass B of the first full pass
(runs/first_full_pass.rst), unless the row names another run. Timing is
at SS (0.63 V, 100 C) in `func` with 5% derates and 25 ps uncertainty;
hold is at FF.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 1.2 GHz (833 ps) at SS | WNS -20.0 ps, TNS -604 ps at global route (propagated clocks, global-route parasitics) | first full pass |
| AXI4-Lite clock | 600 MHz, synchronous | constrained at 1,666 ps, `lite_clk` delayed to 8 ps of `clk` at the exchange registers | first full pass |
| hold | met at FF | 4,827 hold buffers at the tree, 376 more at global route | first full pass |
| cycles a segment | at most 1.22 x 32,768 / LANES | 12,005 at three lanes (1.099) | testbench workload, `FIGURE segment_cycles` |
| size | about 50,000 placed cells | 81,454 placed cells before the tree (81,284 after synthesis) | fourth placement, in the first full pass |
| outline | about 1.4:1, 52% starting utilisation | core 210.816 x 151.200 um, die 215.136 x 155.520 um (33,458 um2), 51.8% at the floorplan, frozen | first full pass |
| operand file region | no global-route overflow | no overflow on any layer of the block | first full pass |
| SLVT share | at most 32% of instances | 5.2% after the clock tree | own check on the tree database |
| signal layers | M1 to M7, one M7 track in three reserved | 1,121 of 3,362 M7 tracks blocked | floorplan check |
| routing, IR drop, DRC, LVS, sign-off | `signoff run` | detailed routing of pass B was still running when this was written | first full pass |

## Status

The design is not signed off.

Closed: the specification and review table, the bit-exact reference
model, the RTL of every unit at full size with three lanes, the
testbench (12 runs), the mutants check (26 of 30 and 18 of 20 caught,
the bars being 26 and 14) and coverage (99.0% of lines and 98.6% of
branches, no exclusion), both now in CI, the constraints of both modes,
and the flow from synthesis through scan stitching (eight chains), the
clock trees and global routing.

RTL freeze is declared at commit 708fb10. The outline is frozen in
`flow/config.tcl` and joins the sign-off goals as `die_area_um2`. Later
RTL changes need a reason from a report, a review or a failing test.

Open:

- Detailed routing, extraction, the GDS and the full `signoff run` of
  the first full pass had not finished when this was written.
- Setup misses by 20 ps at global route in the scheduler's one-cycle
  loop. After the tree, the loop's flops differ by up to 64 ps of
  insertion, which placement with ideal clocks did not see.
- Hold needs about 5,200 buffers, mostly on scan inputs (the chains run
  across gated branches) and on the SRAM inputs, whose clocks hang on
  register leaves about 90 ps after the bank writer's gated flops.
- Size. The design places 81,454 cells against the target of about
  50,000. Three lanes, the smallest accepted count, were chosen. The
  ingest path alone synthesised to about 28,000 cells.
- At four lanes the workload run measures 9,407 cycles a segment, 0.13%
  over the cycle model's 9,395, so it fails the testbench's check that
  the scheduler takes the model's cycles. The cause was not analysed.
  Three lanes, the default, match the model.
- The LEF leaves the reserved M7 tracks open, but OpenROAD's global
  router still routes round the block on M7, so a chip flow needs its
  own guides for the buses (doc/integration.rst).
- The SRAM views are typical-only, so every figure that rests on them is
  an estimate.

Surviving mutants. Six drawn mutants survive, although both bars are
met. Each was run in step with the design in every run of the bench,
with every output port compared in every cycle after the first reset,
and none differed. The reasons, from reading the mutated RTL:

| mutant | change | why the ports cannot see it |
| --- | --- | --- |
| 6 | `slot_generator.sv:140`, bit 5 of `base` stuck at 1 in the keep hint of lane 0 | it changes only the keep bit of a second word that the item does not request |
| 19 | `result_path.sv:38`, `slot_valid` dropped from lane 0's valid | the lane valid is registered low unless an issue is valid, so the two differ only at the first reset edge |
| 26 | `gather_scheduler.sv:52`, one AND of the sorter of the dispatching slot's fetches stuck at 0 | at three lanes the last slot of a segment fetches at most one word, and a sorter holding a single 1 sets no AND |
| 29 | `gather_scheduler.sv:371`, bit 4 of a bank number stuck at 0 in the compare of requests 0 and 1 | requests 0 and 1 are neighbouring words, always in neighbouring banks |
| 93 | `gather_scheduler.sv:650`, reset of `landing` lost | entries written in the cycle after the first reset edge are invalid and rewritten before any read |
| 104 | `candidate_stream.sv:63`, `!rst` dropped from the last flag | `m_axis_tlast` differs for one cycle inside reset, with `m_axis_tvalid` low |

These verdicts rest on reading and on the in-step runs, not on a proof,
and only three lanes were run.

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
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place`, `stitch`, `cts`, `global-route`, `route`, `final` | flow stages, each saving a database under `build/flow/` |
| `make gds`, `make views` | the GDS stream and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/flow/views/` |
| `make own-checks` | the project's own checks on the final database (runs/own_checks.rst) |
| `make signoff` | every stage from an empty `build/flow` to the views, then `signoff run` and the own checks; it takes hours |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gather_cycles.py` | cycle model of the gather scheduler |
| `scripts/layout_picture.py DEF PNG` | the layout picture (run with `$PYTHON_EXE`) |
