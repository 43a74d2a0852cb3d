// Issue engine partition.
// Writes from the four slot banks are buffered, picked round-robin, looked
// up in the queue context SRAM and sent on the credited fabric port, where
// doorbells fill the beats that writes leave free. Completions return
// through the outstanding-tag table to their banks and count accepted
// writes per queue for the doorbell batcher.
module issue_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [6:0]   scan_in,
    output wire [6:0]   scan_out,

    input  wire         bank0_iss_valid,
    input  wire [255:0] bank0_iss_data,
    input  wire [11:0]  bank0_iss_addr,
    input  wire [7:0]   bank0_iss_queue,
    input  wire [6:0]   bank0_iss_slot,
    input  wire         bank0_iss_reject,
    input  wire         bank0_iss_last,
    output wire         bank0_iss_credit,
    output wire         bank0_cpl_valid,
    output wire [6:0]   bank0_cpl_slot,
    output wire [1:0]   bank0_cpl_code,

    input  wire         bank1_iss_valid,
    input  wire [255:0] bank1_iss_data,
    input  wire [11:0]  bank1_iss_addr,
    input  wire [7:0]   bank1_iss_queue,
    input  wire [6:0]   bank1_iss_slot,
    input  wire         bank1_iss_reject,
    input  wire         bank1_iss_last,
    output wire         bank1_iss_credit,
    output wire         bank1_cpl_valid,
    output wire [6:0]   bank1_cpl_slot,
    output wire [1:0]   bank1_cpl_code,

    input  wire         bank2_iss_valid,
    input  wire [255:0] bank2_iss_data,
    input  wire [11:0]  bank2_iss_addr,
    input  wire [7:0]   bank2_iss_queue,
    input  wire [6:0]   bank2_iss_slot,
    input  wire         bank2_iss_reject,
    input  wire         bank2_iss_last,
    output wire         bank2_iss_credit,
    output wire         bank2_cpl_valid,
    output wire [6:0]   bank2_cpl_slot,
    output wire [1:0]   bank2_cpl_code,

    input  wire         bank3_iss_valid,
    input  wire [255:0] bank3_iss_data,
    input  wire [11:0]  bank3_iss_addr,
    input  wire [7:0]   bank3_iss_queue,
    input  wire [6:0]   bank3_iss_slot,
    input  wire         bank3_iss_reject,
    input  wire         bank3_iss_last,
    output wire         bank3_iss_credit,
    output wire         bank3_cpl_valid,
    output wire [6:0]   bank3_cpl_slot,
    output wire [1:0]   bank3_cpl_code,

    output wire         fab_req_valid,
    output wire [255:0] fab_req_data,
    output wire [51:0]  fab_req_addr,
    output wire [9:0]   fab_req_tag,
    output wire         fab_req_last,
    input  wire         fab_credit,
    input  wire         fab_cpl_valid,
    input  wire [8:0]   fab_cpl_tag,
    input  wire         fab_cpl_retry,
    output wire         fab_link,

    input  wire         ctx_req_valid,
    input  wire         ctx_req_write,
    input  wire [1:0]   ctx_req_sel,
    input  wire [7:0]   ctx_req_queue,
    input  wire [63:0]  ctx_req_wdata,
    output wire         ctx_rsp_valid,
    output wire [63:0]  ctx_rsp_rdata,

    input  wire [15:0]  cfg_age_period,

    output wire         evt_accept,
    output wire         evt_retry,
    output wire         evt_doorbell,
    output wire         evt_cpl_drop,
    output reg          evt_reject
);

    // Chains are stitched after placement
    assign scan_out = 7'd0;

    // Reset registered at the pin, one copy for each large group of flops
    reg [7:0] reset_n;

    always @(posedge clk) begin
        reset_n <= {8{rst_n}};
    end

    // Bank ports gathered by bank index
    wire [3:0]    iss_valid = {bank3_iss_valid, bank2_iss_valid, bank1_iss_valid, bank0_iss_valid};
    wire [1023:0] iss_data = {bank3_iss_data, bank2_iss_data, bank1_iss_data, bank0_iss_data};
    wire [47:0]   iss_addr = {bank3_iss_addr, bank2_iss_addr, bank1_iss_addr, bank0_iss_addr};
    wire [31:0]   iss_queue = {bank3_iss_queue, bank2_iss_queue, bank1_iss_queue, bank0_iss_queue};
    wire [27:0]   iss_slot = {bank3_iss_slot, bank2_iss_slot, bank1_iss_slot, bank0_iss_slot};
    wire [3:0]    iss_reject = {bank3_iss_reject, bank2_iss_reject, bank1_iss_reject, bank0_iss_reject};
    wire [3:0]    iss_last = {bank3_iss_last, bank2_iss_last, bank1_iss_last, bank0_iss_last};
    wire [3:0]    iss_credit;

    assign bank0_iss_credit = iss_credit[0];
    assign bank1_iss_credit = iss_credit[1];
    assign bank2_iss_credit = iss_credit[2];
    assign bank3_iss_credit = iss_credit[3];

    // Ingress buffers
    wire [3:0]    head_valid;
    wire [7:0]    head_entry;
    wire [31:0]   head_queue;
    wire [27:0]   head_slot;
    wire [47:0]   head_addr;
    wire [3:0]    head_reject;
    wire [3:0]    pick;
    wire [1:0]    read_entry;
    wire          read_beat;
    wire [1023:0] bank_read_data;
    wire [7:0]    leave_count;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_ingress
            engine_ingress u_ingress (
                .clk         (clk),
                .rst_n       (reset_n[bank]),
                .scan_en     (scan_en),
                .iss_valid   (iss_valid[bank]),
                .iss_data    (iss_data[bank * 256 +: 256]),
                .iss_addr    (iss_addr[bank * 12 +: 12]),
                .iss_queue   (iss_queue[bank * 8 +: 8]),
                .iss_slot    (iss_slot[bank * 7 +: 7]),
                .iss_reject  (iss_reject[bank]),
                .iss_last    (iss_last[bank]),
                .iss_credit  (iss_credit[bank]),
                .head_valid  (head_valid[bank]),
                .head_entry  (head_entry[bank * 2 +: 2]),
                .head_queue  (head_queue[bank * 8 +: 8]),
                .head_slot   (head_slot[bank * 7 +: 7]),
                .head_addr   (head_addr[bank * 12 +: 12]),
                .head_reject (head_reject[bank]),
                .pick        (pick[bank]),
                .read_entry  (read_entry),
                .read_beat   (read_beat),
                .read_data   (bank_read_data[bank * 256 +: 256]),
                .leave_count (leave_count[bank * 2 +: 2])
            );
        end
    endgenerate

    // Arbiter
    wire        pick_take;
    wire        pick_valid;
    wire [1:0]  pick_bank;
    wire [1:0]  pick_entry;
    wire [7:0]  pick_queue;
    wire [6:0]  pick_slot;
    wire [11:0] pick_addr;
    wire        pick_reject;

    engine_arbiter u_arbiter (
        .clk         (clk),
        .rst_n       (reset_n[6]),
        .head_valid  (head_valid),
        .head_entry  (head_entry),
        .head_queue  (head_queue),
        .head_slot   (head_slot),
        .head_addr   (head_addr),
        .head_reject (head_reject),
        .pick        (pick),
        .pick_take   (pick_take),
        .pick_valid  (pick_valid),
        .pick_bank   (pick_bank),
        .pick_entry  (pick_entry),
        .pick_queue  (pick_queue),
        .pick_slot   (pick_slot),
        .pick_addr   (pick_addr),
        .pick_reject (pick_reject)
    );

    // Per-queue state
    wire         accept_valid;
    wire [7:0]   accept_queue;
    wire         sent_valid;
    wire [7:0]   sent_queue;
    wire         sent_extra;
    wire         qctl_write;
    wire         qctl_write_all;
    wire [7:0]   qctl_queue;
    wire [7:0]   qctl_wdata;
    wire [7:0]   qctl_rdata;
    wire         pick_enabled;
    wire [7:0]   doorbell_queue;
    wire [9:0]   queue_count;
    wire         queue_urgent;
    wire         urgent_only;
    wire [255:0] request;
    wire [255:0] urgent;

    engine_queue_state u_queues (
        .clk             (clk),
        .rst_n           (reset_n[4]),
        .cfg_age_period  (cfg_age_period),
        .accept_valid    (accept_valid),
        .accept_queue    (accept_queue),
        .sent_valid      (sent_valid),
        .sent_queue      (sent_queue),
        .sent_extra      (sent_extra),
        .qctl_write      (qctl_write),
        .qctl_write_all  (qctl_write_all),
        .qctl_queue      (qctl_queue),
        .qctl_wdata      (qctl_wdata),
        .issue_queue     (pick_queue),
        .issue_enabled   (pick_enabled),
        .qctl_rdata      (qctl_rdata),
        .doorbell_queue  (doorbell_queue),
        .doorbell_count  (queue_count),
        .doorbell_urgent (queue_urgent),
        .urgent_only     (urgent_only),
        .request         (request),
        .urgent          (urgent)
    );

    // Doorbell search and staging
    wire        found_valid;
    wire [7:0]  found_queue;
    wire        found_urgent;
    wire        doorbell_request;
    wire [7:0]  doorbell_read_queue;
    wire        doorbell_grant;
    wire [63:0] context_data;
    wire        doorbell_valid;
    wire        doorbell_urgent;
    wire [51:0] doorbell_addr;
    wire [9:0]  doorbell_count;
    wire        doorbell_send;
    wire [7:0]  search_pointer;

    engine_doorbell_search u_search (
        .clk          (clk),
        .rst_n        (reset_n[7]),
        .request      (request),
        .urgent       (urgent),
        .urgent_only  (urgent_only),
        .pointer      (search_pointer),
        .found_valid  (found_valid),
        .found_queue  (found_queue),
        .found_urgent (found_urgent)
    );

    engine_doorbell u_doorbell (
        .clk             (clk),
        .rst_n           (reset_n[7]),
        .found_valid     (found_valid),
        .found_queue     (found_queue),
        .found_urgent    (found_urgent),
        .read_request    (doorbell_request),
        .read_queue      (doorbell_read_queue),
        .read_grant      (doorbell_grant),
        .context_data    (context_data[51:0]),
        .accept_valid    (accept_valid),
        .accept_queue    (accept_queue),
        .queue_count_late (queue_count),
        .queue_urgent    (queue_urgent),
        .doorbell_valid  (doorbell_valid),
        .doorbell_urgent (doorbell_urgent),
        .doorbell_addr   (doorbell_addr),
        .doorbell_queue  (doorbell_queue),
        .doorbell_count  (doorbell_count),
        .doorbell_send   (doorbell_send),
        .search_pointer  (search_pointer),
        .sent_valid      (sent_valid),
        .sent_queue      (sent_queue),
        .sent_extra      (sent_extra)
    );

    // Context SRAM and register access
    engine_context_store u_contexts (
        .clk              (clk),
        .rst_n            (reset_n[6]),
        .scan_en          (scan_en),
        .issue_request    (pick_take),
        .issue_queue      (pick_queue),
        .doorbell_request (doorbell_request),
        .doorbell_queue   (doorbell_read_queue),
        .doorbell_grant   (doorbell_grant),
        .context_data     (context_data),
        .ctx_req_valid    (ctx_req_valid),
        .ctx_req_write    (ctx_req_write),
        .ctx_req_sel      (ctx_req_sel),
        .ctx_req_queue    (ctx_req_queue),
        .ctx_req_wdata    (ctx_req_wdata),
        .ctx_rsp_valid    (ctx_rsp_valid),
        .ctx_rsp_rdata    (ctx_rsp_rdata),
        .qctl_write       (qctl_write),
        .qctl_write_all   (qctl_write_all),
        .qctl_queue       (qctl_queue),
        .qctl_wdata       (qctl_wdata),
        .qctl_rdata       (qctl_rdata)
    );

    // Lookup stage and fabric transmitter
    wire [3:0] completion_busy;
    wire       drop_valid;
    wire [1:0] drop_bank;
    wire [6:0] drop_slot;
    wire [1:0] drop_code;
    wire       tag_set_valid;
    wire [8:0] tag_set_tag;
    wire [7:0] tag_set_queue;

    engine_transmit u_transmit (
        .clk             (clk),
        .rst_n           (reset_n[6]),
        .scan_en         (scan_en),
        .pick_valid      (pick_valid),
        .pick_bank       (pick_bank),
        .pick_entry      (pick_entry),
        .pick_queue      (pick_queue),
        .pick_slot       (pick_slot),
        .pick_addr       (pick_addr),
        .pick_reject     (pick_reject),
        .pick_enabled    (pick_enabled),
        .pick_take       (pick_take),
        .context_base    (context_data[39:0]),
        .read_entry      (read_entry),
        .read_beat       (read_beat),
        .bank_read_data  (bank_read_data),
        .leave_count     (leave_count),
        .completion_busy (completion_busy),
        .drop_valid      (drop_valid),
        .drop_bank       (drop_bank),
        .drop_slot       (drop_slot),
        .drop_code       (drop_code),
        .tag_set_valid   (tag_set_valid),
        .tag_set_tag     (tag_set_tag),
        .tag_set_queue   (tag_set_queue),
        .doorbell_valid  (doorbell_valid),
        .doorbell_urgent (doorbell_urgent),
        .doorbell_addr   (doorbell_addr),
        .doorbell_queue  (doorbell_queue),
        .doorbell_count  (doorbell_count),
        .doorbell_send   (doorbell_send),
        .fab_req_valid   (fab_req_valid),
        .fab_req_data    (fab_req_data),
        .fab_req_addr    (fab_req_addr),
        .fab_req_tag     (fab_req_tag),
        .fab_req_last    (fab_req_last),
        .fab_credit      (fab_credit),
        .fab_link        (fab_link)
    );

    // Outstanding tags and completions
    wire       completion_valid;
    wire [1:0] completion_bank;
    wire [6:0] completion_slot;
    wire       completion_retry;

    engine_tag_table u_tags (
        .clk              (clk),
        .rst_n            (reset_n[5]),
        .scan_en          (scan_en),
        .fab_cpl_valid    (fab_cpl_valid),
        .fab_cpl_tag      (fab_cpl_tag),
        .fab_cpl_retry    (fab_cpl_retry),
        .fab_link         (fab_link),
        .set_valid        (tag_set_valid),
        .set_tag          (tag_set_tag),
        .set_queue        (tag_set_queue),
        .completion_busy  (completion_busy),
        .completion_valid (completion_valid),
        .completion_bank  (completion_bank),
        .completion_slot  (completion_slot),
        .completion_retry (completion_retry),
        .accept_valid     (accept_valid),
        .accept_queue     (accept_queue),
        .evt_accept       (evt_accept),
        .evt_retry        (evt_retry),
        .evt_cpl_drop     (evt_cpl_drop)
    );

    wire [3:0]  cpl_valid;
    wire [27:0] cpl_slot;
    wire [7:0]  cpl_code;

    engine_completion_router u_router (
        .clk            (clk),
        .rst_n          (reset_n[7]),
        .fabric_valid   (completion_valid),
        .fabric_busy    (completion_busy),
        .fabric_bank    (completion_bank),
        .fabric_slot    (completion_slot),
        .fabric_retry   (completion_retry),
        .drop_valid     (drop_valid),
        .drop_bank      (drop_bank),
        .drop_slot      (drop_slot),
        .drop_code      (drop_code),
        .bank_cpl_valid (cpl_valid),
        .bank_cpl_slot  (cpl_slot),
        .bank_cpl_code  (cpl_code)
    );

    assign bank0_cpl_valid = cpl_valid[0];
    assign bank1_cpl_valid = cpl_valid[1];
    assign bank2_cpl_valid = cpl_valid[2];
    assign bank3_cpl_valid = cpl_valid[3];
    assign bank0_cpl_slot = cpl_slot[6:0];
    assign bank1_cpl_slot = cpl_slot[13:7];
    assign bank2_cpl_slot = cpl_slot[20:14];
    assign bank3_cpl_slot = cpl_slot[27:21];
    assign bank0_cpl_code = cpl_code[1:0];
    assign bank1_cpl_code = cpl_code[3:2];
    assign bank2_cpl_code = cpl_code[5:4];
    assign bank3_cpl_code = cpl_code[7:6];

    // Events
    assign evt_doorbell = sent_valid;

    always @(posedge clk) begin
        if (!reset_n[7]) begin
            evt_reject <= 1'b0;
        end else begin
            evt_reject <= drop_valid;
        end
    end

endmodule
