// Slot payload, 64 bytes a slot across eight two-port SRAMs
module bank_payload_store (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         first_write,
    input  wire [6:0]   first_slot,
    input  wire         second_write,
    input  wire [6:0]   second_slot,
    input  wire [255:0] beat_data,
    input  wire         read_enable,
    input  wire [6:0]   read_slot,
    output wire [511:0] read_data
);

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_sram
            wire       write_enable;
            wire [6:0] write_slot;

            // SRAMs 0 to 3 take the first beat, 4 to 7 the second
            if (part < 4) begin : g_first
                assign write_enable = first_write;
                assign write_slot = first_slot;
            end else begin : g_second
                assign write_enable = second_write;
                assign write_slot = second_slot;
            end

            sram_2p_128x64 u_sram (
                .clk         (clk),
                .test_enable (scan_en),
                .rd_en   (read_enable),
                .rd_addr (read_slot),
                .rd_data (read_data[part*64 +: 64]),
                .wr_en   (write_enable),
                .wr_addr (write_slot),
                .wr_data (beat_data[(part%4)*64 +: 64])
            );
        end
    endgenerate

endmodule
