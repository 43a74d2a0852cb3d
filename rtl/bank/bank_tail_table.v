// Last slot allocated to each of the 256 queues, read and written by the same queue index
module bank_tail_table (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire [7:0] queue,
    input  wire       write_enable,
    input  wire [6:0] write_slot,
    output wire       read_valid,
    output wire [6:0] read_slot
);

    reg  [255:0]  entry_valid;
    wire [1791:0] entry_slot;

    // Entry valid bits keep unwritten entries out of the check after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 256'd0;
        end else if (write_enable) begin
            entry_valid[queue] <= 1'b1;
        end
    end

    genvar index;
    generate
        for (index = 0; index < 256; index = index + 1) begin : g_entry
            wire      entry_clk;
            reg [6:0] slot;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable & (queue == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                slot <= write_slot;
            end

            assign entry_slot[index*7 +: 7] = slot;
        end
    endgenerate

    assign read_valid = entry_valid[queue];
    assign read_slot = entry_slot[queue*7 +: 7];

endmodule
