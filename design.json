{
  "top": "ocelot_sre",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_datapath_pkg.sv",
    "rtl/sre_async_fifo.sv",
    "rtl/sre_async_fifo_control.sv",
    "rtl/sre_clock_buffer.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_clock_mux.sv",
    "rtl/sre_clock_reset.sv",
    "rtl/sre_compress_network.sv",
    "rtl/sre_control_register.sv",
    "rtl/sre_control_regs.sv",
    "rtl/sre_cut_sequencer.sv",
    "rtl/sre_expand_network.sv",
    "rtl/sre_frame_datapath.sv",
    "rtl/sre_frame_desc_queue.sv",
    "rtl/sre_frame_port.sv",
    "rtl/sre_frame_port_cfg.sv",
    "rtl/sre_frame_port_core.sv",
    "rtl/sre_frame_sequencer.sv",
    "rtl/sre_frame_write_track.sv",
    "rtl/sre_mask_cache.sv",
    "rtl/sre_mask_return_queue.sv",
    "rtl/sre_noc_master.sv",
    "rtl/sre_noc_master_axi.sv",
    "rtl/sre_noc_master_core.sv",
    "rtl/sre_pack_accumulator.sv",
    "rtl/sre_pipe_register.sv",
    "rtl/sre_prefix_popcount.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_return_queue.sv",
    "rtl/sre_secded_check.sv",
    "rtl/sre_secded_encode.sv",
    "rtl/sre_skid_in.sv",
    "rtl/sre_skid_out.sv",
    "rtl/sre_sram_256x128.sv",
    "rtl/sre_sram_256x32.sv",
    "rtl/sre_staging_banks.sv",
    "rtl/sre_staging_pair.sv",
    "rtl/sre_sync_cell.sv",
    "rtl/sre_unpack_buffer.sv",
    "rtl/sre_write_buffer.sv",
    "rtl/ocelot_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_noc",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ocelot_sre_tb",
    "files": [
      "tb/sre_ref_model.sv",
      "tb/sre_tb_acks.sv",
      "tb/sre_tb_clock_monitor.sv",
      "tb/sre_tb_csr_master.sv",
      "tb/sre_tb_ddr.sv",
      "tb/sre_tb_freeze_monitor.sv",
      "tb/sre_tb_hub.sv",
      "tb/sre_tb_sampler.sv",
      "tb/ocelot_sre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=images",
      "+test=trigger",
      "+test=ecc",
      "+test=noc_error",
      "+test=registers",
      "+test=hazard",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_cfg",
      "+test=reset_noc",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/sre_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_1250.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "On-Chip Reconfigurable Hardware Accelerators for Popcount Computations"
    ]
  }
}
