include = ["signoff/sjf_top.limits.toml", "signoff/sjf_top.common.toml"]
[files]
synth = "build/top/results/asap7/sjf_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/sjf_top/eco/6_final.odb"
gds = "build/top/results/asap7/sjf_top/eco/6_final.gds"

