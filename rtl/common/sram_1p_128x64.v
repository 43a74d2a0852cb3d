// Single-port 128x64 SRAM
module sram_1p_128x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        en,
    input  wire        we,
    input  wire [6:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    wire macro_clk;

    // The macro takes its clock energy on every edge, so its clock runs
    // only in a cycle that reads or writes.
    clock_gate u_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
