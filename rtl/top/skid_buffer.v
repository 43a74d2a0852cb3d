// Two-entry valid/ready register slice whose ready comes from a flop
module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;
    reg             ready;

    wire in_fire;
    wire main_free;

    assign in_fire = in_valid & ready;
    assign main_free = ~main_valid | out_ready;

    // Occupancy
    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | in_fire;
                skid_valid <= 1'b0;
                ready <= 1'b1;
            end else begin
                skid_valid <= skid_valid | in_fire;
                ready <= ~(skid_valid | in_fire);
            end
        end
    end

    // Payload
    always @(posedge clk) begin
        if (main_free) begin
            main_data <= skid_valid ? skid_data : in_data;
        end
        if (!skid_valid) begin
            skid_data <= in_data;
        end
    end

    assign in_ready = ready;
    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
