{
  "top": "remosaic",
  "files": [
    "rtl/binner.v",
    "rtl/cfg_transfer.v",
    "rtl/clock_gate.v",
    "rtl/guide_buffer.v",
    "rtl/guide_builder.v",
    "rtl/guide_interp.v",
    "rtl/pix_input.v",
    "rtl/pix_output.v",
    "rtl/raw_bank_group.v",
    "rtl/raw_buffer.v",
    "rtl/refine.v",
    "rtl/reg_port.v",
    "rtl/remosaic.v",
    "rtl/reset_stage.v",
    "rtl/row_select.v",
    "rtl/row_sequencer.v",
    "rtl/sram_2048x39.v",
    "rtl/sram_256x128.v",
    "rtl/sync_cell.v",
    "rtl/window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "remosaic_tb",
    "files": [
      "tb/remosaic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=binning",
      "+test=edges",
      "+test=commit_race",
      "+test=resets_pixel",
      "+test=resets_register",
      "+test=faults_line",
      "+test=faults_frame",
      "+test=short_gap",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/remosaic.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/remosaic.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
