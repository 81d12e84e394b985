# port budgets of ila_top that the specification leaves to the implementation, as the top's SDC files set them

# scan ports are idle in func and get 10% of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.089]
output_ns = [0.0, 0.089]

# in shift every port gets 40% of the 10 ns period, and the functional ports hold still
[[timing.port]]
name = ["scan_*", "pcs_*", "clu*", "pt_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
