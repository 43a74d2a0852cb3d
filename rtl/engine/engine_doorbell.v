// Doorbell staging.
// The queue found by the search has its context read at the SRAM's second
// priority into a spare entry, which moves up to the head entry once the
// head is sent. Only the head is sent. A head that is not urgent gives way
// to an urgent spare, and a spare that is not urgent to an urgent search
// result. The head's count arrives two cycles late, and the accepts applied
// in between are added when it is sent.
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
    input  wire [9:0]  queue_count_late,
    input  wire        queue_urgent,

    output reg         doorbell_valid,
    output reg         doorbell_urgent,
    output reg  [51:0] doorbell_addr,
    output reg  [7:0]  doorbell_queue,
    output wire [9:0]  doorbell_count,
    input  wire        doorbell_send,
    output wire [7:0]  search_pointer,

    output reg         sent_valid,
    output reg  [7:0]  sent_queue,
    output reg         sent_extra
);

    // Head and spare entries
    reg        head_valid;
    reg        head_settled;
    reg        spare_valid;
    reg        spare_urgent;
    reg [7:0]  spare_queue;
    reg [51:0] spare_addr;
    reg        read_pending;

    // Queues sent in the last four cycles, which the search may still show
    reg [7:0]  recent_queue [0:1];
    reg [2:0]  recent_hold [0:1];

    wire recent_match0 = recent_hold[0] != 3'd0 && found_queue == recent_queue[0];
    wire recent_match1 = recent_hold[1] != 3'd0 && found_queue == recent_queue[1];
    wire head_match = head_valid && found_queue == doorbell_queue;
    wire spare_match = (spare_valid || read_pending) && found_queue == spare_queue;
    wire candidate = found_valid && !head_match && !spare_match && !recent_match0 && !recent_match1;

    assign read_request = candidate && !read_pending && (!spare_valid || (!spare_urgent && found_urgent));
    assign read_queue = found_queue;
    assign search_pointer = spare_queue;

    wire head_yields = doorbell_valid && !doorbell_urgent && spare_urgent;
    wire promote = spare_valid && (!head_valid || doorbell_send || head_yields);

    // The head is sent only once its count has caught up. The flag is kept
    // in its own flop, since it starts the transmitter's longest decision.
    wire head_valid_next = promote || (head_valid && !doorbell_send);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            read_pending <= read_grant;
            spare_valid <= read_pending || (spare_valid && !promote && !read_grant);
        end
    end

    // A spare read before its queue turned urgent takes the urgency from
    // the search, which no longer reads it again, so that it can still pass
    // a head that is not urgent.
    always @(posedge clk) begin
        if (read_grant) begin
            spare_queue <= found_queue;
            spare_urgent <= found_urgent;
        end else if (spare_valid && found_valid && found_urgent && found_queue == spare_queue) begin
            spare_urgent <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            spare_addr <= {context_data[39:0], context_data[51:40]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_settled <= 1'b0;
            doorbell_valid <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            head_settled <= head_valid && !promote;
            doorbell_valid <= head_valid_next && head_settled && !promote;
        end
    end

    always @(posedge clk) begin
        if (promote) begin
            doorbell_queue <= spare_queue;
            doorbell_addr <= spare_addr;
        end
    end

    // Accepts of the last two cycles, not yet in the late count
    reg       accept_late [0:1];
    reg [7:0] accept_late_queue [0:1];

    always @(posedge clk) begin
        doorbell_urgent <= queue_urgent;
        accept_late[0] <= accept_valid;
        accept_late_queue[0] <= accept_queue;
        accept_late[1] <= accept_late[0];
        accept_late_queue[1] <= accept_late_queue[0];
    end

    wire caught_up0 = accept_late[0] && accept_late_queue[0] == doorbell_queue;
    wire caught_up1 = accept_late[1] && accept_late_queue[1] == doorbell_queue;

    assign doorbell_count = queue_count_late + {9'd0, caught_up0} + {9'd0, caught_up1};

    // Sent doorbell, for the count update a cycle later
    always @(posedge clk) begin
        if (!rst_n) begin
            sent_valid <= 1'b0;
        end else begin
            sent_valid <= doorbell_send;
        end
    end

    always @(posedge clk) begin
        if (doorbell_send) begin
            sent_queue <= doorbell_queue;
            sent_extra <= accept_valid && accept_queue == doorbell_queue;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            recent_hold[0] <= 3'd0;
            recent_hold[1] <= 3'd0;
        end else if (doorbell_send) begin
            recent_hold[0] <= 3'd4;
            recent_hold[1] <= (recent_hold[0] == 3'd0) ? 3'd0 : recent_hold[0] - 3'd1;
        end else begin
            recent_hold[0] <= (recent_hold[0] == 3'd0) ? 3'd0 : recent_hold[0] - 3'd1;
            recent_hold[1] <= (recent_hold[1] == 3'd0) ? 3'd0 : recent_hold[1] - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (doorbell_send) begin
            recent_queue[0] <= doorbell_queue;
            recent_queue[1] <= recent_queue[0];
        end
    end

endmodule
