include = ["signoff/sjf_slice.limits.toml", "signoff/sjf_slice.common.toml"]
[files]
synth = "build/slice/results/asap7/sjf_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/sjf_slice/eco/6_final.odb"
gds = "build/slice/results/asap7/sjf_slice/eco/6_final.gds"

