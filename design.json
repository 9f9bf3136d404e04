{
  "top": "fieldfare_hpf",
  "files": ["rtl/hpf_pkg.sv", "rtl/hpf_sync.sv", "rtl/hpf_reset_sync.sv", "rtl/hpf_clock_gate.sv",
            "rtl/hpf_ingress.sv", "rtl/hpf_pair_arbiter.sv", "rtl/hpf_bank_write.sv", "rtl/hpf_bank_ram.sv",
            "rtl/hpf_read_control.sv", "rtl/hpf_head_buffer.sv", "rtl/hpf_merge_node.sv", "rtl/hpf_merge_link.sv",
            "rtl/hpf_timing_unit.sv", "rtl/hpf_crc32.sv", "rtl/hpf_page_packer.sv",
            "rtl/hpf_downlink_rx.sv", "rtl/hpf_downlink_fifo.sv", "rtl/hpf_config.sv", "rtl/fieldfare_hpf.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 12.475, "target_ns": 12.475},
             {"port": "dl_clk", "period_ns": 24.95, "target_ns": 24.95}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "dl_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "fieldfare_hpf_tb",
            "files": ["tb/hpf_ref_pkg.sv", "tb/fieldfare_hpf_tb.sv"],
            "inc": [], "data": [], "seconds": 6, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=latency", "+test=order", "+test=frames",
                         "+test=throttle", "+test=config", "+test=header", "+test=reset_core",
                         "+test=reset_dl", "+test=reset_both", "+test=random +seed=1", "+test=random +seed=2"]},
  "spec": "doc/specification.rst",
  "model": "tb/hpf_ref_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
