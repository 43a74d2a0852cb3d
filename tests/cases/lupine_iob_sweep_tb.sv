// Top-level sweeps over every queue, slot and response channel of the bridge
`timescale 1ns/1ps

// The clock period comes from a plusarg, so its delays are not constants
// verilator lint_off ZERODLY

module lupine_iob_sweep_tb;

  localparam int BANKS = 4;
  localparam int CORES = 64;
  localparam int QUEUES = 256;
  localparam int SLOTS = 128;
  localparam int MAX_STORES = 4096;
  localparam int FABRIC_DEPTH = 16;

  // Register map
  localparam bit [15:0] REG_ID               = 16'h0000;
  localparam bit [15:0] REG_WINDOW           = 16'h0004;
  localparam bit [15:0] REG_RETRY            = 16'h0008;
  localparam bit [15:0] REG_BATCH            = 16'h000C;
  localparam bit [15:0] REG_QCTL_ALL         = 16'h0010;
  localparam bit [15:0] REG_CTX_HIGH         = 16'h0014;
  localparam bit [15:0] REG_CNT_ACCEPTED     = 16'h0020;
  localparam bit [15:0] REG_CNT_RETRIED      = 16'h0024;
  localparam bit [15:0] REG_CNT_DOORBELLS    = 16'h0028;
  localparam bit [15:0] REG_CNT_CPL_DROPPED  = 16'h002C;
  localparam bit [15:0] REG_CNT_TAIL_DROPPED = 16'h0030;
  localparam bit [15:0] REG_CNT_REJECTED     = 16'h0034;
  localparam bit [31:0] WINDOW_VALUE         = 32'h000A_5C31;

  // Clocks and resets
  int unsigned period_ps;
  int unsigned clk_stretch = 1;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    real period_ns;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 1'b0;
    forever begin
      #((period_ps * clk_stretch / 2) * 1ps) clk = 1'b1;
      #((period_ps * clk_stretch - period_ps * clk_stretch / 2) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Design ports
  logic [3:0]   mesh_req_valid;
  logic [255:0] mesh_req_data [4];
  logic [51:0]  mesh_req_addr [4];
  logic [5:0]   mesh_req_core [4];
  logic [3:0]   mesh_req_last;
  logic [3:0]   mesh_rsp_ready;
  wire  [3:0]   mesh_req_ready;
  wire  [3:0]   mesh_rsp_valid;
  wire  [5:0]   mesh_rsp_core [4];
  wire  [15:0]  mesh_rsp_status [4];

  wire          fab_req_valid;
  wire  [255:0] fab_req_data;
  wire  [51:0]  fab_req_addr;
  wire  [9:0]   fab_req_tag;
  wire          fab_req_last;
  logic         fab_credit;
  logic         fab_cpl_valid;
  logic [8:0]   fab_cpl_tag;
  logic         fab_cpl_retry;
  wire          fab_link;

  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic         scan_en;
  logic         test_mode;
  logic [33:0]  scan_in;
  wire  [33:0]  scan_out;

  lupine_iob dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .mesh0_req_valid   (mesh_req_valid[0]),
    .mesh0_req_ready   (mesh_req_ready[0]),
    .mesh0_req_data    (mesh_req_data[0]),
    .mesh0_req_addr    (mesh_req_addr[0]),
    .mesh0_req_core    (mesh_req_core[0]),
    .mesh0_req_last    (mesh_req_last[0]),
    .mesh0_rsp_valid   (mesh_rsp_valid[0]),
    .mesh0_rsp_ready   (mesh_rsp_ready[0]),
    .mesh0_rsp_core    (mesh_rsp_core[0]),
    .mesh0_rsp_status  (mesh_rsp_status[0]),
    .mesh1_req_valid   (mesh_req_valid[1]),
    .mesh1_req_ready   (mesh_req_ready[1]),
    .mesh1_req_data    (mesh_req_data[1]),
    .mesh1_req_addr    (mesh_req_addr[1]),
    .mesh1_req_core    (mesh_req_core[1]),
    .mesh1_req_last    (mesh_req_last[1]),
    .mesh1_rsp_valid   (mesh_rsp_valid[1]),
    .mesh1_rsp_ready   (mesh_rsp_ready[1]),
    .mesh1_rsp_core    (mesh_rsp_core[1]),
    .mesh1_rsp_status  (mesh_rsp_status[1]),
    .mesh2_req_valid   (mesh_req_valid[2]),
    .mesh2_req_ready   (mesh_req_ready[2]),
    .mesh2_req_data    (mesh_req_data[2]),
    .mesh2_req_addr    (mesh_req_addr[2]),
    .mesh2_req_core    (mesh_req_core[2]),
    .mesh2_req_last    (mesh_req_last[2]),
    .mesh2_rsp_valid   (mesh_rsp_valid[2]),
    .mesh2_rsp_ready   (mesh_rsp_ready[2]),
    .mesh2_rsp_core    (mesh_rsp_core[2]),
    .mesh2_rsp_status  (mesh_rsp_status[2]),
    .mesh3_req_valid   (mesh_req_valid[3]),
    .mesh3_req_ready   (mesh_req_ready[3]),
    .mesh3_req_data    (mesh_req_data[3]),
    .mesh3_req_addr    (mesh_req_addr[3]),
    .mesh3_req_core    (mesh_req_core[3]),
    .mesh3_req_last    (mesh_req_last[3]),
    .mesh3_rsp_valid   (mesh_rsp_valid[3]),
    .mesh3_rsp_ready   (mesh_rsp_ready[3]),
    .mesh3_rsp_core    (mesh_rsp_core[3]),
    .mesh3_rsp_status  (mesh_rsp_status[3]),
    .fab_req_valid     (fab_req_valid),
    .fab_req_data      (fab_req_data),
    .fab_req_addr      (fab_req_addr),
    .fab_req_tag       (fab_req_tag),
    .fab_req_last      (fab_req_last),
    .fab_credit        (fab_credit),
    .fab_cpl_valid     (fab_cpl_valid),
    .fab_cpl_tag       (fab_cpl_tag),
    .fab_cpl_retry     (fab_cpl_retry),
    .fab_link          (fab_link),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run state
  string test_name;
  int    errors;
  int    cycle;
  bit    monitors_on;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
    wait (0);
  endtask

  // Stores
  int        store_count;
  int        st_core [MAX_STORES];
  int        st_queue [MAX_STORES];
  bit [51:0] st_addr [MAX_STORES];
  int        st_plan_retries [MAX_STORES];
  int        st_attempts [MAX_STORES];
  int        st_tag [MAX_STORES];
  bit        st_ended [MAX_STORES];
  bit        st_done [MAX_STORES];
  int        st_result [MAX_STORES];
  int        st_retries [MAX_STORES];
  int        retry_limit;

  // Stores of one (core, queue) in status order, and of one (bank, queue) in fabric order
  int core_order [CORES * QUEUES][$];
  int bank_order [BANKS * QUEUES][$];

  // Mesh ports
  int   port_fifo [BANKS][$];
  int   drive_store [BANKS];
  int   drive_beat [BANKS];
  int   port_taken [BANKS];
  int   port_ended [BANKS];
  int   rsp_pattern [BANKS];
  bit   rsp_stalled [BANKS];
  logic [5:0]  rsp_stalled_core [BANKS];
  logic [15:0] rsp_stalled_status [BANKS];
  int   statuses;
  int   full_hold;

  // Fabric model
  typedef struct {
    int due;
    int tag;
    bit retry;
  } completion_t;

  completion_t cpl_fifo [$];
  int  held_writes [$];
  bit  hold_completions;
  int  round_trip;
  int  credit_due [$];
  int  bridge_credits;
  bit  link_seen;
  int  tag_store [512];
  bit  beat1_expected;
  int  beat1_store;
  logic [9:0]  beat1_tag;
  logic [51:0] beat1_addr;
  int  fabric_writes;
  int  fabric_resends;
  int  doorbells;
  int  doorbell_writes;
  int  accepts;
  int  retry_cpls;
  int  uncovered [QUEUES];
  int  queue_doorbells [QUEUES];
  int  batch_start [QUEUES];
  int  batch_period;
  bit  ctx_known [QUEUES];
  bit [63:0] ctx_value [QUEUES];
  bit  slot_seen [BANKS][SLOTS];
  int  slot_count [BANKS];
  int  release_cycle;
  int  link_cycle;
  int  last_idle;
  bit  urgent_check;
  int  urgent_queue;
  int  urgent_rounds;
  int  resend_log [$];
  int  held_queues [$];

  // Payload: word 0 of the first beat is the store number
  function automatic logic [255:0] payload(int id, int beat);
    logic [255:0] data;
    bit [31:0] word;
    for (int w = 0; w < 8; w++) begin
      word = id * 32'h9E37_79B1 + w * 32'h85EB_CA77 + beat * 32'hC2B2_AE3D;
      word ^= word >> 13;
      word *= 32'h27D4_EB2F;
      word ^= word >> 16;
      data[w * 32 +: 32] = word;
    end
    if (beat == 0)
      data[31:0] = id;
    return data;
  endfunction

  function automatic int new_store(int core, int queue_index, int plan_retries);
    int id;
    bit [11:0] offset;
    id = store_count;
    store_count++;
    offset = 12'(id * 37 + queue_index * 5);
    st_core[id] = core;
    st_queue[id] = queue_index;
    st_addr[id] = {WINDOW_VALUE, queue_index[7:0], offset[11:6], 6'b0};
    st_plan_retries[id] = plan_retries;
    st_attempts[id] = 0;
    st_tag[id] = -1;
    st_ended[id] = 0;
    st_done[id] = 0;
    st_result[id] = (plan_retries > retry_limit) ? 1 : 0;
    st_retries[id] = (plan_retries > retry_limit) ? retry_limit : plan_retries;
    core_order[core * QUEUES + queue_index].push_back(id);
    bank_order[(core / 16) * QUEUES + queue_index].push_back(id);
    port_fifo[core / 16].push_back(id);
    return id;
  endfunction

  // While writes take every beat, a doorbell can go only as an urgent one, four to five age periods after its count
  // left zero. The accept's completion at the port is taken as that point, which can only be early.
  function automatic void urgent_doorbell(int waited);
    int since_idle;
    urgent_rounds++;
    since_idle = last_idle - batch_start[urgent_queue];
    if (since_idle >= 2 * batch_period)
      fail($sformatf("urgent round %0d: idle beat %0d cycles after the accept of queue %0d, so its wait was not tested",
                     urgent_rounds, since_idle, urgent_queue));
    else if (waited < 4 * batch_period)
      fail($sformatf("doorbell of queue %0d went ahead of writes %0d cycles after its accept, before four age periods",
                     urgent_queue, waited));
    $display("urgent round %0d: doorbell of queue %0d %0d cycles after its accept, last idle beat at %0d",
             urgent_rounds, urgent_queue, waited, since_idle);
  endfunction

  // Fabric port: what the bridge drove in the cycle that ends at this edge
  function automatic void fabric_monitor();
    int id;
    int bq;
    int queue_index;
    int count;
    int bank;
    int slot;
    if (fab_link === 1'b1 && !link_seen) begin
      link_seen = 1;
      link_cycle = cycle;
      bridge_credits = 0;
      for (int i = 0; i < FABRIC_DEPTH; i++)
        credit_due.push_back(cycle + 2 + i);
    end
    if (beat1_expected) begin
      beat1_expected = 0;
      if (fab_req_valid !== 1'b1 || fab_req_last !== 1'b1 || fab_req_tag !== beat1_tag || fab_req_addr !== beat1_addr)
        fail($sformatf("second beat of store %0d missing or changed (valid %b last %b tag 0x%03h addr 0x%013h)",
                       beat1_store, fab_req_valid, fab_req_last, fab_req_tag, fab_req_addr));
      else if (fab_req_data !== payload(beat1_store, 1))
        fail($sformatf("second beat of store %0d has wrong data, bits 0x%064h differ", beat1_store,
                       fab_req_data ^ payload(beat1_store, 1)));
      else
        bridge_credits--;
      if (fab_req_valid === 1'b1)
        credit_due.push_back(cycle + 3);
      if (bridge_credits < 0)
        fail("the bridge sent a beat without a credit");
      return;
    end
    if (fab_req_valid !== 1'b1) begin
      last_idle = cycle;
      return;
    end
    bridge_credits--;
    credit_due.push_back(cycle + 3);
    if (bridge_credits < 0)
      fail("the bridge sent a beat without a credit");

    // Doorbells
    if (fab_req_tag[9]) begin
      queue_index = int'(fab_req_tag[7:0]);
      count = int'(fab_req_data[15:0]);
      doorbells++;
      queue_doorbells[queue_index]++;
      if (fab_req_last !== 1'b1 || fab_req_tag[8] !== 1'b0)
        fail($sformatf("doorbell with last %b tag 0x%03h", fab_req_last, fab_req_tag));
      if (fab_req_data[255:24] != 0 || int'(fab_req_data[23:16]) != queue_index)
        fail($sformatf("doorbell of queue %0d carries data 0x%064h", queue_index, fab_req_data));
      if (count == 0 || count > uncovered[queue_index])
        fail($sformatf("doorbell of queue %0d covers %0d writes, %0d accepted and not yet covered",
                       queue_index, count, uncovered[queue_index]));
      else
        uncovered[queue_index] -= count;
      if (urgent_check && queue_index == urgent_queue)
        urgent_doorbell(cycle - batch_start[queue_index]);
      batch_start[queue_index] = cycle;
      doorbell_writes += count;
      if (ctx_known[queue_index] && fab_req_addr !== {ctx_value[queue_index][39:0], ctx_value[queue_index][51:40]})
        fail($sformatf("doorbell of queue %0d at 0x%013h, context 0x%016h", queue_index, fab_req_addr,
                       ctx_value[queue_index]));
      return;
    end

    // First beat of a write
    id = int'(fab_req_data[31:0]);
    bank = int'(fab_req_tag[8:7]);
    slot = int'(fab_req_tag[6:0]);
    if (id < 0 || id >= store_count || fab_req_data !== payload(id, 0)) begin
      fail($sformatf("write with tag 0x%03h carries data of no store (word 0 0x%08h)", fab_req_tag, fab_req_data[31:0]));
      return;
    end
    if (fab_req_last !== 1'b0)
      fail($sformatf("first beat of store %0d has last high", id));
    queue_index = st_queue[id];
    if (bank != st_core[id] / 16)
      fail($sformatf("store %0d of bank %0d sent with tag 0x%03h", id, st_core[id] / 16, fab_req_tag));
    if (fab_req_addr[11:0] !== st_addr[id][11:0])
      fail($sformatf("store %0d sent to 0x%013h, store address 0x%013h", id, fab_req_addr, st_addr[id]));
    if (ctx_known[queue_index] && fab_req_addr[51:12] !== ctx_value[queue_index][39:0])
      fail($sformatf("store %0d of queue %0d sent to page 0x%010h, context 0x%016h", id, queue_index,
                     fab_req_addr[51:12], ctx_value[queue_index]));
    if (st_ended[id])
      fail($sformatf("store %0d sent again after it ended", id));
    if (st_attempts[id] > 0 && st_tag[id] != int'(fab_req_tag[8:0]))
      fail($sformatf("store %0d resent with tag 0x%03h, first sent with 0x%03h", id, fab_req_tag, st_tag[id]));
    if (st_attempts[id] == 0 && tag_store[fab_req_tag[8:0]] >= 0)
      fail($sformatf("tag 0x%03h reused while store %0d holds it", fab_req_tag, tag_store[fab_req_tag[8:0]]));
    bq = bank * QUEUES + queue_index;
    if (bank_order[bq].size() == 0 || bank_order[bq][0] != id)
      fail($sformatf("store %0d of bank %0d queue %0d sent ahead of store %0d of the same queue", id, bank,
                     queue_index, bank_order[bq].size() > 0 ? bank_order[bq][0] : -1));
    if (st_attempts[id] > retry_limit)
      fail($sformatf("store %0d sent %0d times with a retry limit of %0d", id, st_attempts[id] + 1, retry_limit));
    if (st_attempts[id] == 0) begin
      fabric_writes++;
    end else begin
      fabric_resends++;
      resend_log.push_back(id);
    end
    st_attempts[id]++;
    st_tag[id] = int'(fab_req_tag[8:0]);
    tag_store[fab_req_tag[8:0]] = id;
    if (!slot_seen[bank][slot]) begin
      slot_seen[bank][slot] = 1;
      slot_count[bank]++;
    end
    beat1_expected = 1;
    beat1_store = id;
    beat1_tag = fab_req_tag;
    beat1_addr = fab_req_addr;
    if (hold_completions || queue_index inside {held_queues})
      held_writes.push_back(id);
    else
      schedule_completion(id, cycle + round_trip);
  endfunction

  function automatic void schedule_completion(int id, int due);
    completion_t record;
    record.due = due;
    record.tag = st_tag[id];
    record.retry = st_attempts[id] <= st_plan_retries[id];
    cpl_fifo.push_back(record);
  endfunction

  // Fabric port: drive the next cycle
  function automatic void fabric_drive();
    bit send;
    int id;
    int bq;
    completion_t record;
    send = 0;
    if (link_seen && cpl_fifo.size() > 0 && cpl_fifo[0].due <= cycle) begin
      record = cpl_fifo.pop_front();
      send = 1;
      id = tag_store[record.tag];
      if (record.retry)
        retry_cpls++;
      if (!record.retry || st_attempts[id] - 1 >= retry_limit) begin
        st_ended[id] = 1;
        tag_store[record.tag] = -1;
        bq = (st_core[id] / 16) * QUEUES + st_queue[id];
        void'(bank_order[bq].pop_front());
        port_ended[st_core[id] / 16]++;
        if (!record.retry) begin
          accepts++;
          if (uncovered[st_queue[id]] == 0)
            batch_start[st_queue[id]] = cycle;
          uncovered[st_queue[id]]++;
        end
      end
    end
    fab_cpl_valid <= send;
    fab_cpl_tag <= send ? record.tag[8:0] : 9'd0;
    fab_cpl_retry <= send && record.retry;

    fab_credit <= 1'b0;
    if (link_seen && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      bridge_credits++;
      fab_credit <= 1'b1;
    end
  endfunction

  // Mesh port: status taken
  function automatic void response_monitor(int port);
    int core;
    int queue_index;
    int id;
    int cq;
    logic [15:0] status;
    logic [15:0] expected;
    if (rsp_stalled[port] && (mesh_rsp_valid[port] !== 1'b1 || mesh_rsp_core[port] !== rsp_stalled_core[port]
        || mesh_rsp_status[port] !== rsp_stalled_status[port]))
      fail($sformatf("mesh %0d dropped or changed a status before it was taken", port));
    rsp_stalled[port] = mesh_rsp_valid[port] === 1'b1 && !mesh_rsp_ready[port];
    rsp_stalled_core[port] = mesh_rsp_core[port];
    rsp_stalled_status[port] = mesh_rsp_status[port];
    if (!(mesh_rsp_valid[port] === 1'b1 && mesh_rsp_ready[port]))
      return;
    core = int'(mesh_rsp_core[port]);
    status = mesh_rsp_status[port];
    queue_index = int'(status[15:8]);
    if (core / 16 != port) begin
      fail($sformatf("status 0x%04h for core %0d on mesh %0d", status, core, port));
      return;
    end
    cq = core * QUEUES + queue_index;
    if (core_order[cq].size() == 0) begin
      fail($sformatf("status 0x%04h for core %0d with no store of that queue waiting", status, core));
      return;
    end
    id = core_order[cq].pop_front();
    expected = {8'(queue_index), 4'(st_retries[id]), 4'(st_result[id])};
    if (!st_ended[id])
      fail($sformatf("status 0x%04h for store %0d of core %0d before its write ended", status, id, core));
    else if (status !== expected)
      fail($sformatf("status 0x%04h for store %0d of core %0d, expected 0x%04h", status, id, core, expected));
    st_done[id] = 1;
    statuses++;
  endfunction

  // Mesh port: beat taken, next beat offered
  function automatic void mesh_drive(int port);
    int id;
    if (mesh_req_valid[port] && mesh_req_ready[port] === 1'b1) begin
      if (drive_beat[port] == 0) begin
        port_taken[port]++;
        if (hold_completions && port_taken[port] - port_ended[port] > SLOTS + 1)
          fail($sformatf("mesh %0d took store %0d with every slot of its bank held", port, drive_store[port]));
        drive_beat[port] = 1;
        mesh_req_last[port] <= 1'b1;
        mesh_req_data[port] <= payload(drive_store[port], 1);
        return;
      end
      drive_store[port] = -1;
      mesh_req_valid[port] <= 1'b0;
    end
    if (drive_store[port] >= 0 || port_fifo[port].size() == 0)
      return;
    id = port_fifo[port].pop_front();
    drive_store[port] = id;
    drive_beat[port] = 0;
    mesh_req_valid[port] <= 1'b1;
    mesh_req_last[port] <= 1'b0;
    mesh_req_addr[port] <= st_addr[id];
    mesh_req_core[port] <= 6'(st_core[id]);
    mesh_req_data[port] <= payload(id, 0);
  endfunction

  // Response ready: 0 always, 1 short stalls, 2 long stalls with single-cycle windows
  function automatic void rsp_drive(int port);
    case (rsp_pattern[port])
      1: mesh_rsp_ready[port] <= (cycle % 7) < 4;
      2: mesh_rsp_ready[port] <= (cycle % 37) == 0 || (cycle % 37) == 19 || (cycle % 37) == 20;
      default: mesh_rsp_ready[port] <= 1'b1;
    endcase
  endfunction

  // A waiting doorbell turns urgent within five age periods and then goes ahead of writes once in five beats, so
  // with every queue urgent it is sent within 5 * period + 5 * 256 cycles, plus 64 for the pipelines
  function automatic void doorbell_watch();
    for (int q = 0; q < QUEUES; q++)
      if (uncovered[q] > 0 && cycle - batch_start[q] > 5 * batch_period + 5 * QUEUES + 64) begin
        fail($sformatf("queue %0d has %0d accepted writes without a doorbell for %0d cycles", q, uncovered[q],
                       cycle - batch_start[q]));
        batch_start[q] = cycle;
      end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (monitors_on) begin
      fabric_monitor();
      for (int p = 0; p < BANKS; p++)
        response_monitor(p);
      if (cycle % 16 == 0)
        doorbell_watch();
      fabric_drive();
      for (int p = 0; p < BANKS; p++) begin
        mesh_drive(p);
        rsp_drive(p);
      end
    end
  end

  // Register host
  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int waited;
    read_data = 0;
    @(posedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("reg_ack stays high before an access to 0x%04h", address));
        finish_run();
      end
    end
    #0.1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("no reg_ack for the access to 0x%04h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected);
    bit [31:0] value;
    reg_access(1'b0, address, 32'h0, value);
    if (value !== expected)
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  function automatic bit [15:0] qctl_address(int queue_index);
    return 16'h0400 + 16'(queue_index * 4);
  endfunction

  function automatic bit [15:0] ctx_address(int queue_index);
    return 16'h0800 + 16'(queue_index * 8);
  endfunction

  task automatic write_context(int queue_index, bit [63:0] value);
    reg_write(REG_CTX_HIGH, value[63:32]);
    reg_write(ctx_address(queue_index), value[31:0]);
    ctx_known[queue_index] = 1;
    ctx_value[queue_index] = value;
  endtask

  // Register work with no traffic runs on a clk of eight times the period, to save simulation time
  task automatic slow_clock(bit slow);
    @(negedge clk);
    clk_stretch = slow ? 8 : 1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    mesh_req_valid = '0;
    mesh_req_last = '0;
    mesh_rsp_ready = '0;
    for (int p = 0; p < BANKS; p++) begin
      mesh_req_data[p] = '0;
      mesh_req_addr[p] = '0;
      mesh_req_core[p] = '0;
      drive_store[p] = -1;
      drive_beat[p] = 0;
      port_taken[p] = 0;
      port_ended[p] = 0;
      rsp_pattern[p] = 0;
      rsp_stalled[p] = 0;
      slot_count[p] = 0;
      for (int s = 0; s < SLOTS; s++)
        slot_seen[p][s] = 0;
    end
    fab_credit = 1'b0;
    fab_cpl_valid = 1'b0;
    fab_cpl_tag = '0;
    fab_cpl_retry = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int t = 0; t < 512; t++)
      tag_store[t] = -1;
    for (int q = 0; q < QUEUES; q++) begin
      uncovered[q] = 0;
      queue_doorbells[q] = 0;
      batch_start[q] = 0;
      ctx_known[q] = 0;
    end
    store_count = 0;
    retry_limit = 4;
    batch_period = 256;
    hold_completions = 0;
    round_trip = 40;
    link_seen = 0;
    bridge_credits = 0;
    beat1_expected = 0;
    cycle = 0;
    monitors_on = 0;

    repeat (12) @(negedge clk);
    monitors_on = 1;
    repeat (8) @(negedge clk);
    #((period_ps / 3) * 1ps);
    rst_n = 1'b1;
    release_cycle = cycle;
    #1.1;
    reg_rst_n = 1'b1;
    repeat (200) begin
      if (link_seen)
        break;
      @(negedge clk);
    end
    if (!link_seen) begin
      fail("fab_link did not rise after reset");
      finish_run();
    end

    // The clk synchronizer releases two edges after the pin, a partition's reset follows two edges later through the
    // top's flop and its own pin register, and the engine's fab_link flop rises at the next edge, so the bench can see
    // fab_link high at the sixth edge after rst_n rises and not before
    if (link_cycle - release_cycle < 6)
      fail($sformatf("fab_link seen high at the clk edge %0d after rst_n rose, before the engine can have left reset",
                     link_cycle - release_cycle));
  endtask

  // Every store has its status, every accept its doorbell, and nothing more comes
  task automatic wait_drain(int timeout);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = statuses < store_count;
      for (int q = 0; q < QUEUES; q++)
        if (uncovered[q] > 0)
          busy = 1;
      if (!busy)
        break;
      wait_cycles(16);
      waited += 16;
    end while (waited < timeout);
    if (busy) begin
      fail($sformatf("%0d of %0d statuses after %0d cycles", statuses, store_count, waited));
      for (int id = 0; id < store_count; id++)
        if (!st_done[id])
          $display("  store %0d core %0d queue %0d attempts %0d ended %0d without a status", id, st_core[id],
                   st_queue[id], st_attempts[id], st_ended[id]);
      for (int q = 0; q < QUEUES; q++)
        if (uncovered[q] > 0)
          $display("  queue %0d has %0d accepted writes without a doorbell", q, uncovered[q]);
    end
    for (int p = 0; p < BANKS; p++)
      rsp_pattern[p] = 0;
    wait_cycles(64);
  endtask

  task automatic check_counters();
    slow_clock(1);
    reg_expect(REG_CNT_ACCEPTED, accepts);
    reg_expect(REG_CNT_RETRIED, retry_cpls);
    reg_expect(REG_CNT_DOORBELLS, doorbells);
    reg_expect(REG_CNT_CPL_DROPPED, 0);
    reg_expect(REG_CNT_TAIL_DROPPED, 0);
    reg_expect(REG_CNT_REJECTED, 0);
    slow_clock(0);
  endtask

  // Read-back of the engine's registers with walking ones. The first access to the engine after reset is a write.
  task automatic register_sweep();
    bit [31:0] pattern;
    slow_clock(1);
    reg_write(qctl_address(93), 32'h0000_00F1);
    reg_expect(qctl_address(93), 32'h0000_00F1);
    reg_expect(REG_ID, 32'h4C49_0002);
    reg_expect(REG_RETRY, 32'h0000_0404);
    reg_expect(REG_BATCH, 32'h0000_0100);
    for (int b = 0; b < 32; b++) begin
      pattern = 32'h1 << b;
      reg_write(qctl_address(b * 8 + 3), pattern);
      reg_expect(qctl_address(b * 8 + 3), pattern & 32'hF1);
    end
    for (int b = 0; b < 32; b++) begin
      pattern = 32'h1 << b;
      write_context(200 + b % 4, {pattern, ~pattern});
      reg_expect(ctx_address(200 + b % 4), ~pattern);
      reg_expect(ctx_address(200 + b % 4) + 4, pattern);
    end
    reg_write(REG_QCTL_ALL, 32'h0000_0000);
    reg_expect(qctl_address(93), 32'h0);
    reg_expect(REG_QCTL_ALL, 32'h0);
    slow_clock(0);
  endtask

  // Contexts of a few queues, so that their pages are checked; the others are never read for an address
  task automatic setup(int limit, int backoff, int period, bit [31:0] qctl);
    slow_clock(1);
    reg_write(REG_WINDOW, WINDOW_VALUE);
    reg_write(REG_RETRY, {16'h0, 8'(backoff), 4'h0, 4'(limit)});
    reg_write(REG_BATCH, period);
    batch_period = period;
    for (int q = 5; q < QUEUES; q += 50)
      write_context(q, {12'(q * 3), 12'(q * 16 + 8), 8'h3C, 24'(q * 4099 + 1), 8'(q)});
    reg_write(REG_QCTL_ALL, qctl);
    reg_expect(REG_WINDOW, WINDOW_VALUE);
    slow_clock(0);
    retry_limit = limit;
  endtask

  // Two stores to every queue from every bank. The second must wait for the first to complete, so each queue's
  // tail entry is written and followed; the banks start a quarter of the queues apart.
  task automatic test_queues();
    int core;
    int queue_index;
    register_sweep();
    setup(4, 1, 16, 32'h0000_0031);
    for (int i = 0; i < QUEUES; i++)
      for (int b = 0; b < BANKS; b++) begin
        queue_index = (i + 64 * b) % QUEUES;
        core = b * 16 + (i * 5 + b) % 16;
        void'(new_store(core, queue_index, (i % 13 == 0) ? 1 : 0));
        void'(new_store(core, queue_index, 0));
      end
    rsp_pattern[0] = 1;
    rsp_pattern[2] = 1;
    wait_drain(9000);
    $display("queues: %0d stores, %0d writes, %0d resends, %0d doorbells for %0d writes, %0d cycles",
             store_count, fabric_writes, fabric_resends, doorbells, doorbell_writes, cycle);
    check_counters();
  endtask

  // Completions held until every write that the banks can hold is at the fabric; fails if a bank can't fill its slots
  task automatic fill_banks();
    int waited;
    waited = 0;
    while (held_writes.size() < BANKS * SLOTS && waited < 3000) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(64);
    for (int p = 0; p < BANKS; p++) begin
      if (slot_count[p] != SLOTS)
        fail($sformatf("bank %0d used %0d slots with every slot held", p, slot_count[p]));
      if (mesh_req_ready[p] !== 1'b0 && port_fifo[p].size() + (drive_store[p] >= 0) > 0)
        fail($sformatf("mesh %0d ready with every slot of its bank held and one store waiting", p));
    end
  endtask

  // Every slot of every bank holds a store at once, with one more waiting in each mesh adapter, and every write is
  // retried until the limit of 1 ends it. Eight more stores per bank take the slots that free first. Response
  // channels stall, so each status slice fills. Then the banks fill again, which needs every slot to have been freed.
  task automatic test_slots();
    int core;
    int queue_index;
    int waited;
    int found;
    setup(1, 0, 64, 32'h0000_00F1);
    hold_completions = 1;
    round_trip = 24;
    for (int i = 0; i < SLOTS + 8; i++)
      for (int b = 0; b < BANKS; b++) begin
        queue_index = (i + 64 * b) % QUEUES;
        core = b * 16 + i % 16;
        void'(new_store(core, queue_index, 2));
      end
    for (int p = 0; p < BANKS; p++)
      rsp_pattern[p] = (p == 0) ? 2 : 1 + p % 2;
    fill_banks();
    hold_completions = 0;
    for (int i = 0; i < held_writes.size(); i++)
      schedule_completion(held_writes[i], cycle + 2 + i);
    held_writes.delete();
    wait_drain(6000);
    $display("slots: %0d stores, %0d writes, %0d resends, %0d cycles", store_count, fabric_writes, fabric_resends,
             cycle);

    // Second fill, two stores of every queue, threshold 2
    slow_clock(1);
    reg_write(REG_QCTL_ALL, 32'h0000_0021);
    slow_clock(0);
    for (int p = 0; p < BANKS; p++) begin
      slot_count[p] = 0;
      for (int s = 0; s < SLOTS; s++)
        slot_seen[p][s] = 0;
    end
    hold_completions = 1;
    for (int i = 0; i < SLOTS; i++)
      for (int b = 0; b < BANKS; b++) begin
        queue_index = (i + 64 * b) % QUEUES;
        core = b * 16 + (i + 3) % 16;
        void'(new_store(core, queue_index, 0));
      end
    fill_banks();
    hold_completions = 0;

    // Both writes of one queue accepted at a time, from the top queue down, so that each doorbell is the only one due
    // and lies below the last one sent
    for (int q = QUEUES - 1; q >= 0; q--) begin
      found = 0;
      for (int i = 0; i < held_writes.size(); i++)
        if (st_queue[held_writes[i]] == q) begin
          schedule_completion(held_writes[i], cycle);
          found++;
        end
      if (found != 2)
        fail($sformatf("queue %0d has %0d writes held, expected 2", q, found));
      waited = 0;
      while (queue_doorbells[q] == 0 && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (queue_doorbells[q] == 0)
        fail($sformatf("no doorbell of queue %0d within 200 cycles of its accepts, with no other doorbell due", q));
    end
    held_writes.delete();
    wait_drain(3000);
    $display("slots: second fill done, %0d stores, %0d doorbells, %0d cycles", store_count, doorbells, cycle);
    check_counters();
  endtask

  // Background writes from every bank take every beat of the port. Each is retried until its limit ends it, so no
  // queue but the one under test has a count. That queue gets one accept at a time, in three rounds at different
  // phases of the age period, and each doorbell must wait for the urgent rule.
  task automatic test_urgent();
    int queue_index;
    int waited;
    setup(7, 0, 128, 32'h0000_00F1);
    urgent_queue = 169;
    urgent_rounds = 0;
    for (int i = 0; i < 60; i++)
      for (int b = 0; b < BANKS; b++) begin
        queue_index = b * 64 + i;
        if (queue_index != urgent_queue)
          void'(new_store(b * 16 + i % 16, queue_index, 8));
      end
    wait_cycles(300);
    urgent_check = 1;
    for (int round = 0; round < 3; round++) begin
      void'(new_store(5, urgent_queue, 0));
      waited = 0;
      while (queue_doorbells[urgent_queue] == round && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (queue_doorbells[urgent_queue] == round)
        fail($sformatf("urgent round %0d: no doorbell of queue %0d", round + 1, urgent_queue));
      wait_cycles(37 * round + 11);
    end
    urgent_check = 0;
    wait_drain(12000);
    $display("urgent: %0d stores, %0d writes, %0d resends, %0d doorbells, %0d cycles", store_count, fabric_writes,
             fabric_resends, doorbells, cycle);
    check_counters();
  endtask

  // Round-robin pick in bank 1. Stores fill slots 0 to 60 and are held at the fabric, so slot 60 is the last pick.
  // Slots 10 and 60 are then retried one cycle apart with one backoff. A common tick counts the backoff, so slot 10
  // is ready no later than slot 60, and when both are ready the pick after slot 60 goes round to slot 10 first. The
  // second round shifts the retries by half a tick, so that one round has them ready in the same cycle.
  task automatic test_pick();
    int start;
    setup(4, 1, 256, 32'h0000_0011);
    hold_completions = 1;
    for (int i = 0; i <= 60; i++)
      void'(new_store(16 + i % 16, 3 * i + 1, (i == 10 || i == 60) ? 2 : 0));
    wait_cycles(400);
    if (held_writes.size() != 61 || st_tag[10] != 9'h080 + 10 || st_tag[60] != 9'h080 + 60
        || held_writes[60] != 60)
      fail($sformatf("pick: %0d writes held, store 10 tag 0x%03h, store 60 tag 0x%03h, last write %0d",
                     held_writes.size(), st_tag[10], st_tag[60],
                     held_writes.size() > 0 ? held_writes[held_writes.size() - 1] : -1));
    start = cycle;
    for (int round = 0; round < 2; round++) begin
      while ((cycle - start) % 8 != 4 * round)
        wait_cycles(1);
      resend_log.delete();
      schedule_completion(10, cycle + 1);
      schedule_completion(60, cycle + 2);
      wait_cycles(200);
      if (resend_log.size() != 2)
        fail($sformatf("pick round %0d: %0d resends", round + 1, resend_log.size()));
      else if (resend_log[0] != 10)
        fail($sformatf("pick round %0d: slot 60 resent before slot 10, after a pick of slot 60", round + 1));
    end
    hold_completions = 0;
    for (int i = 0; i < held_writes.size(); i++)
      if (held_writes[i] != 10 && held_writes[i] != 60)
        schedule_completion(held_writes[i], cycle + 2 + i);
    schedule_completion(10, cycle + 80);
    schedule_completion(60, cycle + 81);
    held_writes.delete();
    wait_drain(3000);
    $display("pick: %0d stores, %0d writes, %0d resends, %0d cycles", store_count, fabric_writes, fabric_resends,
             cycle);
    check_counters();
  endtask

  // An urgent doorbell behind an ordinary one. Queue 169 is accepted first and due by age, and queue 77, with
  // threshold 1, is accepted two age periods minus 40 cycles later, so its doorbell is found first and waits for a
  // free beat that the full port never gives. Queue 169 turns urgent four to five periods after its accept, and must
  // then go ahead of writes within five beats for each of the two queues, plus 64 cycles for the pipelines.
  task automatic test_spare();
    int queue_index;
    int first;
    int second;
    int bound;
    setup(7, 0, 128, 32'h0000_00F1);
    slow_clock(1);
    reg_write(qctl_address(77), 32'h0000_0011);
    slow_clock(0);
    held_queues = '{169, 77};
    first = new_store(40, 169, 0);
    second = new_store(20, 77, 0);
    for (int i = 0; i < 60; i++)
      for (int b = 0; b < BANKS; b++) begin
        queue_index = b * 64 + i;
        if (!(queue_index inside {held_queues}))
          void'(new_store(b * 16 + i % 16, queue_index, 8));
      end
    wait_cycles(400);
    if (held_writes.size() != 2)
      fail($sformatf("spare: %0d writes held, expected 2", held_writes.size()));
    held_writes.delete();
    urgent_queue = 169;
    urgent_rounds = 0;
    urgent_check = 1;
    schedule_completion(first, cycle + 1);
    wait_cycles(2 * 128 - 40);
    schedule_completion(second, cycle + 1);
    bound = 5 * 128 + 5 * 2 + 64;
    while (queue_doorbells[169] == 0 && cycle - batch_start[169] <= bound)
      wait_cycles(1);
    if (last_idle > batch_start[169])
      fail($sformatf("spare: idle beat %0d cycles after the accept of queue 169, so the port was not full",
                     last_idle - batch_start[169]));
    if (queue_doorbells[169] == 0)
      fail($sformatf("spare: no doorbell of queue 169 within %0d cycles of its accept, with the port full", bound));
    wait_drain(12000);
    urgent_check = 0;
    $display("spare: %0d stores, %0d writes, %0d resends, %0d doorbells, %0d cycles", store_count, fabric_writes,
             fabric_resends, doorbells, cycle);
    check_counters();
  endtask

  // Watchdog
  initial begin
    #60us;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  initial begin
    errors = 0;
    statuses = 0;
    fabric_writes = 0;
    fabric_resends = 0;
    doorbells = 0;
    doorbell_writes = 0;
    accepts = 0;
    retry_cpls = 0;
    urgent_check = 0;
    last_idle = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "queues";
    power_on();
    $display("test %s period %0d ps", test_name, period_ps);
    case (test_name)
      "queues": test_queues();
      "slots":  test_slots();
      "urgent": test_urgent();
      "pick":   test_pick();
      "spare":  test_spare();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
