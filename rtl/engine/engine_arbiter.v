// Round-robin pick of one write among the four ingress buffers
module engine_arbiter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  head_valid,
    input  wire [7:0]  head_entry,
    input  wire [31:0] head_queue,
    input  wire [27:0] head_slot,
    input  wire [47:0] head_addr,
    input  wire [3:0]  head_reject,
    output wire [3:0]  pick,

    input  wire        pick_take,
    output reg         pick_valid,
    output reg  [1:0]  pick_bank,
    output reg  [1:0]  pick_entry,
    output reg  [7:0]  pick_queue,
    output reg  [6:0]  pick_slot,
    output reg  [11:0] pick_addr,
    output reg         pick_reject
);

    reg [1:0] last_bank;
    reg [1:0] grant_bank;
    reg       grant_found;
    reg [1:0] candidate;

    integer offset;

    // Search from the bank after the last winner
    always @(*) begin
        grant_found = 1'b0;
        grant_bank = 2'd0;
        candidate = 2'd0;
        for (offset = 1; offset <= 4; offset = offset + 1) begin
            candidate = last_bank + offset[1:0];
            if (head_valid[candidate] && !grant_found) begin
                grant_found = 1'b1;
                grant_bank = candidate;
            end
        end
    end

    // The stage refills only from empty, which spaces picks two cycles apart
    wire grant = grant_found && !pick_valid;

    assign pick = {4{grant}} & (4'b0001 << grant_bank);

    always @(posedge clk) begin
        if (!rst_n) begin
            last_bank <= 2'd3;
        end else if (grant) begin
            last_bank <= grant_bank;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
        end else if (grant) begin
            pick_valid <= 1'b1;
        end else if (pick_take) begin
            pick_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (grant) begin
            pick_bank <= grant_bank;
            pick_entry <= head_entry[grant_bank * 2 +: 2];
            pick_queue <= head_queue[grant_bank * 8 +: 8];
            pick_slot <= head_slot[grant_bank * 7 +: 7];
            pick_addr <= head_addr[grant_bank * 12 +: 12];
            pick_reject <= head_reject[grant_bank];
        end
    end

endmodule
