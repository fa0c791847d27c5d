include = ["signoff/sjf_top.limits.toml", "signoff/sjf_top.common.toml"]
name = "sjf_top-rehearsal"

# the flow variant of the rehearsal, and the variant that it started from
[vars]
variant = "rehearsal"
start = "eco"

# the metal-only rehearsal on the released top (make top-rehearsal)
[files]
synth = "build/top/results/asap7/sjf_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/sjf_top/$variant/6_final.odb"
gds = "build/top/results/asap7/sjf_top/$variant/6_final.gds"

[frozen]
start = "build/top/results/asap7/sjf_top/$start/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a fix in metal reconnects spare cells and routes only the nets whose pins changed, on M2 to M7, so every cell, the fill, the pins and the outline stay as released, and the supply mesh on M8 and M9 with its vias from M7 may not change"
