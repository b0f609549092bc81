# Top-level buses

# Each hop runs from its sources to its sinks through repeaters and at most LOGIC gates (2 unless
# given, none where an end is any pin). An end is a port pattern, a flop pattern (its output or
# its data pin), a pin of the matching blocks, or any load.

bus parser "4 x 218" "south pins to the four lane inputs" {
  hop "pins to station 1" {port parser_*} {flop u_parser.pin_*}
  hop "station 1 to station 2" {flop u_parser.pin_*} {flop u_parser.g_lane*.u_station_2.*} 3
  hop "station 2 to station 3" {flop u_parser.g_lane*.u_station_2.*} {flop u_parser.g_lane*.u_station_3.*}
  hop "station 3 to lane inputs" {flop u_parser.g_lane*.u_station_3.*} {pin u_partition_* lane_in_*}
}

bus "crossbar out" "4 x 191" "lane outputs to the last crossbar stations" {
  hop "lane outputs to station 1" {pin u_partition_* lane_out_*} {flop u_crossbar.g_lane*.station_1_*}
  hop "station 1 to station 2" {flop u_crossbar.g_lane*.station_1_*} {flop u_crossbar.g_lane*.u_station_2.*}
  hop "station 2 to station 3" {flop u_crossbar.g_lane*.u_station_2.*} {flop u_crossbar.g_lane*.u_station_3_*}
}

bus "crossbar in" "4 x 752" "last crossbar stations to the shard inputs" {
  hop "station 3 to shard inputs" {flop u_crossbar.g_lane*.u_station_3_*} {pin u_partition_* shard_in_*}
}

bus "shard samples" "4 x 69" "shard outputs to the estimator banks" {
  hop "shard outputs to station 1" {pin u_partition_* shard_out_*} {flop g_shard*.u_sample_station_1.*}
  hop "station 1 to station 2" {flop g_shard*.u_sample_station_1.*} {flop g_shard*.u_sample_station_2.*}
  hop "station 2 to bank inputs" {flop g_shard*.u_sample_station_2.*} {flop u_estimator.g_bank*.u_bank.in_*} 1
}

bus "export samples" "388" "estimator banks to the south pins" {
  hop "banks to output register" {flop u_estimator.g_bank*} {flop g_output*.sample_data_q* flop sample_valid_q*} 3
  hop "output register to pins" {flop g_output*.sample_data_q* flop sample_valid_q*} {port sample_*}
}

bus "register request" "4 x 42" "register block to the partitions" {
  hop "register block to station" {flop u_regs.csr_*} {flop g_csr*.u_request_station.*}
  hop "station to partitions" {flop g_csr*.u_request_station.*} {pin u_partition_* csr_req csr_write csr_addr* csr_wdata*}
}

bus "register response" "4 x 33" "partitions to the register block" {
  hop "partitions to station" {pin u_partition_* csr_ack csr_rdata*} {flop g_csr*.u_response_station.*}
  hop "station to register block" {flop g_csr*.u_response_station.*} {flop u_regs.*} 3
}

bus "register port" "83" "register port pins to the register block and back" {
  hop "pins to register block" {port reg_req reg_write reg_addr* reg_wdata*} {flop u_regs.*}
  hop "register block to pins" {flop u_regs.*} {port reg_ack reg_rdata*}
}

bus scan "40 in, 40 out" "scan pins to the partitions' chains and the top's own" {
  cycle shift
  hop "scan inputs to chains" {port scan_in*} {any}
  hop "chains to scan outputs" {any} {port scan_out*}
}

bus clock "1" "clock pin to the partitions and the top's registers" {
  hop "pin to partition clock pins" {port clk} {pin u_partition_* clk}
  hop "pin to every clock pin" {port clk} {any}
}

bus reset "1 in, 4 to the partitions" "reset pin through the synchronizer and tree to the partitions" {
  hop "pin to synchronizer stage 1" {port rst_n} {flop u_reset_tree.u_sync.stage_1_q*}
  hop "synchronizer stage 1 to synchronizer stage 2" {flop u_reset_tree.u_sync.stage_1_q*} {flop u_reset_tree.u_sync.stage_2_q*}
  hop "synchronizer stage 2 to tree stage 1" {flop u_reset_tree.u_sync.stage_2_q*} {flop u_reset_tree.stage_1_q*}
  hop "tree stage 1 to tree stage 2" {flop u_reset_tree.stage_1_q*} {flop u_reset_tree.stage_2_q*}
  hop "tree stage 2 to partitions" {flop u_reset_tree.stage_2_q*} {pin u_partition_* rst_n}
}

# Last, since timing its tree frees the pin from its case analysis
bus "scan enable" "1" "scan enable pin to every scan flop and clock gate" {
  cycle shift
  hop "pin to every load" {port scan_en} {any}
}
