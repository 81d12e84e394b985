# port budgets of ila_engine, derived from the top's floorplan in doc/constraints.rst

# cluster ports: the top's 400 ps plus its port buffer and edge wire
[[timing.port]]
name = ["clu_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.460]

# spine inputs, launched by top registers
[[timing.port]]
name = ["rst_n", "iss_grant_*", "rsp_*", "cfg_timeout*", "tmo_hold", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# spine outputs, captured by top registers, by what the top does after the pin (doc/constraints.rst)
[[timing.port]]
name = ["iss_lookup_*", "iss_cfg_valid"]
modes = ["func"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["iss_req_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["crd_*", "evt_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.600]

# shift: scan ports at 40% of the 10 ns period, functional ports at their func budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.600]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
