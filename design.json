{
  "top": "durazno_hse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/sram_2p_32x46.sv",
    "rtl/spectrum_ingest.sv",
    "rtl/median_sorter.sv",
    "rtl/reciprocal_divider.sv",
    "rtl/power_scaler.sv",
    "rtl/bank_writer.sv",
    "rtl/ingest_path.sv",
    "rtl/slot_generator.sv",
    "rtl/gather_scheduler.sv",
    "rtl/operand_file.sv",
    "rtl/power_banks.sv",
    "rtl/search_path.sv",
    "rtl/summing_lane.sv",
    "rtl/lane_combiner.sv",
    "rtl/group_accumulator.sv",
    "rtl/hit_collector.sv",
    "rtl/hit_queue.sv",
    "rtl/candidate_stream.sv",
    "rtl/result_path.sv",
    "rtl/event_counter.sv",
    "rtl/control_regs.sv",
    "rtl/durazno_hse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "lite_clk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "durazno_hse_tb",
    "files": ["tb/durazno_hse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +seed=1", "+test=stalls +seed=2", "+test=registers,stall_status +seed=3",
                 "+test=resets +seed=4 +trials=27", "+test=resets +seed=5 +trials=27", "+test=framing +seed=6",
                 "+test=corners +seed=7", "+test=flood +seed=8", "+test=thresholds +seed=9",
                 "+test=thresholds +seed=10", "+test=gaps +seed=11", "+test=stalls +seed=12"]
  },
  "spec": "doc/plan.rst",
  "model": "model/durazno_hse.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "segment_cycle_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
