{
  "top": "fre",
  "files": [
    "rtl/fre_pkg.sv",
    "rtl/fre_sync.sv",
    "rtl/fre_reset_sync.sv",
    "rtl/fre_clock_gate.sv",
    "rtl/fre_sram_tag.sv",
    "rtl/fre_sram_context.sv",
    "rtl/fre_sram_link.sv",
    "rtl/fre_sram_page.sv",
    "rtl/fre_in_port.sv",
    "rtl/fre_lookup.sv",
    "rtl/fre_context.sv",
    "rtl/fre_pages.sv",
    "rtl/fre_writer.sv",
    "rtl/fre_lru.sv",
    "rtl/fre_timeout.sv",
    "rtl/fre_reclaim.sv",
    "rtl/fre_reader.sv",
    "rtl/fre_realign.sv",
    "rtl/fre_header.sv",
    "rtl/fre_out_port.sv",
    "rtl/fre_regs.sv",
    "rtl/fre_reg_bridge.sv",
    "rtl/fre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "fre_tb",
    "files": [
      "tb/fre_tb_pkg.sv",
      "tb/fre_tb_reg_master.sv",
      "tb/fre_tb_monitor.sv",
      "tb/fre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/random_1.txt",
      "tests/cases/random_2.txt",
      "tests/cases/directed.txt",
      "tests/cases/timeout.txt",
      "tests/cases/workload.txt",
      "tests/cases/resets.txt",
      "tests/cases/sweep.txt",
      "tests/cases/contexts.txt",
      "tests/cases/ages.txt",
      "tests/cases/reverse.txt",
      "tests/cases/long_readout.txt"
    ],
    "plusargs": [
      "+test=random_1 +seed=1",
      "+test=random_2 +seed=2",
      "+test=directed +seed=3",
      "+test=timeout +seed=4",
      "+test=workload +seed=5",
      "+test=resets +seed=6",
      "+test=sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=contexts +seed=8",
      "+test=ages +seed=9",
      "+test=reverse +seed=10",
      "+test=long_readout +seed=11"
    ],
    "seconds": 21,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/fre_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fre_func.sdc",
      "constraints/fre_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
