// Queue context SRAM and the register access port.
// The SRAM serves one request per cycle in fixed priority: issue lookup,
// doorbell read, register access. QCTL accesses never touch the SRAM and are
// answered in the cycle after they are seen. A finished request is not taken
// again until its valid has been seen low at the pins.
module engine_context_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        issue_request,
    input  wire [7:0]  issue_queue,
    input  wire        doorbell_request,
    input  wire [7:0]  doorbell_queue,
    output wire        doorbell_grant,
    output wire [63:0] context_data,

    input  wire        ctx_req_valid,
    input  wire        ctx_req_write,
    input  wire [1:0]  ctx_req_sel,
    input  wire [7:0]  ctx_req_queue,
    input  wire [63:0] ctx_req_wdata,
    output reg         ctx_rsp_valid,
    output wire [63:0] ctx_rsp_rdata,

    output wire        qctl_write,
    output wire        qctl_write_all,
    output wire [7:0]  qctl_queue,
    output wire [7:0]  qctl_wdata,
    input  wire [7:0]  qctl_rdata
);

    localparam SEL_CONTEXT = 2'd0;
    localparam SEL_QCTL = 2'd1;
    localparam SEL_QCTL_ALL = 2'd2;

    // Pin registers
    reg        request_valid;
    reg        request_write;
    reg [1:0]  request_sel;
    reg [7:0]  request_queue;
    reg [63:0] request_wdata;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= ctx_req_valid;
        end
    end

    always @(posedge clk) begin
        request_write <= ctx_req_write;
        request_sel <= ctx_req_sel;
        request_queue <= ctx_req_queue;
        request_wdata <= ctx_req_wdata;
    end

    // Register access sequencing
    reg request_done;
    reg sram_pending;

    wire request_open = request_valid && !request_done && !sram_pending;
    wire needs_sram = request_sel == SEL_CONTEXT;
    wire register_request = request_open && needs_sram;
    wire register_grant = register_request && !issue_request && !doorbell_request;
    wire answer_now = request_open && !needs_sram;

    assign doorbell_grant = doorbell_request && !issue_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_done <= 1'b0;
            sram_pending <= 1'b0;
            ctx_rsp_valid <= 1'b0;
        end else begin
            sram_pending <= register_grant;
            ctx_rsp_valid <= answer_now || sram_pending;
            if (answer_now || register_grant) begin
                request_done <= 1'b1;
            end else if (!request_valid) begin
                request_done <= 1'b0;
            end
        end
    end

    // QCTL writes
    assign qctl_write = answer_now && request_write && request_sel == SEL_QCTL;
    assign qctl_write_all = answer_now && request_write && request_sel == SEL_QCTL_ALL;
    assign qctl_queue = request_queue;
    assign qctl_wdata = request_wdata[7:0];

    // Response data
    wire        qctl_read = !request_write && request_sel == SEL_QCTL;
    wire        context_read = sram_pending && !request_write;
    wire [63:0] response_data = context_read ? context_data : {56'd0, qctl_read ? qctl_rdata : 8'd0};

    engine_gated_reg #(.WIDTH(64)) u_response (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (answer_now || sram_pending),
        .d       (response_data),
        .q       (ctx_rsp_rdata)
    );

    // Context SRAM
    wire       sram_enable = issue_request || doorbell_grant || register_grant;
    wire       sram_write = register_grant && request_write;
    wire [7:0] sram_addr = issue_request ? issue_queue : (doorbell_grant ? doorbell_queue : request_queue);

    sram_1p_256x64 u_contexts (
        .clk   (clk),
        .en    (sram_enable),
        .we    (sram_write),
        .addr  (sram_addr),
        .wdata (request_wdata),
        .rdata (context_data)
    );

endmodule
