// Slot table: the per-slot state machines, the tail table and the allocation pipeline.
// A first beat takes the free slot and reads its queue's tail entry in one cycle, and in the
// next the tail is checked and the new slot linked behind it if the tail still counts. A
// terminal completion clears the link bit of the slot behind it in the cycle it is applied.
module bank_slot_table #(
    parameter integer SLOTS = 128
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              first_valid,
    input  wire [6:0]        first_slot,
    input  wire [7:0]        first_queue,
    input  wire [5:0]        first_core,
    input  wire              second_valid,
    output wire [6:0]        second_slot,
    input  wire              issue_valid,
    input  wire [6:0]        issue_slot,
    input  wire              cpl_valid,
    input  wire [6:0]        cpl_slot,
    input  wire [1:0]        cpl_code,
    input  wire [3:0]        retry_limit,
    input  wire [7:0]        backoff,
    input  wire              free_valid,
    input  wire [6:0]        free_slot,
    output wire [SLOTS-1:0]  free_vector,
    output wire [SLOTS-1:0]  ready_vector,
    output wire              status_push,
    output wire [6:0]        status_slot,
    output wire [SLOTS*6-1:0] slot_core,
    output wire [SLOTS*8-1:0] slot_queue,
    output wire [SLOTS*4-1:0] slot_retry,
    output wire [SLOTS*2-1:0] slot_result
);

    // Tail read and write with the first beat
    wire       tail_valid;
    wire [6:0] tail_slot;

    bank_tail_table u_tail (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .queue        (first_queue),
        .write_enable (first_valid),
        .write_slot   (first_slot),
        .read_valid   (tail_valid),
        .read_slot    (tail_slot)
    );

    // Link stage
    reg       link_valid;
    reg [6:0] link_slot;
    reg [7:0] link_queue;
    reg [5:0] link_core;
    reg       link_tail_valid;
    reg [6:0] link_tail;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_valid <= 1'b0;
        end else begin
            link_valid <= first_valid;
        end
        if (first_valid) begin
            link_slot <= first_slot;
            link_queue <= first_queue;
            link_core <= first_core;
            link_tail_valid <= tail_valid;
            link_tail <= tail_slot;
        end
    end

    // Backoff time base, one tick every eight cycles
    reg  [2:0] prescale;
    reg        tick;
    reg  [7:0] tick_count;
    wire [7:0] deadline_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            prescale <= 3'd0;
            tick <= 1'b0;
            tick_count <= 8'd0;
        end else begin
            prescale <= prescale + 3'd1;
            tick <= prescale == 3'd7;
            if (prescale == 3'd7) begin
                tick_count <= tick_count + 8'd1;
            end
        end
    end

    // A slot leaves backoff on the (backoff + 1)th tick after its retry, 8 * backoff + 1 to
    // 8 * backoff + 8 cycles later
    assign deadline_next = tick_count + backoff + 8'd1;

    // Slots
    wire [SLOTS-1:0] tail_counts;
    wire [SLOTS-1:0] done;
    wire             cpl_terminal;
    wire             link_taken;

    assign cpl_terminal = |done;
    assign link_taken = link_tail_valid & (link_tail != link_slot) & (|tail_counts);

    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
            bank_slot #(
                .INDEX (index)
            ) u_slot (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .alloc_valid   (first_valid),
                .alloc_slot    (first_slot),
                .link_valid    (link_valid),
                .link_slot     (link_slot),
                .link_taken    (link_taken),
                .link_tail     (link_tail),
                .link_queue    (link_queue),
                .link_core     (link_core),
                .tail_counts   (tail_counts[index]),
                .fill_valid    (second_valid),
                .fill_slot     (link_slot),
                .issue_valid   (issue_valid),
                .issue_slot    (issue_slot),
                .cpl_valid     (cpl_valid),
                .cpl_slot      (cpl_slot),
                .cpl_code      (cpl_code),
                .cpl_terminal  (cpl_terminal),
                .retry_limit   (retry_limit),
                .done          (done[index]),
                .tick          (tick),
                .tick_count    (tick_count),
                .deadline_next (deadline_next),
                .free_valid    (free_valid),
                .free_slot     (free_slot),
                .is_free       (free_vector[index]),
                .is_ready      (ready_vector[index]),
                .core          (slot_core[index*6 +: 6]),
                .queue         (slot_queue[index*8 +: 8]),
                .retry_count   (slot_retry[index*4 +: 4]),
                .result        (slot_result[index*2 +: 2])
            );
        end
    endgenerate

    assign second_slot = link_slot;
    assign status_push = cpl_terminal;
    assign status_slot = cpl_slot;

endmodule
