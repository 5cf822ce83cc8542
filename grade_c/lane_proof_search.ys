read_slang --allow-hierarchical-const clock_gate.sv lane_proof_gate.sv stream_input.sv cfar_lane_release.sv cfar_lane.sv lane_proof.sv lane_proof_search.sv --top lane_proof_search
prep -top lane_proof_search
flatten
chformal -lower
sim -clock clk -n 400 -assert -vcd search.vcd
