// Unit testbench of one slot bank: a core driver, an engine model and a scoreboard
`timescale 1ns/1ps

module slot_bank_tb;

    localparam int SLOTS = 128;
    localparam int MAX_STORES = 8192;
    localparam real PERIOD = 0.833;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         mesh_req_valid = 1'b0;
    wire          mesh_req_ready;
    logic [255:0] mesh_req_data = '0;
    logic [51:0]  mesh_req_addr = '0;
    logic [5:0]   mesh_req_core = '0;
    logic         mesh_req_last = 1'b0;
    wire          mesh_rsp_valid;
    logic         mesh_rsp_ready = 1'b1;
    wire  [5:0]   mesh_rsp_core;
    wire  [15:0]  mesh_rsp_status;
    wire          iss_valid;
    wire  [255:0] iss_data;
    wire  [11:0]  iss_addr;
    wire  [7:0]   iss_queue;
    wire  [6:0]   iss_slot;
    wire          iss_reject;
    wire          iss_last;
    logic         iss_credit = 1'b0;
    logic         cpl_valid = 1'b0;
    logic [6:0]   cpl_slot = '0;
    logic [1:0]   cpl_code = '0;
    logic [31:0]  cfg_window = 32'h0000_0ABC;
    logic [3:0]   cfg_retry_limit = 4'd4;
    logic [7:0]   cfg_backoff = 8'd4;
    wire          evt_tail_drop;
    wire  [5:0]   scan_out;

    slot_bank dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (6'd0),
        .scan_out        (scan_out),
        .mesh_req_valid  (mesh_req_valid),
        .mesh_req_ready  (mesh_req_ready),
        .mesh_req_data   (mesh_req_data),
        .mesh_req_addr   (mesh_req_addr),
        .mesh_req_core   (mesh_req_core),
        .mesh_req_last   (mesh_req_last),
        .mesh_rsp_valid  (mesh_rsp_valid),
        .mesh_rsp_ready  (mesh_rsp_ready),
        .mesh_rsp_core   (mesh_rsp_core),
        .mesh_rsp_status (mesh_rsp_status),
        .iss_valid       (iss_valid),
        .iss_data        (iss_data),
        .iss_addr        (iss_addr),
        .iss_queue       (iss_queue),
        .iss_slot        (iss_slot),
        .iss_reject      (iss_reject),
        .iss_last        (iss_last),
        .iss_credit      (iss_credit),
        .cpl_valid       (cpl_valid),
        .cpl_slot        (cpl_slot),
        .cpl_code        (cpl_code),
        .cfg_window      (cfg_window),
        .cfg_retry_limit (cfg_retry_limit),
        .cfg_backoff     (cfg_backoff),
        .evt_tail_drop   (evt_tail_drop)
    );

    always #(PERIOD / 2.0) clk = ~clk;

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("BENCH ERROR at cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // Store records
    localparam int ST_SENT     = 0;
    localparam int ST_ISSUED   = 1;
    localparam int ST_BACKOFF  = 2;
    localparam int ST_TERMINAL = 3;
    localparam int ST_DONE     = 4;

    int          store_count = 0;
    int          first_live = 0;
    int          st_core [MAX_STORES];
    logic [51:0] st_addr [MAX_STORES];
    int          st_queue [MAX_STORES];
    bit          st_reject [MAX_STORES];
    int          st_state [MAX_STORES];
    int          st_slot [MAX_STORES];
    int          st_retries [MAX_STORES];
    int          st_result [MAX_STORES];
    int          st_plan_retries [MAX_STORES];
    int          st_plan_code [MAX_STORES];
    int          st_cpl_cycle [MAX_STORES];
    int          st_issue_cycle [MAX_STORES];
    int          st_issues [MAX_STORES];
    bit          st_taken [MAX_STORES];

    function automatic logic [255:0] beat_pattern(input int id, input int half);
        logic [255:0] value;
        for (int word = 0; word < 8; word++) begin
            value[word*32 +: 32] = id * 16 + half * 8 + word;
        end
        return value;
    endfunction

    function automatic int id_of_beat(input logic [255:0] value);
        return int'(value[31:0]) / 16;
    endfunction

    // Core driver: call at a falling edge
    int second_stalls = 0;
    int current_store = -1;

    task automatic send_beat(input int id, input int half, input bit last);
        mesh_req_valid = 1'b1;
        mesh_req_data = beat_pattern(id, half);
        mesh_req_last = last;
        if (half == 0) begin
            mesh_req_addr = st_addr[id];
            mesh_req_core = st_core[id][5:0];
        end else begin
            mesh_req_addr = '1;
            mesh_req_core = '1;
        end
        do begin
            @(posedge clk);
            if (half == 1 && id == current_store && !mesh_req_ready) begin
                second_stalls++;
            end
        end while (!mesh_req_ready);
        @(negedge clk);
        mesh_req_valid = 1'b0;
    endtask

    function automatic int new_store(input int core, input int queue, input bit outside, input int plan_retries, input int plan_code);
        int id;
        id = store_count;
        store_count++;
        st_core[id] = core;
        st_queue[id] = queue;
        st_reject[id] = outside;
        st_addr[id] = {cfg_window ^ (outside ? 32'd1 << $urandom_range(31, 0) : 32'd0), queue[7:0], 12'(id * 64)};
        st_state[id] = ST_SENT;
        st_slot[id] = -1;
        st_retries[id] = 0;
        st_result[id] = -1;
        st_plan_retries[id] = plan_retries;
        st_plan_code[id] = outside ? 3 : plan_code;
        st_cpl_cycle[id] = -1;
        st_issue_cycle[id] = -1;
        st_issues[id] = 0;
        st_taken[id] = 1'b0;
        return id;
    endfunction

    task automatic send_store(input int id, input int gap);
        current_store = id;
        send_beat(id, 0, 1'b0);
        st_taken[id] = 1'b1;
        repeat (gap) @(negedge clk);
        send_beat(id, 1, 1'b1);
    endtask

    task automatic store(input int core, input int queue, input int gap, output int id);
        id = new_store(core, queue, 1'b0, 0, 0);
        send_store(id, gap);
    endtask

    // Engine model: issue beats, credits and completions
    bit          auto_complete = 1'b1;
    int          cpl_delay_min = 4;
    int          cpl_delay_max = 40;
    int          credit_delay_min = 0;
    int          credit_spacing = 0;
    int          credit_at;
    int          credit_delay_max = 3;
    int          beat_phase = 0;
    int          beat_id = -1;
    logic [11:0] beat_addr;
    int          beat_slot;
    int          beats_held = 0;
    int          credit_due [$];
    int          cpl_due_cycle [$];
    int          cpl_due_id [$];
    int          last_issue_id = -1;
    bit          backoff_bound = 1'b0;

    always @(posedge clk) begin
        if (rst_n && iss_valid) begin
            beats_held++;
            if (beats_held > 8) begin
                fail("more issue beats than engine credits");
            end
            credit_at = cycle + 1 + $urandom_range(credit_delay_max, credit_delay_min);
            if (credit_due.size() > 0 && credit_at < credit_due[$] + credit_spacing) begin
                credit_at = credit_due[$] + credit_spacing;
            end
            credit_due.push_back(credit_at);
            if (beat_phase == 0) begin
                beat_id = id_of_beat(iss_data);
                beat_addr = iss_addr;
                beat_slot = int'(iss_slot);
                if (iss_last) begin
                    fail("iss_last on beat 0");
                end
                if (beat_id < 0 || beat_id >= store_count) begin
                    fail("issue of an unknown store");
                end else begin
                    check_issue(beat_id);
                end
                beat_phase = 1;
            end else begin
                if (!iss_last) begin
                    fail("beat 1 without iss_last");
                end
                if (iss_data !== beat_pattern(beat_id, 1)) begin
                    fail($sformatf("beat 1 data of store %0d", beat_id));
                end
                if (iss_addr !== beat_addr || int'(iss_slot) != beat_slot) begin
                    fail("address or slot changed between beats");
                end
                beat_phase = 0;
            end
        end else if (rst_n && beat_phase == 1) begin
            fail("beat 1 missing");
            beat_phase = 0;
        end
    end

    task automatic check_issue(input int id);
        if (iss_data !== beat_pattern(id, 0)) begin
            fail($sformatf("beat 0 data of store %0d", id));
        end
        if (iss_addr !== st_addr[id][11:0]) begin
            fail($sformatf("address of store %0d", id));
        end
        if (int'(iss_queue) != st_queue[id]) begin
            fail($sformatf("queue of store %0d", id));
        end
        if (iss_reject !== st_reject[id]) begin
            fail($sformatf("reject flag of store %0d", id));
        end
        if (st_state[id] != ST_SENT && st_state[id] != ST_BACKOFF) begin
            fail($sformatf("store %0d issued in state %0d", id, st_state[id]));
        end
        if (st_state[id] == ST_BACKOFF) begin
            int wait_cycles;
            wait_cycles = cycle - st_cpl_cycle[id];
            if (int'(iss_slot) != st_slot[id]) begin
                fail($sformatf("store %0d retried from another slot", id));
            end
            if (wait_cycles < 8 * int'(cfg_backoff) + 6 || (backoff_bound && wait_cycles > 8 * int'(cfg_backoff) + 13)) begin
                fail($sformatf("store %0d retried %0d cycles after its completion, backoff %0d", id, wait_cycles, cfg_backoff));
            end
        end
        for (int other = first_live; other < id; other++) begin
            if (st_taken[other] && st_queue[other] == st_queue[id] && st_state[other] < ST_TERMINAL) begin
                fail($sformatf("store %0d issued before store %0d of queue %0d ended", id, other, st_queue[id]));
            end
        end
        for (int other = first_live; other < store_count; other++) begin
            if (other != id && st_slot[other] == int'(iss_slot) && st_state[other] < ST_DONE && st_state[other] != ST_SENT) begin
                fail($sformatf("slot %0d of store %0d also held by store %0d", iss_slot, id, other));
            end
        end
        st_state[id] = ST_ISSUED;
        st_slot[id] = int'(iss_slot);
        st_issues[id]++;
        st_issue_cycle[id] = cycle;
        last_issue_id = id;
        if (auto_complete) begin
            cpl_due_cycle.push_back(cycle + $urandom_range(cpl_delay_max, cpl_delay_min));
            cpl_due_id.push_back(id);
        end
    endtask

    // Credits and completions are driven at the falling edge. While credits are held, only
    // the number released goes back, whenever it is due.
    bit credit_hold = 1'b0;
    int credit_release = 0;

    always @(negedge clk) begin
        iss_credit = 1'b0;
        if (credit_due.size() > 0 && (credit_hold ? credit_release > 0 : credit_due[0] <= cycle)) begin
            void'(credit_due.pop_front());
            iss_credit = 1'b1;
            beats_held--;
            if (credit_hold) begin
                credit_release--;
            end
        end
    end

    int cpl_pending_id = -1;
    int cpl_timed_id = -1;
    int cpl_timed_cycle = -1;

    always @(negedge clk) begin
        cpl_valid = 1'b0;
        if (cpl_timed_id >= 0 && cycle == cpl_timed_cycle) begin
            drive_completion(cpl_timed_id);
            cpl_timed_id = -1;
        end else if (cpl_pending_id >= 0) begin
            drive_completion(cpl_pending_id);
            cpl_pending_id = -1;
        end else if (auto_complete && rst_n) begin
            for (int entry = 0; entry < cpl_due_cycle.size(); entry++) begin
                if (cpl_due_cycle[entry] <= cycle) begin
                    drive_completion(cpl_due_id[entry]);
                    cpl_due_cycle.delete(entry);
                    cpl_due_id.delete(entry);
                    break;
                end
            end
        end
    end

    // The code follows the store's plan: retries first, then its final code
    task automatic drive_completion(input int id);
        int code;
        code = (st_retries[id] < st_plan_retries[id]) ? 1 : st_plan_code[id];
        cpl_valid = 1'b1;
        cpl_slot = 7'(st_slot[id]);
        cpl_code = 2'(code);
        st_cpl_cycle[id] = cycle;
        if (code == 1 && st_retries[id] < int'(cfg_retry_limit)) begin
            st_retries[id]++;
            st_state[id] = ST_BACKOFF;
        end else begin
            st_state[id] = ST_TERMINAL;
            st_result[id] = code;
        end
    endtask

    // Manual completion for directed cases, sampled by the bank at the second rising edge
    task automatic complete(input int id);
        cpl_pending_id = id;
        @(negedge clk);
    endtask

    // Statuses
    bit       rsp_was_stalled = 1'b0;
    logic [21:0] rsp_stalled_value;
    int       statuses = 0;

    always @(posedge clk) begin
        if (rst_n && mesh_rsp_valid) begin
            if (rsp_was_stalled && {mesh_rsp_core, mesh_rsp_status} !== rsp_stalled_value) begin
                fail("status changed while not taken");
            end
            if (mesh_rsp_ready) begin
                check_status();
                rsp_was_stalled = 1'b0;
            end else begin
                rsp_was_stalled = 1'b1;
                rsp_stalled_value = {mesh_rsp_core, mesh_rsp_status};
            end
        end else begin
            if (rsp_was_stalled && rst_n) begin
                fail("response valid dropped before ready");
            end
            rsp_was_stalled = 1'b0;
        end
    end

    task automatic check_status();
        int queue;
        int found;
        queue = int'(mesh_rsp_status[15:8]);
        found = -1;
        for (int id = first_live; id < store_count; id++) begin
            if (st_taken[id] && st_core[id] == int'(mesh_rsp_core) && st_queue[id] == queue && st_state[id] != ST_DONE) begin
                found = id;
                break;
            end
        end
        if (found < 0) begin
            fail($sformatf("status %h for core %0d matches no store", mesh_rsp_status, mesh_rsp_core));
        end else if (st_state[found] != ST_TERMINAL) begin
            fail($sformatf("status for core %0d queue %0d out of order or early (store %0d)", mesh_rsp_core, queue, found));
        end else begin
            if (int'(mesh_rsp_status[7:4]) != st_retries[found] || int'(mesh_rsp_status[3:0]) != st_result[found]) begin
                fail($sformatf("store %0d status %h, expected retries %0d result %0d", found, mesh_rsp_status, st_retries[found], st_result[found]));
            end
            st_state[found] = ST_DONE;
            statuses++;
        end
    endtask

    // Mesh port rules
    int live_stores;
    bit expect_second = 1'b0;
    int reset_edges = 0;

    // The bank registers its reset pin and its ready flop has a synchronous reset, so ready is
    // low from the third edge in reset
    always @(posedge clk) begin
        if (!rst_n) begin
            if (mesh_req_ready && reset_edges >= 2) begin
                fail("ready high in reset");
            end
            reset_edges++;
            expect_second = 1'b0;
        end else begin
            reset_edges = 0;
        end
        if (rst_n && mesh_req_valid && mesh_req_ready) begin
            if (!expect_second && !mesh_req_last) begin
                live_stores = 0;
                for (int id = first_live; id < store_count; id++) begin
                    if (st_taken[id] && st_state[id] != ST_DONE) begin
                        live_stores++;
                    end
                end
                if (live_stores >= SLOTS) begin
                    fail("first beat taken with no slot free");
                end
                expect_second = 1'b1;
            end else begin
                expect_second = 1'b0;
            end
        end
    end

    // No control output is unknown once the reset has acted
    int reset_age = 0;

    always @(posedge clk) begin
        reset_age <= rst_n ? reset_age + 1 : 0;
        if (reset_age > 1 && (^{mesh_req_ready, mesh_rsp_valid, iss_valid, iss_last, evt_tail_drop}) === 1'bx) begin
            fail($sformatf("control output unknown after reset: ready %b rsp %b iss %b last %b drop %b", mesh_req_ready, mesh_rsp_valid, iss_valid, iss_last, evt_tail_drop));
        end
    end

    int tail_drops = 0;

    always @(posedge clk) begin
        if (rst_n && evt_tail_drop) begin
            tail_drops++;
        end
    end

    // Helpers
    task automatic reset_bank();
        @(negedge clk);
        rst_n = 1'b0;
        mesh_req_valid = 1'b0;
        repeat (4) @(negedge clk);
        credit_due.delete();
        cpl_due_cycle.delete();
        cpl_due_id.delete();
        beats_held = 0;
        beat_phase = 0;
        cpl_pending_id = -1;
        for (int id = first_live; id < store_count; id++) begin
            st_state[id] = ST_DONE;
        end
        first_live = store_count;
        rst_n = 1'b1;
        @(negedge clk);
    endtask

    task automatic wait_issued(input int id, input int limit);
        int start;
        start = cycle;
        while (st_issues[id] == 0 && cycle - start < limit) begin
            @(negedge clk);
        end
        if (st_issues[id] == 0) begin
            fail($sformatf("store %0d not issued within %0d cycles", id, limit));
        end
    endtask

    task automatic wait_state(input int id, input int state, input int limit);
        int start;
        start = cycle;
        while (st_state[id] != state && cycle - start < limit) begin
            @(negedge clk);
        end
        if (st_state[id] != state) begin
            fail($sformatf("store %0d not in state %0d within %0d cycles", id, state, limit));
        end
    endtask

    task automatic drain(input int limit);
        int start;
        bit busy;
        start = cycle;
        do begin
            @(negedge clk);
            busy = 1'b0;
            for (int id = first_live; id < store_count; id++) begin
                if (st_taken[id] && st_state[id] != ST_DONE) begin
                    busy = 1'b1;
                end
            end
        end while (busy && cycle - start < limit);
        if (busy) begin
            fail("stores still in the bank after draining");
            for (int id = first_live; id < store_count; id++) begin
                if (st_taken[id] && st_state[id] != ST_DONE) begin
                    $display("  store %0d queue %0d state %0d slot %0d", id, st_queue[id], st_state[id], st_slot[id]);
                end
            end
        end
    endtask

    // Directed cases
    int latency_worst = 0;

    task automatic case_basic();
        int id;
        $display("case: allocation and issue");
        reset_bank();
        auto_complete = 1'b1;
        for (int n = 0; n < 12; n++) begin
            store(n, 40 + n, n % 3, id);
        end
        drain(2000);
    endtask

    task automatic case_link();
        int first;
        int second;
        int third;
        int latency;
        $display("case: linking behind a tail");
        reset_bank();
        auto_complete = 1'b0;
        store(1, 5, 0, first);
        store(1, 5, 0, second);
        store(2, 5, 2, third);
        wait_issued(first, 50);
        repeat (40) @(negedge clk);
        if (st_issues[second] != 0 || st_issues[third] != 0) begin
            fail("a store issued while its queue had one outstanding");
        end
        complete(first);
        wait_issued(second, 50);
        latency = st_issue_cycle[second] - st_cpl_cycle[first] - 1;
        $display("  completion register to beat 0 register: %0d cycles", latency);
        if (latency != 4) begin
            fail($sformatf("completion to dependent beat 0 took %0d cycles, plan 4", latency));
        end
        latency_worst = latency;
        repeat (20) @(negedge clk);
        complete(second);
        wait_issued(third, 50);
        complete(third);
        drain(200);
    endtask

    task automatic case_same_cycle();
        int older;
        int newer;
        int offset;
        int gap;
        $display("case: completion of the tail next to an allocation");
        for (int step = 0; step < 21; step++) begin
            offset = step % 7 - 3;
            gap = step / 7;
            reset_bank();
            auto_complete = 1'b0;
            store(4, 9, 0, older);
            wait_issued(older, 50);
            repeat (4) @(negedge clk);
            newer = new_store(5, 9, 1'b0, 0, 0);

            // The first beat is sampled at the edge labelled cycle + 3 and its link decided in the
            // cycle after the next edge, in which a completion sampled at cycle + 4 is applied.
            // With a gap between the beats, later offsets release the store as its second beat
            // arrives.
            cpl_timed_cycle = cycle + 4 + offset;
            cpl_timed_id = older;
            repeat (3) @(negedge clk);
            send_store(newer, gap);
            wait (cpl_timed_id < 0);
            wait_issued(newer, 60);
            if (offset == 0 && st_issue_cycle[newer] - st_cpl_cycle[older] > 8 + gap) begin
                fail("store allocated with its tail's completion waited");
            end
            complete(newer);
            drain(200);
        end
    endtask

    task automatic case_retry();
        int tries;
        int behind;
        int once;
        $display("case: retry to the limit");
        reset_bank();
        backoff_bound = 1'b1;
        auto_complete = 1'b1;
        cpl_delay_min = 4;
        cpl_delay_max = 12;
        for (int backoff = 0; backoff < 4; backoff++) begin
            cfg_retry_limit = 4'd2;
            cfg_backoff = 8'(backoff * 3);
            repeat (4) @(negedge clk);
            tries = new_store(6, 12, 1'b0, 5, 0);
            send_store(tries, 0);
            behind = new_store(7, 12, 1'b0, 1, 0);
            send_store(behind, 1);
            drain(2000);
            if (st_result[tries] != 1 || st_retries[tries] != 2) begin
                fail("retry limit not applied");
            end
        end
        cfg_retry_limit = 4'd0;
        cfg_backoff = 8'd1;
        repeat (4) @(negedge clk);
        once = new_store(8, 13, 1'b0, 1, 0);
        send_store(once, 0);
        drain(500);
        cfg_retry_limit = 4'd15;
        repeat (4) @(negedge clk);
        tries = new_store(8, 13, 1'b0, 15, 2);
        send_store(tries, 0);
        drain(3000);

        // A limit lowered under a store's count ends it at its next retry
        cfg_retry_limit = 4'd3;
        cfg_backoff = 8'd6;
        repeat (4) @(negedge clk);
        tries = new_store(9, 14, 1'b0, 10, 0);
        send_store(tries, 0);
        for (int n = 0; n < 400 && st_retries[tries] < 2; n++) begin
            @(negedge clk);
        end
        cfg_retry_limit = 4'd1;
        drain(2000);
        if (st_result[tries] != 1 || st_retries[tries] != 2) begin
            fail("lowered retry limit not applied");
        end
        cfg_retry_limit = 4'd4;
        cfg_backoff = 8'd4;
        backoff_bound = 1'b0;
    endtask

    task automatic case_credits();
        int id;
        int first_writes;
        $display("case: engine credits returned late");
        reset_bank();
        auto_complete = 1'b1;
        cpl_delay_min = 4;
        cpl_delay_max = 20;
        credit_delay_min = 60;
        credit_delay_max = 60;
        credit_spacing = 10;
        for (int n = 0; n < 10; n++) begin
            store(n, 60 + n, 0, id);
        end
        first_writes = 0;
        for (int n = first_live; n < store_count; n++) begin
            first_writes += st_issues[n];
        end
        if (first_writes != 4) begin
            fail($sformatf("%0d writes issued on the 8 credits after reset", first_writes));
        end
        drain(3000);
        credit_delay_min = 0;
        credit_delay_max = 3;
        credit_spacing = 0;
    endtask

    task automatic case_round_robin();
        int ids [6];
        $display("case: round-robin pick");
        reset_bank();
        auto_complete = 1'b0;
        credit_delay_min = 60;
        credit_delay_max = 60;
        credit_spacing = 10;
        cfg_backoff = 8'd0;
        for (int n = 0; n < 6; n++) begin
            ids[n] = new_store(20 + n, 70 + n, 1'b0, n == 1 ? 1 : 0, 0);
            send_store(ids[n], 0);
        end
        wait_issued(ids[3], 50);
        if (st_slot[ids[1]] != 1 || st_slot[ids[3]] != 3) begin
            fail("case needs slots 0 to 3 in order");
        end

        // Slot 1 is ready again long before the credits return, but slot 4 is next in turn
        complete(ids[1]);
        wait_issued(ids[4], 200);
        if (last_issue_id != ids[4] || st_issues[ids[1]] != 1) begin
            fail("pick did not follow the last one round the slots");
        end
        wait_issued(ids[5], 200);
        repeat (40) @(negedge clk);
        for (int n = 0; n < 6; n++) begin
            complete(ids[n]);
        end
        drain(500);
        credit_delay_min = 0;
        credit_delay_max = 3;
        credit_spacing = 0;
        cfg_backoff = 8'd4;
    endtask

    task automatic case_reuse();
        int first;
        int other;
        int same;
        int behind;
        $display("case: slot reuse across queues");
        reset_bank();
        auto_complete = 1'b0;
        store(7, 3, 0, first);
        wait_issued(first, 50);
        complete(first);
        wait_state(first, ST_DONE, 50);
        repeat (4) @(negedge clk);
        store(7, 7, 0, other);
        wait_issued(other, 50);
        if (st_slot[other] != st_slot[first]) begin
            fail("case needs the freed slot to be reused");
        end
        store(8, 3, 0, same);
        wait_issued(same, 50);
        store(8, 7, 0, behind);
        repeat (40) @(negedge clk);
        if (st_issues[behind] != 0) begin
            fail("store issued ahead of the live store of its queue");
        end
        complete(other);
        wait_issued(behind, 50);
        complete(same);
        complete(behind);
        drain(200);
    endtask

    int release_cycle = -1;
    int release_id = -1;

    // Response ready comes back at a set cycle, and the store held at the port must still be out
    always @(negedge clk) begin
        if (release_id >= 0 && cycle == release_cycle) begin
            if (st_taken[release_id]) begin
                fail("store taken into a full bank");
            end
            mesh_rsp_ready = 1'b1;
            release_id = -1;
        end
    end

    task automatic case_pending_tail();
        int first;
        int next;
        int third;
        int id;
        $display("case: tail held in status-pending");
        reset_bank();
        auto_complete = 1'b0;
        mesh_rsp_ready = 1'b0;
        store(9, 6, 0, first);
        wait_issued(first, 50);
        complete(first);
        repeat (10) @(negedge clk);
        store(9, 6, 0, next);
        wait_issued(next, 40);
        store(10, 6, 0, third);
        repeat (40) @(negedge clk);
        if (st_issues[third] != 0) begin
            fail("store issued while its queue had one outstanding");
        end
        complete(next);
        wait_issued(third, 50);
        complete(third);
        repeat (10) @(negedge clk);

        // Fill every slot with statuses held back
        auto_complete = 1'b1;
        cpl_delay_min = 4;
        cpl_delay_max = 30;
        for (int n = 3; n < SLOTS; n++) begin
            store(n % 64, n % 7, 0, id);
        end
        repeat (400) @(negedge clk);
        if (mesh_req_ready) begin
            fail("ready high with every slot in status-pending");
        end
        id = new_store(1, 1, 1'b0, 0, 0);
        release_cycle = cycle + 100;
        release_id = id;
        send_store(id, 0);
        drain(3000);
    endtask

    task automatic case_status_order();
        int id;
        $display("case: order of statuses");
        reset_bank();
        auto_complete = 1'b1;
        cpl_delay_min = 4;
        cpl_delay_max = 60;
        for (int n = 0; n < 24; n++) begin
            id = new_store(11 + n % 2, 20 + n % 3, n % 5 == 4, n % 4 == 1 ? 2 : 0, n % 6 == 3 ? 2 : 0);
            send_store(id, n % 2);
        end
        for (int n = 0; n < 600; n++) begin
            @(negedge clk);
            mesh_rsp_ready = $urandom_range(3, 0) == 0;
        end
        mesh_rsp_ready = 1'b1;
        drain(3000);
    endtask

    task automatic case_reset();
        int cut;
        int after;
        int drops;
        $display("case: reset between the beats of a store");
        reset_bank();
        auto_complete = 1'b1;
        cut = new_store(12, 30, 1'b0, 0, 0);
        send_beat(cut, 0, 1'b0);
        drops = tail_drops;
        reset_bank();
        mesh_req_valid = 1'b1;
        mesh_req_data = beat_pattern(cut, 1);
        mesh_req_last = 1'b1;
        do begin
            @(posedge clk);
        end while (!mesh_req_ready);
        @(negedge clk);
        mesh_req_valid = 1'b0;
        repeat (3) @(negedge clk);
        if (tail_drops != drops + 1) begin
            fail("second beat after reset not dropped");
        end
        store(12, 30, 0, after);
        drain(500);
    endtask

    // Every slot is held by an issued store, and the pair k, k + 1 is freed and refilled while
    // the scheduler has no credit, so both are ready when credits return and the lower must
    // go first. Pairs from the top down wrap round from the last pick, pairs from the bottom
    // up are found above it.
    int slot_store [128];

    task automatic pick_pair(input int low);
        int lower;
        int upper;
        complete(slot_store[low]);
        complete(slot_store[low + 1]);
        wait_state(slot_store[low + 1], ST_DONE, 60);
        repeat (4) @(negedge clk);
        lower = new_store(low % 64, st_queue[slot_store[low]], 1'b0, 0, 0);
        send_store(lower, 0);
        upper = new_store((low + 1) % 64, st_queue[slot_store[low + 1]], 1'b0, 0, 0);
        send_store(upper, 0);
        repeat (4) @(negedge clk);
        credit_release = 4;
        wait_issued(lower, 60);
        wait_issued(upper, 60);
        if (st_slot[lower] != low || st_slot[upper] != low + 1) begin
            fail($sformatf("case needs slots %0d and %0d, got %0d and %0d", low, low + 1, st_slot[lower], st_slot[upper]));
        end else if (st_issue_cycle[lower] > st_issue_cycle[upper]) begin
            fail($sformatf("slot %0d picked before slot %0d", low + 1, low));
        end
        slot_store[low] = lower;
        slot_store[low + 1] = upper;
    endtask

    task automatic case_pick_order();
        $display("case: pick order over every pair of slots");
        reset_bank();
        auto_complete = 1'b0;
        for (int n = 0; n < SLOTS; n++) begin
            if (n == SLOTS - 4) begin
                wait_issued(slot_store[n - 1], 600);
                repeat (20) @(negedge clk);
                credit_hold = 1'b1;
                credit_release = 0;
            end
            slot_store[n] = new_store(n % 64, n, 1'b0, 0, 0);
            send_store(slot_store[n], 0);
        end
        wait_issued(slot_store[SLOTS - 1], 100);
        for (int n = 0; n < SLOTS; n++) begin
            if (st_slot[slot_store[n]] != n) begin
                fail("case needs the stores in slot order");
            end
        end
        for (int low = SLOTS - 2; low >= 0; low--) begin
            pick_pair(low);
        end
        for (int low = 2; low < SLOTS - 1; low += 2) begin
            pick_pair(low);
        end
        credit_hold = 1'b0;
    endtask

    // Two stores of one queue in two given free slots, while every other slot is held by a
    // store of another queue. The second must wait for the first.
    task automatic queue_pairs(input int base, input int first_slot, input int second_slot);
        int first;
        int second;
        for (int queue = base; queue < base + 128; queue++) begin
            first = new_store(queue % 64, queue, 1'b0, 0, 0);
            send_store(first, 0);
            second = new_store((queue + 1) % 64, queue, 1'b0, 0, 0);
            send_store(second, 0);
            wait_issued(first, 60);
            repeat (8) @(negedge clk);
            complete(first);
            wait_issued(second, 60);
            if (st_slot[first] != first_slot || st_slot[second] != second_slot) begin
                fail($sformatf("case needs slots %0d and %0d, got %0d and %0d", first_slot, second_slot, st_slot[first], st_slot[second]));
            end
            complete(second);
            wait_state(second, ST_DONE, 60);
            repeat (4) @(negedge clk);
        end
    endtask

    task automatic case_every_queue();
        int holder [128];
        int spare [3];
        int other;
        $display("case: tail entry of every queue, from slots 126, 125 and 0");
        for (int half = 0; half < 2; half++) begin
            reset_bank();
            auto_complete = 1'b0;
            other = (1 - half) * 128;
            for (int n = 0; n < SLOTS; n++) begin
                holder[n] = new_store(n % 64, other + n, 1'b0, 0, 0);
                send_store(holder[n], 0);
            end
            wait_issued(holder[SLOTS - 1], 600);

            // Slots 126 and 127 free: every slot bit but the lowest set in the first store's
            complete(holder[126]);
            complete(holder[127]);
            wait_state(holder[127], ST_DONE, 60);
            repeat (4) @(negedge clk);
            queue_pairs(half * 128, 126, 127);

            // Slots 125 and 127 free: the lowest bit set
            spare[0] = new_store(1, other + 126, 1'b0, 0, 0);
            send_store(spare[0], 0);
            wait_issued(spare[0], 60);
            complete(holder[125]);
            wait_state(holder[125], ST_DONE, 60);
            repeat (4) @(negedge clk);
            queue_pairs(half * 128, 125, 127);

            // Slots 0 and 1 free: no bit set
            spare[1] = new_store(2, other + 125, 1'b0, 0, 0);
            send_store(spare[1], 0);
            spare[2] = new_store(3, other + 127, 1'b0, 0, 0);
            send_store(spare[2], 0);
            wait_issued(spare[2], 60);
            complete(holder[0]);
            complete(holder[1]);
            wait_state(holder[1], ST_DONE, 60);
            repeat (4) @(negedge clk);
            queue_pairs(half * 128, 0, 1);
        end
    endtask

    // Every slot retries once with the longest backoff, whose deadline wraps the tick count
    // to its own value, and ends at the retry limit on its second retry
    task automatic case_slot_retries();
        int ids [128];
        $display("case: every slot in the longest backoff, then at the retry limit");
        reset_bank();
        auto_complete = 1'b1;
        cpl_delay_min = 4;
        cpl_delay_max = 40;
        cfg_retry_limit = 4'd1;
        cfg_backoff = 8'd255;
        repeat (4) @(negedge clk);
        for (int n = 0; n < SLOTS; n++) begin
            ids[n] = new_store(n % 64, n, 1'b0, 3, 0);
            send_store(ids[n], 0);
        end
        drain(8000);
        for (int n = 0; n < SLOTS; n++) begin
            if (st_result[ids[n]] != 1 || st_retries[ids[n]] != 1) begin
                fail($sformatf("store %0d ended with result %0d after %0d retries", ids[n], st_result[ids[n]], st_retries[ids[n]]));
            end
        end
        cfg_retry_limit = 4'd4;
        cfg_backoff = 8'd4;
    endtask

    // A reset of one cycle at the bank's pin, with a first beat taken at the edge at which the
    // bank's flops see it. The beat is cut, and its second beat is dropped as a lone one.
    task automatic case_short_reset();
        int cut;
        int after;
        int drops;
        $display("case: one-cycle reset as a first beat is taken");
        reset_bank();
        auto_complete = 1'b1;
        store(13, 31, 0, after);
        drain(500);
        repeat (20) @(negedge clk);
        cut = new_store(13, 32, 1'b0, 0, 0);
        drops = tail_drops;
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        mesh_req_valid = 1'b1;
        mesh_req_data = beat_pattern(cut, 0);
        mesh_req_addr = st_addr[cut];
        mesh_req_core = st_core[cut][5:0];
        mesh_req_last = 1'b0;
        if (!mesh_req_ready) begin
            fail("case needs ready high at the edge that resets the bank");
        end
        @(negedge clk);
        mesh_req_valid = 1'b0;
        st_state[cut] = ST_DONE;
        repeat (3) @(negedge clk);
        current_store = -1;
        send_beat(cut, 1, 1'b1);
        repeat (4) @(negedge clk);
        if (tail_drops != drops + 1) begin
            fail("second beat of a store cut by a one-cycle reset not dropped");
        end
        store(13, 32, 0, after);
        drain(500);
    endtask

    // Random traffic
    bit random_ready = 1'b0;

    always @(negedge clk) begin
        if (random_ready) begin
            mesh_rsp_ready = $urandom_range(9, 0) < 7;
        end
    end

    task automatic case_random(input int count);
        int id;
        int retries;
        int code;
        int drops;
        int expected_drops;
        $display("case: random traffic, %0d stores", count);
        reset_bank();
        auto_complete = 1'b1;
        cpl_delay_min = 4;
        cpl_delay_max = 600;
        credit_delay_max = 6;
        cfg_retry_limit = 4'd3;
        cfg_backoff = 8'd2;
        drops = tail_drops;
        expected_drops = 0;
        random_ready = 1'b1;
        for (int n = 0; n < count; n++) begin
            retries = $urandom_range(99, 0) < 10 ? $urandom_range(3, 1) : 0;
            if ($urandom_range(99, 0) < 3) begin
                retries = 20;
            end
            code = $urandom_range(9, 0) == 0 ? 2 : 0;
            id = new_store($urandom_range(63, 0), $urandom_range(11, 0), $urandom_range(19, 0) == 0, retries, code);
            send_store(id, $urandom_range(3, 0) == 0 ? $urandom_range(3, 1) : 0);
            repeat ($urandom_range(2, 0)) @(negedge clk);
            if ($urandom_range(49, 0) == 0) begin
                current_store = -1;
                send_beat(0, 1, 1'b1);
                expected_drops++;
            end
        end
        random_ready = 1'b0;
        mesh_rsp_ready = 1'b1;
        drain(200000);
        if (tail_drops - drops != expected_drops) begin
            fail($sformatf("%0d lone second beats dropped, %0d sent", tail_drops - drops, expected_drops));
        end
        cfg_retry_limit = 4'd4;
        cfg_backoff = 8'd4;
        credit_delay_max = 3;
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        case_basic();
        case_link();
        case_same_cycle();
        case_retry();
        case_credits();
        case_round_robin();
        case_reuse();
        case_pending_tail();
        case_status_order();
        case_reset();
        case_short_reset();
        case_pick_order();
        case_every_queue();
        case_slot_retries();
        case_random(2500);
        $display("stores %0d, statuses %0d, second beats held back %0d, lone second beats dropped %0d", store_count, statuses, second_stalls, tail_drops);
        $display("FIGURE dependent_beat0_cycles %0d", latency_worst);
        if (second_stalls != 0) begin
            fail("a second beat was held back");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        int shown;
        #(PERIOD * 2000000);
        shown = 0;
        for (int id = first_live; id < store_count && shown < 12; id++) begin
            if (st_taken[id] && st_state[id] != ST_DONE) begin
                $display("  store %0d core %0d queue %0d state %0d slot %0d retries %0d", id, st_core[id], st_queue[id], st_state[id], st_slot[id], st_retries[id]);
                shown++;
            end
        end
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
