// Issue scheduler: round-robin pick of a ready slot while two engine credits are held.
// The pick is registered and held until the address SRAM grants its read. A new pick waits
// for that, so reads are at least two cycles apart and the payload SRAMs hold beat 1 long enough.
module bank_issue_scheduler #(
    parameter integer SLOTS = 128
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [SLOTS-1:0] ready_vector,
    input  wire             iss_credit,
    input  wire             read_grant,
    output wire             pick_valid,
    output wire [6:0]       pick_slot
);

    reg             credit_return;
    reg [3:0]       credits;
    reg             picked;
    reg [6:0]       slot;
    reg [SLOTS-1:0] above_last;

    // Credit pin register
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= iss_credit;
        end
    end

    // Round-robin pick, first among the slots above the last pick
    wire       upper_found;
    wire [6:0] upper_index;
    wire       any_found;
    wire [6:0] any_index;
    wire       pick_now;

    bank_first_one #(
        .WIDTH (SLOTS)
    ) u_upper (
        .request (ready_vector & above_last),
        .found   (upper_found),
        .index   (upper_index)
    );

    bank_first_one #(
        .WIDTH (SLOTS)
    ) u_any (
        .request (ready_vector),
        .found   (any_found),
        .index   (any_index)
    );

    assign pick_now = any_found & ~picked & (credits >= 4'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            picked <= 1'b0;
        end else if (pick_now) begin
            picked <= 1'b1;
        end else if (read_grant) begin
            picked <= 1'b0;
        end
        if (pick_now) begin
            slot <= upper_found ? upper_index : any_index;
        end
    end

    // Credits, two taken with each pick
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 4'd8;
        end else if (pick_now) begin
            credits <= credits - 4'd2 + {3'd0, credit_return};
        end else begin
            credits <= credits + {3'd0, credit_return};
        end
    end

    // Slots above the last pick
    integer position;

    always @(posedge clk) begin
        if (!rst_n) begin
            above_last <= {SLOTS{1'b0}};
        end else if (read_grant) begin
            for (position = 0; position < SLOTS; position = position + 1) begin
                above_last[position] <= position[6:0] > slot;
            end
        end
    end

    assign pick_valid = picked;
    assign pick_slot = slot;

endmodule
