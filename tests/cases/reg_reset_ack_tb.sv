// Register port of the top under a lone reset: reg_ack is low from the
// moment either reset is asserted at its synchronizers
`timescale 1ns/1ps

// The clock period comes from a plusarg, so its delays are not constants
// verilator lint_off ZERODLY

// A write to WINDOW is started, and rst_n or reg_rst_n alone falls at an
// offset from the reg_clk edge at which an undisturbed write, measured just
// before, raised reg_ack. The offsets step through the two cycles before
// that edge, in which the acknowledge is in the reg_clk synchronizer, and
// the two after it, in which reg_ack is high. In the second of the cycles
// before, the acknowledge has passed the synchronizer, and the front end
// takes it at the next edge, which is the edge at which its registered
// reset falls. The host lowers reg_req with the reset. From the assertion
// until well after the flush that follows the release, reg_ack must be 0:
// at once (within the 1 ps that the check waits for zero-delay logic to
// settle), then at every reg_clk edge and at every rise of reg_ack. Only the
// ports are used, so the bench runs on the RTL and on netlists alike.
module reg_reset_ack_tb;

  localparam bit [15:0] REG_WINDOW = 16'h0004;

  // Offsets of the assertion from the edge before the undisturbed
  // acknowledge (ps): one cycle before it to three after, none on an edge
  localparam int STEPS [4] = '{500, 1500, 2500, 3500};
  localparam int FIRST_CYCLE = -1;
  localparam int LAST_CYCLE = 2;

  // A long reset spans three reg_clk edges; a short one falls and rises
  // between two edges (the step at 2500 ps)
  localparam int LONG_PULSE_PS = 12000;
  localparam int SHORT_PULSE_PS = 700;

  // reg_clk cycles after the release in which no acknowledge may come: twice
  // the synchronizer release and the flush after it
  localparam int FLUSH_WAIT = 24;

  // Clocks: clk at the plusarg's period, reg_clk at 4 ns
  int unsigned period_ps;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    real period_ns;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Ports: no mesh or fabric traffic
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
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
  wire  [33:0]  scan_out;

  lupine_iob dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .mesh0_req_valid  (1'b0),
    .mesh0_req_ready  (req_ready[0]),
    .mesh0_req_data   (256'd0),
    .mesh0_req_addr   (52'd0),
    .mesh0_req_core   (6'd0),
    .mesh0_req_last   (1'b0),
    .mesh0_rsp_valid  (rsp_valid[0]),
    .mesh0_rsp_ready  (1'b1),
    .mesh0_rsp_core   (rsp_core[0]),
    .mesh0_rsp_status (rsp_status[0]),
    .mesh1_req_valid  (1'b0),
    .mesh1_req_ready  (req_ready[1]),
    .mesh1_req_data   (256'd0),
    .mesh1_req_addr   (52'd0),
    .mesh1_req_core   (6'd0),
    .mesh1_req_last   (1'b0),
    .mesh1_rsp_valid  (rsp_valid[1]),
    .mesh1_rsp_ready  (1'b1),
    .mesh1_rsp_core   (rsp_core[1]),
    .mesh1_rsp_status (rsp_status[1]),
    .mesh2_req_valid  (1'b0),
    .mesh2_req_ready  (req_ready[2]),
    .mesh2_req_data   (256'd0),
    .mesh2_req_addr   (52'd0),
    .mesh2_req_core   (6'd0),
    .mesh2_req_last   (1'b0),
    .mesh2_rsp_valid  (rsp_valid[2]),
    .mesh2_rsp_ready  (1'b1),
    .mesh2_rsp_core   (rsp_core[2]),
    .mesh2_rsp_status (rsp_status[2]),
    .mesh3_req_valid  (1'b0),
    .mesh3_req_ready  (req_ready[3]),
    .mesh3_req_data   (256'd0),
    .mesh3_req_addr   (52'd0),
    .mesh3_req_core   (6'd0),
    .mesh3_req_last   (1'b0),
    .mesh3_rsp_valid  (rsp_valid[3]),
    .mesh3_rsp_ready  (1'b1),
    .mesh3_rsp_core   (rsp_core[3]),
    .mesh3_rsp_status (rsp_status[3]),
    .fab_req_valid    (fab_req_valid),
    .fab_req_data     (fab_req_data),
    .fab_req_addr     (fab_req_addr),
    .fab_req_tag      (fab_req_tag),
    .fab_req_last     (fab_req_last),
    .fab_credit       (1'b0),
    .fab_cpl_valid    (1'b0),
    .fab_cpl_tag      (9'd0),
    .fab_cpl_retry    (1'b0),
    .fab_link         (fab_link),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (34'd0),
    .scan_out         (scan_out)
  );

  int    errors;
  int    cases;
  int    failed_cases;
  bit    watching;
  bit    case_failed;
  realtime asserted_at;
  string what;

  function automatic void fail(string message);
    errors++;
    if (errors <= 50)
      $display("BENCH FAIL: %0t ps: %s", $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
  endtask

  // The bound, from the assertion until the flush after the release has had
  // time to end: every reg_clk edge and every rise of reg_ack. A case is
  // reported once, at the first time that reg_ack is not 0.
  task automatic judge(string when);
    if (watching && reg_ack !== 1'b0 && !case_failed) begin
      case_failed = 1;
      failed_cases++;
      fail($sformatf("%s: reg_ack is %b %0.0f ps after the assertion%s", what, reg_ack, ($realtime - asserted_at) * 1000.0, when));
    end
  endtask

  always @(posedge reg_clk or negedge reg_clk or posedge reg_ack) begin
    judge("");
  end

  // Host: an access from a falling reg_clk edge, with reg_ack sampled at
  // the falling edges. Gives the falling edges that passed until reg_ack was
  // seen high; it rose at the rising edge half a cycle before the last one.
  task automatic reg_access(input bit write, input bit [31:0] data, output bit [31:0] read_data,
                            output int edges);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = REG_WINDOW;
    reg_wdata = data;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 200);
    read_data = reg_rdata;
    reg_req = 1'b0;
    if (edges >= 200) begin
      fail("no reg_ack for an access to WINDOW");
      finish_run();
    end
    while (reg_ack !== 1'b0)
      @(negedge reg_clk);
  endtask

  // One write cut by a lone reset. delay_ps counts from the falling edge at
  // which the request is raised.
  task automatic cut_write(input bit clk_side, input int delay_ps, input int pulse_ps,
                           input bit [31:0] old_value, input bit [31:0] value);
    int whole;
    bit acked;
    bit [31:0] read_value;
    int edges;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = REG_WINDOW;
    reg_wdata = value;
    acked = 0;

    // An ordinary host until the reset: it lowers reg_req once it sees reg_ack
    whole = (delay_ps - 1) / 4000;
    repeat (whole) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1;
        reg_req = 1'b0;
      end
    end
    #((delay_ps - 4000 * whole) * 1ps);

    // The reset, with the host's request lowered
    if (clk_side)
      rst_n = 1'b0;
    else
      reg_rst_n = 1'b0;
    reg_req = 1'b0;
    asserted_at = $realtime;
    case_failed = 0;
    cases++;
    watching = 1;
    #1ps;
    judge(", at once");
    #((pulse_ps - 1) * 1ps);
    if (clk_side)
      rst_n = 1'b1;
    else
      reg_rst_n = 1'b1;
    repeat (FLUSH_WAIT) @(negedge reg_clk);
    watching = 0;

    // The port works again. A clk reset resets WINDOW, and the clk side may
    // still do the cut write once it leaves reset, if that comes before the
    // front end's own reset. A reg_clk reset alone keeps WINDOW, with or
    // without the cut write, and with it if the host had seen reg_ack.
    reg_access(1'b0, 32'd0, read_value, edges);
    if (clk_side && read_value !== 32'd0 && read_value !== value)
      fail($sformatf("%s: WINDOW reads 0x%08h after the clk reset, expected 0 or 0x%08h", what, read_value, value));
    if (!clk_side && read_value !== value && (acked || read_value !== old_value))
      fail($sformatf("%s: WINDOW reads 0x%08h, expected 0x%08h%s", what, read_value, value,
                     acked ? "" : $sformatf(" or 0x%08h", old_value)));
  endtask

  initial begin
    bit [31:0] read_value;
    bit [31:0] old_value;
    int edges;
    int delay_ps;
    int pulse_ps;
    int offset_ps;
    int in_sync [2];
    int in_ack [2];

    errors = 0;
    cases = 0;
    failed_cases = 0;
    watching = 0;
    case_failed = 0;
    asserted_at = 0;
    what = "power-up";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    in_sync = '{0, 0};
    in_ack = '{0, 0};
    repeat (8) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (FLUSH_WAIT) @(negedge reg_clk);

    for (int side = 0; side < 2; side++) begin
      for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
        foreach (STEPS[step]) begin
          // An undisturbed write first, which also leaves the old value.
          // reg_ack rose 2 ns before the falling edge at which it was seen,
          // so the edge before that rise is 6 ns before it.
          old_value = 32'h0A00_0000 + 32'(side * 256 + (cycle + 2) * 16 + step);
          reg_access(1'b1, old_value, read_value, edges);
          offset_ps = 4000 * cycle + STEPS[step];
          delay_ps = 4000 * edges - 6000 + offset_ps;
          pulse_ps = (STEPS[step] == 2500) ? SHORT_PULSE_PS : LONG_PULSE_PS;
          if (delay_ps <= 0)
            continue;
          if (offset_ps > 0 && offset_ps < 4000)
            in_sync[side]++;
          if (offset_ps > 4000 && offset_ps < 12000)
            in_ack[side]++;
          what = $sformatf("%s alone %0d ps from the edge before the acknowledge (%0d ps pulse)",
                           side ? "rst_n" : "reg_rst_n", offset_ps, pulse_ps);
          cut_write(side == 1, delay_ps, pulse_ps, old_value, ~old_value);
        end
      end
    end
    $display("reg_reset_ack: reg_rst_n fell %0d times with the acknowledge through the synchronizer and not yet taken, and %0d times with reg_ack high; rst_n %0d and %0d times",
             in_sync[0], in_ack[0], in_sync[1], in_ack[1]);
    $display("reg_reset_ack: %0d of %0d cut writes had reg_ack other than 0 after the assertion", failed_cases, cases);
    finish_run();
  end

  // Watchdog
  initial begin
    #20us;
    $display("BENCH FAIL: time-out");
    $fatal(1, "bench time-out");
  end

endmodule
