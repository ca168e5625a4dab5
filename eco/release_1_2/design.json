{
  "top": "ocelot_sre",
  "files": [
    "build/release_1_2/src/rtl/sre_pkg.sv",
    "build/release_1_2/src/rtl/sre_datapath_pkg.sv",
    "build/release_1_2/src/rtl/sre_async_fifo.sv",
    "build/release_1_2/src/rtl/sre_async_fifo_control.sv",
    "build/release_1_2/src/rtl/sre_clock_buffer.sv",
    "build/release_1_2/src/rtl/sre_clock_gate.sv",
    "build/release_1_2/src/rtl/sre_clock_mux.sv",
    "build/release_1_2/src/rtl/sre_clock_reset.sv",
    "build/release_1_2/src/rtl/sre_compress_network.sv",
    "build/release_1_2/src/rtl/sre_control_register.sv",
    "build/release_1_2/src/rtl/sre_control_regs.sv",
    "build/release_1_2/src/rtl/sre_cut_sequencer.sv",
    "build/release_1_2/src/rtl/sre_expand_network.sv",
    "build/release_1_2/src/rtl/sre_frame_datapath.sv",
    "build/release_1_2/src/rtl/sre_frame_desc_queue.sv",
    "build/release_1_2/src/rtl/sre_frame_port.sv",
    "build/release_1_2/src/rtl/sre_frame_port_cfg.sv",
    "build/release_1_2/src/rtl/sre_frame_port_core.sv",
    "build/release_1_2/src/rtl/sre_frame_sequencer.sv",
    "build/release_1_2/src/rtl/sre_frame_write_track.sv",
    "build/release_1_2/src/rtl/sre_mask_cache.sv",
    "build/release_1_2/src/rtl/sre_mask_return_queue.sv",
    "build/release_1_2/src/rtl/sre_noc_master.sv",
    "build/release_1_2/src/rtl/sre_noc_master_axi.sv",
    "build/release_1_2/src/rtl/sre_noc_master_core.sv",
    "build/release_1_2/src/rtl/sre_pack_accumulator.sv",
    "build/release_1_2/src/rtl/sre_pipe_register.sv",
    "build/release_1_2/src/rtl/sre_prefix_popcount.sv",
    "build/release_1_2/src/rtl/sre_reset_sync.sv",
    "build/release_1_2/src/rtl/sre_return_queue.sv",
    "build/release_1_2/src/rtl/sre_secded_check.sv",
    "build/release_1_2/src/rtl/sre_secded_encode.sv",
    "build/release_1_2/src/rtl/sre_skid_in.sv",
    "build/release_1_2/src/rtl/sre_skid_out.sv",
    "build/release_1_2/src/rtl/sre_sram_256x128.sv",
    "build/release_1_2/src/rtl/sre_sram_256x32.sv",
    "build/release_1_2/src/rtl/sre_staging_banks.sv",
    "build/release_1_2/src/rtl/sre_staging_pair.sv",
    "build/release_1_2/src/rtl/sre_sync_cell.sv",
    "build/release_1_2/src/rtl/sre_unpack_buffer.sv",
    "build/release_1_2/src/rtl/sre_write_buffer.sv",
    "build/release_1_2/src/rtl/ocelot_sre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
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
      "build/release_1_2/src/tb/sre_ref_model.sv",
      "build/release_1_2/src/tb/sre_tb_acks.sv",
      "build/release_1_2/src/tb/sre_tb_clock_monitor.sv",
      "build/release_1_2/src/tb/sre_tb_csr_master.sv",
      "build/release_1_2/src/tb/sre_tb_ddr.sv",
      "build/release_1_2/src/tb/sre_tb_freeze_monitor.sv",
      "build/release_1_2/src/tb/sre_tb_hub.sv",
      "build/release_1_2/src/tb/sre_tb_sampler.sv",
      "build/release_1_2/src/tb/ocelot_sre_tb.sv"
    ],
    "inc": [
      "build/release_1_2/src/tb"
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
  "model": "build/release_1_2/src/tb/sre_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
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
