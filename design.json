{
  "top": "grackle_ier",
  "files": ["rtl/grackle_pkg.sv", "rtl/grackle_ier.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_half_n", "active": "low", "sync": false},
                  {"port": "rst_qtr_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/grackle_model/chain.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["GNSS SDR explained, part 2: jamming mitigation"]}
}
