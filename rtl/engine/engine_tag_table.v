// Outstanding-tag table.
// Each of the 512 tags {bank, slot} has a valid bit and the queue of its
// write. A completion that finds its tag valid clears it and is passed to the
// bank in the next cycle. One that does not is dropped and counted.
module engine_tag_table (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,

    input  wire       fab_cpl_valid,
    input  wire [8:0] fab_cpl_tag,
    input  wire       fab_cpl_retry,
    input  wire       fab_link,

    input  wire       set_valid,
    input  wire [8:0] set_tag,
    input  wire [7:0] set_queue,

    output wire [3:0] completion_busy,
    output wire       completion_valid,
    output wire [1:0] completion_bank,
    output wire [6:0] completion_slot,
    output wire       completion_retry,

    output reg        accept_valid,
    output reg  [7:0] accept_queue,
    output reg        evt_accept,
    output reg        evt_retry,
    output reg        evt_cpl_drop
);

    // Pin registers
    reg       cpl_valid;
    reg [8:0] cpl_tag;
    reg       cpl_retry;

    always @(posedge clk) begin
        if (!rst_n) begin
            cpl_valid <= 1'b0;
        end else begin
            cpl_valid <= fab_cpl_valid && fab_link;
        end
    end

    always @(posedge clk) begin
        cpl_tag <= fab_cpl_tag;
        cpl_retry <= fab_cpl_retry;
    end

    // Table
    reg  [511:0] tag_valid;
    wire [7:0]   tag_queue [0:511];

    genvar t;
    generate
        for (t = 0; t < 512; t = t + 1) begin : g_tag
            localparam [8:0] INDEX = t;

            engine_gated_reg #(.WIDTH(8)) u_queue (
                .clk     (clk),
                .scan_en (scan_en),
                .enable  (set_valid && set_tag == INDEX),
                .d       (set_queue),
                .q       (tag_queue[t])
            );
        end
    endgenerate

    wire hit = cpl_valid && tag_valid[cpl_tag];

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 512'd0;
        end else begin
            if (set_valid) begin
                tag_valid[set_tag] <= 1'b1;
            end
            if (hit) begin
                tag_valid[cpl_tag] <= 1'b0;
            end
        end
    end

    // Toward the completion router, and a port that the router will use
    assign completion_valid = hit;
    assign completion_bank = cpl_tag[8:7];
    assign completion_slot = cpl_tag[6:0];
    assign completion_retry = cpl_retry;
    assign completion_busy = {4{cpl_valid}} & (4'b0001 << cpl_tag[8:7]);

    // Events
    always @(posedge clk) begin
        if (!rst_n) begin
            evt_accept <= 1'b0;
            evt_retry <= 1'b0;
            evt_cpl_drop <= 1'b0;
        end else begin
            evt_accept <= hit && !cpl_retry;
            evt_retry <= hit && cpl_retry;
            evt_cpl_drop <= cpl_valid && !tag_valid[cpl_tag];
        end
    end

    // Queue of an accepted write, looked up over two cycles through eight rows
    // of 64 tags. A tag is not set again before its bank has had the
    // completion, so the entry holds meanwhile.
    reg       row_valid;
    reg [2:0] row_select;
    reg [7:0] row_queue [0:7];

    integer row;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            accept_valid <= 1'b0;
        end else begin
            row_valid <= hit && !cpl_retry;
            accept_valid <= row_valid;
        end
    end

    always @(posedge clk) begin
        row_select <= cpl_tag[8:6];
        for (row = 0; row < 8; row = row + 1) begin
            row_queue[row] <= tag_queue[{row[2:0], cpl_tag[5:0]}];
        end
        accept_queue <= row_queue[row_select];
    end

endmodule
