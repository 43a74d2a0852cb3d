// Directed testbench of the register port crossing
`timescale 1ps/1ps
module reg_crossing_tb;

    // Clocks, with a ratio that keeps drifting the phase between them. One
    // test slows clk below reg_clk, as the handshake must not rely on the ratio.
    logic clk = 1'b0;
    logic reg_clk = 1'b0;
    int   clk_half = 416;
    always #(clk_half) clk = ~clk;
    always #2000 reg_clk = ~reg_clk;

    // The resets start unknown and fall at 100 ps, so that the reset
    // synchronizers see their assertion
    logic rst_n = 1'bx;
    logic reg_rst_n = 1'bx;
    logic test_mode = 1'b0;

    // Host side of the register port
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [15:0] reg_addr = 16'd0;
    logic [31:0] reg_wdata = 32'd0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    // Reset wiring as in the top
    wire clk_rst_sync_n;
    wire reg_rst_sync_n;
    wire clk_rst_reg_sync_n;
    logic core_rst_n;
    logic front_rst_n;

    reset_sync u_clk_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_sync_n)
    );

    reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_sync_n)
    );

    reset_sync u_clk_reset_reg_sync (
        .clk       (reg_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_reg_sync_n)
    );

    always @(posedge clk) begin
        core_rst_n <= clk_rst_sync_n;
    end

    always @(posedge reg_clk) begin
        front_rst_n <= reg_rst_sync_n & clk_rst_reg_sync_n;
    end

    wire front_ack;

    assign reg_ack = front_ack & front_rst_n & reg_rst_sync_n & clk_rst_reg_sync_n;

    // Units under test
    wire        cross_req;
    wire        cross_we;
    wire [15:2] cross_addr;
    wire [31:0] cross_wdata;
    wire        cross_ack;
    wire [31:0] cross_rdata;
    wire        flush_req;
    wire        flush_ack;
    wire        access_start;
    wire        access_write;
    wire [15:2] access_addr;
    wire [31:0] access_wdata;
    wire        access_done;
    wire [31:0] access_rdata;
    wire        ctx_req_valid;
    wire        ctx_req_write;
    wire [1:0]  ctx_req_sel;
    wire [7:0]  ctx_req_queue;
    wire [63:0] ctx_req_wdata;
    logic       ctx_rsp_valid = 1'b0;
    logic [63:0] ctx_rsp_rdata = 64'd0;
    wire [31:0] cfg_window;
    wire [3:0]  cfg_retry_limit;
    wire [7:0]  cfg_backoff;
    wire [15:0] cfg_age_period;

    reg_front u_reg_front (
        .reg_clk         (reg_clk),
        .rst_n           (front_rst_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr[15:2]),
        .reg_wdata       (reg_wdata),
        .reg_ack         (front_ack),
        .reg_rdata       (reg_rdata),
        .cross_req       (cross_req),
        .cross_we        (cross_we),
        .cross_addr      (cross_addr),
        .cross_wdata     (cross_wdata),
        .cross_ack       (cross_ack),
        .cross_rdata     (cross_rdata),
        .flush_req       (flush_req),
        .flush_ack       (flush_ack)
    );

    reg_bridge u_reg_bridge (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .cross_req    (cross_req),
        .cross_we     (cross_we),
        .cross_addr   (cross_addr),
        .cross_wdata  (cross_wdata),
        .cross_ack    (cross_ack),
        .cross_rdata  (cross_rdata),
        .flush_req    (flush_req),
        .flush_ack    (flush_ack),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    csr u_csr (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .access_start    (access_start),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .ctx_req_valid   (ctx_req_valid),
        .ctx_req_write   (ctx_req_write),
        .ctx_req_sel     (ctx_req_sel),
        .ctx_req_queue   (ctx_req_queue),
        .ctx_req_wdata   (ctx_req_wdata),
        .ctx_rsp_valid   (ctx_rsp_valid),
        .ctx_rsp_rdata   (ctx_rsp_rdata),
        .cfg_window      (cfg_window),
        .cfg_retry_limit (cfg_retry_limit),
        .cfg_backoff     (cfg_backoff),
        .cfg_age_period  (cfg_age_period),
        .evt_tail_drop   (4'd0),
        .evt_accept      (1'b0),
        .evt_retry       (1'b0),
        .evt_doorbell    (1'b0),
        .evt_cpl_drop    (1'b0),
        .evt_reject      (1'b0)
    );

    // Queue state model with a registered request pin, as in the engine.
    // It answers after ctx_delay cycles and takes no new request until
    // the old one has been seen low.
    logic [63:0] contexts [0:255];
    logic [7:0]  qctl [0:255];
    int          ctx_writes [0:255];
    int          ctx_delay = 4;
    logic        pin_valid = 1'b0;
    logic        serving = 1'b0;
    logic        answered = 1'b0;
    int          wait_count = 0;

    always @(posedge clk) begin
        pin_valid <= ctx_req_valid;
        ctx_rsp_valid <= 1'b0;
        if (answered) begin
            if (!pin_valid) begin
                answered <= 1'b0;
            end
        end else if (!serving && pin_valid) begin
            serving <= 1'b1;
            wait_count <= ctx_delay;
        end else if (serving) begin
            if (wait_count > 0) begin
                wait_count <= wait_count - 1;
            end else begin
                serving <= 1'b0;
                answered <= 1'b1;
                ctx_rsp_valid <= 1'b1;
                if (ctx_req_sel == 2'd0) begin
                    ctx_rsp_rdata <= contexts[ctx_req_queue];
                    if (ctx_req_write) begin
                        contexts[ctx_req_queue] <= ctx_req_wdata;
                        ctx_writes[ctx_req_queue] <= ctx_writes[ctx_req_queue] + 1;
                    end
                end else if (ctx_req_sel == 2'd1) begin
                    ctx_rsp_rdata <= {56'd0, qctl[ctx_req_queue]};
                    if (ctx_req_write) begin
                        qctl[ctx_req_queue] <= ctx_req_wdata[7:0];
                    end
                end else if (ctx_req_write) begin
                    for (int q = 0; q < 256; q++) begin
                        qctl[q] <= ctx_req_wdata[7:0];
                    end
                end
            end
        end
    end

    // Checks
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    // reg_ack must be low from the assertion of either reset, at once (1 ps
    // after it, for the zero-delay logic to settle), while that reset is low
    task automatic judge_ack(input string when);
        if (!reg_rst_n && reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack %b while reg_rst_n is low%s", reg_ack, when));
        end
        if (!rst_n && reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack %b while rst_n is low%s", reg_ack, when));
        end
    endtask

    always @(negedge rst_n or negedge reg_rst_n) begin
        #1;
        judge_ack(", 1 ps after its assertion");
    end

    always @(posedge reg_clk or negedge reg_clk or posedge reg_ack) begin
        judge_ack("");
    end

    // The held access must not move while the clk side can copy it
    logic        last_cross_req = 1'b0;
    logic [46:0] last_cross = 47'd0;

    always @(posedge reg_clk) begin
        if (cross_req && last_cross_req && (last_cross != {cross_we, cross_addr, cross_wdata})) begin
            fail("held access changed while its request was up");
        end
        last_cross_req <= cross_req;
        last_cross <= {cross_we, cross_addr, cross_wdata};
    end

    // Host tasks
    task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_we <= write;
        reg_addr <= addr;
        reg_wdata <= wdata;
        do @(posedge reg_clk); while (!reg_ack);
        rdata = reg_rdata;
        reg_req <= 1'b0;
        do @(posedge reg_clk); while (reg_ack);
    endtask

    task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        access(1'b1, addr, wdata, unused);
    endtask

    task automatic check_read(input logic [15:0] addr, input logic [31:0] expected);
        logic [31:0] value;
        access(1'b0, addr, 32'd0, value);
        if (value !== expected) begin
            fail($sformatf("read 0x%04x gave 0x%08x, expected 0x%08x", addr, value, expected));
        end
    endtask

    // Start an access and abandon it with a reg_clk reset of one cycle
    // once the clk side has reached the given bridge state.
    task automatic abandon(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                           input logic [1:0] bridge_state);
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_we <= write;
        reg_addr <= addr;
        reg_wdata <= wdata;
        if (bridge_state == 2'd0) begin
            @(posedge reg_clk);
            @(posedge reg_clk);
        end else begin
            wait (u_reg_bridge.state == bridge_state);
        end
        @(negedge reg_clk);
        reg_rst_n <= 1'b0;
        reg_req <= 1'b0;
        @(negedge reg_clk);
        reg_rst_n <= 1'b1;
    endtask

    // First access after a reset, raised at the first reg_clk edge
    task automatic first_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_we <= write;
        reg_addr <= addr;
        reg_wdata <= wdata;
        do @(posedge reg_clk); while (!reg_ack);
        rdata = reg_rdata;
        reg_req <= 1'b0;
        do @(posedge reg_clk); while (reg_ack);
    endtask

    logic [31:0] value;

    initial begin
        for (int q = 0; q < 256; q++) begin
            contexts[q] = {32'hC0DE0000 | q, 32'h00005000 | q};
            qctl[q] = 8'd0;
            ctx_writes[q] = 0;
        end

        // Both resets together, then an access in the first cycle after
        #100;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (6) @(posedge reg_clk);
        rst_n <= 1'b1;
        reg_rst_n <= 1'b1;
        first_access(1'b0, 16'h0000, 32'd0, value);
        if (value !== 32'h4C490002) fail("first access after reset did not read ID");

        // Register map
        check_read(16'h0004, 32'd0);
        check_read(16'h0008, 32'h0404);
        check_read(16'h000C, 32'h0100);
        write_reg(16'h0004, 32'hABCD1234);
        check_read(16'h0004, 32'hABCD1234);
        write_reg(16'h0008, 32'hFFFFFFFF);
        check_read(16'h0008, 32'h0000FF0F);
        write_reg(16'h000C, 32'h12345678);
        check_read(16'h000C, 32'h00005678);
        write_reg(16'h0014, 32'h00000FED);
        write_reg(16'h0888, 32'h76543210);
        check_read(16'h0888, 32'h76543210);
        check_read(16'h088C, 32'h00000FED);
        write_reg(16'h088C, 32'h11111111);
        check_read(16'h088C, 32'h00000FED);
        check_read(16'h0888, 32'h76543210);
        write_reg(16'h0444, 32'h000000F1);
        check_read(16'h0444, 32'h000000F1);
        write_reg(16'h0010, 32'h00000031);
        check_read(16'h0400, 32'h00000031);
        check_read(16'h07FC, 32'h00000031);
        check_read(16'h0010, 32'd0);
        check_read(16'h0018, 32'd0);
        check_read(16'h1000, 32'd0);
        check_read(16'h0020, 32'd0);
        if (cfg_window !== 32'hABCD1234) fail("cfg_window does not follow WINDOW");
        if (cfg_retry_limit !== 4'hF || cfg_backoff !== 8'hFF) fail("cfg retry fields do not follow RETRY");
        if (cfg_age_period !== 16'h5678) fail("cfg_age_period does not follow BATCH");

        // reg_clk reset during a slow read already taken by the clk side,
        // then a read of another register in the first cycle after it
        ctx_delay = 60;
        abandon(1'b0, 16'h0888, 32'd0, 2'd1);
        first_access(1'b0, 16'h0004, 32'd0, value);
        if (value !== 32'hABCD1234) fail($sformatf("read after reset took the old acknowledge (0x%08x)", value));

        // reg_clk reset during a slow context write already taken, then a
        // context write to another queue in the first cycle after it
        ctx_writes[17] = 0;
        ctx_writes[200] = 0;
        write_reg(16'h0014, 32'h0000AAAA);
        abandon(1'b1, 16'h0888, 32'h17171717, 2'd1);
        first_access(1'b1, 16'h0800 + 16'd200 * 8, 32'h20020020, value);
        ctx_delay = 4;
        check_read(16'h0800 + 16'd200 * 8, 32'h20020020);
        check_read(16'h0804 + 16'd200 * 8, 32'h0000AAAA);
        check_read(16'h0888, 32'h17171717);
        if (ctx_writes[200] != 1) fail($sformatf("context 200 written %0d times", ctx_writes[200]));
        if (ctx_writes[17] != 1) fail($sformatf("context 17 written %0d times after being taken", ctx_writes[17]));

        // reg_clk reset while the clk side holds its acknowledge up
        ctx_delay = 4;
        abandon(1'b0, 16'h0888, 32'd0, 2'd2);
        first_access(1'b0, 16'h0000, 32'd0, value);
        if (value !== 32'h4C490002) fail($sformatf("read after reset in ack gave 0x%08x", value));

        // reg_clk reset before the clk side can have seen the request
        ctx_writes[33] = 0;
        abandon(1'b1, 16'h0800 + 16'd33 * 8, 32'h33333333, 2'd0);
        first_access(1'b1, 16'h0004, 32'h55AA55AA, value);
        check_read(16'h0004, 32'h55AA55AA);
        if (ctx_writes[33] > 1) fail("abandoned write done more than once");

        // A long reg_clk reset with requests held up by the host
        @(negedge reg_clk);
        reg_rst_n <= 1'b0;
        reg_req <= 1'b1;
        reg_we <= 1'b1;
        reg_addr <= 16'h0004;
        reg_wdata <= 32'h0BADF00D;
        repeat (5) @(negedge reg_clk);
        reg_req <= 1'b0;
        reg_rst_n <= 1'b1;
        check_read(16'h0004, 32'h55AA55AA);

        // clk reset in the middle of a slow access: the host keeps its
        // request up, the access completes after the reset on reset values
        ctx_delay = 60;
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_we <= 1'b0;
        reg_addr <= 16'h0888;
        wait (u_reg_bridge.state == 2'd1);
        repeat (10) @(posedge clk);
        rst_n <= 1'b0;
        repeat (3) @(posedge reg_clk);
        rst_n <= 1'b1;
        ctx_delay = 4;
        do @(posedge reg_clk); while (!reg_ack);
        if (reg_rdata !== 32'h17171717) fail($sformatf("read across clk reset gave 0x%08x", reg_rdata));
        reg_req <= 1'b0;
        do @(posedge reg_clk); while (reg_ack);
        check_read(16'h0004, 32'd0);
        check_read(16'h0008, 32'h0404);

        // Short clk reset just after the clk side acknowledged a write
        write_reg(16'h0004, 32'h01010101);
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_we <= 1'b1;
        reg_addr <= 16'h0004;
        reg_wdata <= 32'h02020202;
        wait (u_reg_bridge.state == 2'd2);
        @(posedge clk);
        rst_n <= 1'b0;
        @(posedge clk);
        rst_n <= 1'b1;
        do @(posedge reg_clk); while (!reg_ack);
        reg_req <= 1'b0;
        do @(posedge reg_clk); while (reg_ack);
        check_read(16'h0004, 32'h02020202);
        write_reg(16'h0014, 32'h00000BBB);
        check_read(16'h0014, 32'h00000BBB);

        // reg_clk reset and clk reset while reg_ack is up
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_we <= 1'b0;
        reg_addr <= 16'h0000;
        do @(posedge reg_clk); while (!reg_ack);
        @(negedge reg_clk);
        reg_rst_n <= 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n <= 1'b1;
        reg_req <= 1'b0;
        check_read(16'h0004, 32'h02020202);
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_we <= 1'b0;
        reg_addr <= 16'h0000;
        do @(posedge reg_clk); while (!reg_ack);
        @(negedge reg_clk);
        rst_n <= 1'b0;
        repeat (4) @(negedge reg_clk);
        rst_n <= 1'b1;
        reg_req <= 1'b0;
        check_read(16'h0004, 32'd0);

        // clk slower than reg_clk
        clk_half = 15000;
        for (int i = 0; i < 4; i++) begin
            write_reg(16'h0014, 32'h2000 + i);
            check_read(16'h0014, 32'h2000 + i);
            check_read(16'h0000, 32'h4C490002);
        end
        clk_half = 416;

        // Back to back accesses keep working
        for (int i = 0; i < 8; i++) begin
            write_reg(16'h0014, 32'h1000 + i);
            check_read(16'h0014, 32'h1000 + i);
        end

        if (errors == 0) begin
            $display("PASS reg_crossing_tb");
        end else begin
            $error("FAIL reg_crossing_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $error("FAIL reg_crossing_tb: time-out");
        $finish;
    end

endmodule
