// Single-port 256x64 SRAM
module sram_1p_256x64 (
    input  wire        clk,
    input  wire        en,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
