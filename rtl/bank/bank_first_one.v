// Lowest set bit of a request vector of up to 128 bits, as two levels of eight and sixteen
module bank_first_one #(
    parameter integer WIDTH = 128
) (
    input  wire [WIDTH-1:0] request,
    output wire             found,
    output wire [6:0]       index
);

    wire [127:0] padded;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : g_pad
            if (bit_index < WIDTH) begin : g_used
                assign padded[bit_index] = request[bit_index];
            end else begin : g_unused
                assign padded[bit_index] = 1'b0;
            end
        end
    endgenerate

    // Groups of eight
    reg [15:0] group_any;
    reg [47:0] group_index;
    integer group;
    integer member;

    always @* begin
        group_any = 16'd0;
        group_index = 48'd0;
        for (group = 0; group < 16; group = group + 1) begin
            group_any[group] = |padded[group*8 +: 8];
            for (member = 7; member >= 0; member = member - 1) begin
                if (padded[group*8 + member]) begin
                    group_index[group*3 +: 3] = member[2:0];
                end
            end
        end
    end

    // First group
    reg [3:0] first_group;
    integer candidate;

    always @* begin
        first_group = 4'd0;
        for (candidate = 15; candidate >= 0; candidate = candidate - 1) begin
            if (group_any[candidate]) begin
                first_group = candidate[3:0];
            end
        end
    end

    assign found = |group_any;
    assign index = {first_group, group_index[first_group*3 +: 3]};

endmodule
