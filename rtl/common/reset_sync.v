// Reset synchronizer, asynchronous assertion and synchronous release
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out,
    output wire rst_n_synced
);

    reg meta;
    reg stable;

    // The only asynchronously reset flops of the design
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // Test mode hands the raw reset to the tester
    assign rst_n_out = test_mode ? rst_n_in : stable;

    // The synchronizer's flop alone, without the bypass
    assign rst_n_synced = stable;

endmodule
