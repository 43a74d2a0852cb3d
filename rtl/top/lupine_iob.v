// Lupine-IOB top: four slot banks and the issue engine, with the mesh
// adapters, the stations between the partitions, the register port and the
// reset synchronizers. Every partition port is registered inside its
// partition, so the stations here are plain register stages.
module lupine_iob (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,

    // Mesh port 0
    input  wire         mesh0_req_valid,
    output wire         mesh0_req_ready,
    input  wire [255:0] mesh0_req_data,
    input  wire [51:0]  mesh0_req_addr,
    input  wire [5:0]   mesh0_req_core,
    input  wire         mesh0_req_last,
    output wire         mesh0_rsp_valid,
    input  wire         mesh0_rsp_ready,
    output wire [5:0]   mesh0_rsp_core,
    output wire [15:0]  mesh0_rsp_status,

    // Mesh port 1
    input  wire         mesh1_req_valid,
    output wire         mesh1_req_ready,
    input  wire [255:0] mesh1_req_data,
    input  wire [51:0]  mesh1_req_addr,
    input  wire [5:0]   mesh1_req_core,
    input  wire         mesh1_req_last,
    output wire         mesh1_rsp_valid,
    input  wire         mesh1_rsp_ready,
    output wire [5:0]   mesh1_rsp_core,
    output wire [15:0]  mesh1_rsp_status,

    // Mesh port 2
    input  wire         mesh2_req_valid,
    output wire         mesh2_req_ready,
    input  wire [255:0] mesh2_req_data,
    input  wire [51:0]  mesh2_req_addr,
    input  wire [5:0]   mesh2_req_core,
    input  wire         mesh2_req_last,
    output wire         mesh2_rsp_valid,
    input  wire         mesh2_rsp_ready,
    output wire [5:0]   mesh2_rsp_core,
    output wire [15:0]  mesh2_rsp_status,

    // Mesh port 3
    input  wire         mesh3_req_valid,
    output wire         mesh3_req_ready,
    input  wire [255:0] mesh3_req_data,
    input  wire [51:0]  mesh3_req_addr,
    input  wire [5:0]   mesh3_req_core,
    input  wire         mesh3_req_last,
    output wire         mesh3_rsp_valid,
    input  wire         mesh3_rsp_ready,
    output wire [5:0]   mesh3_rsp_core,
    output wire [15:0]  mesh3_rsp_status,

    // Fabric port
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

    // Register port
    input  wire         reg_req,
    input  wire         reg_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // Test
    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [33:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [33:0]  scan_out
);

    // Reset nets
    wire         clk_rst_sync_n;
    wire         reg_rst_sync_n;
    wire         clk_rst_reg_sync_n;
    wire         reg_rst_synced_n;
    wire         clk_rst_reg_synced_n;
    reg  [3:0]   bank_rst_n;
    reg  [3:0]   adapter_rst_hold_n;
    wire [3:0]   adapter_rst_n;
    reg          engine_rst_n;
    reg          station_rst_n;
    reg          top_rst_n;
    reg          front_rst_n;

    // Control nets
    wire [31:0]  cfg_window;
    wire [3:0]   cfg_retry_limit;
    wire [7:0]   cfg_backoff;
    wire [15:0]  cfg_age_period;
    wire [3:0]   evt_tail_drop;
    wire [3:0]   bank_evt_tail_drop;
    wire [31:0]  bank_cfg_window [0:3];
    wire [3:0]   bank_cfg_retry_limit [0:3];
    wire [7:0]   bank_cfg_backoff [0:3];
    wire [15:0]  engine_cfg_age_period;
    wire         engine_evt_accept;
    wire         engine_evt_retry;
    wire         engine_evt_doorbell;
    wire         engine_evt_cpl_drop;
    wire         engine_evt_reject;
    wire         evt_accept;
    wire         evt_retry;
    wire         evt_doorbell;
    wire         evt_cpl_drop;
    wire         evt_reject;
    wire         ctx_req_valid;
    wire         ctx_req_write;
    wire [1:0]   ctx_req_sel;
    wire [7:0]   ctx_req_queue;
    wire [63:0]  ctx_req_wdata;
    wire         ctx_rsp_valid;
    wire [63:0]  ctx_rsp_rdata;
    wire         engine_ctx_req_valid;
    wire         engine_ctx_req_write;
    wire [1:0]   engine_ctx_req_sel;
    wire [7:0]   engine_ctx_req_queue;
    wire [63:0]  engine_ctx_req_wdata;
    wire         engine_ctx_rsp_valid;
    wire [63:0]  engine_ctx_rsp_rdata;

    // Register crossing nets
    wire         front_ack;
    wire         cross_req;
    wire         cross_we;
    wire [15:2]  cross_addr;
    wire [31:0]  cross_wdata;
    wire         cross_ack;
    wire [31:0]  cross_rdata;
    wire         flush_req;
    wire         flush_ack;
    wire         access_start;
    wire         access_write;
    wire [15:2]  access_addr;
    wire [31:0]  access_wdata;
    wire         access_done;
    wire [31:0]  access_rdata;

    // Bank 0 nets
    wire         bank0_req_valid;
    wire         bank0_req_ready;
    wire [255:0] bank0_req_data;
    wire [51:0]  bank0_req_addr;
    wire [5:0]   bank0_req_core;
    wire         bank0_req_last;
    wire         bank0_rsp_valid;
    wire         bank0_rsp_ready;
    wire [5:0]   bank0_rsp_core;
    wire [15:0]  bank0_rsp_status;
    wire         bank0_iss_valid;
    wire [255:0] bank0_iss_data;
    wire [11:0]  bank0_iss_addr;
    wire [7:0]   bank0_iss_queue;
    wire [6:0]   bank0_iss_slot;
    wire         bank0_iss_reject;
    wire         bank0_iss_last;
    wire         bank0_iss_credit;
    wire         bank0_cpl_valid;
    wire [6:0]   bank0_cpl_slot;
    wire [1:0]   bank0_cpl_code;
    wire         engine0_iss_valid;
    wire [255:0] engine0_iss_data;
    wire [11:0]  engine0_iss_addr;
    wire [7:0]   engine0_iss_queue;
    wire [6:0]   engine0_iss_slot;
    wire         engine0_iss_reject;
    wire         engine0_iss_last;
    wire         engine0_iss_credit;
    wire         engine0_cpl_valid;
    wire [6:0]   engine0_cpl_slot;
    wire [1:0]   engine0_cpl_code;

    // Bank 1 nets
    wire         bank1_req_valid;
    wire         bank1_req_ready;
    wire [255:0] bank1_req_data;
    wire [51:0]  bank1_req_addr;
    wire [5:0]   bank1_req_core;
    wire         bank1_req_last;
    wire         bank1_rsp_valid;
    wire         bank1_rsp_ready;
    wire [5:0]   bank1_rsp_core;
    wire [15:0]  bank1_rsp_status;
    wire         bank1_iss_valid;
    wire [255:0] bank1_iss_data;
    wire [11:0]  bank1_iss_addr;
    wire [7:0]   bank1_iss_queue;
    wire [6:0]   bank1_iss_slot;
    wire         bank1_iss_reject;
    wire         bank1_iss_last;
    wire         bank1_iss_credit;
    wire         bank1_cpl_valid;
    wire [6:0]   bank1_cpl_slot;
    wire [1:0]   bank1_cpl_code;
    wire         engine1_iss_valid;
    wire [255:0] engine1_iss_data;
    wire [11:0]  engine1_iss_addr;
    wire [7:0]   engine1_iss_queue;
    wire [6:0]   engine1_iss_slot;
    wire         engine1_iss_reject;
    wire         engine1_iss_last;
    wire         engine1_iss_credit;
    wire         engine1_cpl_valid;
    wire [6:0]   engine1_cpl_slot;
    wire [1:0]   engine1_cpl_code;

    // Bank 2 nets
    wire         bank2_req_valid;
    wire         bank2_req_ready;
    wire [255:0] bank2_req_data;
    wire [51:0]  bank2_req_addr;
    wire [5:0]   bank2_req_core;
    wire         bank2_req_last;
    wire         bank2_rsp_valid;
    wire         bank2_rsp_ready;
    wire [5:0]   bank2_rsp_core;
    wire [15:0]  bank2_rsp_status;
    wire         bank2_iss_valid;
    wire [255:0] bank2_iss_data;
    wire [11:0]  bank2_iss_addr;
    wire [7:0]   bank2_iss_queue;
    wire [6:0]   bank2_iss_slot;
    wire         bank2_iss_reject;
    wire         bank2_iss_last;
    wire         bank2_iss_credit;
    wire         bank2_cpl_valid;
    wire [6:0]   bank2_cpl_slot;
    wire [1:0]   bank2_cpl_code;
    wire         engine2_iss_valid;
    wire [255:0] engine2_iss_data;
    wire [11:0]  engine2_iss_addr;
    wire [7:0]   engine2_iss_queue;
    wire [6:0]   engine2_iss_slot;
    wire         engine2_iss_reject;
    wire         engine2_iss_last;
    wire         engine2_iss_credit;
    wire         engine2_cpl_valid;
    wire [6:0]   engine2_cpl_slot;
    wire [1:0]   engine2_cpl_code;

    // Bank 3 nets
    wire         bank3_req_valid;
    wire         bank3_req_ready;
    wire [255:0] bank3_req_data;
    wire [51:0]  bank3_req_addr;
    wire [5:0]   bank3_req_core;
    wire         bank3_req_last;
    wire         bank3_rsp_valid;
    wire         bank3_rsp_ready;
    wire [5:0]   bank3_rsp_core;
    wire [15:0]  bank3_rsp_status;
    wire         bank3_iss_valid;
    wire [255:0] bank3_iss_data;
    wire [11:0]  bank3_iss_addr;
    wire [7:0]   bank3_iss_queue;
    wire [6:0]   bank3_iss_slot;
    wire         bank3_iss_reject;
    wire         bank3_iss_last;
    wire         bank3_iss_credit;
    wire         bank3_cpl_valid;
    wire [6:0]   bank3_cpl_slot;
    wire [1:0]   bank3_cpl_code;
    wire         engine3_iss_valid;
    wire [255:0] engine3_iss_data;
    wire [11:0]  engine3_iss_addr;
    wire [7:0]   engine3_iss_queue;
    wire [6:0]   engine3_iss_slot;
    wire         engine3_iss_reject;
    wire         engine3_iss_last;
    wire         engine3_iss_credit;
    wire         engine3_cpl_valid;
    wire [6:0]   engine3_cpl_slot;
    wire [1:0]   engine3_cpl_code;

    // Reset synchronizers
    reset_sync u_clk_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_sync_n),
        .rst_n_synced ()
    );

    reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_sync_n),
        .rst_n_synced (reg_rst_synced_n)
    );

    // A clk reset also restarts the reg_clk side through its flush, so that
    // no access acknowledged before that reset is taken for a later one.
    reset_sync u_clk_reset_reg_sync (
        .clk       (reg_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_reg_sync_n),
        .rst_n_synced (clk_rst_reg_synced_n)
    );

    // Registered resets, one per partition and one per top region
    always @(posedge clk) begin
        bank_rst_n <= {4{clk_rst_sync_n}};
        engine_rst_n <= clk_rst_sync_n;
        station_rst_n <= clk_rst_sync_n;
        top_rst_n <= clk_rst_sync_n;
    end

    always @(posedge reg_clk) begin
        front_rst_n <= reg_rst_sync_n & clk_rst_reg_sync_n;
    end

    // A bank registers its reset at the pin, so each mesh adapter leaves
    // reset one cycle after its bank's reset flop, together with the bank's
    // logic, and never takes a beat while the bank is still in reset.
    always @(posedge clk) begin
        adapter_rst_hold_n <= bank_rst_n;
    end

    assign adapter_rst_n = bank_rst_n & adapter_rst_hold_n;

    // Bank 0
    mesh_adapter u_mesh0 (
        .clk             (clk),
        .rst_n           (adapter_rst_n[0]),
        .port_req_valid  (mesh0_req_valid),
        .port_req_ready  (mesh0_req_ready),
        .port_req_data   (mesh0_req_data),
        .port_req_addr   (mesh0_req_addr),
        .port_req_core   (mesh0_req_core),
        .port_req_last   (mesh0_req_last),
        .port_rsp_valid  (mesh0_rsp_valid),
        .port_rsp_ready  (mesh0_rsp_ready),
        .port_rsp_core   (mesh0_rsp_core),
        .port_rsp_status (mesh0_rsp_status),
        .bank_req_valid  (bank0_req_valid),
        .bank_req_ready  (bank0_req_ready),
        .bank_req_data   (bank0_req_data),
        .bank_req_addr   (bank0_req_addr),
        .bank_req_core   (bank0_req_core),
        .bank_req_last   (bank0_req_last),
        .bank_rsp_valid  (bank0_rsp_valid),
        .bank_rsp_ready  (bank0_rsp_ready),
        .bank_rsp_core   (bank0_rsp_core),
        .bank_rsp_status (bank0_rsp_status)
    );

    slot_bank u_bank0 (
        .clk             (clk),
        .rst_n           (bank_rst_n[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:0]),
        .scan_out        (scan_out[5:0]),
        .mesh_req_valid  (bank0_req_valid),
        .mesh_req_ready  (bank0_req_ready),
        .mesh_req_data   (bank0_req_data),
        .mesh_req_addr   (bank0_req_addr),
        .mesh_req_core   (bank0_req_core),
        .mesh_req_last   (bank0_req_last),
        .mesh_rsp_valid  (bank0_rsp_valid),
        .mesh_rsp_ready  (bank0_rsp_ready),
        .mesh_rsp_core   (bank0_rsp_core),
        .mesh_rsp_status (bank0_rsp_status),
        .iss_valid       (bank0_iss_valid),
        .iss_data        (bank0_iss_data),
        .iss_addr        (bank0_iss_addr),
        .iss_queue       (bank0_iss_queue),
        .iss_slot        (bank0_iss_slot),
        .iss_reject      (bank0_iss_reject),
        .iss_last        (bank0_iss_last),
        .iss_credit      (bank0_iss_credit),
        .cpl_valid       (bank0_cpl_valid),
        .cpl_slot        (bank0_cpl_slot),
        .cpl_code        (bank0_cpl_code),
        .cfg_window      (bank_cfg_window[0]),
        .cfg_retry_limit (bank_cfg_retry_limit[0]),
        .cfg_backoff     (bank_cfg_backoff[0]),
        .evt_tail_drop   (bank_evt_tail_drop[0])
    );

    station #(
        .FLAGS (1),
        .WIDTH (285)
    ) u_issue_station0 (
        .clk       (clk),
        .rst_n     (station_rst_n),
        .in_flags  (bank0_iss_valid),
        .in_data   ({bank0_iss_data, bank0_iss_addr, bank0_iss_queue, bank0_iss_slot, bank0_iss_reject, bank0_iss_last}),
        .out_flags (engine0_iss_valid),
        .out_data  ({engine0_iss_data, engine0_iss_addr, engine0_iss_queue, engine0_iss_slot, engine0_iss_reject, engine0_iss_last})
    );

    station #(
        .FLAGS (2),
        .WIDTH (9)
    ) u_completion_station0 (
        .clk       (clk),
        .rst_n     (station_rst_n),
        .in_flags  ({engine0_iss_credit, engine0_cpl_valid}),
        .in_data   ({engine0_cpl_slot, engine0_cpl_code}),
        .out_flags ({bank0_iss_credit, bank0_cpl_valid}),
        .out_data  ({bank0_cpl_slot, bank0_cpl_code})
    );

    // Bank 1
    mesh_adapter u_mesh1 (
        .clk             (clk),
        .rst_n           (adapter_rst_n[1]),
        .port_req_valid  (mesh1_req_valid),
        .port_req_ready  (mesh1_req_ready),
        .port_req_data   (mesh1_req_data),
        .port_req_addr   (mesh1_req_addr),
        .port_req_core   (mesh1_req_core),
        .port_req_last   (mesh1_req_last),
        .port_rsp_valid  (mesh1_rsp_valid),
        .port_rsp_ready  (mesh1_rsp_ready),
        .port_rsp_core   (mesh1_rsp_core),
        .port_rsp_status (mesh1_rsp_status),
        .bank_req_valid  (bank1_req_valid),
        .bank_req_ready  (bank1_req_ready),
        .bank_req_data   (bank1_req_data),
        .bank_req_addr   (bank1_req_addr),
        .bank_req_core   (bank1_req_core),
        .bank_req_last   (bank1_req_last),
        .bank_rsp_valid  (bank1_rsp_valid),
        .bank_rsp_ready  (bank1_rsp_ready),
        .bank_rsp_core   (bank1_rsp_core),
        .bank_rsp_status (bank1_rsp_status)
    );

    slot_bank u_bank1 (
        .clk             (clk),
        .rst_n           (bank_rst_n[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:6]),
        .scan_out        (scan_out[11:6]),
        .mesh_req_valid  (bank1_req_valid),
        .mesh_req_ready  (bank1_req_ready),
        .mesh_req_data   (bank1_req_data),
        .mesh_req_addr   (bank1_req_addr),
        .mesh_req_core   (bank1_req_core),
        .mesh_req_last   (bank1_req_last),
        .mesh_rsp_valid  (bank1_rsp_valid),
        .mesh_rsp_ready  (bank1_rsp_ready),
        .mesh_rsp_core   (bank1_rsp_core),
        .mesh_rsp_status (bank1_rsp_status),
        .iss_valid       (bank1_iss_valid),
        .iss_data        (bank1_iss_data),
        .iss_addr        (bank1_iss_addr),
        .iss_queue       (bank1_iss_queue),
        .iss_slot        (bank1_iss_slot),
        .iss_reject      (bank1_iss_reject),
        .iss_last        (bank1_iss_last),
        .iss_credit      (bank1_iss_credit),
        .cpl_valid       (bank1_cpl_valid),
        .cpl_slot        (bank1_cpl_slot),
        .cpl_code        (bank1_cpl_code),
        .cfg_window      (bank_cfg_window[1]),
        .cfg_retry_limit (bank_cfg_retry_limit[1]),
        .cfg_backoff     (bank_cfg_backoff[1]),
        .evt_tail_drop   (bank_evt_tail_drop[1])
    );

    station #(
        .FLAGS (1),
        .WIDTH (285)
    ) u_issue_station1 (
        .clk       (clk),
        .rst_n     (station_rst_n),
        .in_flags  (bank1_iss_valid),
        .in_data   ({bank1_iss_data, bank1_iss_addr, bank1_iss_queue, bank1_iss_slot, bank1_iss_reject, bank1_iss_last}),
        .out_flags (engine1_iss_valid),
        .out_data  ({engine1_iss_data, engine1_iss_addr, engine1_iss_queue, engine1_iss_slot, engine1_iss_reject, engine1_iss_last})
    );

    station #(
        .FLAGS (2),
        .WIDTH (9)
    ) u_completion_station1 (
        .clk       (clk),
        .rst_n     (station_rst_n),
        .in_flags  ({engine1_iss_credit, engine1_cpl_valid}),
        .in_data   ({engine1_cpl_slot, engine1_cpl_code}),
        .out_flags ({bank1_iss_credit, bank1_cpl_valid}),
        .out_data  ({bank1_cpl_slot, bank1_cpl_code})
    );

    // Bank 2
    mesh_adapter u_mesh2 (
        .clk             (clk),
        .rst_n           (adapter_rst_n[2]),
        .port_req_valid  (mesh2_req_valid),
        .port_req_ready  (mesh2_req_ready),
        .port_req_data   (mesh2_req_data),
        .port_req_addr   (mesh2_req_addr),
        .port_req_core   (mesh2_req_core),
        .port_req_last   (mesh2_req_last),
        .port_rsp_valid  (mesh2_rsp_valid),
        .port_rsp_ready  (mesh2_rsp_ready),
        .port_rsp_core   (mesh2_rsp_core),
        .port_rsp_status (mesh2_rsp_status),
        .bank_req_valid  (bank2_req_valid),
        .bank_req_ready  (bank2_req_ready),
        .bank_req_data   (bank2_req_data),
        .bank_req_addr   (bank2_req_addr),
        .bank_req_core   (bank2_req_core),
        .bank_req_last   (bank2_req_last),
        .bank_rsp_valid  (bank2_rsp_valid),
        .bank_rsp_ready  (bank2_rsp_ready),
        .bank_rsp_core   (bank2_rsp_core),
        .bank_rsp_status (bank2_rsp_status)
    );

    slot_bank u_bank2 (
        .clk             (clk),
        .rst_n           (bank_rst_n[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[17:12]),
        .scan_out        (scan_out[17:12]),
        .mesh_req_valid  (bank2_req_valid),
        .mesh_req_ready  (bank2_req_ready),
        .mesh_req_data   (bank2_req_data),
        .mesh_req_addr   (bank2_req_addr),
        .mesh_req_core   (bank2_req_core),
        .mesh_req_last   (bank2_req_last),
        .mesh_rsp_valid  (bank2_rsp_valid),
        .mesh_rsp_ready  (bank2_rsp_ready),
        .mesh_rsp_core   (bank2_rsp_core),
        .mesh_rsp_status (bank2_rsp_status),
        .iss_valid       (bank2_iss_valid),
        .iss_data        (bank2_iss_data),
        .iss_addr        (bank2_iss_addr),
        .iss_queue       (bank2_iss_queue),
        .iss_slot        (bank2_iss_slot),
        .iss_reject      (bank2_iss_reject),
        .iss_last        (bank2_iss_last),
        .iss_credit      (bank2_iss_credit),
        .cpl_valid       (bank2_cpl_valid),
        .cpl_slot        (bank2_cpl_slot),
        .cpl_code        (bank2_cpl_code),
        .cfg_window      (bank_cfg_window[2]),
        .cfg_retry_limit (bank_cfg_retry_limit[2]),
        .cfg_backoff     (bank_cfg_backoff[2]),
        .evt_tail_drop   (bank_evt_tail_drop[2])
    );

    station #(
        .FLAGS (1),
        .WIDTH (285)
    ) u_issue_station2 (
        .clk       (clk),
        .rst_n     (station_rst_n),
        .in_flags  (bank2_iss_valid),
        .in_data   ({bank2_iss_data, bank2_iss_addr, bank2_iss_queue, bank2_iss_slot, bank2_iss_reject, bank2_iss_last}),
        .out_flags (engine2_iss_valid),
        .out_data  ({engine2_iss_data, engine2_iss_addr, engine2_iss_queue, engine2_iss_slot, engine2_iss_reject, engine2_iss_last})
    );

    station #(
        .FLAGS (2),
        .WIDTH (9)
    ) u_completion_station2 (
        .clk       (clk),
        .rst_n     (station_rst_n),
        .in_flags  ({engine2_iss_credit, engine2_cpl_valid}),
        .in_data   ({engine2_cpl_slot, engine2_cpl_code}),
        .out_flags ({bank2_iss_credit, bank2_cpl_valid}),
        .out_data  ({bank2_cpl_slot, bank2_cpl_code})
    );

    // Bank 3
    mesh_adapter u_mesh3 (
        .clk             (clk),
        .rst_n           (adapter_rst_n[3]),
        .port_req_valid  (mesh3_req_valid),
        .port_req_ready  (mesh3_req_ready),
        .port_req_data   (mesh3_req_data),
        .port_req_addr   (mesh3_req_addr),
        .port_req_core   (mesh3_req_core),
        .port_req_last   (mesh3_req_last),
        .port_rsp_valid  (mesh3_rsp_valid),
        .port_rsp_ready  (mesh3_rsp_ready),
        .port_rsp_core   (mesh3_rsp_core),
        .port_rsp_status (mesh3_rsp_status),
        .bank_req_valid  (bank3_req_valid),
        .bank_req_ready  (bank3_req_ready),
        .bank_req_data   (bank3_req_data),
        .bank_req_addr   (bank3_req_addr),
        .bank_req_core   (bank3_req_core),
        .bank_req_last   (bank3_req_last),
        .bank_rsp_valid  (bank3_rsp_valid),
        .bank_rsp_ready  (bank3_rsp_ready),
        .bank_rsp_core   (bank3_rsp_core),
        .bank_rsp_status (bank3_rsp_status)
    );

    slot_bank u_bank3 (
        .clk             (clk),
        .rst_n           (bank_rst_n[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[23:18]),
        .scan_out        (scan_out[23:18]),
        .mesh_req_valid  (bank3_req_valid),
        .mesh_req_ready  (bank3_req_ready),
        .mesh_req_data   (bank3_req_data),
        .mesh_req_addr   (bank3_req_addr),
        .mesh_req_core   (bank3_req_core),
        .mesh_req_last   (bank3_req_last),
        .mesh_rsp_valid  (bank3_rsp_valid),
        .mesh_rsp_ready  (bank3_rsp_ready),
        .mesh_rsp_core   (bank3_rsp_core),
        .mesh_rsp_status (bank3_rsp_status),
        .iss_valid       (bank3_iss_valid),
        .iss_data        (bank3_iss_data),
        .iss_addr        (bank3_iss_addr),
        .iss_queue       (bank3_iss_queue),
        .iss_slot        (bank3_iss_slot),
        .iss_reject      (bank3_iss_reject),
        .iss_last        (bank3_iss_last),
        .iss_credit      (bank3_iss_credit),
        .cpl_valid       (bank3_cpl_valid),
        .cpl_slot        (bank3_cpl_slot),
        .cpl_code        (bank3_cpl_code),
        .cfg_window      (bank_cfg_window[3]),
        .cfg_retry_limit (bank_cfg_retry_limit[3]),
        .cfg_backoff     (bank_cfg_backoff[3]),
        .evt_tail_drop   (bank_evt_tail_drop[3])
    );

    station #(
        .FLAGS (1),
        .WIDTH (285)
    ) u_issue_station3 (
        .clk       (clk),
        .rst_n     (station_rst_n),
        .in_flags  (bank3_iss_valid),
        .in_data   ({bank3_iss_data, bank3_iss_addr, bank3_iss_queue, bank3_iss_slot, bank3_iss_reject, bank3_iss_last}),
        .out_flags (engine3_iss_valid),
        .out_data  ({engine3_iss_data, engine3_iss_addr, engine3_iss_queue, engine3_iss_slot, engine3_iss_reject, engine3_iss_last})
    );

    station #(
        .FLAGS (2),
        .WIDTH (9)
    ) u_completion_station3 (
        .clk       (clk),
        .rst_n     (station_rst_n),
        .in_flags  ({engine3_iss_credit, engine3_cpl_valid}),
        .in_data   ({engine3_cpl_slot, engine3_cpl_code}),
        .out_flags ({bank3_iss_credit, bank3_cpl_valid}),
        .out_data  ({bank3_cpl_slot, bank3_cpl_code})
    );

    // Configuration and event stages. The control registers are hundreds of
    // microns from the far partitions, so each partition's configuration and
    // event pulses pass one register stage on the way. The counters then
    // count a cycle later, and a register write reaches the partitions a
    // cycle later, within the interface's eight cycles.
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank_stage
            station #(
                .FLAGS (1),
                .WIDTH (44)
            ) u_bank_side_stage (
                .clk       (clk),
                .rst_n     (top_rst_n),
                .in_flags  (bank_evt_tail_drop[bank]),
                .in_data   ({cfg_window, cfg_retry_limit, cfg_backoff}),
                .out_flags (evt_tail_drop[bank]),
                .out_data  ({bank_cfg_window[bank], bank_cfg_retry_limit[bank], bank_cfg_backoff[bank]})
            );
        end
    endgenerate

    station #(
        .FLAGS (5),
        .WIDTH (16)
    ) u_engine_side_stage (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_flags  ({engine_evt_accept, engine_evt_retry, engine_evt_doorbell, engine_evt_cpl_drop, engine_evt_reject}),
        .in_data   (cfg_age_period),
        .out_flags ({evt_accept, evt_retry, evt_doorbell, evt_cpl_drop, evt_reject}),
        .out_data  (engine_cfg_age_period)
    );

    // Context access stages. The control registers sit at the west end and
    // the engine in the middle of the strip, so each direction of the
    // context port gets one register stage between them. The engine waits
    // for its request valid to fall, so the extra cycle each way is safe.
    station #(
        .FLAGS (1),
        .WIDTH (75)
    ) u_context_request_stage (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_flags  (ctx_req_valid),
        .in_data   ({ctx_req_write, ctx_req_sel, ctx_req_queue, ctx_req_wdata}),
        .out_flags (engine_ctx_req_valid),
        .out_data  ({engine_ctx_req_write, engine_ctx_req_sel, engine_ctx_req_queue, engine_ctx_req_wdata})
    );

    station #(
        .FLAGS (1),
        .WIDTH (64)
    ) u_context_response_stage (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_flags  (engine_ctx_rsp_valid),
        .in_data   (engine_ctx_rsp_rdata),
        .out_flags (ctx_rsp_valid),
        .out_data  (ctx_rsp_rdata)
    );

    // Issue engine
    issue_engine u_engine (
        .clk              (clk),
        .rst_n            (engine_rst_n),
        .scan_en          (scan_en),
        .scan_in          (scan_in[30:24]),
        .scan_out         (scan_out[30:24]),
        .bank0_iss_valid  (engine0_iss_valid),
        .bank0_iss_data   (engine0_iss_data),
        .bank0_iss_addr   (engine0_iss_addr),
        .bank0_iss_queue  (engine0_iss_queue),
        .bank0_iss_slot   (engine0_iss_slot),
        .bank0_iss_reject (engine0_iss_reject),
        .bank0_iss_last   (engine0_iss_last),
        .bank0_iss_credit (engine0_iss_credit),
        .bank0_cpl_valid  (engine0_cpl_valid),
        .bank0_cpl_slot   (engine0_cpl_slot),
        .bank0_cpl_code   (engine0_cpl_code),
        .bank1_iss_valid  (engine1_iss_valid),
        .bank1_iss_data   (engine1_iss_data),
        .bank1_iss_addr   (engine1_iss_addr),
        .bank1_iss_queue  (engine1_iss_queue),
        .bank1_iss_slot   (engine1_iss_slot),
        .bank1_iss_reject (engine1_iss_reject),
        .bank1_iss_last   (engine1_iss_last),
        .bank1_iss_credit (engine1_iss_credit),
        .bank1_cpl_valid  (engine1_cpl_valid),
        .bank1_cpl_slot   (engine1_cpl_slot),
        .bank1_cpl_code   (engine1_cpl_code),
        .bank2_iss_valid  (engine2_iss_valid),
        .bank2_iss_data   (engine2_iss_data),
        .bank2_iss_addr   (engine2_iss_addr),
        .bank2_iss_queue  (engine2_iss_queue),
        .bank2_iss_slot   (engine2_iss_slot),
        .bank2_iss_reject (engine2_iss_reject),
        .bank2_iss_last   (engine2_iss_last),
        .bank2_iss_credit (engine2_iss_credit),
        .bank2_cpl_valid  (engine2_cpl_valid),
        .bank2_cpl_slot   (engine2_cpl_slot),
        .bank2_cpl_code   (engine2_cpl_code),
        .bank3_iss_valid  (engine3_iss_valid),
        .bank3_iss_data   (engine3_iss_data),
        .bank3_iss_addr   (engine3_iss_addr),
        .bank3_iss_queue  (engine3_iss_queue),
        .bank3_iss_slot   (engine3_iss_slot),
        .bank3_iss_reject (engine3_iss_reject),
        .bank3_iss_last   (engine3_iss_last),
        .bank3_iss_credit (engine3_iss_credit),
        .bank3_cpl_valid  (engine3_cpl_valid),
        .bank3_cpl_slot   (engine3_cpl_slot),
        .bank3_cpl_code   (engine3_cpl_code),
        .fab_req_valid    (fab_req_valid),
        .fab_req_data     (fab_req_data),
        .fab_req_addr     (fab_req_addr),
        .fab_req_tag      (fab_req_tag),
        .fab_req_last     (fab_req_last),
        .fab_credit       (fab_credit),
        .fab_cpl_valid    (fab_cpl_valid),
        .fab_cpl_tag      (fab_cpl_tag),
        .fab_cpl_retry    (fab_cpl_retry),
        .fab_link         (fab_link),
        .ctx_req_valid    (engine_ctx_req_valid),
        .ctx_req_write    (engine_ctx_req_write),
        .ctx_req_sel      (engine_ctx_req_sel),
        .ctx_req_queue    (engine_ctx_req_queue),
        .ctx_req_wdata    (engine_ctx_req_wdata),
        .ctx_rsp_valid    (engine_ctx_rsp_valid),
        .ctx_rsp_rdata    (engine_ctx_rsp_rdata),
        .cfg_age_period   (engine_cfg_age_period),
        .evt_accept       (engine_evt_accept),
        .evt_retry        (engine_evt_retry),
        .evt_doorbell     (engine_evt_doorbell),
        .evt_cpl_drop     (engine_evt_cpl_drop),
        .evt_reject       (engine_evt_reject)
    );

    // Register port
    reg_front u_reg_front (
        .reg_clk         (reg_clk),
        .rst_n           (front_rst_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr[15:2]),
        .reg_wdata       (reg_wdata),
        .reg_ack         (front_ack),
        .reg_rdata       (reg_rdata),
        .cross_req       (cross_req),
        .cross_we        (cross_we),
        .cross_addr      (cross_addr),
        .cross_wdata     (cross_wdata),
        .cross_ack       (cross_ack),
        .cross_rdata     (cross_rdata),
        .flush_req       (flush_req),
        .flush_ack       (flush_ack)
    );

    // reg_ack falls as soon as either reset clears its synchronizer, since
    // front_rst_n acts an edge later, when the front end can still take an
    // acknowledge. front_rst_n in the gate keeps it from pulsing at the edge
    // at which a reset shorter than a cycle releases the synchronizer. The
    // gate takes the synchronizers' flops, not their test-mode outputs:
    // synthesis folded a shared bypass into this gate and front_rst_n's
    // input, where test_mode at 0 no longer blocked the raw reset.
    assign reg_ack = front_ack & front_rst_n & reg_rst_synced_n & clk_rst_reg_synced_n;

    reg_bridge u_reg_bridge (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .cross_req    (cross_req),
        .cross_we     (cross_we),
        .cross_addr   (cross_addr),
        .cross_wdata  (cross_wdata),
        .cross_ack    (cross_ack),
        .cross_rdata  (cross_rdata),
        .flush_req    (flush_req),
        .flush_ack    (flush_ack),
        .access_start (access_start),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_done  (access_done),
        .access_rdata (access_rdata)
    );

    // Control and status registers
    csr u_csr (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .access_start    (access_start),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_done     (access_done),
        .access_rdata    (access_rdata),
        .ctx_req_valid   (ctx_req_valid),
        .ctx_req_write   (ctx_req_write),
        .ctx_req_sel     (ctx_req_sel),
        .ctx_req_queue   (ctx_req_queue),
        .ctx_req_wdata   (ctx_req_wdata),
        .ctx_rsp_valid   (ctx_rsp_valid),
        .ctx_rsp_rdata   (ctx_rsp_rdata),
        .cfg_window      (cfg_window),
        .cfg_retry_limit (cfg_retry_limit),
        .cfg_backoff     (cfg_backoff),
        .cfg_age_period  (cfg_age_period),
        .evt_tail_drop   (evt_tail_drop),
        .evt_accept      (evt_accept),
        .evt_retry       (evt_retry),
        .evt_doorbell    (evt_doorbell),
        .evt_cpl_drop    (evt_cpl_drop),
        .evt_reject      (evt_reject)
    );

    // Chains of the top's own flops are stitched after placement
    assign scan_out[33:31] = 3'd0;

endmodule
