// Status queue: slot numbers in completion order, a fetch stage that reads the slot's fields,
// and the response registers with one skid entry. Only the response registers see the ready
// pin, and the fetch stage moves on registered state alone. A slot is freed the cycle after
// its status is taken.
module bank_status_queue #(
    parameter integer SLOTS = 128
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               push,
    input  wire [6:0]         push_slot,
    input  wire [SLOTS*6-1:0] slot_core,
    input  wire [SLOTS*8-1:0] slot_queue,
    input  wire [SLOTS*4-1:0] slot_retry,
    input  wire [SLOTS*2-1:0] slot_result,
    output wire               mesh_rsp_valid,
    input  wire               mesh_rsp_ready,
    output wire [5:0]         mesh_rsp_core,
    output wire [15:0]        mesh_rsp_status,
    output wire               free_valid,
    output wire [6:0]         free_slot
);

    localparam [7:0] ENTRIES = SLOTS[7:0];
    localparam [6:0] LAST_ENTRY = ENTRIES[6:0] - 7'd1;

    // Completion order, one entry per slot at most
    reg        write_valid;
    reg  [6:0] write_slot;
    reg  [6:0] write_pointer;
    reg  [6:0] read_pointer;
    reg  [7:0] count;
    wire [SLOTS*7-1:0] entries;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= push;
        end
        write_slot <= push_slot;
    end

    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_entry
            wire      entry_clk;
            reg [6:0] slot;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_valid & (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                slot <= write_slot;
            end

            assign entries[index*7 +: 7] = slot;
        end
    endgenerate

    // Fetch stage
    reg       fetch_valid;
    reg [6:0] fetch_slot;
    reg       skid_valid;
    wire      fetch_moves;
    wire      pop;

    assign fetch_moves = fetch_valid & ~skid_valid;
    assign pop = (count != 8'd0) & (~fetch_valid | fetch_moves);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            read_pointer <= 7'd0;
            count <= 8'd0;
            fetch_valid <= 1'b0;
        end else begin
            if (write_valid) begin
                write_pointer <= (write_pointer == LAST_ENTRY) ? 7'd0 : write_pointer + 7'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST_ENTRY) ? 7'd0 : read_pointer + 7'd1;
            end
            if (write_valid & ~pop) begin
                count <= count + 8'd1;
            end else if (pop & ~write_valid) begin
                count <= count - 8'd1;
            end
            if (pop) begin
                fetch_valid <= 1'b1;
            end else if (fetch_moves) begin
                fetch_valid <= 1'b0;
            end
        end
        if (pop) begin
            fetch_slot <= entries[read_pointer*7 +: 7];
        end
    end

    // Status of the fetched slot
    wire [5:0]  fetch_core;
    wire [15:0] fetch_status;

    assign fetch_core = slot_core[fetch_slot*6 +: 6];
    assign fetch_status = {slot_queue[fetch_slot*8 +: 8], slot_retry[fetch_slot*4 +: 4], 2'b00, slot_result[fetch_slot*2 +: 2]};

    // Response and skid registers
    reg        out_valid;
    reg [5:0]  out_core;
    reg [15:0] out_status;
    reg [6:0]  out_slot;
    reg [5:0]  skid_core;
    reg [15:0] skid_status;
    reg [6:0]  skid_slot;
    reg        taken;
    reg [6:0]  taken_slot;
    wire       out_open;

    assign out_open = ~out_valid | mesh_rsp_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            taken <= 1'b0;
        end else begin
            if (out_open) begin
                out_valid <= skid_valid | fetch_moves;
            end
            if (skid_valid) begin
                skid_valid <= ~out_open;
            end else begin
                skid_valid <= fetch_moves & ~out_open;
            end
            taken <= out_valid & mesh_rsp_ready;
        end
        if (out_open & skid_valid) begin
            out_core <= skid_core;
            out_status <= skid_status;
            out_slot <= skid_slot;
        end else if (out_open & fetch_moves) begin
            out_core <= fetch_core;
            out_status <= fetch_status;
            out_slot <= fetch_slot;
        end
        if (~skid_valid & fetch_moves & ~out_open) begin
            skid_core <= fetch_core;
            skid_status <= fetch_status;
            skid_slot <= fetch_slot;
        end
        taken_slot <= out_slot;
    end

    assign mesh_rsp_valid = out_valid;
    assign mesh_rsp_core = out_core;
    assign mesh_rsp_status = out_status;
    assign free_valid = taken;
    assign free_slot = taken_slot;

endmodule
