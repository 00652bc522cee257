{
  "top": "corr_band",
  "files": [
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_offsets.sv",
    "rtl/carrier_nco.sv",
    "rtl/carrier_wipe.sv",
    "rtl/code_nco.sv",
    "rtl/code_gen.sv",
    "rtl/replica_gen.sv",
    "rtl/tap_accum.sv",
    "rtl/epoch_latch.sv",
    "rtl/chan_datapath.sv",
    "rtl/smp_ingress.sv",
    "rtl/smp_bank.sv",
    "rtl/bank_tracker.sv",
    "rtl/band_regs.sv",
    "rtl/chan_state.sv",
    "rtl/chan_accum.sv",
    "rtl/chan_prefetch.sv",
    "rtl/chan_sequencer.sv",
    "rtl/cmd_port.sv",
    "rtl/fetch_port.sv",
    "rtl/result_port.sv",
    "rtl/corr_band.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_smp",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "naryn_corr_tb",
    "instance": "dut.u_band0",
    "files": [
      "rtl/axi_regfile.sv",
      "rtl/cfg_bridge.sv",
      "rtl/code_table.sv",
      "rtl/epoch_dist.sv",
      "rtl/fetch_arbiter.sv",
      "rtl/fetch_queue.sv",
      "rtl/history_bank.sv",
      "rtl/history_writer.sv",
      "rtl/discriminator.sv",
      "rtl/dump_fifo.sv",
      "rtl/result_skid.sv",
      "rtl/dump_collector.sv",
      "rtl/naryn_corr.sv",
      "tb/smp_source.sv",
      "tb/axi_host.sv",
      "tb/naryn_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=memcode",
      "+test=lfsr_wrap",
      "+test=offsets",
      "+test=history",
      "+test=dump_stall",
      "+test=axi",
      "+test=host_writes",
      "+test=full_code",
      "+test=resets",
      "+test=adc_stop"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/naryn_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_band/config.mk",
    "sdc": [
      "constraints/corr_band.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
