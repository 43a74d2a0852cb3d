// Completion ports toward the four banks
module engine_completion_router (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        fabric_valid,
    input  wire [3:0]  fabric_busy,
    input  wire [1:0]  fabric_bank,
    input  wire [6:0]  fabric_slot,
    input  wire        fabric_retry,

    input  wire        drop_valid,
    input  wire [1:0]  drop_bank,
    input  wire [6:0]  drop_slot,
    input  wire [1:0]  drop_code,

    output reg  [3:0]  bank_cpl_valid,
    output reg  [27:0] bank_cpl_slot,
    output reg  [7:0]  bank_cpl_code
);

    integer bank;

    // A drop never meets a fabric completion for its own bank here, because
    // the transmitter holds it back for a cycle in that case
    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (!rst_n) begin
                bank_cpl_valid[bank] <= 1'b0;
            end else begin
                bank_cpl_valid[bank] <= (fabric_valid && fabric_bank == bank[1:0]) || (drop_valid && drop_bank == bank[1:0]);
            end
        end
    end

    // Data follows any completion at the fabric pins for the bank, known tag
    // or not, which keeps the tag lookup off this path
    always @(posedge clk) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (fabric_busy[bank]) begin
                bank_cpl_slot[bank * 7 +: 7] <= fabric_slot;
                bank_cpl_code[bank * 2 +: 2] <= {1'b0, fabric_retry};
            end else if (drop_valid && drop_bank == bank[1:0]) begin
                bank_cpl_slot[bank * 7 +: 7] <= drop_slot;
                bank_cpl_code[bank * 2 +: 2] <= drop_code;
            end
        end
    end

endmodule
