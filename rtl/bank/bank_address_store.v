// Slot address, queue and reject flag in one single-port SRAM; an allocation write wins over an issue read
module bank_address_store (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [6:0]  write_slot,
    input  wire [51:0] write_address,
    input  wire        write_reject,
    input  wire        read_request,
    input  wire [6:0]  read_slot,
    output wire        read_grant,
    output wire [51:0] read_address,
    output wire [7:0]  read_queue,
    output wire        read_reject
);

    wire [63:0] write_word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_word = {3'b000, write_reject, write_address[19:12], write_address};
    assign read_grant = read_request & ~write_enable;

    sram_1p_128x64 u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .en    (write_enable | read_request),
        .we    (write_enable),
        .addr  (write_enable ? write_slot : read_slot),
        .wdata (write_word),
        .rdata (read_word)
    );

    assign read_address = read_word[51:0];
    assign read_queue = read_word[59:52];
    assign read_reject = read_word[60];

endmodule
