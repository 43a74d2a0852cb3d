// Ingress buffer for one slot bank.
// Beats from the bank are registered at the pins and then stored as whole
// writes, four entries of two beats each, which matches the bank's eight
// credits. A write is offered to the arbiter as soon as its first beat is at
// the pins, because the bank always sends the second beat in the next cycle.
// Every beat that leaves, sent or dropped, returns one credit pulse.
module engine_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         iss_valid,
    input  wire [255:0] iss_data,
    input  wire [11:0]  iss_addr,
    input  wire [7:0]   iss_queue,
    input  wire [6:0]   iss_slot,
    input  wire         iss_reject,
    input  wire         iss_last,
    output reg          iss_credit,

    output wire         head_valid,
    output wire [1:0]   head_entry,
    output wire [7:0]   head_queue,
    output wire [6:0]   head_slot,
    output wire [11:0]  head_addr,
    output wire         head_reject,
    input  wire         pick,

    input  wire [1:0]   read_entry,
    input  wire         read_beat,
    output wire [255:0] read_data,

    input  wire [1:0]   leave_count
);

    localparam INFO_WIDTH = 28;

    // Pin registers
    reg         in_valid;
    reg         in_last;
    reg [255:0] in_data;
    reg [11:0]  in_addr;
    reg [7:0]   in_queue;
    reg [6:0]   in_slot;
    reg         in_reject;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= iss_valid;
        end
    end

    always @(posedge clk) begin
        in_last <= iss_last;
        in_data <= iss_data;
        in_addr <= iss_addr;
        in_queue <= iss_queue;
        in_slot <= iss_slot;
        in_reject <= iss_reject;
    end

    wire first_beat = in_valid && !in_last;
    wire second_beat = in_valid && in_last;

    wire [INFO_WIDTH-1:0] in_info = {in_reject, in_slot, in_queue, in_addr};

    // Write and pick pointers
    reg [1:0] write_ptr;
    reg [1:0] pick_ptr;
    reg [2:0] stored;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
        end else if (second_beat) begin
            write_ptr <= write_ptr + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_ptr <= 2'd0;
        end else if (pick) begin
            pick_ptr <= pick_ptr + 2'd1;
        end
    end

    // Writes whose first beat is stored and that are not yet picked
    always @(posedge clk) begin
        if (!rst_n) begin
            stored <= 3'd0;
        end else if (first_beat && !pick) begin
            stored <= stored + 3'd1;
        end else if (pick && !first_beat) begin
            stored <= stored - 3'd1;
        end
    end

    // Buffer entries
    wire [255:0]          beat0_data [0:3];
    wire [255:0]          beat1_data [0:3];
    wire [INFO_WIDTH-1:0] entry_info [0:3];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            localparam [1:0] INDEX = e;

            engine_gated_reg #(.WIDTH(256 + INFO_WIDTH)) u_beat0 (
                .clk     (clk),
                .scan_en (scan_en),
                .enable  (first_beat && write_ptr == INDEX),
                .d       ({in_info, in_data}),
                .q       ({entry_info[e], beat0_data[e]})
            );

            engine_gated_reg #(.WIDTH(256)) u_beat1 (
                .clk     (clk),
                .scan_en (scan_en),
                .enable  (second_beat && write_ptr == INDEX),
                .d       (in_data),
                .q       (beat1_data[e])
            );
        end
    endgenerate

    // Head of the buffer, or the write now at the pins
    wire                  head_stored = stored != 3'd0;
    wire [INFO_WIDTH-1:0] head_info = head_stored ? entry_info[pick_ptr] : in_info;

    assign head_valid = head_stored || first_beat;
    assign head_entry = pick_ptr;
    assign head_addr = head_info[11:0];
    assign head_queue = head_info[19:12];
    assign head_slot = head_info[26:20];
    assign head_reject = head_info[27];

    assign read_data = read_beat ? beat1_data[read_entry] : beat0_data[read_entry];

    // Credit return, one pulse per beat that has left
    reg  [2:0] credits_owed;
    wire [2:0] credits_due = credits_owed + {1'b0, leave_count};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 3'd0;
            iss_credit <= 1'b0;
        end else begin
            credits_owed <= credits_due - {2'b00, credits_due != 3'd0};
            iss_credit <= credits_due != 3'd0;
        end
    end

endmodule
