// One slot: state, link to the queue's previous store, retry count, backoff and status fields.
// Waiting and ready are one state (queued) told apart by the link bit, so that a predecessor's
// completion only has to clear that bit. A linked slot keeps the number of the slot it waits
// for and compares it with every completion. Blocked in assembly is assembly with the bit set.
module bank_slot #(
    parameter [6:0] INDEX = 7'd0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       alloc_valid,
    input  wire [6:0] alloc_slot,
    input  wire       link_valid,
    input  wire [6:0] link_slot,
    input  wire       link_taken,
    input  wire [6:0] link_tail,
    input  wire [7:0] link_queue,
    input  wire [5:0] link_core,
    output wire       tail_counts,
    input  wire       fill_valid,
    input  wire [6:0] fill_slot,
    input  wire       issue_valid,
    input  wire [6:0] issue_slot,
    input  wire       cpl_valid,
    input  wire [6:0] cpl_slot,
    input  wire [1:0] cpl_code,
    input  wire       cpl_terminal,
    input  wire [3:0] retry_limit,
    output wire       done,
    input  wire       tick,
    input  wire [7:0] tick_count,
    input  wire [7:0] deadline_next,
    input  wire       free_valid,
    input  wire [6:0] free_slot,
    output wire       is_free,
    output wire       is_ready,
    output wire [5:0] core,
    output wire [7:0] queue,
    output wire [3:0] retry_count,
    output wire [1:0] result
);

    localparam [2:0] FREE     = 3'd0;
    localparam [2:0] ASSEMBLY = 3'd1;
    localparam [2:0] QUEUED   = 3'd2;
    localparam [2:0] ISSUED   = 3'd3;
    localparam [2:0] BACKOFF  = 3'd4;
    localparam [2:0] STATUS   = 3'd5;

    reg [2:0] state;
    reg       linked;
    reg [3:0] retries;
    reg [1:0] outcome;
    reg [5:0] owner;
    reg [7:0] queue_index;
    reg [6:0] predecessor;
    reg [7:0] deadline;

    // Events for this slot
    wire alloc_here;
    wire link_here;
    wire fill_here;
    wire issue_here;
    wire cpl_here;
    wire free_here;
    wire at_limit;
    wire retry_here;
    wire release_here;
    wire expired;
    wire live;

    assign alloc_here = alloc_valid & (alloc_slot == INDEX);
    assign link_here = link_valid & (link_slot == INDEX);
    assign fill_here = fill_valid & (fill_slot == INDEX);
    assign issue_here = issue_valid & (issue_slot == INDEX);
    assign cpl_here = cpl_valid & (cpl_slot == INDEX) & (state == ISSUED);
    assign free_here = free_valid & (free_slot == INDEX);

    // A count at or over the limit ends the store, so a limit lowered in flight takes effect at
    // the next retry and the count never wraps
    assign at_limit = retries >= retry_limit;
    assign retry_here = cpl_here & (cpl_code == 2'd1) & ~at_limit;
    assign done = cpl_here & ((cpl_code != 2'd1) | at_limit);
    assign release_here = linked & (predecessor == cpl_slot) & cpl_terminal;
    assign expired = tick & (deadline == tick_count);
    assign live = (state != FREE) & (state != STATUS);

    // The tail entry of a new store's queue counts only for a live slot of that queue that is
    // not completing in this cycle
    assign tail_counts = (link_tail == INDEX) & live & (queue_index == link_queue) & ~done;

    // State
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= FREE;
        end else begin
            case (state)
                FREE: begin
                    if (alloc_here) begin
                        state <= ASSEMBLY;
                    end
                end
                ASSEMBLY: begin
                    if (fill_here) begin
                        state <= QUEUED;
                    end
                end
                QUEUED: begin
                    if (issue_here) begin
                        state <= ISSUED;
                    end
                end
                ISSUED: begin
                    if (retry_here) begin
                        state <= BACKOFF;
                    end else if (done) begin
                        state <= STATUS;
                    end
                end
                BACKOFF: begin
                    if (expired) begin
                        state <= QUEUED;
                    end
                end
                STATUS: begin
                    if (free_here) begin
                        state <= FREE;
                    end
                end
                default: begin
                    state <= FREE;
                end
            endcase
        end
    end

    // Link to the predecessor
    always @(posedge clk) begin
        if (!rst_n) begin
            linked <= 1'b0;
        end else if (link_here) begin
            linked <= link_taken;
        end else if (release_here) begin
            linked <= 1'b0;
        end
    end

    // Retry count and result
    always @(posedge clk) begin
        if (alloc_here) begin
            retries <= 4'd0;
        end else if (retry_here) begin
            retries <= retries + 4'd1;
        end
        if (done) begin
            outcome <= cpl_code;
        end
    end

    // Fields written once per store
    wire fields_clk;

    clock_gate u_fields_gate (
        .clk         (clk),
        .enable      (link_here),
        .test_enable (scan_en),
        .gated_clk   (fields_clk)
    );

    always @(posedge fields_clk) begin
        owner <= link_core;
        queue_index <= link_queue;
        predecessor <= link_tail;
    end

    // Backoff deadline
    wire backoff_clk;

    clock_gate u_backoff_gate (
        .clk         (clk),
        .enable      (retry_here),
        .test_enable (scan_en),
        .gated_clk   (backoff_clk)
    );

    always @(posedge backoff_clk) begin
        deadline <= deadline_next;
    end

    // Ready bit
    // It is kept in a flop of its own so that the scheduler's pick starts at a register.
    reg  ready;
    wire linked_next;
    wire ready_next;

    assign linked_next = link_here ? link_taken : (linked & ~release_here);
    assign ready_next = ((state == ASSEMBLY) & fill_here & ~linked_next)
                      | ((state == QUEUED) & ~issue_here & ~linked_next)
                      | ((state == BACKOFF) & expired);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= ready_next;
        end
    end

    assign is_free = state == FREE;
    assign is_ready = ready;
    assign core = owner;
    assign queue = queue_index;
    assign retry_count = retries;
    assign result = outcome;

endmodule
