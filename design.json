{
  "top": "channelizer",
  "files": [
    "rtl/channelizer_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bank_crossbar.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/buffer_control.sv",
    "rtl/butterfly_unit.sv",
    "rtl/channelizer.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/control_registers.sv",
    "rtl/correction_store.sv",
    "rtl/framer.sv",
    "rtl/output_drain.sv",
    "rtl/pass_sequencer.sv",
    "rtl/register_bridge.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/twiddle_generator.sv",
    "rtl/twiddle_rom_coarse.sv",
    "rtl/twiddle_rom_fine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "channelizer_tb",
    "files": [
      "tb/channelizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=blocks",
      "+test=fullscale",
      "+test=tones",
      "+test=leading",
      "+test=registers +seed=1",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=3",
      "+test=bridge_resets +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channelizer_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/channelizer_func.sdc"
    ]
  },
  "goal": {
    "figure": "segment_unit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hilfsprogramm zur ROM-Erzeugung geschrieben (forum thread)",
      "Clash.Prelude.ROM.File, section Initializing a ROM with a data file"
    ]
  }
}
