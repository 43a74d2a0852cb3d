// Slot page offset, queue and reject flag in one single-port SRAM; an allocation write wins over an issue read.
// Word: offset [11:0], queue [19:12], reject [20]; bits [63:21] are written low and never read.
module bank_address_store (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [6:0]  write_slot,
    input  wire [11:0] write_offset,
    input  wire [7:0]  write_queue,
    input  wire        write_reject,
    input  wire        read_request,
    input  wire [6:0]  read_slot,
    output wire        read_grant,
    output wire [11:0] read_offset,
    output wire [7:0]  read_queue,
    output wire        read_reject
);

    wire [63:0] write_word;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign write_word = {43'd0, write_reject, write_queue, write_offset};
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

    assign read_offset = read_word[11:0];
    assign read_queue = read_word[19:12];
    assign read_reject = read_word[20];

endmodule
