{
  "top": "castlebar_lpm",
  "files": [
    "build/castlebar_lpm_eco1/src/rtl/lpm_sync.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_reset_sync.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_clock_gate.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_sram_nexthop.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_sram_counter.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_secded_enc.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_secded_dec.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_tile_entries.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_tile_key_pipe.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_tile_stage.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_tile_prio_enc.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_tile.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_key_dist.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_update_dist.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_select.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_nexthop.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_counters.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_regport.sv",
    "build/castlebar_lpm_eco1/src/rtl/lpm_result.sv",
    "build/castlebar_lpm_eco1/src/rtl/castlebar_lpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_tb",
    "files": [
      "build/castlebar_lpm_eco1/src/tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/castlebar_lpm_eco1/src/tests/cases"
    ],
    "seconds": 90,
    "plusargs": [
      "+test=lookups",
      "+test=counters",
      "+test=idle_bank",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=rewrite",
      "+test=ecc",
      "+test=counter_race",
      "+test=regmap",
      "+test=entries",
      "+test=virus"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/castlebar_lpm_eco1/src/model/lpm_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "build/castlebar_lpm_eco1/src/tb/macros/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "build/castlebar_lpm_eco1/src/tb/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "lpm_tile",
      "model": [
        "rtl/lpm_clock_gate.sv",
        "rtl/lpm_tile_entries.sv",
        "rtl/lpm_tile_key_pipe.sv",
        "rtl/lpm_tile_stage.sv",
        "rtl/lpm_tile_prio_enc.sv",
        "rtl/lpm_tile.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/castlebar_lpm/config.mk",
    "sdc": [
      "constraints/castlebar_lpm_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
