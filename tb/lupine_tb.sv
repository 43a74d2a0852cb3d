// Self-checking top-level testbench of the bridge
`timescale 1ns/1ps

// The clock period and the reset offsets come from plusargs, so their delays are not constants
// verilator lint_off ZERODLY

module lupine_tb;

  import lupine_ref_pkg::*;

  localparam int BANKS = 4;
  localparam int CORES = 64;
  localparam int QUEUES = 256;
  localparam int MAX_STORES = 16384;
  localparam int TAGS = 512;
  localparam int SLOT_LIMIT = 128;
  localparam bit [31:0] PAYLOAD_MARK = 32'h10B1_E5A0;

  // Cycles that the design may take to show a clk reset at its ports
  localparam int RESET_GRACE = 8;

  // Accepts taken this many cycles before a doorbell must be in its count
  localparam int DOORBELL_INCLUDE = 24;

  // Pipeline allowance for a doorbell on a quiet port
  localparam int DOORBELL_PROMPT = 32;

  // Longest gap between urgent doorbells while more are waiting: five beats, and one more for a write's second beat
  localparam int URGENT_GAP = 6;

  // Doorbell due on the tick that a nonzero BATCH write after 0 gives at once, in cycles after that write's reg_ack
  localparam int RESUME_EARLIEST = -8;
  localparam int RESUME_LATEST = 4;

  // Earliest clk edge after rst_n rises at which fab_link may be seen high
  localparam int LINK_EARLIEST = 6;

  // Store states
  localparam int S_QUEUED = 0;
  localparam int S_HEAD   = 1;
  localparam int S_HELD   = 2;
  localparam int S_OUT    = 3;
  localparam int S_WAIT   = 4;
  localparam int S_ENDED  = 5;
  localparam int S_DONE   = 6;
  localparam int S_CUT    = 7;

  // Core traffic modes
  localparam int AUTO_OFF      = 0;
  localparam int AUTO_ROTATE   = 1;
  localparam int AUTO_RANDOM   = 2;
  localparam int AUTO_SET      = 3;

  // Clocks and resets
  int unsigned period_ps;
  int unsigned clk_stretch = 1;
  int unsigned setup_stretch = 4;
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

  // Register clock, 4 ns on its own phase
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

  lupine_ref model;

  // Run settings
  string test_name;
  int    seed;
  int    errors;
  int cycle;
  bit    monitors_on;

  // Random numbers, the same in every simulator
  bit [31:0] random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(next_random() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // One store's events, for debugging a run
  int trace_store;

  function automatic void trace(int id, string message);
    if (id == trace_store)
      $display("trace: cycle %0d store %0d: %s", cycle, id, message);
  endfunction

  // Errors
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
  endfunction

  // Stores
  int        store_count;
  int        st_core [MAX_STORES];
  int        st_queue [MAX_STORES];
  bit [51:0] st_addr [MAX_STORES];
  int        st_state [MAX_STORES];
  int        st_allow [MAX_STORES];
  int        st_tag [MAX_STORES];
  int        st_attempts [MAX_STORES];
  int        st_retries [MAX_STORES];
  int        st_result [MAX_STORES];
  int        st_plan_retries [MAX_STORES];
  int        st_round_trip [MAX_STORES];
  bit        st_hold_tail [MAX_STORES];
  int    st_taken_cycle [MAX_STORES];
  int    st_write_cycle [MAX_STORES];
  int    st_beat0_cycle [MAX_STORES];
  int    st_cpl_cycle [MAX_STORES];
  int    st_end_cycle [MAX_STORES];
  int    st_status_cycle [MAX_STORES];
  int        st_next_cq [MAX_STORES];
  int        st_next_bq [MAX_STORES];

  // Order lists per (core, queue) and per (bank, queue)
  int head_cq [CORES * QUEUES];
  int tail_cq [CORES * QUEUES];
  int head_bq [BANKS * QUEUES];
  int tail_bq [BANKS * QUEUES];

  // Cores
  int  core_fifo [CORES][$];
  bit  core_hold [CORES];
  int  core_auto [CORES];
  int  core_auto_count [CORES];
  int  core_open [CORES];
  int  core_open_limit;
  int  core_period;
  int  core_next [CORES];
  int  auto_set [$];
  int  auto_retry_percent;
  int  auto_exhaust_percent;
  int  auto_outside_percent;

  // Mesh port drivers
  int  drive_state [BANKS];
  int  drive_store [BANKS];
  int  drive_pointer [BANKS];
  int  drive_gap_percent [BANKS];
  bit  tail_release [BANKS];
  int  rsp_mode [BANKS];
  int  rsp_ready_percent [BANKS];
  int  held [BANKS];
  int  held_peak [BANKS];
  int  live [BANKS];
  int  live_peak [BANKS];
  int  live_first [BANKS];
  int  over_limit [BANKS];
  bit  rsp_stalled [BANKS];
  logic [5:0]  rsp_stalled_core [BANKS];
  logic [15:0] rsp_stalled_status [BANKS];
  int  statuses_received;

  localparam int DRIVE_IDLE  = 0;
  localparam int DRIVE_BEAT0 = 1;
  localparam int DRIVE_BEAT1 = 2;
  localparam int DRIVE_HOLD  = 3;

  // Fabric model
  typedef struct {
    int due;
    int     tag;
    int     store;
  } completion_t;

  completion_t pending_cpl [$];
  int     fabric_depth;
  int     fabric_drain_every;
  int     fabric_buffer;
  int     fabric_buffer_peak;
  int     credit_pulses_due;
  int     bridge_credits;
  bit     link_seen;
  int     tag_owner [TAGS];
  bit     write_open;
  int     write_open_store;
  logic [9:0]  write_open_tag;
  logic [51:0] write_open_addr;
  int     credits_to_keep;
  int     credits_kept;
  bit     credit_hold;
  int     credit_release;
  int     last_pulse_cycle;
  int     last_write_cycle;
  int     link_fall_cycle;
  int     rt_min;
  int     rt_max;
  int     rt_bank [BANKS];
  int     resend_slack;
  int     resend_max;
  int     cut_writes;
  bit     cpl_wire_valid;
  completion_t cpl_wire;
  bit     credit_wire;
  int     watch_bank;
  int     watch_slot;
  int     watch_store;
  int     watch_hit;
  int     watch_round_trip;

  // Completions held back by the test, and per-queue and per-slot records
  bit     hold_completions;
  int     held_writes [$];
  int     held_queues [$];
  int     queue_doorbells [QUEUES];
  int     queue_doorbell_cycle [QUEUES];
  bit     slot_seen [BANKS][SLOT_LIMIT];
  int     slot_count [BANKS];
  int     resend_log [$];
  int     last_idle_cycle;
  int     release_cycle;

  // Doorbells on a quiet port: at threshold within DOORBELL_PROMPT cycles of the accept that reached it, by age
  // within three age periods and DOORBELL_PROMPT cycles
  bit     prompt_check;

  // A doorbell of urgent_queue must wait four age periods on a port that writes keep full
  bit     urgent_check;
  int     urgent_queue;
  int     urgent_rounds;

  // Doorbells that went ahead of writes on a full port, at most one in five beats
  bit     spacing_check;
  int     spacing_doorbells;
  int     spacing_accept;
  int     last_doorbell_cycle;

  // Figures
  bit [3:0] banks_completed;
  bit     window_on_first_completions;
  int     window_length;
  int window_start;
  int window_end;
  int     window_writes;
  int     window_doorbells;
  int     window_round_trip_min;
  int     window_accepts;
  int     fabric_writes;
  int     fabric_resends;
  int     fabric_doorbells;
  int     doorbell_delay_max;
  int     doorbell_bound;
  int     dependent_max;

  // Register changes in flight
  bit [31:0] window_old;
  int    window_change_until;
  bit [7:0]  qctl_old [QUEUES];
  int    qctl_change_until;
  int    ctx_change_cycle [QUEUES];
  int    ack_rise_cycle;
  logic      reg_ack_last;

  // Resets
  bit     clk_live;
  int reset_assert_cycle;
  bit     check_reg_ack_in_reset;

  // Payload
  function automatic logic [255:0] payload(int id, int beat);
    logic [255:0] data;
    bit [31:0] word;
    data[31:0] = id;
    data[63:32] = PAYLOAD_MARK ^ beat;
    for (int w = 2; w < 8; w++) begin
      word = id * 32'h9E37_79B1 + w * 32'h85EB_CA77 + beat * 32'hC2B2_AE3D + seed;
      word ^= word >> 15;
      data[w * 32 +: 32] = word;
    end
    return data;
  endfunction

  function automatic int store_bank(int id);
    return st_core[id] / 16;
  endfunction

  // New store of a core; outside selects an address off the window
  function automatic int new_store(int core, int queue_index, bit outside);
    int id;
    bit [31:0] window_bits;
    bit [5:0] line;
    id = store_count;
    if (id >= MAX_STORES) begin
      fail("store table full");
      $finish;
    end
    store_count++;
    window_bits = model.window;
    if (outside)
      window_bits = window_bits ^ (32'h1 << random_below(32));
    st_core[id] = core;
    st_queue[id] = queue_index;
    line = 6'(random_below(64));
    st_addr[id] = {window_bits, queue_index[7:0], line, 6'b0};
    st_state[id] = S_QUEUED;
    st_allow[id] = 0;
    st_tag[id] = -1;
    st_attempts[id] = 0;
    st_retries[id] = 0;
    st_result[id] = -1;
    st_plan_retries[id] = 0;
    st_round_trip[id] = 0;
    st_hold_tail[id] = 0;
    st_next_cq[id] = -1;
    st_next_bq[id] = -1;
    st_status_cycle[id] = -1;
    core_open[core]++;
    core_fifo[core].push_back(id);
    return id;
  endfunction

  // Outcomes allowed for a store whose first beat is taken now
  function automatic int predict_allow(int id);
    int allow;
    int queue_index;
    bit window_either;
    bit qctl_either;
    queue_index = st_queue[id];
    window_either = (cycle <= window_change_until);
    qctl_either = (cycle <= qctl_change_until);
    allow = 0;
    for (int w = 0; w < 2; w++) begin
      for (int e = 0; e < 2; e++) begin
        bit [31:0] window_value;
        bit enable;
        if ((w == 1 && !window_either) || (e == 1 && !qctl_either))
          continue;
        window_value = (w == 0) ? model.window : window_old;
        enable = (e == 0) ? model.qctl[queue_index][0] : qctl_old[queue_index][0];
        allow |= model.store_outcome(st_addr[id], window_value, enable);
      end
    end
    return allow;
  endfunction

  function automatic void list_append(int id);
    int cq;
    int bq;
    cq = st_core[id] * QUEUES + st_queue[id];
    bq = store_bank(id) * QUEUES + st_queue[id];
    if (head_cq[cq] < 0)
      head_cq[cq] = id;
    else
      st_next_cq[tail_cq[cq]] = id;
    tail_cq[cq] = id;
    if (head_bq[bq] < 0)
      head_bq[bq] = id;
    else
      st_next_bq[tail_bq[bq]] = id;
    tail_bq[bq] = id;
  endfunction

  function automatic bit store_finished(int id);
    return st_state[id] == S_ENDED || st_state[id] == S_DONE || st_state[id] == S_CUT;
  endfunction

  // A first write must be the oldest live store of its (bank, queue)
  function automatic string check_order(int id);
    int bq;
    int entry;
    bq = store_bank(id) * QUEUES + st_queue[id];
    while (head_bq[bq] >= 0 && store_finished(head_bq[bq]))
      head_bq[bq] = st_next_bq[head_bq[bq]];
    entry = head_bq[bq];
    while (entry >= 0 && entry != id) begin
      if (!store_finished(entry) && (st_allow[entry] & ALLOW_SENT) != 0) begin
        if ((st_state[entry] == S_HEAD || st_state[entry] == S_HELD) && st_allow[entry] != ALLOW_SENT)
          st_allow[entry] &= ~ALLOW_SENT;
        else
          return $sformatf("write of store %0d (bank %0d queue %0d) sent while store %0d ahead of it is in state %0d",
                           id, store_bank(id), st_queue[id], entry, st_state[entry]);
      end
      entry = st_next_bq[entry];
    end
    if (entry < 0)
      return $sformatf("write of store %0d is not in the order list of bank %0d queue %0d", id, store_bank(id), st_queue[id]);
    return "";
  endfunction

  // A clk reset cuts every store that has no status yet
  function automatic void cut_everything();
    for (int id = 0; id < store_count; id++)
      if (st_state[id] >= S_HEAD && st_state[id] <= S_ENDED) begin
        st_state[id] = S_CUT;
        core_open[st_core[id]]--;
      end
    for (int i = 0; i < CORES * QUEUES; i++) begin
      head_cq[i] = -1;
      tail_cq[i] = -1;
    end
    for (int i = 0; i < BANKS * QUEUES; i++) begin
      head_bq[i] = -1;
      tail_bq[i] = -1;
    end
    for (int t = 0; t < TAGS; t++)
      tag_owner[t] = -1;
    for (int p = 0; p < BANKS; p++) begin
      held[p] = 0;
      rsp_stalled[p] = 0;
    end
  endfunction

  function automatic int pick_round_trip(int id);
    int bank;
    if (st_round_trip[id] > 0)
      return st_round_trip[id];
    bank = store_bank(id);
    if (rt_bank[bank] > 0)
      return rt_bank[bank];
    return rt_min + random_below(rt_max - rt_min + 1);
  endfunction

  function automatic void schedule_completion(int id, int due);
    completion_t record;
    int position;
    record.due = due;
    record.tag = st_tag[id];
    record.store = id;
    position = pending_cpl.size();
    while (position > 0 && pending_cpl[position - 1].due > due)
      position--;
    pending_cpl.insert(position, record);
  endfunction

  // Fabric port: what was on the wires in the cycle that ends at this edge
  function automatic void fabric_monitor();
    bit link;
    link = fab_link;

    // Link changes
    if (link_seen && !link) begin
      link_fall_cycle = cycle;
      pending_cpl.delete();
      fabric_buffer = 0;
      credit_pulses_due = 0;
      credits_kept = 0;
      bridge_credits = 0;
      if (write_open) begin
        cut_writes++;
        write_open = 0;
      end
    end
    if (!link_seen && link) begin
      bridge_credits = 0;
      credit_pulses_due = fabric_depth;
      if (release_cycle >= 0 && cycle - release_cycle < LINK_EARLIEST)
        fail($sformatf("fab_link seen high at the clk edge %0d after rst_n rose", cycle - release_cycle));
      release_cycle = -1;
    end
    link_seen = link;

    // Completion taken
    if (cpl_wire_valid && link)
      completion_taken(cpl_wire);

    // Beat
    if (fab_req_valid) begin
      if (!link) begin
        fail("beat on the fabric port while fab_link is low");
      end else begin
        if (bridge_credits <= 0)
          fail($sformatf("beat sent without a credit, %0d beats in the fabric buffer", fabric_buffer));
        bridge_credits--;
        fabric_buffer++;
        if (fabric_buffer > fabric_buffer_peak)
          fabric_buffer_peak = fabric_buffer;
        fabric_beat();
      end
    end else if (write_open && link) begin
      fail($sformatf("second beat of the write with tag 0x%0h missing in the cycle after its first", write_open_tag));
      write_open = 0;
    end
    if (!fab_req_valid)
      last_idle_cycle = cycle;

    // Credit pulse sampled at this edge
    if (credit_wire && link)
      bridge_credits++;
  endfunction

  function automatic void fabric_beat();
    int id;
    int queue_index;
    string message;
    bit [51:0] expected;

    if ($isunknown({fab_req_tag, fab_req_last, fab_req_data})) begin
      fail("unknown bits in a fabric beat");
      return;
    end

    // The address comes from the queue's context, which is unknown until the run writes it
    if (write_open)
      queue_index = (write_open_store >= 0) ? st_queue[write_open_store] : -1;
    else if (fab_req_tag[9])
      queue_index = int'(fab_req_tag[7:0]);
    else if (int'(fab_req_data[31:0]) < store_count)
      queue_index = st_queue[int'(fab_req_data[31:0])];
    else
      queue_index = -1;
    if ($isunknown(fab_req_addr) && (queue_index < 0 || model.ctx_known[queue_index])) begin
      fail("unknown bits in a fabric beat's address");
      return;
    end

    // Second beat of a write
    if (write_open) begin
      write_open = 0;
      if (!fab_req_last || fab_req_tag != write_open_tag || fab_req_addr != write_open_addr) begin
        fail($sformatf("second beat (tag 0x%0h last %0b) does not match the first (tag 0x%0h)",
                       fab_req_tag, fab_req_last, write_open_tag));
        return;
      end
      id = write_open_store;
      if (id < 0)
        return;
      if (fab_req_data != payload(id, 1))
        fail($sformatf("second beat data of store %0d differs from its payload", id));
      if (st_state[id] == S_OUT) begin
        if (hold_completions || st_queue[id] inside {held_queues})
          held_writes.push_back(id);
        else
          schedule_completion(id, st_beat0_cycle[id] + pick_round_trip(id));
      end
      return;
    end

    // Doorbell
    if (fab_req_tag[9]) begin
      fabric_doorbells++;
      if (!clk_live)
        return;
      doorbell_seen();
      return;
    end

    // First beat of a write
    if (fab_req_last) begin
      fail($sformatf("write beat with tag 0x%0h has last high without a first beat", fab_req_tag));
      return;
    end
    write_open = 1;
    write_open_tag = fab_req_tag;
    write_open_addr = fab_req_addr;
    write_open_store = -1;
    id = int'(fab_req_data[31:0]);
    if (fab_req_data[63:32] != PAYLOAD_MARK || id >= store_count) begin
      fail($sformatf("first beat with tag 0x%0h carries no store of this bench", fab_req_tag));
      return;
    end
    if (fab_req_data != payload(id, 0))
      fail($sformatf("first beat data of store %0d differs from its payload", id));
    write_open_store = id;
    st_beat0_cycle[id] = cycle;
    last_write_cycle = cycle;
    trace(id, $sformatf("first beat, tag 0x%0h, state %0d", fab_req_tag, st_state[id]));
    if (st_state[id] == S_CUT)
      return;
    if (int'(fab_req_tag[8:7]) != store_bank(id))
      fail($sformatf("write of store %0d from bank %0d carries bank %0d in its tag", id, store_bank(id), fab_req_tag[8:7]));
    queue_index = st_queue[id];

    // Address from the context at lookup
    expected = model.write_address(queue_index, st_addr[id]);
    if (model.ctx_known[queue_index] && fab_req_addr != expected) begin
      if (!(model.ctx_previous_known[queue_index] && st_taken_cycle[id] <= ctx_change_cycle[queue_index]
            && fab_req_addr == model.previous_write_address(queue_index, st_addr[id])))
        fail($sformatf("write of store %0d queue %0d to address 0x%0h, expected 0x%0h", id, queue_index, fab_req_addr, expected));
    end

    case (st_state[id])
      S_WAIT: begin
        if (int'(fab_req_tag) != st_tag[id])
          fail($sformatf("store %0d sent again with tag 0x%0h, first sent with 0x%0h", id, fab_req_tag, st_tag[id]));
        // Resend window at the fabric port: 8 * backoff + 14 to + 21 with no other traffic
        if (cycle - st_cpl_cycle[id] < model.backoff_cycles() + 14)
          fail($sformatf("store %0d sent again %0d cycles after its retry, backoff is %0d", id,
                         cycle - st_cpl_cycle[id], model.backoff_cycles()));
        if (cycle - st_cpl_cycle[id] > model.backoff_cycles() + 21 + resend_slack)
          fail($sformatf("store %0d sent again %0d cycles after its retry, backoff is %0d", id,
                         cycle - st_cpl_cycle[id], model.backoff_cycles()));
        if (cycle - st_cpl_cycle[id] > resend_max)
          resend_max = cycle - st_cpl_cycle[id];
        st_state[id] = S_OUT;
        st_attempts[id]++;
        fabric_resends++;
        resend_log.push_back(id);
      end
      S_HELD: begin
        if ((st_allow[id] & ALLOW_SENT) == 0)
          fail($sformatf("store %0d to queue %0d written although it must end with result %0d", id, queue_index,
                         ((st_allow[id] & ALLOW_OUTSIDE) != 0) ? 3 : 2));
        message = check_order(id);
        if (message != "")
          fail(message);
        if (tag_owner[fab_req_tag[8:0]] >= 0)
          fail($sformatf("tag 0x%0h sent for store %0d while store %0d still holds it", fab_req_tag, id, tag_owner[fab_req_tag[8:0]]));
        tag_owner[fab_req_tag[8:0]] = id;
        st_tag[id] = int'(fab_req_tag);
        st_allow[id] = ALLOW_SENT;
        st_state[id] = S_OUT;
        st_attempts[id] = 1;
        st_write_cycle[id] = cycle;
        if (!slot_seen[store_bank(id)][fab_req_tag[6:0]]) begin
          slot_seen[store_bank(id)][fab_req_tag[6:0]] = 1;
          slot_count[store_bank(id)]++;
        end
        fabric_writes++;
        if (cycle >= window_start && cycle < window_end)
          window_writes++;
        if (watch_bank == store_bank(id) && watch_slot == int'(fab_req_tag[6:0]) && watch_store < 0 && id != watch_hit) begin
          watch_store = id;
          st_round_trip[id] = watch_round_trip;
        end
      end
      S_OUT:
        fail($sformatf("store %0d written again while its write is outstanding", id));
      S_ENDED, S_DONE:
        fail($sformatf("store %0d written after it ended", id));
      default:
        fail($sformatf("store %0d written before both its beats were taken", id));
    endcase
  endfunction

  // While writes take every beat, a doorbell goes only as an urgent one, four to five age periods after its count
  // left zero. The accept at the fabric port is taken as that point, which can only be early.
  function automatic void urgent_doorbell(int waited);
    int since_idle;
    urgent_rounds++;
    since_idle = last_idle_cycle - model.oldest_uncovered(urgent_queue);
    if (since_idle >= 2 * model.age_period())
      fail($sformatf("urgent round %0d: idle beat %0d cycles after the accept of queue %0d, so its wait was not tested",
                     urgent_rounds, since_idle, urgent_queue));
    else if (waited < 4 * model.age_period())
      fail($sformatf("doorbell of queue %0d went ahead of writes %0d cycles after its accept, before four age periods",
                     urgent_queue, waited));
    $display("urgent round %0d: doorbell of queue %0d %0d cycles after its accept, last idle beat %0d cycles after it",
             urgent_rounds, urgent_queue, waited, since_idle);
  endfunction

  // On a quiet port a due doorbell takes the next free beat. By age it is due once three ticks must have come.
  function automatic void prompt_watch();
    for (int q = 0; q < QUEUES; q++) begin
      bit late;
      if (model.uncovered(q) == 0)
        continue;
      if (model.uncovered(q) >= model.threshold(q))
        late = cycle - model.accept_cycle[q][model.threshold(q) - 1] > DOORBELL_PROMPT;
      else
        late = model.age_ticks_least(model.oldest_uncovered(q), cycle - DOORBELL_PROMPT - 1) >= 3;
      if (late) begin
        fail($sformatf("queue %0d has %0d accepted writes (threshold %0d), the first at cycle %0d, and no doorbell on a quiet port",
                       q, model.uncovered(q), model.threshold(q), model.oldest_uncovered(q)));
        model.accept_cycle[q].delete();
      end
    end
  endfunction

  function automatic void doorbell_seen();
    int queue_index;
    int count;
    string message;
    queue_index = int'(fab_req_tag[7:0]);
    count = int'(fab_req_data[15:0]);
    if (fab_req_tag[8] || !fab_req_last)
      fail($sformatf("doorbell beat with tag 0x%0h last %0b", fab_req_tag, fab_req_last));
    if (fab_req_data != model.doorbell_data(queue_index, count))
      fail($sformatf("doorbell of queue %0d carries data 0x%0h", queue_index, fab_req_data[63:0]));
    if (model.ctx_known[queue_index] && fab_req_addr != model.doorbell_address(queue_index)
        && !(model.ctx_previous_known[queue_index] && fab_req_addr == model.previous_doorbell_address(queue_index)))
      fail($sformatf("doorbell of queue %0d to address 0x%0h, expected 0x%0h", queue_index, fab_req_addr, model.doorbell_address(queue_index)));
    if (model.uncovered(queue_index) > 0 && cycle - model.oldest_uncovered(queue_index) > doorbell_delay_max)
      doorbell_delay_max = int'(cycle - model.oldest_uncovered(queue_index));
    queue_doorbells[queue_index]++;
    queue_doorbell_cycle[queue_index] = cycle;
    if (model.uncovered(queue_index) > 0) begin
      if (urgent_check && queue_index == urgent_queue)
        urgent_doorbell(cycle - model.oldest_uncovered(queue_index));
      if (spacing_check && cycle - model.oldest_uncovered(queue_index) >= 4 * model.age_period()) begin
        if (spacing_doorbells > 0 && cycle - last_doorbell_cycle < 5 && last_idle_cycle < last_doorbell_cycle)
          fail($sformatf("doorbell of queue %0d went ahead of writes %0d beats after the one before it",
                         queue_index, cycle - last_doorbell_cycle));
        spacing_doorbells++;
        if (model.oldest_uncovered(queue_index) > spacing_accept)
          spacing_accept = model.oldest_uncovered(queue_index);
      end
    end
    last_doorbell_cycle = cycle;
    message = model.doorbell(queue_index, count, cycle, DOORBELL_INCLUDE);
    if (message != "")
      fail(message);
    if (cycle >= window_start && cycle < window_end)
      window_doorbells++;
  endfunction

  function automatic void completion_taken(completion_t record);
    int id;
    int queue_index;
    int round_trip;
    id = record.store;
    if (id < 0) begin
      if (clk_live)
        model.note_cpl_dropped();
      return;
    end
    if (st_state[id] != S_OUT)
      return;
    queue_index = st_queue[id];
    banks_completed[store_bank(id)] = 1'b1;
    round_trip = cycle - st_beat0_cycle[id];
    if (cycle >= window_start && cycle < window_end && round_trip < window_round_trip_min)
      window_round_trip_min = round_trip;
    st_cpl_cycle[id] = cycle;
    trace(id, $sformatf("completion, attempt %0d", st_attempts[id]));
    if (st_attempts[id] <= st_plan_retries[id]) begin
      model.note_retry();
      if (model.retry_ends(st_retries[id])) begin
        st_result[id] = RESULT_RETRY_LIMIT;
        st_state[id] = S_ENDED;
        st_end_cycle[id] = cycle;
        tag_owner[record.tag[8:0]] = -1;
      end else begin
        st_retries[id]++;
        st_state[id] = S_WAIT;
      end
    end else begin
      model.note_accept(queue_index, cycle);
      if (cycle >= window_start && cycle < window_end)
        window_accepts++;
      st_result[id] = RESULT_ACCEPTED;
      st_state[id] = S_ENDED;
      st_end_cycle[id] = cycle;
      tag_owner[record.tag[8:0]] = -1;
    end
  endfunction

  // Fabric port: drive the next cycle
  task automatic fabric_drive();
    bit send_cpl;
    send_cpl = 0;
    if (link_seen && pending_cpl.size() > 0 && pending_cpl[0].due <= cycle + 1) begin
      cpl_wire = pending_cpl.pop_front();
      send_cpl = 1;
    end
    cpl_wire_valid = send_cpl;
    fab_cpl_valid <= send_cpl;
    fab_cpl_tag <= send_cpl ? cpl_wire.tag[8:0] : 9'd0;
    fab_cpl_retry <= send_cpl && cpl_wire.store >= 0 && st_attempts[cpl_wire.store] <= st_plan_retries[cpl_wire.store];

    // Buffer drain returns credits; a smaller buffer is modelled by keeping some credits back
    if (fabric_buffer > 0 && (fabric_drain_every <= 1 || cycle % fabric_drain_every == 0)) begin
      fabric_buffer--;
      if (credits_kept < credits_to_keep)
        credits_kept++;
      else
        credit_pulses_due++;
    end
    if (credits_to_keep == 0 && credits_kept > 0) begin
      credit_pulses_due += credits_kept;
      credits_kept = 0;
    end
    credit_wire = link_seen && credit_pulses_due > 0 && (!credit_hold || credit_release > 0);
    if (credit_wire) begin
      credit_pulses_due--;
      if (credit_hold)
        credit_release--;
      last_pulse_cycle = cycle + 1;
    end
    fab_credit <= credit_wire;
  endtask

  // Mesh port: status taken
  function automatic void response_monitor(int port);
    int core;
    int queue_index;
    int result;
    int id;
    int cq;
    logic [15:0] status;
    bit in_reset;
    in_reset = !clk_live && cycle > reset_assert_cycle + RESET_GRACE;

    // Valid and the status held until ready
    if (rsp_stalled[port] && clk_live) begin
      if (mesh_rsp_valid[port] !== 1'b1 || mesh_rsp_core[port] !== rsp_stalled_core[port]
          || mesh_rsp_status[port] !== rsp_stalled_status[port])
        fail($sformatf("mesh %0d dropped or changed a status before it was taken", port));
    end
    rsp_stalled[port] = mesh_rsp_valid[port] && !mesh_rsp_ready[port];
    rsp_stalled_core[port] = mesh_rsp_core[port];
    rsp_stalled_status[port] = mesh_rsp_status[port];

    if (!(mesh_rsp_valid[port] && mesh_rsp_ready[port]))
      return;
    if (in_reset) begin
      fail($sformatf("mesh %0d gave a status while the clk domain is in reset", port));
      return;
    end
    if (!clk_live)
      return;
    if ($isunknown({mesh_rsp_core[port], mesh_rsp_status[port]})) begin
      fail($sformatf("mesh %0d status with unknown bits", port));
      return;
    end
    core = int'(mesh_rsp_core[port]);
    status = mesh_rsp_status[port];
    queue_index = int'(status[15:8]);
    result = int'(status[3:0]);
    if (core / 16 != port) begin
      fail($sformatf("status for core %0d on mesh port %0d", core, port));
      return;
    end
    cq = core * QUEUES + queue_index;
    id = head_cq[cq];
    if (id < 0) begin
      fail($sformatf("status 0x%04h for core %0d queue %0d with no store of theirs waiting", status, core, queue_index));
      return;
    end
    case (result)
      RESULT_ACCEPTED, RESULT_RETRY_LIMIT: begin
        if (st_state[id] != S_ENDED)
          fail($sformatf("status 0x%04h for store %0d (core %0d queue %0d) in state %0d, its write has not ended",
                         status, id, core, queue_index, st_state[id]));
        else if (status != status_word(queue_index, st_retries[id], st_result[id]))
          fail($sformatf("status 0x%04h for store %0d (core %0d queue %0d), expected 0x%04h",
                         status, id, core, queue_index, status_word(queue_index, st_retries[id], st_result[id])));
      end
      RESULT_DISABLED, RESULT_OUTSIDE: begin
        if (st_attempts[id] != 0 || st_state[id] != S_HELD)
          fail($sformatf("status 0x%04h for store %0d (core %0d queue %0d) that was written to the fabric",
                         status, id, core, queue_index));
        else if ((st_allow[id] & ((result == RESULT_DISABLED) ? ALLOW_DISABLED : ALLOW_OUTSIDE)) == 0)
          fail($sformatf("status 0x%04h for store %0d (core %0d queue %0d), allowed outcomes %0d",
                         status, id, core, queue_index, st_allow[id]));
        else if (status[7:4] != 0)
          fail($sformatf("status 0x%04h of a rejected store counts retries", status));
        model.note_rejected();
        st_allow[id] = (result == RESULT_DISABLED) ? ALLOW_DISABLED : ALLOW_OUTSIDE;
      end
      default:
        fail($sformatf("status 0x%04h has an unknown result", status));
    endcase
    st_state[id] = S_DONE;
    core_open[core]--;
    trace(id, $sformatf("status 0x%04h", status));
    st_status_cycle[id] = cycle;
    head_cq[cq] = st_next_cq[id];
    if (head_cq[cq] < 0)
      tail_cq[cq] = -1;
    held[port]--;
    statuses_received++;
  endfunction

  // Stores that must still hold a slot: taken, not ended at the fabric, and not allowed a rejection
  function automatic void count_live(int port);
    live[port] = 0;
    for (int i = live_first[port]; i < store_count; i++) begin
      if (st_core[i] / 16 != port)
        continue;
      if (st_state[i] == S_OUT || st_state[i] == S_WAIT
          || ((st_state[i] == S_HEAD || st_state[i] == S_HELD) && st_allow[i] == ALLOW_SENT))
        live[port]++;
    end
    while (live_first[port] < store_count && (st_state[live_first[port]] >= S_ENDED
           || st_core[live_first[port]] / 16 != port))
      live_first[port]++;
    if (live[port] > live_peak[port])
      live_peak[port] = live[port];
  endfunction

  // Mesh port: beat taken
  function automatic void request_monitor(int port);
    int id;
    bit in_reset;
    in_reset = !clk_live && cycle > reset_assert_cycle + RESET_GRACE;
    if (in_reset && mesh_req_ready[port] !== 1'b0)
      fail($sformatf("mesh %0d ready is not low while the clk domain is in reset", port));
    id = drive_store[port];
    if (mesh_req_valid[port] && mesh_req_last[port] && clk_live && !mesh_req_ready[port]
        && id >= 0 && st_state[id] == S_HEAD)
      fail($sformatf("mesh %0d did not take the second beat of store %0d at once", port, id));
    if (!(mesh_req_valid[port] && mesh_req_ready[port]))
      return;
    if (!mesh_req_last[port]) begin
      if (!clk_live) begin
        st_state[id] = S_CUT;
        return;
      end
      held[port]++;
      if (held[port] > held_peak[port])
        held_peak[port] = held[port];
      st_state[id] = S_HEAD;
      trace(id, "taken");
      st_taken_cycle[id] = cycle;
      st_allow[id] = predict_allow(id);
      list_append(id);
      count_live(port);
      // The mesh adapter may hold one store beyond a full bank
      if (live[port] > SLOT_LIMIT + 1) begin
        over_limit[port]++;
        if (over_limit[port] == 1)
          fail($sformatf("mesh %0d took a store while %0d stores held every slot of its bank and its adapter (no write ended)", port, live[port] - 1));
      end
    end else begin
      if (st_state[id] == S_HEAD) begin
        st_state[id] = S_HELD;
      end else if (clk_live && st_state[id] == S_CUT) begin
        model.note_tail_dropped();
      end
    end
  endfunction

  // Mesh port: offer the next beat
  task automatic mesh_drive(int port);
    bit taken;
    int id;
    taken = mesh_req_valid[port] && mesh_req_ready[port];
    case (drive_state[port])
      DRIVE_BEAT0: begin
        if (taken) begin
          id = drive_store[port];
          if (st_hold_tail[id]) begin
            drive_state[port] = DRIVE_HOLD;
            mesh_req_valid[port] <= 1'b0;
          end else begin
            drive_state[port] = DRIVE_BEAT1;
            mesh_req_last[port] <= 1'b1;
            mesh_req_data[port] <= payload(id, 1);
          end
        end
        return;
      end
      DRIVE_BEAT1: begin
        if (!taken)
          return;
        drive_state[port] = DRIVE_IDLE;
        mesh_req_valid[port] <= 1'b0;
      end
      DRIVE_HOLD: begin
        if (tail_release[port]) begin
          tail_release[port] = 0;
          drive_state[port] = DRIVE_BEAT1;
          mesh_req_valid[port] <= 1'b1;
          mesh_req_last[port] <= 1'b1;
          mesh_req_data[port] <= payload(drive_store[port], 1);
        end
        return;
      end
      default: ;
    endcase

    // Next store of the port
    if (drive_gap_percent[port] > 0 && random_percent(drive_gap_percent[port]))
      return;
    for (int i = 0; i < 16; i++) begin
      int core;
      core = port * 16 + (drive_pointer[port] + i) % 16;
      if (core_hold[core])
        continue;
      if (core_fifo[core].size() == 0 && core_auto[core] != AUTO_OFF && core_period == 0
          && core_open[core] < core_open_limit)
        auto_store(core);
      if (core_fifo[core].size() == 0)
        continue;
      id = core_fifo[core].pop_front();
      drive_pointer[port] = (drive_pointer[port] + i + 1) % 16;
      drive_store[port] = id;
      drive_state[port] = DRIVE_BEAT0;
      mesh_req_valid[port] <= 1'b1;
      mesh_req_last[port] <= 1'b0;
      mesh_req_addr[port] <= st_addr[id];
      mesh_req_core[port] <= 6'(core);
      mesh_req_data[port] <= payload(id, 0);
      return;
    end
  endtask

  // Traffic that cores make up by themselves
  function automatic void auto_store(int core);
    int queue_index;
    int id;
    bit outside;
    case (core_auto[core])
      AUTO_ROTATE: queue_index = (core % 16) * 16 + core_auto_count[core] % 16;
      AUTO_RANDOM: queue_index = random_below(QUEUES);
      default:     queue_index = auto_set[random_below(auto_set.size())];
    endcase
    core_auto_count[core]++;
    outside = auto_outside_percent > 0 && random_percent(auto_outside_percent);
    id = new_store(core, queue_index, outside);
    if (auto_exhaust_percent > 0 && random_percent(auto_exhaust_percent))
      st_plan_retries[id] = 16;
    else if (auto_retry_percent > 0 && random_percent(auto_retry_percent))
      st_plan_retries[id] = 1 + random_below(model.retry_limit() > 0 ? model.retry_limit() : 1);
  endfunction

  task automatic rsp_drive(int port);
    case (rsp_mode[port])
      1: mesh_rsp_ready[port] <= random_percent(rsp_ready_percent[port]);
      2: mesh_rsp_ready[port] <= 1'b0;
      3: mesh_rsp_ready[port] <= (cycle % 7) < 4;
      4: mesh_rsp_ready[port] <= (cycle % 37) == 0 || (cycle % 37) == 19 || (cycle % 37) == 20;
      default: mesh_rsp_ready[port] <= 1'b1;
    endcase
  endtask

  // Doorbells must go out within the bound
  function automatic void doorbell_watch();
    for (int q = 0; q < QUEUES; q++)
      if (model.uncovered(q) > 0 && cycle - model.oldest_uncovered(q) > doorbell_bound) begin
        fail($sformatf("queue %0d has %0d accepted writes without a doorbell for %0d cycles (bound %0d)",
                       q, model.uncovered(q), cycle - model.oldest_uncovered(q), doorbell_bound));
        model.accept_cycle[q].delete();
      end
  endfunction

  // Main clk process
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (reg_ack === 1'b1 && reg_ack_last !== 1'b1)
      ack_rise_cycle = cycle;
    reg_ack_last = reg_ack;
    if (monitors_on) begin
      if ($isunknown({mesh_req_ready, mesh_rsp_valid, fab_req_valid, fab_link, reg_ack}))
        fail($sformatf("control output unknown: ready %b rsp_valid %b fab_req_valid %b fab_link %b reg_ack %b",
                       mesh_req_ready, mesh_rsp_valid, fab_req_valid, fab_link, reg_ack));
      if (!clk_live && cycle > reset_assert_cycle + RESET_GRACE) begin
        if (fab_link !== 1'b0)
          fail("fab_link is not low while the clk domain is in reset");
        if (check_reg_ack_in_reset && cycle > reset_assert_cycle + RESET_GRACE + 12 && reg_ack !== 1'b0)
          fail("reg_ack is not low while the clk domain is in reset");
      end
      fabric_monitor();
      for (int p = 0; p < BANKS; p++)
        response_monitor(p);
      for (int p = 0; p < BANKS; p++)
        request_monitor(p);
      if (clk_live && cycle % 16 == 0)
        doorbell_watch();
      if (clk_live && prompt_check)
        prompt_watch();
      if (core_period > 0)
        for (int c = 0; c < CORES; c++)
          if (core_auto[c] != AUTO_OFF && cycle >= core_next[c]) begin
            auto_store(c);
            core_next[c] += core_period;
          end
      if (window_start == 32'h7FFF_FFFF && window_on_first_completions && banks_completed == 4'hF) begin
        window_start = cycle;
        window_end = cycle + window_length;
      end
      fabric_drive();
      for (int p = 0; p < BANKS; p++) begin
        mesh_drive(p);
        rsp_drive(p);
      end
    end
  end

  // Register host
  int  reg_timeout_cycles;
  int  reg_access_max;

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int waited;
    read_data = 0;
    @(posedge reg_clk);
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      waited++;
      if (waited > reg_timeout_cycles) begin
        fail($sformatf("reg_ack stays high before an access to 0x%04h", address));
        return;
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
      if (waited > reg_timeout_cycles) begin
        fail($sformatf("no reg_ack for the access to 0x%04h within %0d reg_clk cycles", address, reg_timeout_cycles));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    if (waited > reg_access_max)
      reg_access_max = waited;
    read_data = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit window_write;
    bit qctl_write;
    window_write = (address == REG_WINDOW);
    qctl_write = (address == REG_QCTL_ALL) || (address >= REG_QCTL_BASE && address < REG_CTX_BASE);
    if (window_write) begin
      window_old = model.window;
      window_change_until = 32'h7FFF_FFFF;
    end
    if (qctl_write) begin
      for (int q = 0; q < QUEUES; q++)
        qctl_old[q] = model.qctl[q];
      qctl_change_until = 32'h7FFF_FFFF;
    end
    model.reg_write(address, data);
    if (address == REG_BATCH)
      model.batch_taken(cycle);
    if (qctl_write)
      for (int id = 0; id < store_count; id++)
        if ((st_state[id] == S_HEAD || st_state[id] == S_HELD) && qctl_old[st_queue[id]][0] != model.qctl[st_queue[id]][0]
            && (st_allow[id] & ALLOW_OUTSIDE) == 0)
          st_allow[id] |= ALLOW_SENT | ALLOW_DISABLED;
    reg_access(1'b1, address, data, unused);
    if (window_write)
      window_change_until = ack_rise_cycle + 8;
    if (qctl_write)
      qctl_change_until = ack_rise_cycle;
    if (address >= REG_CTX_BASE && address < 16'h1000)
      ctx_change_cycle[(address - REG_CTX_BASE) / 8] = ack_rise_cycle;
  endtask

  task automatic reg_check(input bit [15:0] address);
    bit [31:0] value;
    bit [31:0] expected;
    bit [31:0] mask;
    reg_access(1'b0, address, 32'h0, value);
    model.reg_read(address, expected, mask);
    if (((value ^ expected) & mask) != 0)
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
  endtask

  // Counters are read once traffic has drained, on the slow clk
  task automatic check_counters();
    bit slow;
    slow = (clk_stretch == 1);
    if (slow)
      setup_clock(1);
    reg_check(REG_CNT_ACCEPTED);
    reg_check(REG_CNT_RETRIED);
    reg_check(REG_CNT_DOORBELLS);
    reg_check(REG_CNT_CPL_DROPPED);
    reg_check(REG_CNT_TAIL_DROPPED);
    reg_check(REG_CNT_REJECTED);
    if (slow)
      setup_clock(0);
  endtask

  // Context of a queue: page base per queue, doorbell offset from CTX_HIGH
  function automatic bit [31:0] ctx_low_value(int queue_index, int generation);
    return {8'h5C ^ 8'(generation), 4'h0, queue_index[7:0], 4'h0, 8'(seed)};
  endfunction

  task automatic program_contexts(int first, int count, bit [31:0] high, int generation);
    reg_write(REG_CTX_HIGH, high);
    for (int q = first; q < first + count; q++)
      reg_write(ctx_lo_address(q), ctx_low_value(q, generation));
  endtask

  task automatic program_common(bit [31:0] window, int limit, int backoff, int period);
    reg_write(REG_WINDOW, window);
    reg_write(REG_RETRY, {16'h0, backoff[7:0], 4'h0, limit[3:0]});
    reg_write(REG_BATCH, period);
  endtask

  // Register programming with no traffic runs on a clk of four times the period, to save simulation time
  task automatic setup_clock(bit slow);
    @(negedge clk);
    clk_stretch = slow ? setup_stretch : 1;
  endtask

  task automatic mark(string what);
    $display("phase %s at cycle %0d", what, cycle);
  endtask

  // Waits, on the falling edge so that the clk process has run
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit traffic_idle();
    for (int c = 0; c < CORES; c++)
      if (core_fifo[c].size() != 0)
        return 0;
    for (int p = 0; p < BANKS; p++)
      if (drive_state[p] != DRIVE_IDLE || held[p] != 0)
        return 0;
    for (int id = 0; id < store_count; id++)
      if (st_state[id] != S_DONE && st_state[id] != S_CUT)
        return 0;
    return pending_cpl.size() == 0 && !write_open;
  endfunction

  task automatic stop_auto();
    for (int c = 0; c < CORES; c++)
      core_auto[c] = AUTO_OFF;
  endtask

  task automatic wait_drain(int timeout);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      wait_cycles(16);
      waited += 16;
      if (waited > timeout) begin
        report_stuck();
        fail($sformatf("traffic did not drain within %0d cycles", timeout));
        finish_run();
      end
    end
  endtask

  task automatic report_stuck();
    int shown;
    shown = 0;
    for (int id = 0; id < store_count && shown < 8; id++)
      if (st_state[id] != S_DONE && st_state[id] != S_CUT) begin
        $display("  store %0d core %0d queue %0d state %0d attempts %0d retries %0d allow %0d taken %0d",
                 id, st_core[id], st_queue[id], st_state[id], st_attempts[id], st_retries[id], st_allow[id], st_taken_cycle[id]);
        if (shown == 0)
          for (int e = id - 1, n = 0; e >= 0 && n < 4; e--)
            if (store_bank(e) == store_bank(id) && st_queue[e] == st_queue[id]) begin
              $display("    before it: store %0d core %0d state %0d attempts %0d result %0d allow %0d taken %0d ended %0d status %0d",
                       e, st_core[e], st_state[e], st_attempts[e], st_result[e], st_allow[e], st_taken_cycle[e], st_end_cycle[e], st_status_cycle[e]);
              n++;
            end
        shown++;
      end
    for (int p = 0; p < BANKS; p++)
      $display("  mesh %0d: driver state %0d, %0d slots held, ready %b", p, drive_state[p], held[p], mesh_req_ready[p]);
    $display("  %0d completions pending, %0d beats in the fabric buffer, %0d credits held by the bridge, link %b",
             pending_cpl.size(), fabric_buffer, bridge_credits, link_seen);
    for (int i = 0; i < pending_cpl.size() && i < 4; i++)
      $display("  completion due %0d tag 0x%0h store %0d", pending_cpl[i].due, pending_cpl[i].tag, pending_cpl[i].store);
  endtask

  task automatic wait_doorbells();
    int waited;
    int limit;
    bit pending;
    waited = 0;
    limit = doorbell_bound + 64;
    do begin
      pending = 0;
      for (int q = 0; q < QUEUES; q++)
        if (model.uncovered(q) > 0)
          pending = 1;
      if (pending) begin
        wait_cycles(16);
        waited += 16;
      end
    end while (pending && waited <= limit);
    if (pending) begin
      for (int q = 0; q < QUEUES; q++)
        if (model.uncovered(q) > 0) begin
          fail($sformatf("queue %0d keeps %0d accepted writes without a doorbell", q, model.uncovered(q)));
          model.accept_cycle[q].delete();
        end
    end
    for (int q = 0; q < QUEUES; q++)
      if (model.accepts_total[q] != model.covered_total[q])
        fail($sformatf("queue %0d: %0d writes accepted, %0d covered by doorbells", q, model.accepts_total[q], model.covered_total[q]));
  endtask

  // clk reset, asserted and released away from the edges
  task automatic clk_reset(int hold_cycles);
    @(negedge clk);
    #((period_ps / 5) * 1ps);
    rst_n = 1'b0;
    reset_assert_cycle = cycle;
    clk_live = 0;
    cut_everything();
    repeat (hold_cycles) @(negedge clk);
    #((period_ps / 3) * 1ps);
    rst_n = 1'b1;
    release_cycle = cycle;
    model.clk_reset();
    window_change_until = -1;
    qctl_change_until = -1;
    clk_live = 1;
  endtask

  task automatic wait_link();
    int waited;
    waited = 0;
    while (fab_link !== 1'b1) begin
      wait_cycles(1);
      waited++;
      if (waited > 200) begin
        fail("fab_link did not rise after the clk reset");
        finish_run();
      end
    end
  endtask

  task automatic start_window(int warm_up, int length);
    window_start = cycle + warm_up;
    window_end = window_start + length;
    window_writes = 0;
    window_doorbells = 0;
    window_accepts = 0;
    window_round_trip_min = 1 << 30;
  endtask

  // Faster completions once the measured window is over
  task automatic hurry_fabric(int round_trip);
    rt_min = round_trip;
    rt_max = round_trip;
    for (int p = 0; p < BANKS; p++)
      rt_bank[p] = 0;
    for (int i = 0; i < pending_cpl.size(); i++)
      if (pending_cpl[i].due > cycle + round_trip + i)
        pending_cpl[i].due = cycle + round_trip + i;
  endtask

  task automatic print_peaks();
    $display("peak_slots bank0 %0d bank1 %0d bank2 %0d bank3 %0d (stores taken and not yet ended at the fabric)",
             live_peak[0], live_peak[1], live_peak[2], live_peak[3]);
    $display("peak_stores_without_status bank0 %0d bank1 %0d bank2 %0d bank3 %0d",
             held_peak[0], held_peak[1], held_peak[2], held_peak[3]);
  endtask

  task automatic finish_run();
    for (int p = 0; p < BANKS; p++)
      if (over_limit[p] > 0)
        $display("mesh %0d took %0d stores with every slot of its bank held", p, over_limit[p]);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "bench failed");
    end
    wait (0);
  endtask

  // Initial state and the power-on reset
  task automatic bench_init();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    mesh_req_valid = '0;
    mesh_req_last = '0;
    mesh_rsp_ready = '0;
    for (int p = 0; p < BANKS; p++) begin
      mesh_req_data[p] = '0;
      mesh_req_addr[p] = '0;
      mesh_req_core[p] = '0;
      drive_state[p] = DRIVE_IDLE;
      drive_store[p] = -1;
      drive_pointer[p] = 0;
      drive_gap_percent[p] = 0;
      tail_release[p] = 0;
      rsp_mode[p] = 0;
      rsp_ready_percent[p] = 100;
      held[p] = 0;
      held_peak[p] = 0;
      live[p] = 0;
      live_peak[p] = 0;
      live_first[p] = 0;
      over_limit[p] = 0;
      rt_bank[p] = 0;
      rsp_stalled[p] = 0;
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
    for (int c = 0; c < CORES; c++) begin
      core_hold[c] = 0;
      core_auto[c] = AUTO_OFF;
      core_auto_count[c] = 0;
      core_open[c] = 0;
    end
    core_open_limit = 4;
    core_period = 0;
    banks_completed = 0;
    window_on_first_completions = 0;
    auto_retry_percent = 0;
    auto_exhaust_percent = 0;
    auto_outside_percent = 0;
    fabric_depth = 16;
    fabric_drain_every = 1;
    fabric_buffer = 0;
    fabric_buffer_peak = 0;
    credit_pulses_due = 0;
    credits_to_keep = 0;
    credits_kept = 0;
    credit_hold = 0;
    credit_release = 0;
    last_pulse_cycle = 0;
    last_write_cycle = 0;
    link_fall_cycle = 0;
    bridge_credits = 0;
    link_seen = 0;
    write_open = 0;
    rt_min = 40;
    rt_max = 40;
    resend_slack = 4000;
    resend_max = 0;
    cut_writes = 0;
    cpl_wire_valid = 0;
    credit_wire = 0;
    watch_bank = -1;
    watch_slot = -1;
    watch_store = -1;
    watch_hit = -1;
    hold_completions = 0;
    held_writes.delete();
    held_queues.delete();
    for (int q = 0; q < QUEUES; q++)
      queue_doorbells[q] = 0;
    for (int p = 0; p < BANKS; p++) begin
      slot_count[p] = 0;
      for (int s = 0; s < SLOT_LIMIT; s++)
        slot_seen[p][s] = 0;
    end
    last_idle_cycle = 0;
    release_cycle = -1;
    prompt_check = 0;
    urgent_check = 0;
    urgent_queue = -1;
    urgent_rounds = 0;
    spacing_check = 0;
    spacing_doorbells = 0;
    last_doorbell_cycle = 0;
    window_start = 32'h7FFF_FFFF;
    window_end = 32'h7FFF_FFFF;
    window_round_trip_min = 1 << 30;
    doorbell_bound = 5 * 256 + 5 * 256 + 64;
    dependent_max = 0;
    window_change_until = -1;
    qctl_change_until = -1;
    for (int q = 0; q < QUEUES; q++)
      ctx_change_cycle[q] = -1;
    reg_timeout_cycles = 400;
    reg_access_max = 0;
    check_reg_ack_in_reset = 0;
    store_count = 0;
    model = new();
    cut_everything();
    cycle = 0;
    monitors_on = 0;
    clk_live = 0;
    reset_assert_cycle = 0;

    // Power-on reset, both domains
    repeat (12) @(negedge clk);
    monitors_on = 1;
    repeat (8) @(negedge clk);
    #((period_ps / 3) * 1ps);
    rst_n = 1'b1;
    release_cycle = cycle;
    #1.1;
    reg_rst_n = 1'b1;
    clk_live = 1;
    wait_link();
  endtask

  // Stores issued by the test itself
  function automatic int store(int core, int queue_index);
    return new_store(core, queue_index, 0);
  endfunction

  task automatic wait_status(int id, int timeout);
    int waited;
    waited = 0;
    while (st_state[id] != S_DONE && st_state[id] != S_CUT) begin
      wait_cycles(1);
      waited++;
      if (waited > timeout) begin
        report_stuck();
        fail($sformatf("store %0d got no status within %0d cycles", id, timeout));
        finish_run();
      end
    end
  endtask

  task automatic wait_written(int id, int timeout);
    int waited;
    waited = 0;
    while (st_attempts[id] == 0) begin
      wait_cycles(1);
      waited++;
      if (waited > timeout) begin
        report_stuck();
        fail($sformatf("store %0d was not written within %0d cycles", id, timeout));
        finish_run();
      end
    end
  endtask

  // Workload, with the specification's settings: core c of bank b offers a store every 152 cycles, rotating over
  // queues 16c to 16c + 15; the device accepts every write 999 cycles after its first beat; WINDOW matches, every
  // QCTL has enable set and threshold 8, BATCH is 4096 and RETRY keeps its reset value. The window opens once
  // every bank has seen a completion.
  task automatic test_workload();
    int random_length;
    window_length = 2000;
    random_length = 800;
    void'($value$plusargs("window=%d", window_length));
    void'($value$plusargs("random_window=%d", random_length));
    setup_clock(1);
    reg_write(REG_WINDOW, 32'h0013_57A0);
    reg_write(REG_BATCH, 32'd4096);
    program_contexts(0, QUEUES, 32'hA5C_5F8_2D, 0);
    reg_write(REG_QCTL_ALL, 32'h81);
    setup_clock(0);
    mark("traffic");
    rt_min = 999;
    rt_max = 999;
    doorbell_bound = 5 * 4096 + 5 * 256 + 64;
    core_open_limit = 1 << 20;
    core_period = 152;
    for (int c = 0; c < CORES; c++) begin
      core_next[c] = cycle + 1 + c * 152 / CORES;
      core_auto[c] = AUTO_ROTATE;
    end
    window_on_first_completions = 1;
    while (window_start == 32'h7FFF_FFFF)
      wait_cycles(1);
    mark("window");
    $display("FIGURE power_window_start_ns %0d", $rtoi($realtime));
    wait_cycles(window_length);
    $display("FIGURE power_window_end_ns %0d", $rtoi($realtime));
    $display("FIGURE fabric_writes_per_kcycle %0d", window_writes * 1000 / window_length);
    $display("FIGURE device_round_trip_cycles %0d", window_round_trip_min);
    print_peaks();
    $display("workload_window cycles %0d writes %0d accepts %0d doorbells %0d", window_length, window_writes, window_accepts, window_doorbells);
    if (window_doorbells > 0)
      $display("workload_writes_per_doorbell %0d.%0d", window_accepts / window_doorbells, (window_accepts * 10 / window_doorbells) % 10);
    $display("workload_fabric_beats_per_kcycle %0d (writes %0d, doorbells %0d)",
             (2 * window_writes + window_doorbells) * 1000 / window_length, 2 * window_writes * 1000 / window_length,
             window_doorbells * 1000 / window_length);
    if (window_round_trip_min != 999)
      fail($sformatf("shortest device round trip in the window is %0d, the workload states 999", window_round_trip_min));
    if (window_doorbells > 0 && window_accepts < 4 * window_doorbells)
      fail($sformatf("doorbells cover %0d writes each on average, the port budget needs at least 4", window_accepts / window_doorbells));

    // Random queues at the same round trip; +random_window=0 leaves them to their own run
    if (random_length > 0)
      random_phase(1000, random_length);
    $display("workload: the run ends in traffic; every status, write and doorbell seen so far was checked");
  endtask

  // Random queues, offered as fast as the ports take them
  task automatic random_phase(int warm_up, int length);
    window_on_first_completions = 0;
    core_period = 0;
    core_open_limit = 1 << 20;
    for (int p = 0; p < BANKS; p++) begin
      held_peak[p] = 0;
      live_peak[p] = 0;
    end
    for (int c = 0; c < CORES; c++)
      core_auto[c] = AUTO_RANDOM;
    start_window(warm_up, length);
    wait_cycles(warm_up + length);
    $display("random_writes_per_kcycle %0d", window_writes * 1000 / length);
    print_peaks();
  endtask

  // Random queues on their own, with the workload's settings
  task automatic test_random();
    int length;
    length = 1000;
    void'($value$plusargs("random_window=%d", length));
    setup_clock(1);
    reg_write(REG_WINDOW, 32'h000C_0DE0);
    reg_write(REG_BATCH, 32'd4096);
    program_contexts(0, QUEUES, 32'h1A2_3B4_C5, 9);
    reg_write(REG_QCTL_ALL, 32'h81);
    setup_clock(0);
    rt_min = 999;
    rt_max = 999;
    doorbell_bound = 5 * 4096 + 5 * 256 + 64;
    random_phase(1100, length);
    $display("random: the run ends in traffic; every status, write and doorbell seen so far was checked");
  endtask

  // Completion to the dependent write with nothing else running
  task automatic test_latency();
    int ids [3];
    int latency;
    setup_clock(1);
    program_common(32'h0002_4680, 4, 0, 4096);
    program_contexts(0, 4, 32'h3C1_0A0_71, 0);
    reg_write(REG_QCTL_ALL, 32'h31);
    setup_clock(0);
    rt_min = 30;
    rt_max = 30;
    doorbell_bound = 5 * 4096 + 200;
    prompt_check = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      int core;
      core = bank * 16 + 3 + bank * 4;
      for (int i = 0; i < 3; i++)
        ids[i] = store(core, bank);
      for (int i = 0; i < 3; i++)
        wait_status(ids[i], 2000);
      for (int i = 1; i < 3; i++) begin
        latency = int'(st_write_cycle[ids[i]] - st_end_cycle[ids[i - 1]]);
        if (latency > dependent_max)
          dependent_max = latency;
        $display("dependent_write bank %0d queue %0d: completion at %0d, first beat at %0d, %0d cycles",
                 bank, bank, st_end_cycle[ids[i - 1]], st_write_cycle[ids[i]], latency);
      end
      wait_cycles(10);
    end
    $display("FIGURE dependent_write_cycles %0d", dependent_max);
    if (dependent_max > 16)
      fail($sformatf("completion to dependent write took %0d cycles, the limit is 16", dependent_max));
    wait_drain(2000);

    // Retry limit 15 with a backoff of 0, then limit 0, which allows one attempt
    reg_write(REG_BATCH, 32'd32);
    doorbell_bound = 5 * 32 + 5 * 4 + 64;
    reg_write(REG_RETRY, 32'h0000_000F);
    rt_min = 10;
    rt_max = 10;
    resend_slack = 0;
    resend_max = 0;
    ids[0] = store(9, 2);
    st_plan_retries[ids[0]] = 16;
    ids[1] = store(9, 2);
    st_plan_retries[ids[1]] = 2;
    wait_status(ids[0], 2000);
    wait_status(ids[1], 2000);
    if (st_result[ids[0]] != RESULT_RETRY_LIMIT || st_attempts[ids[0]] != 16 || st_result[ids[1]] != RESULT_ACCEPTED)
      fail($sformatf("at retry limit 15 stores ended with results %0d and %0d after %0d and %0d attempts",
                     st_result[ids[0]], st_result[ids[1]], st_attempts[ids[0]], st_attempts[ids[1]]));
    $display("retry limit 15, backoff 0: longest resend %0d cycles after its retry", resend_max);
    reg_write(REG_RETRY, 32'h0000_0000);
    ids[2] = store(25, 1);
    st_plan_retries[ids[2]] = 1;
    wait_status(ids[2], 1000);
    if (st_result[ids[2]] != RESULT_RETRY_LIMIT || st_attempts[ids[2]] != 1)
      fail($sformatf("at retry limit 0 a retried store ended with result %0d after %0d attempts",
                     st_result[ids[2]], st_attempts[ids[2]]));
    wait_drain(2000);
    wait_doorbells();
    prompt_check = 0;
    check_counters();
  endtask

  // Order through retries, slot reuse across queues, tails in status-pending, and queue indexes in statuses
  task automatic test_order();
    int plan [6];
    int ids [$];
    int a;
    int b;
    int c;
    int d;
    int slot_a;
    setup_clock(1);
    program_common(32'h0007_7E10, 3, 1, 32);
    program_contexts(0, 24, 32'h5E7_123_9A, 1);
    program_contexts(80, 2, 32'h5E7_124_9A, 1);
    reg_write(REG_QCTL_ALL, 32'h41);
    setup_clock(0);
    rt_min = 20;
    rt_max = 30;
    resend_slack = 24;
    doorbell_bound = 5 * 32 + 5 * 32 + 64;

    // Retries up to the limit in one queue
    plan = '{2, 5, 0, 3, 4, 1};
    for (int i = 0; i < 6; i++) begin
      a = store(17, 20);
      st_plan_retries[a] = plan[i];
      ids.push_back(a);
    end

    // Core 5: queue 80 retries to the limit, queue 81 accepts
    for (int i = 0; i < 2; i++) begin
      a = store(5, 80);
      st_plan_retries[a] = 16;
      ids.push_back(a);
      ids.push_back(store(5, 81));
    end
    foreach (ids[i])
      wait_status(ids[i], 3000);
    for (int i = 0; i < 6; i++) begin
      int expected_result;
      expected_result = (plan[i] > 3) ? RESULT_RETRY_LIMIT : RESULT_ACCEPTED;
      if (st_result[ids[i]] != expected_result || st_attempts[ids[i]] != ((plan[i] > 3) ? 4 : plan[i] + 1))
        fail($sformatf("store %0d with %0d planned retries ended with result %0d after %0d attempts",
                       ids[i], plan[i], st_result[ids[i]], st_attempts[ids[i]]));
    end
    for (int i = 6; i < 10; i += 2)
      if (st_result[ids[i]] != RESULT_RETRY_LIMIT || st_result[ids[i + 1]] != RESULT_ACCEPTED)
        fail("core 5: queue 80 must end at the retry limit and queue 81 accepted");
    $display("review_case: core 5, last status of queue 81 at %0d, of queue 80 at %0d", st_status_cycle[ids[9]], st_status_cycle[ids[8]]);
    ids.delete();

    mark("slot reuse");

    // Slot reuse across queues: A in queue 3, a filler reuses its slot and is held, C in queue 3 must not wait
    a = store(33, 3);
    wait_status(a, 2000);
    slot_a = st_tag[a] % 128;
    watch_bank = 2;
    watch_slot = slot_a;
    watch_round_trip = 300;
    watch_hit = a;
    watch_store = -1;
    for (int i = 0; i < 300 && watch_store < 0; i++) begin
      void'(store(34 + i % 4, 8 + i % 16));
      if (i % 8 == 7)
        wait_cycles(12);
    end
    while (watch_store < 0 && !traffic_idle())
      wait_cycles(4);
    if (watch_store < 0) begin
      fail($sformatf("no later store of bank 2 reused slot %0d", slot_a));
    end else begin
      b = watch_store;
      $display("slot_reuse: store %0d (queue 3) and store %0d (queue %0d) used slot %0d of bank 2", a, b, st_queue[b], slot_a);
      c = store(33, 3);
      d = store(33, st_queue[b]);
      while (st_attempts[c] == 0 && st_state[b] != S_ENDED && st_state[b] != S_DONE)
        wait_cycles(1);
      if (st_attempts[c] == 0)
        fail($sformatf("store %0d of queue 3 waited behind store %0d of queue %0d, which reused the slot of queue 3's last store",
                       c, b, st_queue[b]));
      wait_status(c, 2000);
      wait_status(d, 2000);
    end
    watch_bank = -1;
    wait_drain(2000);
    mark("status-pending");

    // A tail held in status-pending must not hold back the next store of its queue
    rsp_mode[3] = 2;
    a = store(50, 9);
    while (st_state[a] != S_ENDED)
      wait_cycles(1);
    wait_cycles(20);
    c = store(50, 9);
    d = store(51, 9);
    wait_cycles(120);
    if (st_attempts[c] == 0 || st_attempts[d] == 0)
      fail("stores of queue 9 waited behind a store whose status was held by back-pressure");
    rsp_mode[3] = 0;
    wait_status(a, 1000);
    wait_status(c, 1000);
    wait_status(d, 1000);

    // Mixed retries from every core on a few queues, with back-pressure
    rt_min = 10;
    rt_max = 60;
    resend_slack = 4000;
    auto_set = '{1, 2, 4, 5, 6, 7, 10, 11, 12, 13, 14, 15};
    auto_retry_percent = 25;
    auto_exhaust_percent = 5;
    for (int p = 0; p < BANKS; p++) begin
      rsp_mode[p] = 1;
      rsp_ready_percent[p] = 60;
      drive_gap_percent[p] = 50;
    end
    mark("mixed retries");
    core_open_limit = 1;
    for (int core = 0; core < CORES; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(200);
    stop_auto();
    for (int p = 0; p < BANKS; p++)
      rsp_mode[p] = 0;
    wait_drain(4000);
    mark("drained");
    wait_doorbells();
    check_counters();
  endtask

  // Credits held back until the bridge can't start a write; a doorbell may have left it one credit
  task automatic starve();
    int waited;
    credit_hold = 1;
    credit_release = 0;
    waited = 0;
    while (waited < 12) begin
      wait_cycles(1);
      waited = (bridge_credits < 2 && !write_open) ? waited + 1 : 0;
    end
  endtask

  // Enough credits for one write; returns the cycle in which the last of them is taken
  task automatic release_for_write(output int last_pulse);
    credit_release = 2 - bridge_credits;
    while (credit_release != 0)
      wait_cycles(1);
    last_pulse = last_pulse_cycle;
  endtask

  task automatic post_reset_checks(bit first);
    reg_check(ctx_lo_address(5));
    wait_link();
    reg_check(qctl_address(5));
    if (first)
      reg_check(REG_WINDOW);
  endtask

  // clk reset alone in mid-traffic, then a reset timed to cut a fabric write between its beats
  task automatic test_clk_reset();
    int cut_store;
    int first_store;
    int reset_delay;
    int credit_delay;
    int second_pulse;
    int release_cycle;
    int assert_cycle;
    int cut_before;
    int pulses;
    setup_clock(1);
    program_common(32'h000A_BCD0, 4, 1, 32);
    program_contexts(0, 16, 32'h777_ABC_E1, 2);
    reg_write(REG_QCTL_ALL, 32'h21);
    setup_clock(0);
    auto_set = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    rt_min = 60;
    rt_max = 200;
    doorbell_bound = 5 * 32 + 5 * 16 + 64;
    for (int core = 0; core < CORES; core++)
      core_auto[core] = (core == 2) ? AUTO_OFF : AUTO_SET;
    for (int p = 0; p < BANKS; p++) begin
      rsp_mode[p] = 1;
      rsp_ready_percent[p] = 70;
    end
    wait_cycles(80);

    // A store of core 2 stops between its beats, and the reset comes with writes outstanding
    cut_store = store(2, 7);
    st_hold_tail[cut_store] = 1;
    while (drive_state[0] != DRIVE_HOLD)
      wait_cycles(1);
    stop_auto();
    drop_queued_stores();
    check_reg_ack_in_reset = 1;
    fork
      clk_reset(40);
      begin
        wait_cycles(16);
        tail_release[0] = 1;
        first_store = new_store(20, 5, 0);
        st_addr[first_store][51:20] = 0;

        // An access raised in reset is served once the reset ends; this one goes on to the engine
        wait_cycles(8);
        reg_check(qctl_address(5));
      end
    join
    check_reg_ack_in_reset = 0;
    reset_delay = link_fall_cycle - 1 - reset_assert_cycle;
    $display("clk_reset: fab_link fell %0d cycles after rst_n", reset_delay);

    // Accesses in the first cycles after the reset ends; contexts are kept, the rest is reset
    post_reset_checks(1);
    wait_status(first_store, 400);
    for (int p = 0; p < BANKS; p++)
      rsp_mode[p] = 0;

    // Programmed again, contexts aside, so that no doorbell falls due; the credit loop is measured
    program_common(32'h000A_BCD0, 4, 1, 4096);
    reg_write(REG_QCTL_ALL, 32'hF1);
    doorbell_bound = 5 * 4096 + 5 * 16 + 64;
    for (int core = 0; core < CORES; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(40);
    starve();
    release_for_write(second_pulse);
    while (last_write_cycle <= second_pulse && cycle < second_pulse + 200)
      wait_cycles(1);
    if (last_write_cycle <= second_pulse) begin
      report_stuck();
      fail($sformatf("no write within 200 cycles of two credits (credits %0d, pulses due %0d)", bridge_credits, credit_pulses_due));
      finish_run();
    end
    credit_delay = last_write_cycle - second_pulse;
    credit_hold = 0;
    $display("clk_reset: a write leaves %0d cycles after the second of two credits", credit_delay);
    stop_auto();
    wait_drain(2000);
    check_counters();

    // Starved again, two credits, and the reset timed to land between that write's beats
    for (int core = 0; core < CORES; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(40);
    starve();
    cut_before = cut_writes;
    pulses = 2 - bridge_credits;
    release_cycle = cycle + 8;
    assert_cycle = release_cycle + 1 + pulses + credit_delay - reset_delay;
    fork
      begin
        while (cycle < release_cycle)
          wait_cycles(1);
        credit_release = pulses;
      end
      begin
        while (cycle < assert_cycle - 1)
          wait_cycles(1);
        stop_auto();
        drop_queued_stores();
        clk_reset(40);
      end
      begin
        while (cycle < assert_cycle + 16)
          wait_cycles(1);
        reg_check(REG_RETRY);
      end
    join
    credit_hold = 0;
    $display("clk_reset: %0d writes cut between their beats, %0d by the timed reset", cut_writes, cut_writes - cut_before);
    if (cut_writes == cut_before)
      fail("the reset timed from the credit loop cut no fabric write between its beats");

    // After the second reset
    post_reset_checks(0);
    program_common(32'h000A_BCD0, 4, 1, 32);
    reg_write(REG_QCTL_ALL, 32'h21);
    doorbell_bound = 5 * 32 + 5 * 16 + 64;
    for (int core = 0; core < CORES; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(80);
    stop_auto();
    wait_drain(2000);
    wait_doorbells();
    check_counters();
  endtask

  task automatic drop_queued_stores();
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < core_fifo[c].size(); i++) begin
        st_state[core_fifo[c][i]] = S_CUT;
        core_open[c]--;
      end
      core_fifo[c].delete();
    end
  endtask

  // reg_clk reset alone in mid-access
  task automatic reg_wait_idle();
    @(posedge reg_clk);
    while (reg_ack !== 1'b0)
      @(posedge reg_clk);
  endtask

  task automatic reg_raise(bit write, bit [15:0] address, bit [31:0] data);
    reg_wait_idle();
    #0.1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  // The reset may take two reg_clk edges to reach reg_ack, as a clk reset may take RESET_GRACE cycles
  task automatic reg_reset_pulse(int edges_before, int length);
    repeat (edges_before) @(posedge reg_clk);
    #0.9;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      @(posedge reg_clk);
      #1.0;
      if (edge_count >= 2 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is not low %0d reg_clk edges into a reg_clk reset", edge_count));
    end
    #2.1;
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reg_reset();
    bit [31:0] value;
    bit [31:0] old_value;
    setup_clock(1);
    program_common(32'h0001_F00D, 4, 1, 32);
    program_contexts(0, 8, 32'h123_456_78, 3);
    program_contexts(20, 4, 32'h123_457_78, 3);
    program_contexts(30, 4, 32'h123_458_78, 3);
    program_contexts(48, 3, 32'h123_459_78, 3);
    reg_write(REG_QCTL_ALL, 32'h40);
    for (int q = 0; q < 8; q++) begin
      reg_write(qctl_address(q), 32'h41);
      auto_set.push_back(q);
    end
    setup_clock(0);
    rt_min = 40;
    rt_max = 120;
    doorbell_bound = 5 * 32 + 5 * 8 + 64;
    core_open_limit = 1;
    for (int core = 0; core < CORES; core += 4)
      core_auto[core] = AUTO_SET;
    for (int p = 0; p < BANKS; p++)
      drive_gap_percent[p] = 50;

    // A read of context A taken by the clk side, a one-cycle reset, then a write to B
    mark("read cut");
    for (int round = 0; round < 3; round++) begin
      int queue_a;
      int queue_b;
      int queue_d;
      queue_a = 20 + round;
      queue_b = 40 + round;
      queue_d = 30 + round;
      reg_write(REG_CTX_HIGH, 32'h0BB_000_00 + round);
      reg_raise(1'b0, ctx_lo_address(queue_a), 32'h0);
      reg_reset_pulse(1 + round % 2, 1);
      if (round == 2)
        reg_check(ctx_lo_address(queue_d));
      reg_write(ctx_lo_address(queue_b), 32'h600D_0000 + round);
      reg_write(ctx_lo_address(queue_b), 32'h600D_1000 + round);
      reg_check(ctx_lo_address(queue_b));
      reg_check(ctx_lo_address(queue_a));
    end

    // A write cut by the reset is done once or not at all
    mark("cut writes");
    for (int round = 0; round < 3; round++) begin
      int queue_c;
      queue_c = 48 + round;
      reg_access(1'b0, ctx_lo_address(queue_c), 32'h0, old_value);
      reg_raise(1'b1, ctx_lo_address(queue_c), 32'hCAFE_0000 + round);
      reg_reset_pulse(round, 1);
      reg_access(1'b0, ctx_lo_address(queue_c), 32'h0, value);
      if (value != old_value && value != 32'hCAFE_0000 + round)
        fail($sformatf("context %0d reads 0x%08h after a reset cut its write, expected 0x%08h or 0x%08h",
                       queue_c, value, old_value, 32'hCAFE_0000 + round));
      $display("reg_reset: cut write to context %0d %s", queue_c, (value == old_value) ? "was lost" : "was done");
      if (value != old_value)
        model.reg_write(ctx_lo_address(queue_c), value);
    end

    // Reset between the acknowledge and its fall, then at rest
    mark("acknowledge");
    reg_raise(1'b0, REG_ID, 32'h0);
    while (reg_ack !== 1'b1)
      @(posedge reg_clk);
    #0.1;
    reg_req = 1'b0;
    reg_reset_pulse(0, 3);
    reg_check(REG_ID);
    reg_reset_pulse(3, 3);
    reg_write(REG_CTX_HIGH, 32'hDEF_ACE_00);
    reg_check(REG_CTX_HIGH);

    // Registers kept by the reg_clk resets
    reg_check(REG_WINDOW);
    reg_check(REG_RETRY);
    reg_check(qctl_address(3));
    stop_auto();
    wait_drain(3000);
    wait_doorbells();
    check_counters();
  endtask

  // Completions for tags with no write outstanding
  task automatic inject_unknown_completion(bit [8:0] tag);
    completion_t record;
    record.due = cycle + 1;
    record.tag = int'(tag);
    record.store = -1;
    pending_cpl.push_front(record);
    wait_cycles(3);
  endtask

  // Limits, errors and mode changes
  task automatic test_limits();
    int ids [$];
    bit [31:0] window;
    window = 32'h0004_0C00;
    setup_clock(1);
    program_common(window, 2, 1, 32);
    program_contexts(10, 8, 32'hFED_0C8_42, 4);
    program_contexts(60, 1, 32'hFED_0C9_42, 4);
    program_contexts(100, 4, 32'hFED_0CA_42, 4);
    reg_write(REG_QCTL_ALL, 32'h31);
    reg_write(qctl_address(200), 32'h30);
    setup_clock(0);
    rt_min = 30;
    rt_max = 60;
    doorbell_bound = 5 * 32 + 5 * 16 + 64;

    // Completions for tags with no write outstanding
    inject_unknown_completion(9'h1C5);
    inject_unknown_completion(9'h005);
    inject_unknown_completion(9'h07F);
    wait_cycles(20);
    if (statuses_received != 0)
      fail("a status came back for a dropped completion");
    reg_check(REG_CNT_CPL_DROPPED);

    // Outside the window and disabled queues keep their place in the order
    mark("rejections");
    for (int i = 0; i < 5; i++) begin
      ids.push_back(new_store(9, 60, i % 3 == 1));
      ids.push_back(new_store(9, 200, i % 4 == 2));
      ids.push_back(new_store(25, 60, i % 5 == 0));
    end
    foreach (ids[i])
      wait_status(ids[i], 3000);
    ids.delete();

    // All slots of bank 0 busy
    auto_set = '{10, 11, 12, 13, 14, 15, 16, 17};
    mark("slots full");
    rt_bank[0] = 600;
    core_open_limit = 16;
    for (int core = 0; core < 16; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(300);
    if (live[0] < 64 || mesh_req_ready[0] !== 1'b0)
      fail($sformatf("bank 0 holds %0d live stores and ready is %b with every slot busy", live[0], mesh_req_ready[0]));
    $display("limits: bank 0 stopped taking stores with %0d stores not ended and %0d without status", live[0], held[0]);
    stop_auto();
    hurry_fabric(10);
    wait_drain(3000);
    core_open_limit = 4;

    // Credits exhausted: a small, slow fabric buffer
    mark("credits");
    credits_to_keep = fabric_depth - 3;
    fabric_drain_every = 5;
    fabric_buffer_peak = 0;
    core_open_limit = 1;
    for (int core = 0; core < CORES; core += 3)
      core_auto[core] = AUTO_SET;
    wait_cycles(120);
    stop_auto();
    wait_drain(6000);
    $display("limits: %0d credits in use, drained every %0d cycles, peak %0d beats in the fabric buffer",
             fabric_depth - credits_to_keep, fabric_drain_every, fabric_buffer_peak);
    credits_to_keep = 0;
    fabric_drain_every = 1;

    // Long back-pressure on the responses of bank 2, and completions of bank 3 tags meanwhile
    mark("back-pressure");
    rsp_mode[2] = 2;
    core_open_limit = 16;
    for (int core = 32; core < 48; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(320);
    if (mesh_req_ready[2] !== 1'b0)
      fail($sformatf("bank 2 still takes stores with %0d statuses held back", held[2]));
    $display("limits: bank 2 stopped taking stores with %0d statuses held back", held[2]);
    inject_unknown_completion({2'd3, 7'd11});
    inject_unknown_completion({2'd3, 7'd51});
    rsp_mode[2] = 0;
    stop_auto();
    wait_drain(3000);
    core_open_limit = 4;

    // Queue disabled and window moved while stores are in flight
    mark("mode changes");
    auto_set = '{100, 101, 102, 103};
    core_open_limit = 2;
    for (int core = 0; core < 48; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(80);
    reg_write(qctl_address(101), 32'h30);
    wait_cycles(80);
    reg_write(REG_WINDOW, window ^ 32'h0000_0100);
    wait_cycles(80);
    reg_write(REG_WINDOW, window);
    wait_cycles(80);
    stop_auto();
    wait_drain(3000);
    wait_doorbells();
    check_counters();
    print_peaks();
  endtask

  // Register map, and context writes during traffic
  task automatic test_registers();
    bit [15:0] unlisted [3];
    unlisted = '{16'h001C, 16'h0038, 16'h1000};
    setup_clock(1);

    // Reset values
    reg_check(REG_ID);
    reg_check(REG_WINDOW);
    reg_check(REG_RETRY);
    reg_check(REG_BATCH);
    reg_check(REG_QCTL_ALL);
    reg_check(REG_CTX_HIGH);
    check_counters();
    reg_check(qctl_address(255));
    foreach (unlisted[i])
      reg_check(unlisted[i]);

    // Read-write patterns
    reg_write(REG_WINDOW, 32'hA5A5_5A5A);
    reg_check(REG_WINDOW);
    reg_write(REG_RETRY, 32'hFFFF_FFFF);
    reg_check(REG_RETRY);
    reg_write(REG_BATCH, 32'hFFFF_1234);
    reg_check(REG_BATCH);
    reg_write(REG_CTX_HIGH, 32'h8765_4321);
    reg_check(REG_CTX_HIGH);

    // Writes that must be ignored
    reg_write(unlisted[0], 32'hFFFF_FFFF);
    reg_check(unlisted[0]);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_CNT_ACCEPTED, 32'h55);
    reg_check(REG_ID);
    reg_check(REG_CNT_ACCEPTED);

    // QCTL one by one and all at once
    reg_write(REG_QCTL_ALL, 32'hA1);
    reg_check(REG_QCTL_ALL);
    reg_check(qctl_address(77));
    for (int q = 3; q < QUEUES; q += 84)
      reg_write(qctl_address(q), 32'(q) & 32'hF1);
    for (int q = 3; q < QUEUES; q += 84)
      reg_check(qctl_address(q));

    // Contexts take their high half from CTX_HIGH; CTX_HI ignores writes
    for (int q = 0; q < 8; q++) begin
      if (q % 4 == 0)
        reg_write(REG_CTX_HIGH, 32'h3A0_000_10 + q * 32'h0010_0001);
      reg_write(ctx_lo_address(q), ctx_low_value(q, 5));
    end
    reg_check(ctx_lo_address(3));
    reg_check(ctx_hi_address(3));
    reg_check(ctx_hi_address(6));
    reg_write(ctx_hi_address(5), 32'h1234_5678);
    reg_check(ctx_hi_address(5));

    // Traffic on queues 0 to 7 while other contexts are written and read
    program_common(32'h0005_AA00, 4, 2, 32);
    reg_write(REG_QCTL_ALL, 32'h51);
    for (int q = 0; q < 8; q++)
      auto_set.push_back(q);
    setup_clock(0);
    mark("traffic");
    rt_min = 60;
    rt_max = 200;
    doorbell_bound = 5 * 32 + 5 * 8 + 64;
    core_open_limit = 1;
    for (int core = 0; core < CORES; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(100);
    reg_access_max = 0;
    reg_write(REG_CTX_HIGH, 32'h4C4_EEE_22);
    for (int q = 128; q < 134; q++)
      reg_write(ctx_lo_address(q), ctx_low_value(q, 6));
    for (int q = 128; q < 134; q += 3) begin
      reg_check(ctx_lo_address(q));
      reg_check(ctx_hi_address(q));
    end
    $display("registers: longest access under traffic %0d reg_clk cycles", reg_access_max);

    // A queue in use gets a new context after it is disabled
    reg_write(qctl_address(7), 32'h50);
    wait_cycles(80);
    reg_write(REG_CTX_HIGH, 32'h4C4_DDD_23);
    reg_write(ctx_lo_address(7), ctx_low_value(7, 7));
    reg_write(qctl_address(7), 32'h51);
    wait_cycles(100);
    stop_auto();
    wait_drain(4000);
    wait_doorbells();
    check_counters();
  endtask

  // Doorbell batches, then doorbells behind a port full of writes
  task automatic test_doorbell();
    int ids [$];
    int doorbells_before;
    setup_clock(1);
    program_common(32'h0009_9990, 4, 1, 32);
    program_contexts(0, 32, 32'h0D0_7B0_33, 8);
    reg_write(REG_QCTL_ALL, 32'h41);
    setup_clock(0);
    rt_min = 30;
    rt_max = 30;
    doorbell_bound = 5 * 32 + 5 * 32 + 64;

    // Threshold 2: five writes make two full batches and one by age
    reg_write(qctl_address(20), 32'h21);
    doorbells_before = fabric_doorbells;
    prompt_check = 1;
    for (int i = 0; i < 5; i++)
      ids.push_back(store(12, 20));
    foreach (ids[i])
      wait_status(ids[i], 2000);
    wait_doorbells();
    $display("doorbell batching: 5 writes, %0d doorbells", fabric_doorbells - doorbells_before);
    if (fabric_doorbells - doorbells_before != 3)
      fail($sformatf("5 writes at threshold 2 gave %0d doorbells, expected 3", fabric_doorbells - doorbells_before));
    prompt_check = 0;
    ids.delete();

    // Round trip 500 with every slot busy and a port that the credits keep full
    mark("held off");
    reg_write(REG_BATCH, 32'd64);
    reg_write(REG_QCTL_ALL, 32'hF1);
    rt_min = 500;
    rt_max = 500;
    fabric_drain_every = 2;
    doorbell_bound = 5 * 64 + 5 * 32 + 64;
    doorbell_delay_max = 0;
    core_open_limit = 10;
    for (int q = 0; q < 32; q++)
      auto_set.push_back(q);
    for (int core = 0; core < CORES; core++)
      core_auto[core] = AUTO_SET;
    start_window(600, 600);
    wait_cycles(1200);
    $display("doorbell held-off case: %0d writes and %0d doorbells in %0d cycles, latest doorbell %0d cycles after its batch began (%0d.%0d age periods)",
             window_writes, window_doorbells, 600, doorbell_delay_max, doorbell_delay_max / 64, (doorbell_delay_max * 10 / 64) % 10);
    print_peaks();
    stop_auto();
    hurry_fabric(30);
    fabric_drain_every = 1;
    wait_drain(4000);
    wait_doorbells();
    check_counters();
  endtask

  // Everything at once: retries, rejections, back-pressure, uneven credits
  task automatic test_mixed();
    setup_clock(1);
    program_common(32'h000F_1230, 2 + seed % 3, seed % 3, 32);
    program_contexts(0, 16, 32'h999_111_0F, 10);
    reg_write(REG_QCTL_ALL, 32'h31);
    reg_write(qctl_address(5), 32'h20);
    reg_write(qctl_address(11), 32'h40);
    setup_clock(0);
    for (int q = 0; q < 16; q++)
      auto_set.push_back(q);
    fabric_depth = 4 + random_below(60);
    fabric_drain_every = 1 + random_below(3);
    rt_min = 10;
    rt_max = 250;
    doorbell_bound = 5 * 32 + 5 * 16 + 64;
    core_open_limit = 3;
    auto_retry_percent = 20;
    auto_exhaust_percent = 4;
    auto_outside_percent = 5;
    for (int p = 0; p < BANKS; p++) begin
      rsp_mode[p] = 1;
      rsp_ready_percent[p] = 30 + random_below(70);
      drive_gap_percent[p] = random_below(60);
    end
    $display("mixed: fabric buffer %0d beats, drained every %0d cycles", fabric_depth, fabric_drain_every);
    for (int core = 0; core < CORES; core++)
      core_auto[core] = AUTO_SET;
    wait_cycles(300);
    stop_auto();
    for (int p = 0; p < BANKS; p++)
      rsp_mode[p] = 0;
    wait_drain(6000);
    wait_doorbells();
    check_counters();
    print_peaks();
  endtask

  // Walking ones through QCTL and the contexts. The first access to the engine after the reset is a write.
  task automatic register_sweep();
    bit [31:0] pattern;
    reg_write(qctl_address(93), 32'hF1);
    reg_check(qctl_address(93));
    reg_check(REG_ID);
    reg_check(REG_RETRY);
    reg_check(REG_BATCH);
    for (int b = 0; b < 32; b++) begin
      pattern = 32'h1 << b;
      reg_write(qctl_address(b * 8 + 3), pattern);
      reg_check(qctl_address(b * 8 + 3));
    end
    for (int b = 0; b < 32; b++) begin
      pattern = 32'h1 << b;
      reg_write(REG_CTX_HIGH, pattern);
      reg_write(ctx_lo_address(200 + b % 4), ~pattern);
      reg_check(ctx_lo_address(200 + b % 4));
      reg_check(ctx_hi_address(200 + b % 4));
    end
    reg_write(REG_QCTL_ALL, 32'h0);
    reg_check(qctl_address(93));
    reg_check(REG_QCTL_ALL);
  endtask

  // Contexts of every 50th queue; writes to the others are not checked for their address
  task automatic program_spaced_contexts(int generation);
    for (int q = 5; q < QUEUES; q += 50) begin
      reg_write(REG_CTX_HIGH, {12'(q * 3), 12'(q * 16 + 8), 8'h3C});
      reg_write(ctx_lo_address(q), ctx_low_value(q, generation));
    end
  endtask

  // Every queue from every bank, then doorbells by age for each queue with its neighbours idle
  task automatic test_queues();
    int core;
    int queue_index;
    int id;
    int waited;
    setup_clock(1);
    register_sweep();
    program_common(32'h000A_5C31, 4, 1, 16);
    program_spaced_contexts(11);
    reg_write(REG_QCTL_ALL, 32'h31);
    setup_clock(0);
    rt_min = 40;
    rt_max = 40;
    doorbell_bound = 5 * 16 + 5 * QUEUES + 64;

    // Two stores to every queue from every bank, in four rounds of 64 queues per bank, which fill every slot. The
    // first store's completion is held, so the second must wait behind it in its queue, and a tail that was not
    // followed shows as a write out of order. Odd rounds send every first store ahead of the second ones, so the
    // tails take other slot numbers.
    rsp_mode[0] = 3;
    rsp_mode[2] = 3;
    for (int round = 0; round < 4; round++) begin
      hold_completions = 1;
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < 64; k++)
          for (int bank = 0; bank < BANKS; bank++) begin
            queue_index = (64 * (bank + round) + k) % QUEUES;
            core = bank * 16 + (k * 5 + bank + round) % 16;
            if (round % 2 == 0 && pass == 0) begin
              id = store(core, queue_index);
              st_plan_retries[id] = (k % 13 == 0) ? 1 : 0;
              void'(store(core, queue_index));
            end else if (round % 2 == 1) begin
              id = store(core, queue_index);
              if (pass == 0)
                st_plan_retries[id] = (k % 13 == 0) ? 1 : 0;
            end
          end
      waited = 0;
      while (held_writes.size() < BANKS * 64 && waited < 2000) begin
        wait_cycles(8);
        waited += 8;
      end
      wait_cycles(40);
      if (held_writes.size() != BANKS * 64)
        fail($sformatf("queues round %0d: %0d first writes held, expected %0d", round, held_writes.size(), BANKS * 64));
      hold_completions = 0;
      foreach (held_writes[i])
        schedule_completion(held_writes[i], cycle + 1 + i);
      held_writes.delete();
      wait_drain(4000);
      mark($sformatf("queues round %0d done", round));
    end
    rsp_mode[0] = 0;
    rsp_mode[2] = 0;
    wait_doorbells();
    check_counters();

    // One store to each queue of one index parity, so that every queue one index bit away is idle. The busy
    // queues are enabled by their own QCTL write at threshold 15 and wait for their age, and the idle ones are
    // disabled at threshold 0, which acts as 1.
    for (int parity = 0; parity < 2; parity++) begin
      mark($sformatf("age round %0d", parity));
      setup_clock(1);
      reg_write(REG_BATCH, 32'd256);
      reg_write(REG_QCTL_ALL, 32'h00);
      for (int q = 0; q < QUEUES; q++)
        if ($countones(q[7:0]) % 2 == parity)
          reg_write(qctl_address(q), 32'hF1);
      setup_clock(0);
      doorbell_bound = 5 * 256 + 5 * 128 + 64;
      for (int q = 0; q < QUEUES; q++)
        if ($countones(q[7:0]) % 2 == parity)
          void'(store((q % 4) * 16 + (q / 4) % 16, q));
      wait_drain(4000);
      wait_doorbells();
    end
    check_counters();
  endtask

  function automatic bit port_has_store(int port);
    if (drive_state[port] != DRIVE_IDLE)
      return 1;
    for (int c = port * 16; c < port * 16 + 16; c++)
      if (core_fifo[c].size() != 0)
        return 1;
    return 0;
  endfunction

  // Completions held until every slot of every bank holds a write at the fabric
  task automatic fill_banks();
    int waited;
    waited = 0;
    while (held_writes.size() < BANKS * SLOT_LIMIT && waited < 3000) begin
      wait_cycles(8);
      waited += 8;
    end
    wait_cycles(64);
    for (int p = 0; p < BANKS; p++) begin
      if (slot_count[p] != SLOT_LIMIT)
        fail($sformatf("bank %0d used %0d slots with every slot held", p, slot_count[p]));
      if (mesh_req_ready[p] !== 1'b0 && port_has_store(p))
        fail($sformatf("mesh %0d ready with every slot of its bank held and a store waiting", p));
    end
  endtask

  function automatic int store_in_slot(int bank, int slot);
    for (int id = store_count - 1; id >= 0; id--)
      if (st_tag[id] == bank * 128 + slot && store_bank(id) == bank)
        return id;
    return -1;
  endfunction

  // Every slot of every bank holds a store at once, with one more in each mesh adapter, and every write is retried
  // until the limit of 1 ends it. Response channels stall, so each status queue fills. Each later fill needs every
  // slot to have been freed. Then the round-robin pick after a retry.
  task automatic test_slots();
    int id;
    int found;
    int waited;
    int slot10;
    int slot60;
    int start;
    setup_clock(1);
    program_common(32'h000A_5C31, 1, 0, 64);
    program_spaced_contexts(12);
    reg_write(REG_QCTL_ALL, 32'hF1);
    setup_clock(0);
    rt_min = 24;
    rt_max = 24;
    doorbell_bound = 5 * 64 + 5 * QUEUES + 64;

    // In the first fill every retry comes at once at backoff 0. In the second they come one every four cycles at
    // backoff 1, which leaves the port half free, so that every slot's resend is timed against its backoff.
    for (int fill = 0; fill < 2; fill++) begin
      if (fill == 1) begin
        setup_clock(1);
        reg_write(REG_RETRY, 32'h0000_0101);
        setup_clock(0);
        for (int p = 0; p < BANKS; p++) begin
          slot_count[p] = 0;
          for (int s = 0; s < SLOT_LIMIT; s++)
            slot_seen[p][s] = 0;
        end
      end
      hold_completions = 1;
      for (int i = 0; i < SLOT_LIMIT + 8; i++)
        for (int bank = 0; bank < BANKS; bank++) begin
          id = store(bank * 16 + i % 16, (i + 64 * bank) % QUEUES);
          st_plan_retries[id] = 2;
        end
      rsp_mode[0] = 4;
      rsp_mode[1] = 4;
      rsp_mode[2] = 3;
      rsp_mode[3] = 4;
      fill_banks();
      hold_completions = 0;
      foreach (held_writes[i])
        schedule_completion(held_writes[i], cycle + 2 + (fill == 0 ? i : 4 * i));
      held_writes.delete();
      wait_drain(8000);
      for (int p = 0; p < BANKS; p++)
        rsp_mode[p] = 0;
      wait_doorbells();
    end
    mark("last fill");

    // Two stores of every queue, threshold 2, both accepted at once from the top queue down, so that each doorbell
    // is the only one due and lies below the last one sent
    setup_clock(1);
    reg_write(REG_QCTL_ALL, 32'h21);
    setup_clock(0);
    for (int p = 0; p < BANKS; p++) begin
      slot_count[p] = 0;
      for (int s = 0; s < SLOT_LIMIT; s++)
        slot_seen[p][s] = 0;
    end
    hold_completions = 1;
    for (int i = 0; i < SLOT_LIMIT; i++)
      for (int bank = 0; bank < BANKS; bank++)
        void'(store(bank * 16 + (i + 3) % 16, (i + 64 * bank) % QUEUES));
    fill_banks();
    hold_completions = 0;
    for (int q = QUEUES - 1; q >= 0; q--) begin
      found = 0;
      foreach (held_writes[i])
        if (st_queue[held_writes[i]] == q) begin
          schedule_completion(held_writes[i], cycle + 1);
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
    wait_doorbells();
    check_counters();
    mark("pick");

    // Bank 1 fills slots 0 to 60, held at the fabric, so slot 60 is the last pick. Slots 10 and 60 are then retried
    // one cycle apart with one backoff. A common tick counts the backoff, so slot 10 is ready no later than slot 60,
    // and when both are ready the pick after slot 60 goes round to slot 10 first. The second round shifts the
    // retries by half a tick.
    setup_clock(1);
    program_common(32'h000A_5C31, 4, 1, 256);
    reg_write(REG_QCTL_ALL, 32'h11);
    setup_clock(0);
    hold_completions = 1;
    for (int i = 0; i <= 60; i++)
      void'(store(16 + i % 16, 3 * i + 1));
    wait_cycles(400);
    slot10 = store_in_slot(1, 10);
    slot60 = store_in_slot(1, 60);
    if (held_writes.size() != 61 || slot10 < 0 || slot60 < 0 || held_writes[60] != slot60) begin
      fail($sformatf("pick: %0d writes held, slot 10 store %0d, slot 60 store %0d", held_writes.size(), slot10, slot60));
      finish_run();
    end
    st_plan_retries[slot10] = 2;
    st_plan_retries[slot60] = 2;
    start = cycle;
    for (int round = 0; round < 2; round++) begin
      while ((cycle - start) % 8 != 4 * round)
        wait_cycles(1);
      resend_log.delete();
      schedule_completion(slot10, cycle + 1);
      schedule_completion(slot60, cycle + 2);
      wait_cycles(200);
      if (resend_log.size() != 2)
        fail($sformatf("pick round %0d: %0d resends", round + 1, resend_log.size()));
      else if (resend_log[0] != slot10)
        fail($sformatf("pick round %0d: slot 60 resent before slot 10, after a pick of slot 60", round + 1));
    end
    hold_completions = 0;
    foreach (held_writes[i])
      if (held_writes[i] != slot10 && held_writes[i] != slot60)
        schedule_completion(held_writes[i], cycle + 2 + i);
    schedule_completion(slot10, cycle + 80);
    schedule_completion(slot60, cycle + 81);
    held_writes.delete();
    wait_drain(3000);
    wait_doorbells();
    check_counters();
  endtask

  // Background writes from every bank to 60 queues each, every one retried until its limit of 7 ends it, so they
  // take every beat and leave no count
  task automatic background_writes();
    int id;
    for (int i = 0; i < 60; i++)
      for (int bank = 0; bank < BANKS; bank++)
        if (!((bank * 64 + i) inside {held_queues, urgent_queue})) begin
          id = store(bank * 16 + i % 16, bank * 64 + i);
          st_plan_retries[id] = 8;
        end
  endtask

  // Doorbells on a port that writes keep full
  task automatic test_urgent();
    int waited;
    int first;
    int second;
    int bound;
    int accepted;
    int spread [8];
    int doorbells_before;
    int gap;
    int gap_max;
    bit pending;
    setup_clock(1);
    program_common(32'h000A_5C31, 7, 0, 128);
    program_spaced_contexts(13);
    reg_write(REG_QCTL_ALL, 32'hF1);
    setup_clock(0);
    rt_min = 40;
    rt_max = 40;
    doorbell_bound = 5 * 128 + 5 * QUEUES + 64;

    // Queue 169 gets one accept at a time, in three rounds at different phases of the age period, and each
    // doorbell must wait for the urgent rule
    urgent_queue = 169;
    background_writes();
    wait_cycles(300);
    urgent_check = 1;
    for (int round = 0; round < 3; round++) begin
      void'(store(5, urgent_queue));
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
    wait_doorbells();
    mark("spare");

    // An urgent doorbell behind an ordinary one. Queue 169 is accepted first and falls due by age, and queue 77,
    // with threshold 1, is accepted two age periods minus 40 cycles later, so its doorbell is found first and waits
    // for a free beat that the full port never gives. Queue 169 turns urgent four to five periods after its accept,
    // and must then go ahead of writes within five beats for each of the two queues, plus 64 cycles.
    setup_clock(1);
    reg_write(qctl_address(77), 32'h11);
    setup_clock(0);
    held_queues = '{169, 77};
    first = store(40, 169);
    second = store(20, 77);
    background_writes();
    wait_cycles(400);
    if (held_writes.size() != 2)
      fail($sformatf("spare: %0d writes held, expected 2", held_writes.size()));
    held_writes.delete();
    urgent_rounds = 0;
    urgent_check = 1;
    doorbells_before = queue_doorbells[169];
    schedule_completion(first, cycle + 1);
    wait_cycles(2 * 128 - 40);
    schedule_completion(second, cycle + 1);
    bound = 5 * 128 + 5 * 2 + 64;
    accepted = st_end_cycle[first];
    while (queue_doorbells[169] == doorbells_before && cycle - accepted <= bound)
      wait_cycles(1);
    if (last_idle_cycle > accepted)
      fail($sformatf("spare: idle beat %0d cycles after the accept of queue 169, so the port was not full",
                     last_idle_cycle - accepted));
    if (queue_doorbells[169] == doorbells_before)
      fail($sformatf("spare: no doorbell of queue 169 within %0d cycles of its accept, with the port full", bound));
    urgent_check = 0;
    held_queues.delete();
    wait_drain(12000);
    wait_doorbells();
    mark("spacing");

    // Eight queues accepted together behind full-port traffic turn urgent on the same ticks, and their doorbells
    // must go ahead of writes at most once in five beats
    urgent_queue = -1;
    for (int k = 0; k < 8; k++) begin
      spread[k] = 7 + 32 * k;
      held_queues.push_back(spread[k]);
      void'(store(k * 8 + 1, spread[k]));
    end
    background_writes();
    wait_cycles(400);
    if (held_writes.size() != 8)
      fail($sformatf("spacing: %0d writes held, expected 8", held_writes.size()));
    foreach (held_writes[i])
      schedule_completion(held_writes[i], cycle + 1 + i);
    held_writes.delete();
    spacing_check = 1;
    spacing_doorbells = 0;
    spacing_accept = 0;
    waited = 0;
    gap_max = 0;
    do begin
      wait_cycles(1);
      waited++;
      pending = 0;
      foreach (spread[k])
        if (queue_doorbells[spread[k]] == 0) begin
          pending = 1;

          // Ages count common ticks, so a queue whose count left zero no later than that of the last urgent
          // doorbell is urgent as well, and waits only for the one-in-five rule
          if (spacing_doorbells > 0 && model.uncovered(spread[k]) > 0
              && model.oldest_uncovered(spread[k]) <= spacing_accept) begin
            gap = cycle - last_doorbell_cycle;
            if (gap > gap_max)
              gap_max = gap;
          end
        end
    end while (pending && waited < 5 * 128 + 5 * 8 + 64);
    spacing_check = 0;
    $display("spacing: %0d doorbells went ahead of writes, an urgent doorbell waited at most %0d cycles after the one before it",
             spacing_doorbells, gap_max);
    if (gap_max > URGENT_GAP)
      fail($sformatf("spacing: an urgent doorbell waited %0d cycles after the one before it, with writes behind it", gap_max));
    if (pending)
      fail("spacing: a doorbell of the eight queues did not come with the port full");
    if (spacing_doorbells < 4)
      fail($sformatf("spacing: only %0d doorbells went ahead of writes, so their spacing was not tested", spacing_doorbells));
    held_queues.delete();
    wait_drain(12000);
    wait_doorbells();
    check_counters();
  endtask

  // Doorbell of one queue after a given count of them; -1 if none came within the wait
  task automatic wait_queue_doorbell(int queue_index, int count, int timeout, output int seen);
    int waited;
    waited = 0;
    while (queue_doorbells[queue_index] < count && waited < timeout) begin
      wait_cycles(1);
      waited++;
    end
    seen = (queue_doorbells[queue_index] >= count) ? queue_doorbell_cycle[queue_index] : -1;
  endtask

  // Stores whose writes are held at the fabric until the test completes them at chosen cycles
  task automatic hold_stores(int queues [$], output int ids [$]);
    int waited;
    held_queues = queues;
    held_writes.delete();
    foreach (queues[i])
      ids.push_back(store((i % BANKS) * 16 + 8 + i / BANKS % 8, queues[i]));
    waited = 0;
    while (held_writes.size() < queues.size() && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (held_writes.size() != queues.size())
      fail($sformatf("%0d writes held, expected %0d", held_writes.size(), queues.size()));
    held_writes.delete();
  endtask

  task automatic complete_at(int id, int due);
    while (cycle < due - 1)
      wait_cycles(1);
    schedule_completion(id, due);
  endtask

  task automatic expect_no_doorbell(int queues [$], int counts_before [$], string what);
    foreach (queues[i])
      if (queue_doorbells[queues[i]] != counts_before[i])
        fail($sformatf("%s: %0d doorbells of queue %0d while BATCH is 0, below its threshold",
                       what, queue_doorbells[queues[i]] - counts_before[i], queues[i]));
  endtask

  // BATCH written to 0 turns the batch age off. Ages hold and resume with the next nonzero write, which gives
  // one tick at once and then one every period.
  task automatic test_batch_off();
    localparam int PERIOD = 128;
    int ids [$];
    int quiet [$];
    int counts [$];
    int urgent_set [$];
    int restart;
    int zero_ack;
    int doorbell_a;
    int doorbell_b;
    int doorbell_c;
    int due_doorbell;
    int waiting [$];
    int id;
    int waited;
    bit pending;
    setup_clock(1);
    program_common(32'h000B_A7C0, 3, 0, PERIOD);
    program_spaced_contexts(14);
    reg_write(REG_QCTL_ALL, 32'hF1);
    reg_write(qctl_address(105), 32'h21);
    setup_clock(0);
    rt_min = 40;
    rt_max = 40;
    doorbell_bound = 5 * 4096;
    prompt_check = 1;

    // Doorbells counted from here, since the doorbell run comes first
    for (int q = 0; q < QUEUES; q++)
      queue_doorbells[q] = 0;

    // Ticks restarted by a write after 0, so that their phase is known to within the register crossing.
    // Queue 5 is accepted 40 cycles after it and queue 55 one period later, so that when BATCH is written to 0
    // two and a half periods after it, queue 5 has age 2 and queue 55 age 1.
    mark("hold");
    quiet = '{5, 55, 105, 105, 105};
    hold_stores(quiet, ids);
    reg_write(REG_BATCH, 32'd0);
    reg_write(REG_BATCH, PERIOD);
    restart = ack_rise_cycle;
    complete_at(ids[0], restart + 40);
    complete_at(ids[1], restart + PERIOD + 40);
    while (cycle < restart + 2 * PERIOD + 10)
      wait_cycles(1);
    if (queue_doorbells[5] != 0 || queue_doorbells[55] != 0)
      fail("hold: a doorbell of queue 5 or 55 before their ages reached 3");
    reg_write(REG_BATCH, 32'd0);
    zero_ack = ack_rise_cycle;
    $display("batch_off: ticks restarted at ack %0d, BATCH 0 acknowledged %0d cycles later", restart, zero_ack - restart);

    // Queue 105 at threshold 2: two accepts give a doorbell, the third waits with age 0
    complete_at(ids[2], zero_ack + 20);
    complete_at(ids[3], zero_ack + 30);
    wait_queue_doorbell(105, 1, 200, doorbell_c);
    if (doorbell_c < 0)
      fail("hold: no doorbell of queue 105 at its threshold of 2 with BATCH at 0");
    else
      $display("batch_off: threshold doorbell of queue 105 %0d cycles after its second accept", doorbell_c - st_end_cycle[ids[3]]);
    complete_at(ids[4], zero_ack + 300);
    held_queues.delete();
    counts = '{queue_doorbells[5], queue_doorbells[55], queue_doorbells[105]};
    quiet = '{5, 55, 105};
    wait_cycles(4 * PERIOD);
    expect_no_doorbell(quiet, counts, "hold");
    if (model.uncovered(5) != 1 || model.uncovered(55) != 1 || model.uncovered(105) != 1)
      fail($sformatf("hold: queues 5, 55 and 105 have %0d, %0d and %0d writes without a doorbell, expected 1 each",
                     model.uncovered(5), model.uncovered(55), model.uncovered(105)));

    // A nonzero write: queue 5 is due on the tick that comes at once, queue 55 one period later and queue 105
    // two periods later, each on a quiet port and so exactly one period apart
    mark("resume");
    reg_write(REG_BATCH, PERIOD);
    restart = ack_rise_cycle;
    wait_queue_doorbell(5, counts[0] + 1, 64, doorbell_a);
    wait_queue_doorbell(55, counts[1] + 1, PERIOD + 64, doorbell_b);
    wait_queue_doorbell(105, counts[2] + 1, PERIOD + 64, doorbell_c);
    if (doorbell_a >= 0 && doorbell_b >= 0 && doorbell_c >= 0)
      $display("batch_off: after BATCH %0d was acknowledged, doorbells of queues 5, 55 and 105 at %0d, %0d and %0d cycles",
               PERIOD, doorbell_a - restart, doorbell_b - restart, doorbell_c - restart);
    if (doorbell_a < 0 || doorbell_b < 0 || doorbell_c < 0)
      fail("resume: a doorbell of queue 5, 55 or 105 did not come after BATCH turned nonzero");
    else if (doorbell_a - restart < RESUME_EARLIEST || doorbell_a - restart > RESUME_LATEST)
      fail($sformatf("resume: doorbell of queue 5 (age 2) at %0d cycles after the acknowledge, expected %0d to %0d",
                     doorbell_a - restart, RESUME_EARLIEST, RESUME_LATEST));
    else if (doorbell_b - doorbell_a != PERIOD || doorbell_c - doorbell_a != 2 * PERIOD)
      fail($sformatf("resume: doorbells of queues 55 (age 1) and 105 (age 0) %0d and %0d cycles after that of queue 5, expected %0d and %0d",
                     doorbell_b - doorbell_a, doorbell_c - doorbell_a, PERIOD, 2 * PERIOD));
    wait_drain(2000);
    wait_doorbells();
    prompt_check = 0;

    // Thirty-two queues turn urgent on one tick behind a port that writes retried to their limit of 3 keep full,
    // and queue 155, accepted two periods later, is due on the same tick. BATCH 0 then lands while the urgent
    // doorbells still go out one in five beats: they carry on, and queue 155 stays due but not urgent, so it
    // waits until the writes leave a beat free.
    mark("full port");
    for (int bank = 0; bank < BANKS; bank++)
      for (int i = 32; i < 40; i++)
        urgent_set.push_back(bank * 64 + i);
    quiet = urgent_set;
    quiet.push_back(155);
    hold_stores(quiet, ids);
    held_queues = quiet;
    background_writes();
    wait_cycles(300);
    reg_write(REG_BATCH, 32'd0);
    reg_write(REG_BATCH, PERIOD);
    restart = ack_rise_cycle;
    foreach (urgent_set[i])
      complete_at(ids[i], restart + 40 + i);
    complete_at(ids[urgent_set.size()], restart + 2 * PERIOD + 40);
    waited = 0;
    pending = 1;
    while (pending && waited < 6 * PERIOD) begin
      wait_cycles(1);
      waited++;
      foreach (urgent_set[i])
        if (queue_doorbells[urgent_set[i]] != 0)
          pending = 0;
    end
    if (pending)
      fail("full port: no urgent doorbell within six periods");
    reg_write(REG_BATCH, 32'd0);
    zero_ack = ack_rise_cycle;
    if (last_idle_cycle > restart + 40)
      fail($sformatf("full port: idle beat at cycle %0d, so the port was not full", last_idle_cycle));
    foreach (urgent_set[i])
      if (queue_doorbells[urgent_set[i]] == 0)
        waiting.push_back(urgent_set[i]);
    $display("batch_off: %0d of %0d urgent doorbells still waiting when BATCH 0 was acknowledged",
             waiting.size(), urgent_set.size());
    if (waiting.size() < 4)
      fail("full port: fewer than four urgent doorbells waited for BATCH 0, so the held urgency was not tested");
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      pending = 0;
      foreach (urgent_set[i])
        if (queue_doorbells[urgent_set[i]] == 0)
          pending = 1;
    end while (pending && waited < urgent_set.size() * URGENT_GAP + 64);
    if (pending)
      fail("full port: an urgent doorbell did not go ahead of writes after BATCH 0");
    if (last_idle_cycle > zero_ack)
      fail("full port: idle beat while the urgent doorbells went out");
    $display("batch_off: the last urgent doorbell went %0d cycles after BATCH 0 was acknowledged", last_doorbell_cycle - zero_ack);

    // Queue 155 goes only once the writes are over, seen as a free beat just after its doorbell
    wait_queue_doorbell(155, 1, 8000, due_doorbell);
    while (last_idle_cycle < due_doorbell && cycle < due_doorbell + 2 * DOORBELL_PROMPT)
      wait_cycles(1);
    if (due_doorbell < 0)
      fail("full port: no doorbell of queue 155");
    else if (due_doorbell - zero_ack < 2 * PERIOD || last_idle_cycle - due_doorbell > DOORBELL_PROMPT)
      fail($sformatf("full port: the due doorbell of queue 155 went ahead of writes %0d cycles after BATCH 0 was acknowledged",
                     due_doorbell - zero_ack));
    else
      $display("batch_off: doorbell of queue 155 %0d cycles after BATCH 0 was acknowledged, next free beat %0d cycles after it",
               due_doorbell - zero_ack, last_idle_cycle - due_doorbell);
    held_queues.delete();
    wait_drain(12000);
    wait_doorbells();

    // A queue counting when the reg_clk domain is reset: BATCH stays 0 and the age stays off
    mark("reg_clk reset");
    prompt_check = 1;
    id = store(9, 5);
    wait_status(id, 400);
    counts = '{queue_doorbells[5]};
    quiet = '{5};
    reg_reset_pulse(1, 2);
    reg_check(REG_ID);
    reg_check(REG_BATCH);
    wait_cycles(3 * PERIOD);
    expect_no_doorbell(quiet, counts, "reg_clk reset");

    // clk reset with BATCH at 0: the first access reads ID, BATCH then reads its reset value and the age runs
    mark("clk reset");
    prompt_check = 0;
    fork
      clk_reset(24);
      begin
        wait_cycles(12);
        reg_check(REG_ID);
      end
    join
    reg_check(REG_BATCH);
    wait_link();
    prompt_check = 1;
    program_spaced_contexts(15);
    reg_write(REG_QCTL_ALL, 32'hF1);
    id = store(9, 5);
    wait_status(id, 400);
    doorbell_bound = 3 * 256 + DOORBELL_PROMPT + 64;
    wait_doorbells();
    prompt_check = 0;
    check_counters();
  endtask

  // ID in the first access after power-on and after each reset alone
  task automatic test_revision();
    reg_check(REG_ID);
    reg_check(REG_BATCH);
    reg_write(REG_ID, 32'h4C49_0001);
    reg_write(REG_BATCH, 32'd0);
    reg_check(REG_ID);
    reg_check(REG_BATCH);
    reg_reset_pulse(2, 2);
    reg_check(REG_ID);
    reg_check(REG_BATCH);
    fork
      clk_reset(16);
      begin
        wait_cycles(6);
        reg_check(REG_ID);
      end
    join
    reg_check(REG_BATCH);
    wait_link();
    reg_check(REG_ID);
  endtask

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 80;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail("watchdog: the run did not finish");
    report_stuck();
    finish_run();
  end

  initial begin
    errors = 0;
    seed = 1;
    trace_store = -1;
    void'($value$plusargs("setup_stretch=%d", setup_stretch));
    void'($value$plusargs("trace_store=%d", trace_store));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    bench_init();
    $display("test %s seed %0d period %0d ps", test_name, seed, period_ps);
    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "order":     test_order();
      "clk_reset": test_clk_reset();
      "reg_reset": test_reg_reset();
      "limits":    test_limits();
      // The two runs of release 1.1 ride on the runs of their registers,
      // since the sign-off bench takes twelve runs at most
      "registers": begin
        test_registers();
        test_revision();
      end
      "doorbell": begin
        test_doorbell();
        test_batch_off();
      end
      "mixed":     test_mixed();
      "random":    test_random();
      "queues":    test_queues();
      "slots":     test_slots();
      "urgent":    test_urgent();
      "batch_off": test_batch_off();
      "revision":  test_revision();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d stores, %0d statuses, %0d writes, %0d resends, %0d doorbells, %0d cycles",
             test_name, store_count, statuses_received, fabric_writes, fabric_resends, fabric_doorbells, cycle);
    finish_run();
  end

endmodule
