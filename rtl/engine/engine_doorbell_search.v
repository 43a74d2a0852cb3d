// Round-robin search for a queue whose doorbell is due.
// The search runs in two registered steps. The first finds, in each group of
// 16 queues, the first candidate above the pointer and the first overall,
// and the second picks the first group with a candidate. The request holds
// urgent queues alone while any exists, so a full port does not hold them
// behind ordinary ones.
module engine_doorbell_search (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [255:0] request,
    input  wire [255:0] urgent,
    output reg          urgent_only,
    input  wire [7:0]   pointer,

    output reg          found_valid,
    output reg  [7:0]   found_queue,
    output reg          found_urgent
);

    always @(posedge clk) begin
        if (!rst_n) begin
            urgent_only <= 1'b0;
        end else begin
            urgent_only <= |urgent;
        end
    end

    // The request in this cycle was formed with the previous mode
    reg request_urgent;

    always @(posedge clk) begin
        request_urgent <= urgent_only;
    end

    // Step 1, per group
    reg [15:0] upper_any;
    reg [63:0] upper_index;
    reg [15:0] lower_any;
    reg [63:0] lower_index;
    reg        step_urgent;

    reg [15:0] group_upper;
    reg [15:0] group_any;
    reg [63:0] group_upper_index;
    reg [63:0] group_any_index;

    integer group;
    integer member;

    always @(*) begin
        for (group = 0; group < 16; group = group + 1) begin
            group_upper[group] = 1'b0;
            group_any[group] = 1'b0;
            group_upper_index[group * 4 +: 4] = 4'd0;
            group_any_index[group * 4 +: 4] = 4'd0;
            for (member = 15; member >= 0; member = member - 1) begin
                if (request[group * 16 + member]) begin
                    group_any[group] = 1'b1;
                    group_any_index[group * 4 +: 4] = member[3:0];
                    if (group[3:0] > pointer[7:4] || (group[3:0] == pointer[7:4] && member[3:0] > pointer[3:0])) begin
                        group_upper[group] = 1'b1;
                        group_upper_index[group * 4 +: 4] = member[3:0];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            upper_any <= 16'd0;
            lower_any <= 16'd0;
        end else begin
            upper_any <= group_upper;
            lower_any <= group_any;
        end
    end

    always @(posedge clk) begin
        upper_index <= group_upper_index;
        lower_index <= group_any_index;
        step_urgent <= request_urgent;
    end

    // Step 2, across groups
    reg       pick_found;
    reg [7:0] pick_queue;

    always @(*) begin
        pick_found = 1'b0;
        pick_queue = 8'd0;
        for (group = 15; group >= 0; group = group - 1) begin
            if (lower_any[group] && !(|upper_any)) begin
                pick_found = 1'b1;
                pick_queue = {group[3:0], lower_index[group * 4 +: 4]};
            end
        end
        for (group = 15; group >= 0; group = group - 1) begin
            if (upper_any[group]) begin
                pick_found = 1'b1;
                pick_queue = {group[3:0], upper_index[group * 4 +: 4]};
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            found_valid <= 1'b0;
        end else begin
            found_valid <= pick_found;
        end
    end

    always @(posedge clk) begin
        found_queue <= pick_queue;
        found_urgent <= step_urgent;
    end

endmodule
