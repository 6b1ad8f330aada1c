{
  "top": "its_scrubber",
  "files": [
    "rtl/its_pkg.sv",
    "rtl/its_clock_gate.sv",
    "rtl/its_sync.sv",
    "rtl/its_reset_sync.sv",
    "rtl/its_sram_2p_256x32.sv",
    "rtl/its_sram_1p_256x64.sv",
    "rtl/its_sram_1p_512x32.sv",
    "rtl/its_sram_1p_64x64.sv",
    "rtl/its_mac_engine.sv",
    "rtl/its_axi_reader.sv",
    "rtl/its_node_buffer.sv",
    "rtl/its_dispatch.sv",
    "rtl/its_walk_state.sv",
    "rtl/its_root_tmr.sv",
    "rtl/its_error_log.sv",
    "rtl/its_inflight.sv",
    "rtl/its_notice_in.sv",
    "rtl/its_epoch.sv",
    "rtl/its_rewalk_queue.sv",
    "rtl/its_walk_seq.sv",
    "rtl/its_verdict.sv",
    "rtl/its_key_port.sv",
    "rtl/its_regs.sv",
    "rtl/its_reg_bridge.sv",
    "rtl/its_tap.sv",
    "rtl/its_mbist.sv",
    "rtl/its_scan_guard.sv",
    "rtl/its_scrubber.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "its_scrubber_tb",
    "files": ["tb/its_tb_pkg.sv", "tb/its_scrubber_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/sha3_vectors.hex"],
    "timescale": "1ns/1ps",
    "seconds": 14,
    "plusargs": ["+test=workload", "+test=paused", "+test=quarter", "+test=notices", "+test=race",
                 "+test=tamper", "+test=buserr", "+test=resets +seed=13 +verilator+rand+reset+2 +verilator+seed+13 +bist_after_reset",
                 "+test=half_update", "+test=regs +seed=13 +verilator+rand+reset+2 +verilator+seed+13",
                 "+test=mbist", "+test=deep"]
  },
  "spec": "doc/spec.rst",
  "model": "model/its_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/its_scrubber.sdc"]},
  "goal": {"figure": "engine_node_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
