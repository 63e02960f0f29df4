{
  "top": "cwb",
  "files": [
    "rtl/cwb_code_pkg.sv",
    "rtl/lib/cwb_clock_gate.sv",
    "rtl/lib/cwb_clock_gate_inverted.sv",
    "rtl/lib/cwb_reset_sync.sv",
    "rtl/lib/cwb_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/cwb_axi_lite.sv",
    "rtl/cwb_bch.sv",
    "rtl/cwb_capacity.sv",
    "rtl/cwb_clock_divider.sv",
    "rtl/cwb_clock_leg.sv",
    "rtl/cwb_clock_reset.sv",
    "rtl/cwb_control.sv",
    "rtl/cwb_credit_counter.sv",
    "rtl/cwb_divider.sv",
    "rtl/cwb_egress.sv",
    "rtl/cwb_egress_fifo.sv",
    "rtl/cwb_free_list.sv",
    "rtl/cwb_glitch_free_mux.sv",
    "rtl/cwb_idle_monitor.sv",
    "rtl/cwb_ldpc.sv",
    "rtl/cwb_ldpc_accumulator.sv",
    "rtl/cwb_ldpc_parity.sv",
    "rtl/cwb_ldpc_rotator.sv",
    "rtl/cwb_mbist.sv",
    "rtl/cwb_mbist_compare.sv",
    "rtl/cwb_mbist_lowest.sv",
    "rtl/cwb_packer.sv",
    "rtl/cwb_packer_gearbox.sv",
    "rtl/cwb_qm_ingress.sv",
    "rtl/cwb_qm_reader.sv",
  "rtl/cwb_qm_walker.sv",
    "rtl/cwb_queue_manager.sv",
    "rtl/cwb_register_file.sv",
    "rtl/cwb_round_robin.sv",
    "rtl/cwb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_full",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "clk_red",
      "period_ns": 1.627604,
      "target_ns": 1.627604
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "clk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwb_tb",
    "files": [
      "tb/cwb_memory_fault.sv",
      "rtl/models/AO21x2_ASAP7_75t_SL.v",
      "rtl/models/BUFx12f_ASAP7_75t_SL.v",
      "rtl/models/BUFx4_ASAP7_75t_SL.v",
      "rtl/models/BUFx8_ASAP7_75t_SL.v",
      "rtl/models/DLLx1_ASAP7_75t_SL.v",
      "rtl/models/DFFHQNx2_ASAP7_75t_SL.v",
      "rtl/models/ICGx2_ASAP7_75t_SL.v",
      "rtl/models/NAND2x2_ASAP7_75t_SL.v",
      "rtl/models/NAND3x2_ASAP7_75t_SL.v",
      "rtl/models/fakeram7_256x32.v",
      "rtl/models/fakeram_256x128.v",
      "rtl/models/fakeram_256x64.v",
      "tb/cwb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +figures",
      "+case=shortening,bounds,short_frames",
      "+case=long_frames,mbist_interlocks",
      "+case=open_frame,mbist_bits",
      "+case=ncp_pointers,queue_rate,mbist_faults",
      "+case=credits,test_mode",
      "+case=backpressure,mbist_shared",
      "+case=reset_core",
      "+case=reset_ctl,mbist_start",
      "+case=reset_clk,revision",
      "+case=clock_switch,mbist_reduced",
      "+case=registers,mbist_full,mbist_shared_resets"
    ],
    "defines": [
      "CWB_MEMORY_FAULTS"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cwb_full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
