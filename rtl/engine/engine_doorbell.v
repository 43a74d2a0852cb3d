// Doorbell staging.
// The queue found by the search has its context read at the SRAM's second
// priority, and the doorbell then waits here for a beat. A staged doorbell
// that is not urgent gives way to an urgent one. Its count follows the
// queue's count one cycle late, and the accept applied in between is added
// when it is sent.
module engine_doorbell (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        found_valid,
    input  wire [7:0]  found_queue,
    input  wire        found_urgent,

    output wire        read_request,
    output wire [7:0]  read_queue,
    input  wire        read_grant,
    input  wire [51:0] context_data,

    input  wire        accept_valid,
    input  wire [7:0]  accept_queue,
    input  wire [7:0]  queue_count,
    input  wire        queue_urgent,

    output reg         doorbell_valid,
    output reg         doorbell_urgent,
    output reg  [51:0] doorbell_addr,
    output reg  [7:0]  doorbell_queue,
    output wire [7:0]  doorbell_count,
    input  wire        doorbell_send,

    output reg         sent_valid,
    output reg  [7:0]  sent_queue,
    output reg         sent_extra
);

    reg       read_pending;
    reg [7:0] count_late;
    reg       accept_late;
    reg [7:0] accept_late_queue;
    reg [2:0] sent_hold;

    // Search results are ignored for four cycles after a send, until they
    // reflect the count that the send cleared
    wire busy = doorbell_valid || read_pending;
    wire same_as_staged = busy && found_queue == doorbell_queue;
    wire candidate = found_valid && !same_as_staged && sent_hold == 3'd0;
    wire replace = doorbell_valid && !doorbell_urgent && found_urgent;

    assign read_request = candidate && !read_pending && (!doorbell_valid || replace);
    assign read_queue = found_queue;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            doorbell_valid <= 1'b0;
        end else begin
            read_pending <= read_grant;
            if (read_grant) begin
                doorbell_valid <= 1'b0;
            end else if (read_pending) begin
                doorbell_valid <= 1'b1;
            end else if (doorbell_send) begin
                doorbell_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (read_grant) begin
            doorbell_queue <= found_queue;
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            doorbell_addr <= {context_data[39:0], context_data[51:40]};
        end
    end

    // Count and urgency of the staged queue, one cycle late
    always @(posedge clk) begin
        count_late <= queue_count;
        doorbell_urgent <= queue_urgent;
        accept_late <= accept_valid;
        accept_late_queue <= accept_queue;
    end

    wire caught_up = accept_late && accept_late_queue == doorbell_queue;

    assign doorbell_count = count_late + {7'd0, caught_up};

    // Sent doorbell, for the count update a cycle later
    always @(posedge clk) begin
        if (!rst_n) begin
            sent_valid <= 1'b0;
            sent_hold <= 3'd0;
        end else begin
            sent_valid <= doorbell_send;
            if (doorbell_send) begin
                sent_hold <= 3'd4;
            end else if (sent_hold != 3'd0) begin
                sent_hold <= sent_hold - 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (doorbell_send) begin
            sent_queue <= doorbell_queue;
            sent_extra <= accept_valid && accept_queue == doorbell_queue;
        end
    end

endmodule
