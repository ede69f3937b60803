{
  "top": "nene_dau4_1g",
  "files": [
    "rtl/nene_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/stream_in.sv",
    "rtl/hash_unit.sv",
    "rtl/part_alloc.sv",
    "rtl/part_xbar.sv",
    "rtl/part_bank.sv",
    "rtl/spill_engine.sv",
    "rtl/axi_slice.sv",
    "rtl/axi_master.sv",
    "rtl/read_feeder.sv",
    "rtl/lane_dealer.sv",
    "rtl/lane_full_bits.sv",
    "rtl/lane_stash.sv",
    "rtl/lane_count_table.sv",
    "rtl/cuckoo_lane.sv",
    "rtl/writeback.sv",
    "rtl/reg_if.sv",
    "rtl/csr.sv",
    "rtl/pass_station.sv",
    "rtl/nene_dau.sv",
    "rtl/nene_dau4_1g.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.000, "target_ns": 1.000},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "nene_dau_tb",
    "files": ["tb/nene_tb_pkg.sv", "tb/axi_memory_slave.sv", "tb/stream_source.sv",
              "tb/passthrough_checker.sv", "tb/register_master.sv", "tb/nene_dau_tb.sv"],
    "inc": [],
    "defines": ["NENE_DAU4", "NENE_DAU4_1G"],
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": ["+test=workload", "+test=axi_stalls +seed=1", "+test=axi_stalls +seed=2", "+test=errors",
                 "+test=stash", "+test=epoch_wrap", "+test=registers", "+test=reset_core", "+test=reset_reg",
                 "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7", "+test=review", "+test=write_busy"]
  },
  "spec": "doc/spec.rst",
  "model": "model/nene_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/nene_dau4_1g.func.sdc", "constraints/nene_dau4_1g.shift.sdc"]},
  "goal": {"figure": "bench_partition_pairs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
