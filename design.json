{
  "top": "acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_adc_if.sv",
    "rtl/acq_sample_fifo.sv",
    "rtl/acq_ingress.sv",
    "rtl/acq_agc.sv",
    "rtl/acq_history.sv",
    "rtl/acq_nco.sv",
    "rtl/acq_farrow.sv",
    "rtl/acq_barker_corr.sv",
    "rtl/acq_el_detector.sv",
    "rtl/acq_loop_filter.sv",
    "rtl/acq_dsss_search.sv",
    "rtl/acq_dsss.sv",
    "rtl/acq_ofdm_decim.sv",
    "rtl/acq_ofdm_autocorr.sv",
    "rtl/acq_ofdm_ltf_corr.sv",
    "rtl/acq_ofdm_search.sv",
    "rtl/acq_ofdm.sv",
    "rtl/acq_cordic.sv",
    "rtl/acq_ahb_slave.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_arbiter.sv",
    "rtl/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=dsss_pos",
      "+test=dsss_neg",
      "+test=ofdm_pos",
      "+test=ofdm_neg",
      "+test=workload",
      "+test=resets",
      "+test=overflow",
      "+test=stall",
      "+test=ppm",
      "+test=back_to_back",
      "+test=ahb",
      "+test=agc_low"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Low Sampling based Timing Synchronization for Wireless Baseband Application, chapter 3",
      "IEEE 802.11-2020, clauses 16 and 17"
    ]
  }
}
