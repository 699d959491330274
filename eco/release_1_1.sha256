# Release 1.1's synthesized netlist and final DEF, as run r18 built them at 8e411b6
739a76fc74a61b6279fe808a124c1fe842dae5a0b9d4de70c870f3942dee48c5  build/synth/snohomish_brd.v
ffe3f1a77bd99b282fabeae0d59a116e14e3e323d9487c983669c3b1263d53ba  build/flow/results/asap7/snohomish_brd/base/6_final.def
