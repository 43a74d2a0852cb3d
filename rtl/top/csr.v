// Control and status registers on clk.
// One access at a time arrives from the register port crossing. Registers
// kept here are written in the cycle after decode and read over the two
// cycles after it, while QCTL and context accesses are passed to the issue
// engine and held there until it answers. The event counters run from
// registered partition pulses.
module csr (
    input  wire        clk,
    input  wire        rst_n,

    // Access from the register port
    input  wire        access_start,
    input  wire        access_write,
    input  wire [15:2] access_addr,
    input  wire [31:0] access_wdata,
    output reg         access_done,
    output reg  [31:0] access_rdata,

    // Queue state in the issue engine
    output reg         ctx_req_valid,
    output reg         ctx_req_write,
    output reg  [1:0]  ctx_req_sel,
    output reg  [7:0]  ctx_req_queue,
    output reg  [63:0] ctx_req_wdata,
    input  wire        ctx_rsp_valid,
    input  wire [63:0] ctx_rsp_rdata,

    // Configuration
    output reg  [31:0] cfg_window,
    output reg  [3:0]  cfg_retry_limit,
    output reg  [7:0]  cfg_backoff,
    output reg  [15:0] cfg_age_period,

    // Events
    input  wire [3:0]  evt_tail_drop,
    input  wire        evt_accept,
    input  wire        evt_retry,
    input  wire        evt_doorbell,
    input  wire        evt_cpl_drop,
    input  wire        evt_reject
);

    localparam [31:0] ID_VALUE = 32'h4C490002;

    localparam [1:0] SEL_CONTEXT  = 2'd0;
    localparam [1:0] SEL_QCTL     = 2'd1;
    localparam [1:0] SEL_QCTL_ALL = 2'd2;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] EXECUTE = 2'd1;
    localparam [1:0] ENGINE  = 2'd2;
    localparam [1:0] FINISH  = 2'd3;

    reg  [1:0]  phase;
    reg  [31:0] ctx_high;

    reg         hit_id;
    reg         hit_window;
    reg         hit_retry;
    reg         hit_batch;
    reg         hit_qctl_all;
    reg         hit_ctx_high;
    reg  [5:0]  hit_counter;
    reg         hit_qctl;
    reg         hit_ctx_lo;
    reg         hit_ctx_hi;

    wire [31:0] cnt_accepted;
    wire [31:0] cnt_retried;
    wire [31:0] cnt_doorbells;
    wire [31:0] cnt_cpl_dropped;
    wire [31:0] cnt_tail_dropped;
    wire [31:0] cnt_rejected;

    wire        low_page;
    wire [3:0]  low_index;
    wire        to_engine;
    wire        local_write;
    wire [31:0] config_rdata;
    wire [31:0] counter_rdata;
    reg  [31:0] config_read;
    reg  [31:0] counter_read;
    wire [31:0] engine_rdata;

    // Address decode
    assign low_page = (access_addr[15:6] == 10'd0);
    assign low_index = access_addr[5:2];

    always @(posedge clk) begin
        if (access_start) begin
            hit_id <= low_page & (low_index == 4'd0);
            hit_window <= low_page & (low_index == 4'd1);
            hit_retry <= low_page & (low_index == 4'd2);
            hit_batch <= low_page & (low_index == 4'd3);
            hit_qctl_all <= low_page & (low_index == 4'd4);
            hit_ctx_high <= low_page & (low_index == 4'd5);
            hit_counter[0] <= low_page & (low_index == 4'd8);
            hit_counter[1] <= low_page & (low_index == 4'd9);
            hit_counter[2] <= low_page & (low_index == 4'd10);
            hit_counter[3] <= low_page & (low_index == 4'd11);
            hit_counter[4] <= low_page & (low_index == 4'd12);
            hit_counter[5] <= low_page & (low_index == 4'd13);
            hit_qctl <= (access_addr[15:10] == 6'b000001);
            hit_ctx_lo <= (access_addr[15:11] == 5'b00001) & ~access_addr[2];
            hit_ctx_hi <= (access_addr[15:11] == 5'b00001) & access_addr[2];
        end
    end

    // Writes to CTX_HI and reads of QCTL_ALL stay here and do nothing
    assign to_engine = hit_qctl | hit_ctx_lo | (hit_ctx_hi & ~access_write) | (hit_qctl_all & access_write);
    assign local_write = (phase == EXECUTE) & access_write;

    // Access sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            access_done <= 1'b0;
            ctx_req_valid <= 1'b0;
        end else begin
            access_done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (access_start) begin
                        phase <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (to_engine) begin
                        ctx_req_valid <= 1'b1;
                        phase <= ENGINE;
                    end else begin
                        phase <= FINISH;
                    end
                end
                ENGINE: begin
                    if (ctx_rsp_valid) begin
                        ctx_req_valid <= 1'b0;
                        access_done <= 1'b1;
                        phase <= IDLE;
                    end
                end
                FINISH: begin
                    access_done <= 1'b1;
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Engine request fields
    always @(posedge clk) begin
        if (phase == EXECUTE) begin
            ctx_req_write <= access_write;
            if (hit_qctl_all) begin
                ctx_req_sel <= SEL_QCTL_ALL;
                ctx_req_queue <= 8'd0;
                ctx_req_wdata <= {56'd0, access_wdata[7:0]};
            end else if (hit_qctl) begin
                ctx_req_sel <= SEL_QCTL;
                ctx_req_queue <= access_addr[9:2];
                ctx_req_wdata <= {56'd0, access_wdata[7:0]};
            end else begin
                ctx_req_sel <= SEL_CONTEXT;
                ctx_req_queue <= access_addr[10:3];
                ctx_req_wdata <= {ctx_high, access_wdata};
            end
        end
    end

    // Registers kept here
    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_window <= 32'd0;
            cfg_retry_limit <= 4'd4;
            cfg_backoff <= 8'd4;
            cfg_age_period <= 16'h0100;
            ctx_high <= 32'd0;
        end else if (local_write) begin
            if (hit_window) begin
                cfg_window <= access_wdata;
            end
            if (hit_retry) begin
                cfg_retry_limit <= access_wdata[3:0];
                cfg_backoff <= access_wdata[15:8];
            end
            if (hit_batch) begin
                cfg_age_period <= access_wdata[15:0];
            end
            if (hit_ctx_high) begin
                ctx_high <= access_wdata;
            end
        end
    end

    // Event counters
    event_counter #(
        .INPUTS (1)
    ) u_cnt_accepted (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (evt_accept),
        .count  (cnt_accepted)
    );

    event_counter #(
        .INPUTS (1)
    ) u_cnt_retried (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (evt_retry),
        .count  (cnt_retried)
    );

    event_counter #(
        .INPUTS (1)
    ) u_cnt_doorbells (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (evt_doorbell),
        .count  (cnt_doorbells)
    );

    event_counter #(
        .INPUTS (1)
    ) u_cnt_cpl_dropped (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (evt_cpl_drop),
        .count  (cnt_cpl_dropped)
    );

    event_counter #(
        .INPUTS (4)
    ) u_cnt_tail_dropped (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (evt_tail_drop),
        .count  (cnt_tail_dropped)
    );

    event_counter #(
        .INPUTS (1)
    ) u_cnt_rejected (
        .clk    (clk),
        .rst_n  (rst_n),
        .events (evt_reject),
        .count  (cnt_rejected)
    );

    // Read data
    // The local read multiplexer is split over two cycles, because the
    // counters and the read data register end up far apart in the top.
    assign config_rdata = ({32{hit_id}} & ID_VALUE)
                        | ({32{hit_window}} & cfg_window)
                        | ({32{hit_retry}} & {16'd0, cfg_backoff, 4'd0, cfg_retry_limit})
                        | ({32{hit_batch}} & {16'd0, cfg_age_period})
                        | ({32{hit_ctx_high}} & ctx_high);

    assign counter_rdata = ({32{hit_counter[0]}} & cnt_accepted)
                         | ({32{hit_counter[1]}} & cnt_retried)
                         | ({32{hit_counter[2]}} & cnt_doorbells)
                         | ({32{hit_counter[3]}} & cnt_cpl_dropped)
                         | ({32{hit_counter[4]}} & cnt_tail_dropped)
                         | ({32{hit_counter[5]}} & cnt_rejected);

    always @(posedge clk) begin
        if (phase == EXECUTE) begin
            config_read <= config_rdata;
            counter_read <= counter_rdata;
        end
    end

    assign engine_rdata = hit_ctx_hi ? ctx_rsp_rdata[63:32] : (hit_qctl ? {24'd0, ctx_rsp_rdata[7:0]} : ctx_rsp_rdata[31:0]);

    always @(posedge clk) begin
        if (phase == FINISH) begin
            access_rdata <= access_write ? 32'd0 : (config_read | counter_read);
        end else if ((phase == ENGINE) && ctx_rsp_valid) begin
            access_rdata <= access_write ? 32'd0 : engine_rdata;
        end
    end

endmodule
