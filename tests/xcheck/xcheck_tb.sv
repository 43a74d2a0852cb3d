// Control outputs of the top from an unknown start, in four states
`timescale 1ns/1ps

module xcheck_tb;

  // Clocks at their specified periods. The resets start unknown, as the
  // rest does, and are asserted at 0.1 ns, before the first clock edge: a
  // reset held low from time zero gives the RTL's reset synchronizers no
  // falling edge to act on, where a netlist's flops clear at once.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;

  initial begin
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  always #0.4165 clk = ~clk;

  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Inputs: controls low, payloads unknown until they are used
  logic [3:0]   req_valid = '0;
  logic [3:0]   req_last = '0;
  logic [3:0]   rsp_ready = '1;
  logic [255:0] req_data = 'x;
  logic [51:0]  req_addr = 'x;
  logic [5:0]   req_core = 'x;
  logic         fab_credit = 1'b0;
  logic         fab_cpl_valid = 1'b0;
  logic [8:0]   fab_cpl_tag = 'x;
  logic         fab_cpl_retry = 1'bx;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;

  wire  [3:0]   req_ready;
  wire  [3:0]   rsp_valid;
  wire  [5:0]   rsp_core [4];
  wire  [15:0]  rsp_status [4];
  wire          fab_req_valid;
  wire  [255:0] fab_req_data;
  wire  [51:0]  fab_req_addr;
  wire  [9:0]   fab_req_tag;
  wire          fab_req_last;
  wire          fab_link;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [33:0]  scan_out;

  lupine_iob dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .mesh0_req_valid  (req_valid[0]),
    .mesh0_req_ready  (req_ready[0]),
    .mesh0_req_data   (req_data),
    .mesh0_req_addr   (req_addr),
    .mesh0_req_core   (req_core),
    .mesh0_req_last   (req_last[0]),
    .mesh0_rsp_valid  (rsp_valid[0]),
    .mesh0_rsp_ready  (rsp_ready[0]),
    .mesh0_rsp_core   (rsp_core[0]),
    .mesh0_rsp_status (rsp_status[0]),
    .mesh1_req_valid  (req_valid[1]),
    .mesh1_req_ready  (req_ready[1]),
    .mesh1_req_data   (req_data),
    .mesh1_req_addr   (req_addr),
    .mesh1_req_core   (req_core),
    .mesh1_req_last   (req_last[1]),
    .mesh1_rsp_valid  (rsp_valid[1]),
    .mesh1_rsp_ready  (rsp_ready[1]),
    .mesh1_rsp_core   (rsp_core[1]),
    .mesh1_rsp_status (rsp_status[1]),
    .mesh2_req_valid  (req_valid[2]),
    .mesh2_req_ready  (req_ready[2]),
    .mesh2_req_data   (req_data),
    .mesh2_req_addr   (req_addr),
    .mesh2_req_core   (req_core),
    .mesh2_req_last   (req_last[2]),
    .mesh2_rsp_valid  (rsp_valid[2]),
    .mesh2_rsp_ready  (rsp_ready[2]),
    .mesh2_rsp_core   (rsp_core[2]),
    .mesh2_rsp_status (rsp_status[2]),
    .mesh3_req_valid  (req_valid[3]),
    .mesh3_req_ready  (req_ready[3]),
    .mesh3_req_data   (req_data),
    .mesh3_req_addr   (req_addr),
    .mesh3_req_core   (req_core),
    .mesh3_req_last   (req_last[3]),
    .mesh3_rsp_valid  (rsp_valid[3]),
    .mesh3_rsp_ready  (rsp_ready[3]),
    .mesh3_rsp_core   (rsp_core[3]),
    .mesh3_rsp_status (rsp_status[3]),
    .fab_req_valid    (fab_req_valid),
    .fab_req_data     (fab_req_data),
    .fab_req_addr     (fab_req_addr),
    .fab_req_tag      (fab_req_tag),
    .fab_req_last     (fab_req_last),
    .fab_credit       (fab_credit),
    .fab_cpl_valid    (fab_cpl_valid),
    .fab_cpl_tag      (fab_cpl_tag),
    .fab_cpl_retry    (fab_cpl_retry),
    .fab_link         (fab_link),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (34'bx),
    .scan_out         (scan_out)
  );

  int errors = 0;
  int cycle = 0;
  bit checking = 0;

  // Every control output, and the fields that a high valid qualifies, must be 0 or 1 once the reset has acted
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown({req_ready, rsp_valid, fab_req_valid, fab_link, reg_ack})) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK FAIL: cycle %0d: ready %b rsp_valid %b fab_req_valid %b fab_link %b reg_ack %b",
                   cycle, req_ready, rsp_valid, fab_req_valid, fab_link, reg_ack);
      end
      if (fab_req_valid === 1'b1 && $isunknown({fab_req_tag, fab_req_last})) begin
        errors++;
        $display("XCHECK FAIL: cycle %0d: fabric beat with tag %b last %b", cycle, fab_req_tag, fab_req_last);
      end
      for (int p = 0; p < 4; p++)
        if (rsp_valid[p] === 1'b1 && $isunknown({rsp_core[p], rsp_status[p]})) begin
          errors++;
          $display("XCHECK FAIL: cycle %0d: mesh %0d status %b core %b", cycle, p, rsp_status[p], rsp_core[p]);
        end
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
        errors++;
        $display("XCHECK FAIL: cycle %0d: reg_rdata %b with reg_ack", cycle, reg_rdata);
      end
    end
  end

  // The bound of the interface specification (Resets) for reg_ack: 0 from
  // the assertion of either reset, at once, for as long as that reset is
  // low. It is judged 1 ps after each assertion, the step that zero-delay
  // logic takes to settle, and then at both edges of both clocks and at
  // every change of reg_ack. Each assertion counts and reports its first
  // miss, and the time that reg_ack took to reach 0.
  realtime asserted_at = 0.0;
  bit ack_missed = 0;

  task automatic judge_ack(string when);
    if ((rst_n === 1'b0 || reg_rst_n === 1'b0) && reg_ack !== 1'b0) begin
      if (!ack_missed) begin
        errors++;
        $display("XCHECK FAIL: %0.3f ns: reg_ack %b in reset, %0.3f ns after the assertion%s",
                 $realtime, reg_ack, $realtime - asserted_at, when);
      end
      ack_missed = 1;
    end else if (ack_missed && reg_ack === 1'b0 && (rst_n === 1'b0 || reg_rst_n === 1'b0)) begin
      $display("XCHECK FAIL: %0.3f ns: reg_ack 0 only %0.3f ns after the assertion", $realtime, $realtime - asserted_at);
      ack_missed = 0;
    end
  endtask

  always @(negedge rst_n or negedge reg_rst_n) begin
    asserted_at = $realtime;
    ack_missed = 0;
    #0.001;
    judge_ack(", at once");
  end

  always @(clk or reg_clk or reg_ack) begin
    judge_ack("");
  end

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  // A register read of ID from just after a rising reg_clk edge; gives the
  // time from the request to the rising edge at which reg_ack rose
  task automatic timed_read(output realtime latency);
    realtime raised;
    int waited;
    @(posedge reg_clk);
    #0.1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    raised = $realtime;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #0.1;
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    latency = $realtime - 0.1 - raised;
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("XCHECK FAIL: no reg_ack for a read of ID");
    end
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_we = 1'bx;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
  endtask

  // A read of ID cut by one reset alone, asserted at an offset from the
  // rising reg_clk edge at which an undisturbed read, just before, raised
  // reg_ack: 2 ns before it, when the acknowledge has passed the reg_clk
  // synchronizer and the front end takes it at that edge, or 1 ns after it,
  // with reg_ack high. The host lowers reg_req with the reset, which lasts
  // three reg_clk cycles.
  task automatic cut_read(bit clk_side, realtime offset);
    realtime latency;
    timed_read(latency);
    @(posedge reg_clk);
    #0.1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    #(latency + offset);
    if (clk_side)
      rst_n = 1'b0;
    else
      reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_we = 1'bx;
    #12.0;
    if (clk_side)
      rst_n = 1'b1;
    else
      reg_rst_n = 1'b1;
    repeat (24) @(posedge reg_clk);
  endtask

  initial begin
    int waited;

    // Reset from an unknown state; eight cycles are allowed for the reset to reach the outputs
    wait_clk(8);
    checking = 1;
    wait_clk(24);
    rst_n = 1'b1;
    #1.3;
    reg_rst_n = 1'b1;
    wait_clk(200);

    // One register read, with its address and direction known only while it is requested
    @(posedge reg_clk);
    #0.1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_rdata !== 32'h4C49_0002) begin
      errors++;
      $display("XCHECK FAIL: ID reads %h", reg_rdata);
    end
    #0.1;
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_we = 1'bx;

    // One store on mesh 0 to a disabled queue, with its payload known only while it is offered
    @(negedge clk);
    req_addr = 52'h0_0000_0300_0;
    req_core = 6'd4;
    req_data = {8{32'h5A5A_0F0F}};
    req_valid[0] = 1'b1;
    req_last[0] = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready[0] !== 1'b1 && waited < 100);
    @(negedge clk);
    req_last[0] = 1'b1;
    @(posedge clk);
    @(negedge clk);
    req_valid[0] = 1'b0;
    req_last[0] = 1'b0;
    req_data = 'x;
    req_addr = 'x;
    req_core = 'x;
    waited = 0;
    while (rsp_valid[0] !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (rsp_valid[0] !== 1'b1 || rsp_status[0] !== 16'h0302) begin
      errors++;
      $display("XCHECK FAIL: the store got status %h (valid %b), expected 0302", rsp_status[0], rsp_valid[0]);
    end
    wait_clk(50);

    // Each reset alone, with a read's acknowledge passed through the
    // synchronizer and with reg_ack high
    cut_read(1'b0, -2.0);
    cut_read(1'b0, 1.0);
    cut_read(1'b1, -2.0);
    cut_read(1'b1, 1.0);
    wait_clk(50);

    if (errors == 0) begin
      $display("XCHECK PASS: control outputs known from cycle 8 of the reset to cycle %0d, and reg_ack 0 from each reset's assertion",
               cycle);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d failed checks", errors);
      $fatal(1, "xcheck failed");
    end
  end

  initial begin
    #4us;
    $display("XCHECK FAIL: time-out");
    $fatal(1, "xcheck time-out");
  end

endmodule
