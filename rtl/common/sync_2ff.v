// Two-flop synchronizer for one level signal
module sync_2ff (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        meta <= d;
        stable <= meta;
    end

    assign q = stable;

endmodule
