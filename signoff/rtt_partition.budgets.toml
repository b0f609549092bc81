# Ashtabula-RTT partition port budgets

# scan ports run straight to the top pins, so they take the top budget of 333 ps plus about 200 ps of top wire
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

# every other port meets a top station, whose clock to output, longest hop and skew give 250 ps in and 200 ps out
[[timing.port]]
name = ["rst_n", "lane_in_*", "shard_in_*", "csr_req", "csr_write", "csr_addr", "csr_wdata", "lane_out_*", "shard_out_*", "csr_ack", "csr_rdata"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.200]

# scan shift gives every port the tester's 4 ns plus 0.3 ns of top wire and scan_en tree
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# a top repeater or station drives each input, and each output sees a short wire to a channel station
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
