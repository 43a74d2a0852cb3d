// Free slots: the lowest free slot, registered, and a count that sets the mesh ready flop
module bank_free_list #(
    parameter integer SLOTS = 128
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [SLOTS-1:0] free_vector,
    input  wire             take,
    input  wire             give,
    output wire [6:0]       free_slot,
    output wire             available_next
);

    localparam [7:0] SLOT_COUNT = SLOTS[7:0];

    wire [6:0] first_index;
    reg  [6:0] slot;
    reg  [7:0] count;
    reg  [7:0] count_next;

    // The count, not the pick, says whether a slot is free
    /* verilator lint_off PINCONNECTEMPTY */
    bank_first_one #(
        .WIDTH (SLOTS)
    ) u_first (
        .request (free_vector),
        .found   (),
        .index   (first_index)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // A first beat is at least two cycles after the one before, so the slot taken in one cycle
    // has left the vector when the next pick is registered
    always @(posedge clk) begin
        slot <= first_index;
    end

    // Free count
    always @* begin
        count_next = count;
        if (take & ~give) begin
            count_next = count - 8'd1;
        end else if (give & ~take) begin
            count_next = count + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= SLOT_COUNT;
        end else begin
            count <= count_next;
        end
    end

    assign free_slot = slot;
    assign available_next = count_next != 8'd0;

endmodule
