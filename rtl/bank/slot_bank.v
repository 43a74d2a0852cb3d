// Slot bank: takes stores from one mesh port into slots, issues them to the engine in order per
// queue, and returns one status per store. Every port is registered next to its pin. From a
// completion registered at the pin, the slot and its successor are updated in the next cycle,
// the pick is registered in the one after, the SRAMs are read, and beat 0 is registered at the
// issue port four cycles after the completion was.
module slot_bank #(
    parameter integer SLOTS = 128
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [5:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [5:0]   scan_out,
    input  wire         mesh_req_valid,
    output wire         mesh_req_ready,
    input  wire [255:0] mesh_req_data,
    input  wire [51:0]  mesh_req_addr,
    input  wire [5:0]   mesh_req_core,
    input  wire         mesh_req_last,
    output wire         mesh_rsp_valid,
    input  wire         mesh_rsp_ready,
    output wire [5:0]   mesh_rsp_core,
    output wire [15:0]  mesh_rsp_status,
    output wire         iss_valid,
    output wire [255:0] iss_data,
    output wire [11:0]  iss_addr,
    output wire [7:0]   iss_queue,
    output wire [6:0]   iss_slot,
    output wire         iss_reject,
    output wire         iss_last,
    input  wire         iss_credit,
    input  wire         cpl_valid,
    input  wire [6:0]   cpl_slot,
    input  wire [1:0]   cpl_code,
    input  wire [31:0]  cfg_window,
    input  wire [3:0]   cfg_retry_limit,
    input  wire [7:0]   cfg_backoff,
    output wire         evt_tail_drop
);

    // Chains are stitched after placement
    assign scan_out = 6'd0;

    // Reset pin register
    // The reset reaches about 9,000 flops, so it is registered here like every other port and
    // spreads over a full cycle. The bank enters and leaves reset one cycle after its pin.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Configuration and completion pin registers
    reg [31:0] window;
    reg [3:0]  retry_limit;
    reg [7:0]  backoff;
    reg        completion_valid;
    reg [6:0]  completion_slot;
    reg [1:0]  completion_code;

    always @(posedge clk) begin
        if (!reset_n) begin
            completion_valid <= 1'b0;
        end else begin
            completion_valid <= cpl_valid;
        end
        window <= cfg_window;
        retry_limit <= cfg_retry_limit;
        backoff <= cfg_backoff;
        completion_slot <= cpl_slot;
        completion_code <= cpl_code;
    end

    // Mesh request
    wire         slot_available_next;
    wire         first_valid;
    wire         second_valid;
    wire [255:0] beat_data;
    wire [51:0]  beat_address;
    wire [5:0]   beat_core;

    bank_mesh_input u_mesh_input (
        .clk                 (clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .mesh_req_valid      (mesh_req_valid),
        .mesh_req_ready      (mesh_req_ready),
        .mesh_req_data       (mesh_req_data),
        .mesh_req_addr       (mesh_req_addr),
        .mesh_req_core       (mesh_req_core),
        .mesh_req_last       (mesh_req_last),
        .slot_available_next (slot_available_next),
        .first_valid         (first_valid),
        .second_valid        (second_valid),
        .beat_data           (beat_data),
        .beat_address        (beat_address),
        .beat_core           (beat_core),
        .evt_tail_drop       (evt_tail_drop)
    );

    // Free list
    wire [SLOTS-1:0] free_vector;
    wire [6:0]       free_slot;
    wire             status_taken;
    wire [6:0]       status_taken_slot;

    bank_free_list #(
        .SLOTS (SLOTS)
    ) u_free_list (
        .clk            (clk),
        .rst_n          (reset_n),
        .free_vector    (free_vector),
        .take           (first_valid),
        .give           (status_taken),
        .free_slot      (free_slot),
        .available_next (slot_available_next)
    );

    // Slot table
    wire [6:0]         second_slot;
    wire               pick_valid;
    wire [6:0]         pick_slot;
    wire [SLOTS-1:0]   ready_vector;
    wire               status_push;
    wire [6:0]         status_slot;
    wire [SLOTS*6-1:0] slot_core;
    wire [SLOTS*8-1:0] slot_queue;
    wire [SLOTS*4-1:0] slot_retry;
    wire [SLOTS*2-1:0] slot_result;

    bank_slot_table #(
        .SLOTS (SLOTS)
    ) u_slot_table (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .first_valid  (first_valid),
        .first_slot   (free_slot),
        .first_queue  (beat_address[19:12]),
        .first_core   (beat_core),
        .second_valid (second_valid),
        .second_slot  (second_slot),
        .issue_valid  (pick_valid),
        .issue_slot   (pick_slot),
        .cpl_valid    (completion_valid),
        .cpl_slot     (completion_slot),
        .cpl_code     (completion_code),
        .retry_limit  (retry_limit),
        .backoff      (backoff),
        .free_valid   (status_taken),
        .free_slot    (status_taken_slot),
        .free_vector  (free_vector),
        .ready_vector (ready_vector),
        .status_push  (status_push),
        .status_slot  (status_slot),
        .slot_core    (slot_core),
        .slot_queue   (slot_queue),
        .slot_retry   (slot_retry),
        .slot_result  (slot_result)
    );

    // Address and payload stores
    wire         read_grant;
    wire [11:0]  read_offset;
    wire [7:0]   read_queue;
    wire         read_reject;
    wire [511:0] read_payload;

    bank_address_store u_address_store (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (first_valid),
        .write_slot    (free_slot),
        .write_offset  (beat_address[11:0]),
        .write_queue   (beat_address[19:12]),
        .write_reject  (beat_address[51:20] != window),
        .read_request  (pick_valid),
        .read_slot     (pick_slot),
        .read_grant    (read_grant),
        .read_offset   (read_offset),
        .read_queue    (read_queue),
        .read_reject   (read_reject)
    );

    bank_payload_store u_payload_store (
        .clk          (clk),
        .scan_en      (scan_en),
        .first_write  (first_valid),
        .first_slot   (free_slot),
        .second_write (second_valid),
        .second_slot  (second_slot),
        .beat_data    (beat_data),
        .read_enable  (read_grant),
        .read_slot    (pick_slot),
        .read_data    (read_payload)
    );

    // Issue
    bank_issue_scheduler #(
        .SLOTS (SLOTS)
    ) u_scheduler (
        .clk          (clk),
        .rst_n        (reset_n),
        .ready_vector (ready_vector),
        .iss_credit   (iss_credit),
        .read_grant   (read_grant),
        .pick_valid   (pick_valid),
        .pick_slot    (pick_slot)
    );

    bank_issue_output u_issue_output (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .read_grant (read_grant),
        .read_slot  (pick_slot),
        .payload    (read_payload),
        .offset     (read_offset),
        .queue      (read_queue),
        .reject     (read_reject),
        .iss_valid  (iss_valid),
        .iss_data   (iss_data),
        .iss_addr   (iss_addr),
        .iss_queue  (iss_queue),
        .iss_slot   (iss_slot),
        .iss_reject (iss_reject),
        .iss_last   (iss_last)
    );

    // Status
    bank_status_queue #(
        .SLOTS (SLOTS)
    ) u_status_queue (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .push            (status_push),
        .push_slot       (status_slot),
        .slot_core       (slot_core),
        .slot_queue      (slot_queue),
        .slot_retry      (slot_retry),
        .slot_result     (slot_result),
        .mesh_rsp_valid  (mesh_rsp_valid),
        .mesh_rsp_ready  (mesh_rsp_ready),
        .mesh_rsp_core   (mesh_rsp_core),
        .mesh_rsp_status (mesh_rsp_status),
        .free_valid      (status_taken),
        .free_slot       (status_taken_slot)
    );

endmodule
