// Two-port 128x64 SRAM, one clock for both ports
module sram_2p_128x64 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        rd_en,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [6:0]  wr_addr,
    input  wire [63:0] wr_data
);

    wire read_clk;
    wire write_clk;

    // Port clocks
    // The macro takes its clock energy on every edge, whatever its enables
    // are, so each port's clock runs only in a cycle that uses the port.
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rd_en),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
