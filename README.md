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

![Placed block](doc/figures/placed.png)

The picture shows the third placement (runs/third_placement.rst): the eight banks along the
north edge, the block buffer in the south-west corner and the hit queue in
the south-east corner (dark grey). Only flip-flops keep their register
names after synthesis, so they carry the unit colours: ingest blue,
scheduler orange, operand file red, result path green, control purple.
Other cells are light grey. `scripts/layout_picture.py` drew it from
the placed database written out as DEF.

## Targets and results

Figures come from the RTL, constraints and flow of commit 4309fd6, in the runs named. Timing is setup at SS
(0.63 V, 100 C) in `func` with 5% derates, 25 ps uncertainty, ideal
clocks and placement parasitics.

| target | required | measured | run |
| --- | --- | --- | --- |
| core clock | 1.2 GHz (833 ps) at SS | WNS -0.2 ps, TNS -0.2 ps, 1 failing endpoint at placement | third placement |
| AXI4-Lite clock | 600 MHz, synchronous | constrained at 1,666 ps, no failing endpoint | third placement |
| cycles a segment | at most 1.22 x 32,768 / LANES | 12,005 at three lanes (1.099) | testbench workload, `FIGURE segment_cycles` |
| size | about 50,000 placed cells | 81,737 placed cells (81,308 after synthesis) | third placement |
| outline | about 1.4:1, 52% starting utilisation | core 210.8 x 151.2 um (1.394:1), 51.8% at the floorplan | third placement |
| density of the operand file's region | at most 65% | 42.1% | third placement |
| operand file ports | worst slack of each | write 202.0 to 378.3 ps, read select 92.4 to 152.8 ps at SS | third placement |
| SLVT share | at most 32% of instances | 1.9% | third placement |
| signal layers | M1 to M7, one M7 track in three reserved | 1,121 of 3,361 M7 tracks blocked, no signal above M7 | third placement, floorplan check |
| supply pins | M9 | M9 | floorplan check |
| hold at FF, clock tree, routing, IR drop, DRC, LVS | sign-off | not run | none |

## Status

Closed: the specification and review table, the bit-exact reference
model, the RTL of every unit at full size with three lanes, the
testbench (12 runs, all passing under `signoff run --only
lock,design,bench`, 99.0% of lines and 98.6% of branches covered on
commit 4309fd6),
the mutants check (26 of 30 and 18 of 20 caught, the bars being 26 and 14),
the constraints of both modes, and the flow through detailed placement
with its floorplan check and `signoff run --early`.

Open:

- Size. The design places 81,737 cells against the target of about
  50,000. Three lanes, the smallest accepted count, were chosen. The
  ingest path alone synthesised to about 28,000 cells, and the search
  path to about 38,000 at four lanes.
- Setup at placement misses by 0.2 ps at one endpoint of the
  scheduler's loop, within the goal of -42 ps but not met.
- At four lanes the workload run measures 9,407 cycles a segment, 0.13%
  over the cycle model's 9,395, so it fails the testbench's check that
  the scheduler takes the model's cycles.
  The cause was not analysed. Three lanes, the default, match the model.
  Five lanes also exceed the cycle bound, as the cycle model predicts.
- Nothing after placement has run: scan stitching, the clock trees, hold
  at FF, routing, GDS and the full `signoff run`. The design is not
  signed off, and RTL freeze has not been declared.
- The scan shift simulation and the clock skew script do not exist yet.
  The four-state Icarus simulation (`make four-state`) runs 200 cycles
  after both resets with no control output unknown, and fails when the
  lite reset is left out (`vvp -n build/four_state/sim +no_lite_reset`).
- Surviving mutants: six drawn mutants survive, although both bars are
  met. They sit in the slot generator's keep and prefetch hints, the
  scheduler's allocation mask and landing register reset, the lane valid
  gate and the output's last flag after reset. With each of them, every
  run and several more seeds gave the same m_axis transfers, cycle by
  cycle, as the design without it at three lanes. The other ports were
  not compared.
- The SRAM views are typical-only, so every figure that rests on them is
  an estimate.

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
`signoff run signoff/durazno_hse.toml --only lock,design,bench,mutants`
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
| `make synth`, `floorplan`, `scan`, `pdn`, `global-place`, `place` | flow stages, each saving a database under `build/flow/` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/gather_cycles.py` | cycle model of the gather scheduler |
| `scripts/layout_picture.py DEF PNG` | the layout picture (run with `$PYTHON_EXE`) |
