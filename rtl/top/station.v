// Pipeline station: one register stage, with only the flag bits reset
module station #(
    parameter FLAGS = 1,
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [FLAGS-1:0] in_flags,
    input  wire [WIDTH-1:0] in_data,
    output reg  [FLAGS-1:0] out_flags,
    output reg  [WIDTH-1:0] out_data
);

    // Valid and credit bits
    always @(posedge clk) begin
        if (!rst_n) begin
            out_flags <= {FLAGS{1'b0}};
        end else begin
            out_flags <= in_flags;
        end
    end

    always @(posedge clk) begin
        out_data <= in_data;
    end

endmodule
