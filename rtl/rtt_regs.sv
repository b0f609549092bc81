// Register block
module rtt_regs
  import rtt_pkg::*;
#(
  parameter int PARTITIONS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [15:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  output logic [PARTITIONS-1:0]      csr_req,
  output logic                       csr_write,
  output logic [7:0]                 csr_addr,
  output logic [31:0]                csr_wdata,
  input  logic [PARTITIONS-1:0]      csr_ack,
  input  logic [PARTITIONS-1:0][31:0] csr_rdata,

  input  logic                       clearing,
  input  logic [31:0]                parser_records,
  input  logic [31:0]                parser_clear_drops,
  input  logic [31:0]                est_samples,
  input  logic [31:0]                est_duplicates,
  input  logic [31:0]                est_tag_updates
);

  localparam logic [31:0] ID_VALUE = {16'h5254, 8'(STAGES), 8'h01};

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_PARSER_RECORDS = 16'h0010;
  localparam logic [15:0] ADDR_PARSER_CLEAR_DROPS = 16'h0011;
  localparam logic [15:0] ADDR_EST_SAMPLES = 16'h0012;
  localparam logic [15:0] ADDR_EST_DUPLICATES = 16'h0013;
  localparam logic [15:0] ADDR_EST_TAG_UPDATES = 16'h0014;
  localparam logic [7:0]  WINDOW_PAGE = 8'h01;

  localparam int TOP_REGS = 8;

  // Register the local reset
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Take a request when idle. Busy falls with the acknowledge, so a request
  // still held at the acknowledge edge is not taken twice.
  logic        busy_q;
  logic        start_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      busy_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      busy_q <= ack_q ? 1'b0 : busy_q | reg_req;
      start_q <= ~busy_q & reg_req;
    end
  end

  // Sample the request pins every cycle. They hold still until the
  // acknowledge, and every register that reads them loads in the start cycle,
  // so no enable from the block has to reach the pin registers.
  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // Decode the address
  logic                  window;
  logic                  timeout_write;
  logic                  forward;
  logic [TIMEOUT_W-1:0]  capped;
  logic [TOP_REGS-1:0]   top_hit;

  assign window = addr_q[15:8] == WINDOW_PAGE;
  assign timeout_write = write_q && addr_q == ADDR_TIMEOUT;
  assign forward = window || timeout_write;
  assign capped = |wdata_q[31:TIMEOUT_W] ? '1 : wdata_q[TIMEOUT_W-1:0];

  assign top_hit[0] = addr_q == ADDR_ID;
  assign top_hit[1] = addr_q == ADDR_TIMEOUT;
  assign top_hit[2] = addr_q == ADDR_STATUS;
  assign top_hit[3] = addr_q == ADDR_PARSER_RECORDS;
  assign top_hit[4] = addr_q == ADDR_PARSER_CLEAR_DROPS;
  assign top_hit[5] = addr_q == ADDR_EST_SAMPLES;
  assign top_hit[6] = addr_q == ADDR_EST_DUPLICATES;
  assign top_hit[7] = addr_q == ADDR_EST_TAG_UPDATES;

  // Cap the timeout so that a send time can never look young again
  logic [TIMEOUT_W-1:0] timeout_q;

  always_ff @(posedge clk) begin
    if (reset_q)
      timeout_q <= TIMEOUT_RESET;
    else if (start_q && timeout_write)
      timeout_q <= capped;
  end

  // Register the read select in the start cycle. It and the read data load
  // every cycle, since only the valid bits beside them mark an access.
  logic                select_valid_q;
  logic [TOP_REGS-1:0] select_q;

  always_ff @(posedge clk) begin
    if (reset_q)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= start_q & ~forward;
  end

  always_ff @(posedge clk) begin
    select_q <= top_hit & {TOP_REGS{~write_q}};
  end

  // Read top registers a cycle later. The parser's clear flag is delayed by
  // that cycle, so that STATUS still belongs to the edge that sampled the
  // request.
  logic        clearing_q;
  logic [31:0] top_values [TOP_REGS];
  logic [31:0] top_data;
  logic        top_q;
  logic [31:0] top_data_q;

  always_ff @(posedge clk) begin
    clearing_q <= clearing;
  end

  assign top_values[0] = ID_VALUE;
  assign top_values[1] = 32'(timeout_q);
  assign top_values[2] = 32'(clearing_q);
  assign top_values[3] = parser_records;
  assign top_values[4] = parser_clear_drops;
  assign top_values[5] = est_samples;
  assign top_values[6] = est_duplicates;
  assign top_values[7] = est_tag_updates;

  always_comb begin
    top_data = '0;
    for (int r = 0; r < TOP_REGS; r++)
      top_data = top_data | (top_values[r] & {32{select_q[r]}});
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      top_q <= 1'b0;
    else
      top_q <= select_valid_q;
  end

  always_ff @(posedge clk) begin
    top_data_q <= top_data;
  end

  // Forward partition accesses. A TIMEOUT write goes to every partition as
  // index 0, and a read of the window goes to one. A write to the window is
  // sent as a read and its data dropped, so it takes the same time as a read.
  // The request lasts a single cycle, because the stations delay the
  // acknowledge by four cycles and a request held until then would start a
  // second access.
  logic [PARTITIONS-1:0] target;
  logic [PARTITIONS-1:0] csr_req_q;
  logic                  csr_write_q;
  logic [7:0]            csr_addr_q;
  logic [31:0]           csr_wdata_q;
  logic [PARTITIONS-1:0] pending_q;
  logic                  forward_read_q;
  logic                  forward_done;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_target
    assign target[p] = timeout_write || (window && addr_q[7:6] == 2'(p));
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      csr_req_q <= '0;
      pending_q <= '0;
    end else begin
      csr_req_q <= start_q ? target : '0;
      pending_q <= start_q ? target : pending_q & ~csr_ack;
    end
  end

  // The stations and the partition take the request fields only beside the
  // request, so they load every cycle and only the read flag is held.
  always_ff @(posedge clk) begin
    csr_write_q <= timeout_write;
    csr_addr_q <= timeout_write ? 8'h00 : {2'b00, addr_q[5:0]};
    csr_wdata_q <= 32'(capped);
  end

  always_ff @(posedge clk) begin
    if (start_q)
      forward_read_q <= ~write_q;
  end

  assign forward_done = |pending_q && (pending_q & ~csr_ack) == '0;

  // Register the partition reply beside the block
  logic [31:0] forward_data;
  logic        forward_ack_q;
  logic [31:0] forward_data_q;

  always_comb begin
    forward_data = '0;
    for (int p = 0; p < PARTITIONS; p++)
      forward_data = forward_data | (csr_rdata[p] & {32{csr_ack[p] & forward_read_q}});
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      forward_ack_q <= 1'b0;
    else
      forward_ack_q <= forward_done;
  end

  always_ff @(posedge clk) begin
    forward_data_q <= forward_data;
  end

  // Drive the port from registers that sit beside the pins, far from the
  // block. They only pick between registered values, so the long wire has
  // its cycle to itself.
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= top_q | forward_ack_q;
      rdata_q <= top_q ? top_data_q : forward_ack_q ? forward_data_q : '0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;
  assign csr_req = csr_req_q;
  assign csr_write = csr_write_q;
  assign csr_addr = csr_addr_q;
  assign csr_wdata = csr_wdata_q;

endmodule
