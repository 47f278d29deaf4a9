{
  "top": "donkey_chk",
  "files": [
    "rtl/pipe_station.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/icg.sv",
    "rtl/sram_128x64.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/queue_tag.sv",
    "rtl/retire_capture.sv",
    "rtl/lvq_bank.sv",
    "rtl/lvq.sv",
    "rtl/lvq_read_port.sv",
    "rtl/boq.sv",
    "rtl/boq_push.sv",
    "rtl/scb_bank.sv",
    "rtl/scb.sv",
    "rtl/release_north.sv",
    "rtl/error_log.sv",
    "rtl/cfg_bridge.sv",
    "rtl/regblock.sv",
    "rtl/donkey_chk.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 1.876, "target_ns": 1.876}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true},
    {"port": "l2_link_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "donkey_chk_tb",
    "files": ["model/donkey_chk_ref.sv", "tb/donkey_chk_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=faults,band_meeting",
                 "+test=store_faults,link,link_reset", "+test=reset_main +seed=3", "+test=reset_fabric +seed=4",
                 "+test=reset_min +seed=5 +verilator+rand+reset+2", "+test=lead", "+test=wrap",
                 "+test=limits,reset_config,reset_write,reset_status",
                 "+test=regs,inject_poll,waiting_record,reset_inject +seed=6"]
  },
  "spec": "doc/spec.rst",
  "model": "model/donkey_chk_ref.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/donkey_chk/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
