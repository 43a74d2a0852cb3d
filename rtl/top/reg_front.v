// Register port front end on reg_clk.
// We take a four-phase access at the port, hold its direction, address and
// data in flops, and pass it to the clk side by a second four-phase handshake
// through two-flop synchronizers. After every reset of this logic we first
// run a flush handshake, which the clk side answers only once its previous
// access has ended, so a new access never takes an old acknowledge.
module reg_front (
    input  wire        reg_clk,
    input  wire        rst_n,

    // Register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:2] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // Crossing toward the clk side
    output reg         cross_req,
    output reg         cross_we,
    output reg  [15:2] cross_addr,
    output reg  [31:0] cross_wdata,
    input  wire        cross_ack,
    input  wire [31:0] cross_rdata,
    output reg         flush_req,
    input  wire        flush_ack
);

    localparam [2:0] FLUSH = 3'd0;
    localparam [2:0] DRAIN = 3'd1;
    localparam [2:0] IDLE  = 3'd2;
    localparam [2:0] WAIT  = 3'd3;
    localparam [2:0] DONE  = 3'd4;

    reg  [2:0]  state;
    reg         request;

    wire ack_sync;
    wire flush_ack_sync;
    wire start;
    wire finish;

    // Synchronizers from clk
    sync_2ff u_ack_sync (
        .clk (reg_clk),
        .d   (cross_ack),
        .q   (ack_sync)
    );

    sync_2ff u_flush_ack_sync (
        .clk (reg_clk),
        .d   (flush_ack),
        .q   (flush_ack_sync)
    );

    always @(posedge reg_clk) begin
        request <= reg_req;
    end

    assign start = (state == IDLE) & request & ~ack_sync;
    assign finish = (state == WAIT) & ack_sync;

    // Handshake sequence
    always @(posedge reg_clk) begin
        if (!rst_n) begin
            state <= FLUSH;
            flush_req <= 1'b1;
            cross_req <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            case (state)
                FLUSH: begin
                    if (flush_ack_sync) begin
                        flush_req <= 1'b0;
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (!flush_ack_sync) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (start) begin
                        cross_req <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (finish) begin
                        cross_req <= 1'b0;
                        reg_ack <= 1'b1;
                        state <= DONE;
                    end
                end
                DONE: begin
                    if (!request) begin
                        reg_ack <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= FLUSH;
                    flush_req <= 1'b1;
                    cross_req <= 1'b0;
                    reg_ack <= 1'b0;
                end
            endcase
        end
    end

    // Access held for the clk side
    always @(posedge reg_clk) begin
        if (start) begin
            cross_we <= reg_we;
            cross_addr <= reg_addr;
            cross_wdata <= reg_wdata;
        end
    end

    // Read data, stable on the clk side once its acknowledge is seen
    always @(posedge reg_clk) begin
        if (finish) begin
            reg_rdata <= cross_rdata;
        end
    end

endmodule
