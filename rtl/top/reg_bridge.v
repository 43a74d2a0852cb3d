// clk side of the register port crossing.
// We copy the access when its request is first seen, run it on the control
// registers, then raise the acknowledge and drop it once the request falls.
// A flush request from the reg_clk side is answered only while no access is
// open here, which is what lets that side start again after its own reset.
module reg_bridge (
    input  wire        clk,
    input  wire        rst_n,

    // Crossing from the reg_clk side
    input  wire        cross_req,
    input  wire        cross_we,
    input  wire [15:2] cross_addr,
    input  wire [31:0] cross_wdata,
    output reg         cross_ack,
    output reg  [31:0] cross_rdata,
    input  wire        flush_req,
    output reg         flush_ack,

    // Control register access
    output reg         access_start,
    output reg         access_write,
    output reg  [15:2] access_addr,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [31:0] access_rdata
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] BUSY  = 2'd1;
    localparam [1:0] ACKED = 2'd2;

    reg  [1:0] state;

    wire req_sync;
    wire flush_sync;
    wire take;

    // Synchronizers from reg_clk
    sync_2ff u_req_sync (
        .clk (clk),
        .d   (cross_req),
        .q   (req_sync)
    );

    sync_2ff u_flush_sync (
        .clk (clk),
        .d   (flush_req),
        .q   (flush_sync)
    );

    assign take = (state == IDLE) & req_sync & ~flush_sync;

    // Handshake sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            access_start <= 1'b0;
            cross_ack <= 1'b0;
        end else begin
            access_start <= take;
            case (state)
                IDLE: begin
                    if (take) begin
                        state <= BUSY;
                    end
                end
                BUSY: begin
                    if (access_done) begin
                        cross_ack <= 1'b1;
                        state <= ACKED;
                    end
                end
                ACKED: begin
                    if (!req_sync) begin
                        cross_ack <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    cross_ack <= 1'b0;
                    state <= IDLE;
                end
            endcase
        end
    end

    // Flush answer
    always @(posedge clk) begin
        if (!rst_n) begin
            flush_ack <= 1'b0;
        end else if (!flush_sync) begin
            flush_ack <= 1'b0;
        end else if ((state == IDLE) && !req_sync) begin
            flush_ack <= 1'b1;
        end
    end

    // The reg_clk side holds these stable from before its request rises
    // until it sees our acknowledge, so one copy here is safe.
    always @(posedge clk) begin
        if (take) begin
            access_write <= cross_we;
            access_addr <= cross_addr;
            access_wdata <= cross_wdata;
        end
    end

    always @(posedge clk) begin
        if ((state == BUSY) && access_done) begin
            cross_rdata <= access_rdata;
        end
    end

endmodule
