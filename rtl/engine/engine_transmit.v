// Context lookup stage and fabric transmitter.
// A picked write spends one cycle here while its context comes out of the
// SRAM, then it is either dropped (queue disabled or store rejected) or sent
// as two beats in consecutive cycles once two fabric credits are held.
// Doorbells take any beat that no write is ready to use, and an urgent one
// may go ahead of a write at most once in five cycles.
module engine_transmit (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // Picked write
    input  wire          pick_valid,
    input  wire [1:0]    pick_bank,
    input  wire [1:0]    pick_entry,
    input  wire [7:0]    pick_queue,
    input  wire [6:0]    pick_slot,
    input  wire [11:0]   pick_addr,
    input  wire          pick_reject,
    input  wire          pick_enabled,
    output wire          pick_take,

    // Context SRAM read data
    input  wire [39:0]   context_base,

    // Ingress data
    output wire [1:0]    read_entry,
    output wire          read_beat,
    input  wire [1023:0] bank_read_data,
    output reg  [7:0]    leave_count,

    // Bank completion ports busy with fabric completions
    input  wire [3:0]    completion_busy,

    // Write dropped toward its bank
    output wire          drop_valid,
    output wire [1:0]    drop_bank,
    output wire [6:0]    drop_slot,
    output wire [1:0]    drop_code,

    // Tag of a write that was sent
    output reg           tag_set_valid,
    output reg  [8:0]    tag_set_tag,
    output reg  [7:0]    tag_set_queue,

    // Staged doorbell
    input  wire          doorbell_valid,
    input  wire          doorbell_urgent,
    input  wire [51:0]   doorbell_addr,
    input  wire [7:0]    doorbell_queue,
    input  wire [9:0]    doorbell_count,
    output wire          doorbell_send,

    // Fabric port
    output reg           fab_req_valid,
    output wire [255:0]  fab_req_data,
    output wire [51:0]   fab_req_addr,
    output wire [9:0]    fab_req_tag,
    output reg           fab_req_last,
    input  wire          fab_credit,
    output reg           fab_link
);

    // Link and fabric credits
    reg       credit_in;
    reg [5:0] credits;

    always @(posedge clk) begin
        if (!rst_n) begin
            fab_link <= 1'b0;
            credit_in <= 1'b0;
        end else begin
            fab_link <= 1'b1;
            credit_in <= fab_credit && fab_link;
        end
    end

    // Lookup stage
    reg        lookup_valid;
    reg [1:0]  lookup_bank;
    reg [1:0]  lookup_entry;
    reg [7:0]  lookup_queue;
    reg [6:0]  lookup_slot;
    reg [11:0] lookup_addr;
    reg        lookup_reject;
    reg        lookup_fresh;
    reg [39:0] lookup_base;

    // Transmitter state
    reg       second_pending;
    reg [1:0] second_bank;
    reg [1:0] second_entry;
    reg [2:0] urgent_spacing;

    // The decision's inputs come from flops of their own, set from next-state
    // values, to keep the decision short
    reg lookup_send;
    reg two_credits;
    reg one_credit;
    reg urgent_allowed;

    wire write_wants = lookup_valid && lookup_send;
    wire port_free = !second_pending;

    wire doorbell_ahead = doorbell_valid && doorbell_urgent && urgent_allowed && one_credit && port_free && write_wants;
    wire doorbell_idle = doorbell_valid && one_credit && port_free && !write_wants;
    wire write_go = write_wants && two_credits && port_free && !doorbell_ahead;
    wire drop_go = lookup_valid && !lookup_send && !completion_busy[lookup_bank];
    wire lookup_done = write_go || drop_go;
    wire beat_sent = second_pending || write_go || doorbell_send;

    assign doorbell_send = doorbell_ahead || doorbell_idle;
    assign pick_take = pick_valid && (!lookup_valid || lookup_done);

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_fresh <= 1'b0;
        end else begin
            lookup_valid <= pick_take || (lookup_valid && !lookup_done);
            lookup_fresh <= pick_take;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_send <= 1'b0;
        end else if (pick_take) begin
            lookup_send <= !pick_reject && pick_enabled;
        end
    end

    always @(posedge clk) begin
        if (pick_take) begin
            lookup_bank <= pick_bank;
            lookup_entry <= pick_entry;
            lookup_queue <= pick_queue;
            lookup_slot <= pick_slot;
            lookup_addr <= pick_addr;
            lookup_reject <= pick_reject;
        end
    end

    // Keep the context, since other reads can follow while the write waits
    always @(posedge clk) begin
        if (lookup_fresh) begin
            lookup_base <= context_base;
        end
    end

    wire [39:0] write_base = lookup_fresh ? context_base : lookup_base;

    wire [5:0] credits_next = credits + {5'd0, credit_in} - {5'd0, beat_sent};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 6'd0;
            one_credit <= 1'b0;
            two_credits <= 1'b0;
        end else begin
            credits <= credits_next;
            one_credit <= credits_next != 6'd0;
            two_credits <= credits_next[5:1] != 5'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            second_pending <= 1'b0;
        end else begin
            second_pending <= write_go;
        end
    end

    always @(posedge clk) begin
        if (write_go) begin
            second_bank <= lookup_bank;
            second_entry <= lookup_entry;
        end
    end

    wire [2:0] urgent_spacing_next = doorbell_ahead ? 3'd0 : (urgent_allowed ? urgent_spacing : urgent_spacing + 3'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            urgent_spacing <= 3'd4;
            urgent_allowed <= 1'b1;
        end else begin
            urgent_spacing <= urgent_spacing_next;
            urgent_allowed <= urgent_spacing_next == 3'd4;
        end
    end

    // Drops
    assign drop_valid = drop_go;
    assign drop_bank = lookup_bank;
    assign drop_slot = lookup_slot;
    assign drop_code = lookup_reject ? 2'd3 : 2'd2;

    // Beats leaving the ingress buffers
    integer bank;

    always @(*) begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            leave_count[bank * 2 +: 2] = 2'd0;
            if (second_pending && second_bank == bank[1:0]) begin
                leave_count[bank * 2 +: 2] = 2'd1;
            end
            if (write_go && lookup_bank == bank[1:0]) begin
                leave_count[bank * 2 +: 2] = leave_count[bank * 2 +: 2] + 2'd1;
            end
            if (drop_go && lookup_bank == bank[1:0]) begin
                leave_count[bank * 2 +: 2] = leave_count[bank * 2 +: 2] + 2'd2;
            end
        end
    end

    // Tag table update, applied a cycle after beat 0
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_set_valid <= 1'b0;
        end else begin
            tag_set_valid <= write_go;
        end
    end

    always @(posedge clk) begin
        if (write_go) begin
            tag_set_tag <= {lookup_bank, lookup_slot};
            tag_set_queue <= lookup_queue;
        end
    end

    // Beat data
    wire [1:0]   read_bank = second_pending ? second_bank : lookup_bank;
    wire [255:0] write_data = bank_read_data[read_bank * 256 +: 256];
    wire [255:0] doorbell_data = {232'd0, doorbell_queue, 6'd0, doorbell_count};

    assign read_entry = second_pending ? second_entry : lookup_entry;
    assign read_beat = second_pending;

    engine_gated_reg #(.WIDTH(256)) u_data (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (beat_sent),
        .d       (doorbell_send ? doorbell_data : write_data),
        .q       (fab_req_data)
    );

    // Address and tag hold through beat 1
    wire [51:0] write_addr = {write_base, lookup_addr};
    wire [9:0]  write_tag = {1'b0, lookup_bank, lookup_slot};
    wire [9:0]  doorbell_tag = {2'b10, doorbell_queue};

    engine_gated_reg #(.WIDTH(62)) u_header (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (write_go || doorbell_send),
        .d       (doorbell_send ? {doorbell_addr, doorbell_tag} : {write_addr, write_tag}),
        .q       ({fab_req_addr, fab_req_tag})
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            fab_req_valid <= 1'b0;
            fab_req_last <= 1'b0;
        end else begin
            fab_req_valid <= beat_sent;
            fab_req_last <= second_pending || doorbell_send;
        end
    end

endmodule
