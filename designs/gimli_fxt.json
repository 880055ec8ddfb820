{
  "top": "gimli_fxt",
  "files": [
    "rtl/common/fxt_clock_gate.sv",
    "rtl/common/fxt_gray_to_binary.sv",
    "rtl/common/fxt_ram_256x32.sv",
    "rtl/common/fxt_regfile_64x64.sv",
    "rtl/common/fxt_reset_sync.sv",
    "rtl/common/fxt_sync.sv",
    "rtl/member/fxt_buffer_ram.sv",
    "rtl/member/fxt_config_rx.sv",
    "rtl/member/fxt_crc16.sv",
    "rtl/member/fxt_data_delay.sv",
    "rtl/member/fxt_eb_read.sv",
    "rtl/member/fxt_eb_write.sv",
    "rtl/member/fxt_member.sv",
    "rtl/member/fxt_oh_tracker.sv",
    "rtl/member/fxt_packer.sv",
    "rtl/member/fxt_slot_filter.sv",
    "rtl/member/fxt_tracker_bank.sv",
    "rtl/member/fxt_trk_pair.sv",
    "rtl/member/fxt_trk_status.sv",
    "rtl/top/fxt_cfg_engine.sv",
    "rtl/top/fxt_clock_monitor.sv",
    "rtl/top/fxt_count_words.sv",
    "rtl/top/fxt_gate_ctrl.sv",
    "rtl/top/fxt_line_merge.sv",
    "rtl/top/fxt_member_regs.sv",
    "rtl/top/fxt_pull_pipe.sv",
    "rtl/top/fxt_schedule.sv",
    "rtl/top/gimli_fxt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gimli_fxt_tb",
    "files": [
      "tb/fxt_tb_pkg.sv",
      "tb/fxt_tb_source.sv",
      "tb/fxt_tb_config.sv",
      "tb/fxt_tb_line.sv",
      "tb/gimli_fxt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=clock_stop",
      "+test=overhead",
      "+test=worst_schedule",
      "+test=add_remove",
      "+test=commits",
      "+test=config",
      "+test=phase",
      "+test=markers",
      "+test=packing",
      "+test=first_transfer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fxt_model.py",
  "macros": [
    "fxt_member",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gimli_fxt/config.mk",
    "sdc": [
      "constraints/gimli_fxt/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gblocks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
