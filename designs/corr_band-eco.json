{
  "top": "corr_band",
  "files": [
    "build/eco/src/rtl/cdc_sync.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/lane_offsets.sv",
    "build/eco/src/rtl/carrier_nco.sv",
    "build/eco/src/rtl/carrier_wipe.sv",
    "build/eco/src/rtl/code_nco.sv",
    "build/eco/src/rtl/code_gen.sv",
    "build/eco/src/rtl/replica_gen.sv",
    "build/eco/src/rtl/tap_accum.sv",
    "build/eco/src/rtl/epoch_latch.sv",
    "build/eco/src/rtl/chan_datapath.sv",
    "build/eco/src/rtl/smp_ingress.sv",
    "build/eco/src/rtl/smp_bank.sv",
    "build/eco/src/rtl/bank_tracker.sv",
    "build/eco/src/rtl/band_regs.sv",
    "build/eco/src/rtl/chan_state.sv",
    "build/eco/src/rtl/chan_accum.sv",
    "build/eco/src/rtl/chan_prefetch.sv",
    "build/eco/src/rtl/chan_sequencer.sv",
    "build/eco/src/rtl/cmd_port.sv",
    "build/eco/src/rtl/fetch_port.sv",
    "build/eco/src/rtl/result_port.sv",
    "build/eco/src/rtl/corr_band.sv"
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
      "build/eco/src/rtl/axi_regfile.sv",
      "build/eco/src/rtl/cfg_bridge.sv",
      "build/eco/src/rtl/code_table.sv",
      "build/eco/src/rtl/epoch_dist.sv",
      "build/eco/src/rtl/fetch_arbiter.sv",
      "build/eco/src/rtl/fetch_queue.sv",
      "build/eco/src/rtl/history_bank.sv",
      "build/eco/src/rtl/history_writer.sv",
      "build/eco/src/rtl/discriminator.sv",
      "build/eco/src/rtl/dump_fifo.sv",
      "build/eco/src/rtl/result_skid.sv",
      "build/eco/src/rtl/dump_collector.sv",
      "build/eco/src/rtl/naryn_corr.sv",
      "build/eco/src/tb/smp_source.sv",
      "build/eco/src/tb/axi_host.sv",
      "build/eco/src/tb/naryn_corr_tb.sv"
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
