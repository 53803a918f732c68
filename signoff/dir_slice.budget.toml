# dir_slice port budgets, the project's own, from the specification's split of each slice boundary.
# Every slice port is registered on both sides, and the top's side of the boundary takes at most
# 60% of the cycle: its register, wires, clamp or crossbar. The slice keeps the other 40%.

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
