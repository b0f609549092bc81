// Register block unit bench
module rtt_regs_tb;
  import rtt_pkg::*;

  localparam int PARTITIONS = 4;
  localparam int PARTITION_LATENCY = 2;
  localparam int TOP_LATENCY = 4;
  localparam int FORWARD_LATENCY = PARTITION_LATENCY + 8;

  // ID with five table stages in bits 15:8
  localparam logic [31:0] ID_RESET = 32'h5254_0501;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        clearing = 1'b1;
  logic [31:0] counters [5];

  logic [PARTITIONS-1:0]       csr_req;
  logic                        csr_write;
  logic [7:0]                  csr_addr;
  logic [31:0]                 csr_wdata;
  logic [PARTITIONS-1:0]       csr_ack;
  logic [PARTITIONS-1:0][31:0] csr_rdata;

  rtt_regs dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),
    .clearing           (clearing),
    .parser_records     (counters[0]),
    .parser_clear_drops (counters[1]),
    .est_samples        (counters[2]),
    .est_duplicates     (counters[3]),
    .est_tag_updates    (counters[4])
  );

  always #1 clk = ~clk;

  int errors;
  int case_start;

  // Partitions: two stations each way and a slave of fixed latency
  logic [PARTITIONS-1:0]       middle_req;
  logic                        middle_write [PARTITIONS];
  logic [7:0]                  middle_addr [PARTITIONS];
  logic [31:0]                 middle_wdata [PARTITIONS];
  logic [PARTITIONS-1:0]       middle_ack;
  logic [31:0]                 middle_rdata [PARTITIONS];
  logic [PARTITIONS-1:0]       pin_req;
  logic                        pin_write [PARTITIONS];
  logic [7:0]                  pin_addr [PARTITIONS];
  logic [31:0]                 pin_wdata [PARTITIONS];
  logic [PARTITIONS-1:0]       slave_ack;
  logic [31:0]                 slave_rdata [PARTITIONS];
  logic [PARTITIONS-1:0]       slave_busy;
  int                          slave_count [PARTITIONS];
  logic [31:0]                 slave_timeout [PARTITIONS];
  int                          slave_writes [PARTITIONS];
  int                          slave_accesses [PARTITIONS];

  function automatic logic [31:0] partition_value(input int p, input int index);
    if (index == 0)
      return slave_timeout[p];
    if (index <= 'h0c)
      return 32'h1000_0000 * (p + 1) + 32'(index);
    return '0;
  endfunction

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    always @(posedge clk) begin
      middle_req[p] <= csr_req[p];
      middle_write[p] <= csr_write;
      middle_addr[p] <= csr_addr;
      middle_wdata[p] <= csr_wdata;
      pin_req[p] <= middle_req[p];
      pin_write[p] <= middle_write[p];
      pin_addr[p] <= middle_addr[p];
      pin_wdata[p] <= middle_wdata[p];
      middle_ack[p] <= slave_ack[p];
      middle_rdata[p] <= slave_rdata[p];
      csr_ack[p] <= middle_ack[p];
      csr_rdata[p] <= middle_rdata[p];
      slave_ack[p] <= 1'b0;
      if (!rst_n) begin
        slave_busy[p] <= 1'b0;
      end else if (slave_ack[p]) begin
        // A request seen with the acknowledge is not a new one
      end else if (slave_busy[p]) begin
        if (pin_req[p]) begin
          $display("partition %0d: request while busy", p);
          errors++;
        end
        if (slave_count[p] == 1) begin
          slave_busy[p] <= 1'b0;
          slave_ack[p] <= 1'b1;
        end
        slave_count[p] <= slave_count[p] - 1;
      end else if (pin_req[p]) begin
        slave_accesses[p]++;
        slave_busy[p] <= 1'b1;
        slave_count[p] <= PARTITION_LATENCY - 1;
        slave_rdata[p] <= partition_value(p, int'(pin_addr[p]));
        if (pin_write[p]) begin
          slave_writes[p]++;
          if (pin_addr[p] == 8'h00)
            slave_timeout[p] <= pin_wdata[p];
        end
      end
    end
  end

  // Protocol: the acknowledge is one cycle and read data is zero around it
  logic ack_last;

  always @(posedge clk) begin
    ack_last <= reg_ack;
    if (reg_ack && ack_last) begin
      $display("reg_ack high for two cycles");
      errors++;
    end
    if (!reg_ack && reg_rdata !== '0) begin
      $display("reg_rdata %h without reg_ack", reg_rdata);
      errors++;
    end
  end

  // One access, with its latency counted from the edge that samples the request
  task automatic access(
    input  bit          write,
    input  logic [15:0] addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output int          latency
  );
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(posedge clk);
    latency = 0;
    while (!reg_ack) begin
      @(posedge clk);
      latency++;
    end
    rdata = reg_rdata;
    #0.5;
    reg_req = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input int expected_latency);
    logic [31:0] rdata;
    int          latency;
    access(1'b0, addr, '0, rdata, latency);
    if (rdata !== value || latency != expected_latency) begin
      $display("read %h: %h in %0d cycles, expected %h in %0d", addr, rdata, latency, value, expected_latency);
      errors++;
    end
    @(posedge clk);
    #0.5;
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input int expected_latency);
    logic [31:0] rdata;
    int          latency;
    access(1'b1, addr, value, rdata, latency);
    if (latency != expected_latency) begin
      $display("write %h: %0d cycles, expected %0d", addr, latency, expected_latency);
      errors++;
    end
    @(posedge clk);
    #0.5;
  endtask

  task automatic report(input string name);
    $display("%s: %s", name, errors == case_start ? "ok" : "FAILED");
    case_start = errors;
  endtask

  int latency;
  int first_ack;
  logic [31:0] rdata;

  initial begin
    for (int i = 0; i < 5; i++)
      counters[i] = 32'h0101_0101 * (i + 1);
    for (int p = 0; p < PARTITIONS; p++) begin
      slave_timeout[p] = 32'(TIMEOUT_RESET);
      slave_writes[p] = 0;
      slave_accesses[p] = 0;
    end

    // Hold a request through reset; the first edge out of reset takes it
    $display("register block: reset with a request held");
    reg_req = 1'b1;
    reg_addr = 16'h0000;
    repeat (6) @(posedge clk);
    if (reg_ack !== 1'b0) begin
      $display("reg_ack %b in reset", reg_ack);
      errors++;
    end
    #0.5;
    rst_n = 1'b1;
    first_ack = 0;
    do begin
      @(posedge clk);
      first_ack++;
    end while (!reg_ack);
    // One edge releases the local reset, the next samples the request
    if (reg_rdata !== ID_RESET || first_ack != TOP_LATENCY + 2) begin
      $display("first access: %h after %0d edges", reg_rdata, first_ack);
      errors++;
    end
    #0.5;
    reg_req = 1'b0;
    @(posedge clk);
    #0.5;
    report("request held through reset");

    expect_read(16'h0000, ID_RESET, TOP_LATENCY);
    expect_read(16'h0001, 32'd1_000_000, TOP_LATENCY);
    expect_read(16'h0002, 32'd1, TOP_LATENCY);
    for (int i = 0; i < 5; i++)
      expect_read(16'h0010 + 16'(i), counters[i], TOP_LATENCY);
    clearing = 1'b0;
    @(posedge clk);
    #0.5;
    expect_read(16'h0002, 32'd0, TOP_LATENCY);
    report("top registers");

    expect_read(16'h0003, '0, TOP_LATENCY);
    expect_read(16'h0015, '0, TOP_LATENCY);
    expect_read(16'h0200, '0, TOP_LATENCY);
    expect_read(16'hffff, '0, TOP_LATENCY);
    expect_write(16'h0000, 32'h0, TOP_LATENCY);
    expect_write(16'h0012, 32'h0, TOP_LATENCY);
    expect_write(16'h8001, 32'h0, TOP_LATENCY);
    expect_read(16'h0000, ID_RESET, TOP_LATENCY);
    expect_read(16'h0012, counters[2], TOP_LATENCY);
    expect_read(16'h0001, 32'd1_000_000, TOP_LATENCY);
    report("unused addresses and read-only writes");

    expect_write(16'h0001, 32'd12_345, FORWARD_LATENCY);
    expect_read(16'h0001, 32'd12_345, TOP_LATENCY);
    for (int p = 0; p < PARTITIONS; p++)
      expect_read(16'h0100 + 16'(p * 'h40), 32'd12_345, FORWARD_LATENCY);
    expect_write(16'h0001, 32'hffff_ffff, FORWARD_LATENCY);
    expect_read(16'h0001, 32'h007f_ffff, TOP_LATENCY);
    expect_write(16'h0001, 32'h0080_0000, FORWARD_LATENCY);
    expect_read(16'h0001, 32'h007f_ffff, TOP_LATENCY);
    expect_write(16'h0001, 32'h007f_fffe, FORWARD_LATENCY);
    expect_read(16'h0001, 32'h007f_fffe, TOP_LATENCY);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (slave_timeout[p] !== 32'h007f_fffe) begin
        $display("partition %0d holds timeout %h", p, slave_timeout[p]);
        errors++;
      end
    end
    report("TIMEOUT write, cap and broadcast");

    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < 'h40; i += 3)
        expect_read(16'h0100 + 16'(p * 'h40 + i), partition_value(p, i), FORWARD_LATENCY);
    expect_write(16'h0141, 32'h1234_5678, FORWARD_LATENCY);
    expect_write(16'h0180, 32'h0000_0001, FORWARD_LATENCY);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (slave_writes[p] != 4) begin
        $display("partition %0d took %0d writes, expected 4", p, slave_writes[p]);
        errors++;
      end
    end
    expect_read(16'h0180, 32'h007f_fffe, FORWARD_LATENCY);
    report("partition window");

    // Keep the request high: each access starts at the edge after the acknowledge
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 16'h0010;
    for (int n = 0; n < 3; n++) begin
      latency = 0;
      do begin
        @(posedge clk);
        latency++;
      end while (!reg_ack);
      if (latency != TOP_LATENCY + 1) begin
        $display("back-to-back access %0d: %0d edges", n, latency);
        errors++;
      end
    end
    #0.5;
    reg_req = 1'b0;
    @(posedge clk);
    #0.5;
    report("back-to-back requests");

    // Four TIMEOUT writes, one read of each copy, 22 window reads, and the window writes
    for (int p = 0; p < PARTITIONS; p++) begin
      if (slave_accesses[p] != 27 + (p == 1 ? 1 : 0) + (p == 2 ? 2 : 0)) begin
        $display("partition %0d: %0d accesses", p, slave_accesses[p]);
        errors++;
      end
    end
    report("one partition access a request");

    if (errors != 0)
      $fatal(1, "register block: %0d errors", errors);
    $display("register block: all cases passed");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $fatal(1, "register block: watchdog");
  end

endmodule
