// Unit testbench of the issue engine
`timescale 1ns / 1ps

module issue_engine_tb;

    // Clock and cycle count
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    real period_ns = 0.833;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
    end

    always #(period_ns / 2.0) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Reset as seen by the engine's flops, one cycle after its pin
    logic reset_pin = 1'b0;
    logic reset_taken = 1'b0;

    always @(posedge clk) begin
        reset_pin <= !rst_n;
        reset_taken <= reset_pin;
    end

    // Bank side
    logic         iss_valid [4];
    logic [255:0] iss_data [4];
    logic [11:0]  iss_addr [4];
    logic [7:0]   iss_queue [4];
    logic [6:0]   iss_slot [4];
    logic         iss_reject [4];
    logic         iss_last [4];
    wire          iss_credit [4];
    wire          cpl_valid [4];
    wire  [6:0]   cpl_slot [4];
    wire  [1:0]   cpl_code [4];

    // Fabric side
    wire          fab_req_valid;
    wire  [255:0] fab_req_data;
    wire  [51:0]  fab_req_addr;
    wire  [9:0]   fab_req_tag;
    wire          fab_req_last;
    logic         fab_credit = 1'b0;
    logic         fab_cpl_valid = 1'b0;
    logic [8:0]   fab_cpl_tag = 9'd0;
    logic         fab_cpl_retry = 1'b0;
    wire          fab_link;

    // Register access side
    logic         ctx_req_valid = 1'b0;
    logic         ctx_req_write = 1'b0;
    logic [1:0]   ctx_req_sel = 2'd0;
    logic [7:0]   ctx_req_queue = 8'd0;
    logic [63:0]  ctx_req_wdata = 64'd0;
    wire          ctx_rsp_valid;
    wire  [63:0]  ctx_rsp_rdata;
    logic [15:0]  cfg_age_period = 16'd1000;

    wire          evt_accept;
    wire          evt_retry;
    wire          evt_doorbell;
    wire          evt_cpl_drop;
    wire          evt_reject;
    wire  [6:0]   scan_out;

    issue_engine dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .scan_in          (7'd0),
        .scan_out         (scan_out),
        .bank0_iss_valid  (iss_valid[0]),
        .bank0_iss_data   (iss_data[0]),
        .bank0_iss_addr   (iss_addr[0]),
        .bank0_iss_queue  (iss_queue[0]),
        .bank0_iss_slot   (iss_slot[0]),
        .bank0_iss_reject (iss_reject[0]),
        .bank0_iss_last   (iss_last[0]),
        .bank0_iss_credit (iss_credit[0]),
        .bank0_cpl_valid  (cpl_valid[0]),
        .bank0_cpl_slot   (cpl_slot[0]),
        .bank0_cpl_code   (cpl_code[0]),
        .bank1_iss_valid  (iss_valid[1]),
        .bank1_iss_data   (iss_data[1]),
        .bank1_iss_addr   (iss_addr[1]),
        .bank1_iss_queue  (iss_queue[1]),
        .bank1_iss_slot   (iss_slot[1]),
        .bank1_iss_reject (iss_reject[1]),
        .bank1_iss_last   (iss_last[1]),
        .bank1_iss_credit (iss_credit[1]),
        .bank1_cpl_valid  (cpl_valid[1]),
        .bank1_cpl_slot   (cpl_slot[1]),
        .bank1_cpl_code   (cpl_code[1]),
        .bank2_iss_valid  (iss_valid[2]),
        .bank2_iss_data   (iss_data[2]),
        .bank2_iss_addr   (iss_addr[2]),
        .bank2_iss_queue  (iss_queue[2]),
        .bank2_iss_slot   (iss_slot[2]),
        .bank2_iss_reject (iss_reject[2]),
        .bank2_iss_last   (iss_last[2]),
        .bank2_iss_credit (iss_credit[2]),
        .bank2_cpl_valid  (cpl_valid[2]),
        .bank2_cpl_slot   (cpl_slot[2]),
        .bank2_cpl_code   (cpl_code[2]),
        .bank3_iss_valid  (iss_valid[3]),
        .bank3_iss_data   (iss_data[3]),
        .bank3_iss_addr   (iss_addr[3]),
        .bank3_iss_queue  (iss_queue[3]),
        .bank3_iss_slot   (iss_slot[3]),
        .bank3_iss_reject (iss_reject[3]),
        .bank3_iss_last   (iss_last[3]),
        .bank3_iss_credit (iss_credit[3]),
        .bank3_cpl_valid  (cpl_valid[3]),
        .bank3_cpl_slot   (cpl_slot[3]),
        .bank3_cpl_code   (cpl_code[3]),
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
        .ctx_req_valid    (ctx_req_valid),
        .ctx_req_write    (ctx_req_write),
        .ctx_req_sel      (ctx_req_sel),
        .ctx_req_queue    (ctx_req_queue),
        .ctx_req_wdata    (ctx_req_wdata),
        .ctx_rsp_valid    (ctx_rsp_valid),
        .ctx_rsp_rdata    (ctx_rsp_rdata),
        .cfg_age_period   (cfg_age_period),
        .evt_accept       (evt_accept),
        .evt_retry        (evt_retry),
        .evt_doorbell     (evt_doorbell),
        .evt_cpl_drop     (evt_cpl_drop),
        .evt_reject       (evt_reject)
    );

    // Failures
    int errors = 0;

    task automatic fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // Model state
    typedef struct packed {
        logic [6:0]  slot;
        logic [7:0]  queue;
        logic [11:0] addr;
        logic        reject;
    } store_t;

    store_t    bank_fifo [4][$];
    int        bank_credits [4];
    logic      bank_second [4];
    store_t    bank_current [4];
    logic      bank_enable = 1'b1;

    logic [63:0] context_model [256];
    logic [7:0]  qctl_model [256];

    // Per tag: 0 free, 1 at the engine, 2 on the fabric, 3 completion sent
    int          tag_state [512];
    logic [7:0]  tag_queue [512];
    logic [11:0] tag_addr [512];
    int          tag_seq [512];
    int          tag_expect [512];
    int          tag_capture [512];
    int          tag_cpl_cycle [512];
    logic        tag_cpl_retry [512];

    // Fabric model
    int   fabric_depth = 32;
    int   engine_credit_model = 0;
    int   fabric_grant_pending = 0;
    int   fabric_credit_delay = 2;
    int   fabric_round_trip = 20;
    int   fabric_retry_every = 0;
    logic fabric_hold_credits = 1'b0;
    logic fabric_auto_complete = 1'b1;
    logic link_seen = 1'b0;
    int   credit_return [$];
    int   completion_due [$];
    int   completion_tag [$];
    int   completion_count = 0;
    int   injected_tag [$];

    int   last_beat0_cycle = -10;
    logic [9:0] last_beat0_tag;
    logic [51:0] last_beat0_addr;

    // Results
    int accepted [256];
    int doorbell_total [256];
    int doorbell_cycles [$];
    int doorbell_counts [$];
    int doorbell_queues [$];
    int write_latency [$];
    int completion_latency [$];
    int beats_total = 0;
    int write_beats_total = 0;
    int bank_order [$];
    int count_accept = 0;
    int count_retry = 0;
    int count_doorbell = 0;
    int count_cpl_drop = 0;
    int count_reject = 0;
    int expect_accept = 0;
    int expect_retry = 0;
    int expect_cpl_drop = 0;
    int expect_reject = 0;
    int bank_cpl_total = 0;
    int credit_pulses [4];

    // A drop that met a fabric completion for its bank arrives late, in the cycle after it
    int drop_latency [$];
    int drop_after_completion [$];
    int bank_fabric_cpl_cycle [4];

    function automatic logic [255:0] pattern(int tag, int seq, int beat);
        logic [255:0] value;
        for (int word = 0; word < 8; word++) begin
            value[word * 32 +: 32] = {beat[0], word[2:0], tag[8:0], seq[18:0]};
        end
        return value;
    endfunction

    function automatic int store_outcome(store_t store);
        if (store.reject) begin
            return 3;
        end
        if (!qctl_model[store.queue][0]) begin
            return 2;
        end
        return 0;
    endfunction

    // Bank and fabric models, sampled and driven between clock edges
    always @(negedge clk) begin
        if (!rst_n) begin
            for (int bank = 0; bank < 4; bank++) begin
                iss_valid[bank] <= 1'b0;
                bank_credits[bank] = 8;
                bank_second[bank] = 1'b0;
            end
            fab_credit <= 1'b0;
            fab_cpl_valid <= 1'b0;
            if (reset_taken && fab_link !== 1'b0) begin
                fail("fab_link not low in reset");
            end
            if (reset_taken && fab_req_valid !== 1'b0) begin
                fail("beat sent in reset");
            end
            for (int bank = 0; bank < 4; bank++) begin
                if (reset_taken && (iss_credit[bank] !== 1'b0 || cpl_valid[bank] !== 1'b0)) begin
                    fail($sformatf("bank %0d credit or completion not low in reset", bank));
                end
            end
            link_seen = 1'b0;
            engine_credit_model = 0;
            fabric_grant_pending = 0;
            credit_return.delete();
            completion_due.delete();
            completion_tag.delete();
        end else begin
            monitor_outputs();
            generate_traffic();
            drive_banks();
            drive_fabric();
        end
    end

    // Continuous traffic: each bank keeps two stores queued on free slots
    logic traffic_on = 1'b0;
    logic tag_queued [512];
    int   traffic_slot [4];
    int   traffic_queue = 0;

    task automatic generate_traffic();
        int tag;
        if (!traffic_on) begin
            return;
        end
        for (int bank = 0; bank < 4; bank++) begin
            for (int tries = 0; tries < 128 && bank_fifo[bank].size() < 2; tries++) begin
                traffic_slot[bank] = (traffic_slot[bank] + 1) % 128;
                tag = bank * 128 + traffic_slot[bank];
                if (tag_state[tag] == 0 && !tag_queued[tag]) begin
                    tag_queued[tag] = 1'b1;
                    traffic_queue = (traffic_queue + 37) % 256;
                    bank_fifo[bank].push_back('{traffic_slot[bank][6:0], traffic_queue[7:0], tag[11:0], 1'b0});
                end
            end
        end
    endtask

    task automatic monitor_outputs();
        // Control outputs are never unknown out of reset
        if ($isunknown({fab_req_valid, fab_link, evt_accept, evt_retry, evt_doorbell, evt_cpl_drop, evt_reject, ctx_rsp_valid,
                        iss_credit[0], iss_credit[1], iss_credit[2], iss_credit[3],
                        cpl_valid[0], cpl_valid[1], cpl_valid[2], cpl_valid[3]})) begin
            fail("control output unknown");
        end

        // Bank credits and completions
        for (int bank = 0; bank < 4; bank++) begin
            if (iss_credit[bank]) begin
                bank_credits[bank]++;
                credit_pulses[bank]++;
                if (bank_credits[bank] > 8) begin
                    fail($sformatf("bank %0d holds %0d credits", bank, bank_credits[bank]));
                end
            end
            if (cpl_valid[bank]) begin
                check_bank_completion(bank, cpl_slot[bank], cpl_code[bank]);
            end
        end

        // Events
        count_accept += evt_accept;
        count_retry += evt_retry;
        count_doorbell += evt_doorbell;
        count_cpl_drop += evt_cpl_drop;
        count_reject += evt_reject;

        // Fabric beats
        if (fab_req_valid) begin
            check_beat();
        end else if (last_beat0_cycle == cycle - 1) begin
            fail("write cut after beat 0");
        end
    endtask

    task automatic check_bank_completion(int bank, logic [6:0] slot, logic [1:0] code);
        int tag;
        tag = bank * 128 + slot;
        bank_cpl_total++;
        if (tag_state[tag] == 3) begin
            bank_fabric_cpl_cycle[bank] = cycle;
            if (code != {1'b0, tag_cpl_retry[tag]}) begin
                fail($sformatf("tag %0d completion code %0d", tag, code));
            end
            completion_latency.push_back(cycle - tag_cpl_cycle[tag]);
            if (tag_cpl_retry[tag]) begin
                tag_state[tag] = 0;
                bank_fifo[bank].push_back('{slot, tag_queue[tag], tag_addr[tag], 1'b0});
            end else begin
                tag_state[tag] = 0;
            end
        end else if (tag_state[tag] == 1 && tag_expect[tag] != 0) begin
            drop_latency.push_back(cycle - tag_capture[tag]);
            drop_after_completion.push_back(bank_fabric_cpl_cycle[bank] == cycle - 1);
            if (code != tag_expect[tag][1:0]) begin
                fail($sformatf("tag %0d dropped with code %0d, expected %0d", tag, code, tag_expect[tag]));
            end
            tag_state[tag] = 0;
        end else begin
            fail($sformatf("unexpected completion bank %0d slot %0d code %0d state %0d", bank, slot, code, tag_state[tag]));
        end
    endtask

    task automatic check_beat();
        int tag;
        int queue;
        beats_total++;
        if (engine_credit_model <= 0) begin
            fail("beat sent without a credit");
        end
        engine_credit_model--;
        if (!fabric_hold_credits) begin
            credit_return.push_back(cycle + fabric_credit_delay);
        end

        if (fab_req_tag[9]) begin
            // Doorbell
            queue = fab_req_tag[7:0];
            if (fab_req_tag[8] || !fab_req_last) begin
                fail("doorbell tag or last wrong");
            end
            if (last_beat0_cycle == cycle - 1) begin
                fail("doorbell between the beats of a write");
            end
            if (fab_req_addr != {context_model[queue][39:0], context_model[queue][51:40]}) begin
                fail($sformatf("doorbell address %h for queue %0d", fab_req_addr, queue));
            end
            if (fab_req_data[23:16] != queue[7:0] || fab_req_data[255:24] != 0 || fab_req_data[15:0] == 0) begin
                fail($sformatf("doorbell data %h for queue %0d", fab_req_data[31:0], queue));
            end
            doorbell_total[queue] += fab_req_data[15:0];
            if (doorbell_total[queue] > accepted[queue]) begin
                fail($sformatf("queue %0d doorbells cover %0d of %0d accepts", queue, doorbell_total[queue], accepted[queue]));
            end
            doorbell_cycles.push_back(cycle);
            doorbell_counts.push_back(fab_req_data[15:0]);
            doorbell_queues.push_back(queue);
            return;
        end

        tag = fab_req_tag[8:0];
        write_beats_total++;
        if (!fab_req_last) begin
            // Beat 0 of a write
            if (last_beat0_cycle == cycle - 1) begin
                fail("beat 0 follows beat 0");
            end
            if (tag_state[tag] != 1 || tag_expect[tag] != 0) begin
                fail($sformatf("write with tag %0d in state %0d", tag, tag_state[tag]));
            end
            if (fab_req_addr != {context_model[tag_queue[tag]][39:0], tag_addr[tag]}) begin
                fail($sformatf("write address %h for tag %0d", fab_req_addr, tag));
            end
            if (fab_req_data != pattern(tag, tag_seq[tag], 0)) begin
                fail($sformatf("beat 0 data for tag %0d", tag));
            end
            tag_state[tag] = 2;
            write_latency.push_back(cycle - tag_capture[tag]);
            bank_order.push_back(tag / 128);
            last_beat0_cycle = cycle;
            last_beat0_tag = fab_req_tag;
            last_beat0_addr = fab_req_addr;
        end else begin
            // Beat 1 of a write
            if (last_beat0_cycle != cycle - 1 || last_beat0_tag != fab_req_tag || last_beat0_addr != fab_req_addr) begin
                fail($sformatf("beat 1 of tag %0d not right after its beat 0", tag));
            end
            if (fab_req_data != pattern(tag, tag_seq[tag], 1)) begin
                fail($sformatf("beat 1 data for tag %0d", tag));
            end
            if (fabric_auto_complete) begin
                completion_due.push_back(cycle + fabric_round_trip);
                completion_tag.push_back(tag);
            end
        end
    endtask

    task automatic drive_banks();
        store_t store;
        int tag;
        for (int bank = 0; bank < 4; bank++) begin
            iss_valid[bank] <= 1'b0;
            if (bank_second[bank]) begin
                store = bank_current[bank];
                tag = bank * 128 + store.slot;
                iss_valid[bank] <= 1'b1;
                iss_last[bank] <= 1'b1;
                iss_data[bank] <= pattern(tag, tag_seq[tag], 1);
                bank_second[bank] = 1'b0;
            end else if (bank_enable && bank_fifo[bank].size() != 0 && bank_credits[bank] >= 2) begin
                store = bank_fifo[bank].pop_front();
                tag = bank * 128 + store.slot;
                tag_queued[tag] = 1'b0;
                if (tag_state[tag] != 0) begin
                    fail($sformatf("model reuses busy tag %0d", tag));
                end
                tag_state[tag] = 1;
                tag_queue[tag] = store.queue;
                tag_addr[tag] = store.addr;
                tag_seq[tag]++;
                tag_expect[tag] = store_outcome(store);
                tag_capture[tag] = cycle + 1;
                if (tag_expect[tag] != 0) begin
                    expect_reject++;
                end
                bank_current[bank] = store;
                bank_second[bank] = 1'b1;
                bank_credits[bank] -= 2;
                iss_valid[bank] <= 1'b1;
                iss_last[bank] <= 1'b0;
                iss_data[bank] <= pattern(tag, tag_seq[tag], 0);
                iss_addr[bank] <= store.addr;
                iss_queue[bank] <= store.queue;
                iss_slot[bank] <= store.slot;
                iss_reject[bank] <= store.reject;
            end
        end
    endtask

    task automatic drive_fabric();
        // Credits: the whole depth when the link rises, then one per beat taken
        fab_credit <= 1'b0;
        if (fab_link && !link_seen) begin
            link_seen = 1'b1;
            fabric_grant_pending = fabric_depth;
        end
        if (fabric_grant_pending > 0) begin
            fab_credit <= 1'b1;
            fabric_grant_pending--;
            engine_credit_model++;
        end else if (credit_return.size() != 0 && credit_return[0] <= cycle) begin
            void'(credit_return.pop_front());
            fab_credit <= 1'b1;
            engine_credit_model++;
        end

        // Completions, one per cycle
        fab_cpl_valid <= 1'b0;
        if (injected_tag.size() != 0) begin
            fab_cpl_valid <= 1'b1;
            fab_cpl_tag <= injected_tag.pop_front();
            fab_cpl_retry <= 1'b0;
            expect_cpl_drop++;
        end else if (completion_due.size() != 0 && completion_due[0] <= cycle) begin
            int tag;
            logic retry;
            void'(completion_due.pop_front());
            tag = completion_tag.pop_front();
            completion_count++;
            retry = fabric_retry_every != 0 && completion_count % fabric_retry_every == 0;
            if (tag_state[tag] != 2) begin
                fail($sformatf("fabric completes tag %0d in state %0d", tag, tag_state[tag]));
            end
            tag_state[tag] = 3;
            tag_cpl_cycle[tag] = cycle + 1;
            tag_cpl_retry[tag] = retry;
            fab_cpl_valid <= 1'b1;
            fab_cpl_tag <= tag[8:0];
            fab_cpl_retry <= retry;
            if (retry) begin
                expect_retry++;
            end else begin
                expect_accept++;
                accepted[tag_queue[tag]]++;
            end
        end
    endtask

    // Register access
    task automatic register_access(input logic write, input logic [1:0] sel, input logic [7:0] queue,
                                   input logic [63:0] wdata, output logic [63:0] rdata, output int wait_cycles);
        @(negedge clk);
        ctx_req_valid <= 1'b1;
        ctx_req_write <= write;
        ctx_req_sel <= sel;
        ctx_req_queue <= queue;
        ctx_req_wdata <= wdata;
        wait_cycles = 0;
        do begin
            @(negedge clk);
            wait_cycles++;
            if (wait_cycles > 2000) begin
                fail("register access never answered");
                break;
            end
        end while (!ctx_rsp_valid);
        rdata = ctx_rsp_rdata;
        ctx_req_valid <= 1'b0;
        @(negedge clk);
        if (ctx_rsp_valid) begin
            fail("response longer than one cycle");
        end
    endtask

    task automatic write_context(int queue, logic [63:0] value);
        logic [63:0] unused;
        int          wait_cycles;
        register_access(1'b1, 2'd0, queue[7:0], value, unused, wait_cycles);
        context_model[queue] = value;
    endtask

    task automatic write_qctl(int queue, logic [7:0] value);
        logic [63:0] unused;
        int          wait_cycles;
        register_access(1'b1, 2'd1, queue[7:0], {56'd0, value}, unused, wait_cycles);
        qctl_model[queue] = value & 8'hF1;
    endtask

    task automatic write_qctl_all(logic [7:0] value);
        logic [63:0] unused;
        int          wait_cycles;
        register_access(1'b1, 2'd2, 8'd0, {56'd0, value}, unused, wait_cycles);
        for (int queue = 0; queue < 256; queue++) begin
            qctl_model[queue] = value & 8'hF1;
        end
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic do_reset();
        @(negedge clk);
        rst_n <= 1'b0;
        wait_cycles(4);
        rst_n <= 1'b1;
        for (int queue = 0; queue < 256; queue++) begin
            qctl_model[queue] = 8'd0;
            accepted[queue] = 0;
            doorbell_total[queue] = 0;
        end
        for (int tag = 0; tag < 512; tag++) begin
            tag_state[tag] = 0;
            tag_queued[tag] = 1'b0;
        end
        for (int bank = 0; bank < 4; bank++) begin
            bank_fifo[bank].delete();
            credit_pulses[bank] = 0;
        end
        injected_tag.delete();
        doorbell_cycles.delete();
        doorbell_counts.delete();
        doorbell_queues.delete();
        write_latency.delete();
        completion_latency.delete();
        bank_order.delete();
        count_accept = 0;
        count_retry = 0;
        count_doorbell = 0;
        count_cpl_drop = 0;
        count_reject = 0;
        expect_accept = 0;
        expect_retry = 0;
        expect_cpl_drop = 0;
        expect_reject = 0;
        beats_total = 0;
        write_beats_total = 0;
        bank_cpl_total = 0;
        last_beat0_cycle = -10;
        wait_cycles(2);
    endtask

    function automatic logic idle();
        for (int tag = 0; tag < 512; tag++) begin
            if (tag_state[tag] != 0) begin
                return 1'b0;
            end
        end
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_fifo[bank].size() != 0 || bank_second[bank]) begin
                return 1'b0;
            end
        end
        return injected_tag.size() == 0;
    endfunction

    task automatic drain(string name, int limit);
        int waited = 0;
        while (!idle() && waited < limit) begin
            wait_cycles(1);
            waited++;
        end
        if (!idle()) begin
            fail($sformatf("%s: traffic did not drain", name));
        end
        wait_cycles(20);
    endtask

    function automatic logic doorbells_done();
        for (int queue = 0; queue < 256; queue++) begin
            if (doorbell_total[queue] != accepted[queue]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic wait_doorbells(string name, int limit);
        int start = cycle;
        while (!doorbells_done() && cycle < start + limit) begin
            wait_cycles(1);
        end
        $display("  last doorbells sent %0d cycles after the traffic drained", cycle - start);
    endtask

    task automatic check_events(string name);
        if (count_accept != expect_accept || count_retry != expect_retry || count_cpl_drop != expect_cpl_drop || count_reject != expect_reject) begin
            fail($sformatf("%s: events accept %0d/%0d retry %0d/%0d drop %0d/%0d reject %0d/%0d", name,
                           count_accept, expect_accept, count_retry, expect_retry,
                           count_cpl_drop, expect_cpl_drop, count_reject, expect_reject));
        end
        if (count_doorbell != doorbell_cycles.size()) begin
            fail($sformatf("%s: %0d doorbell events for %0d doorbells", name, count_doorbell, doorbell_cycles.size()));
        end
    endtask

    function automatic int maximum(int values [$]);
        int result = 0;
        foreach (values[index]) begin
            if (values[index] > result) begin
                result = values[index];
            end
        end
        return result;
    endfunction

    function automatic int minimum(int values [$]);
        int result = 1 << 30;
        foreach (values[index]) begin
            if (values[index] < result) begin
                result = values[index];
            end
        end
        return result;
    endfunction

    task automatic push_store(int bank, int slot, int queue, int addr, logic reject);
        bank_fifo[bank].push_back('{slot[6:0], queue[7:0], addr[11:0], reject});
    endtask

    // Tests
    int test_errors;

    task automatic begin_test(string name);
        test_errors = errors;
        $display("TEST %s", name);
    endtask

    task automatic end_test(string name);
        $display("%s %s", (errors == test_errors) ? "PASS" : "FAIL", name);
    endtask

    task automatic test_context_access();
        logic [63:0] rdata;
        int          waited;
        begin_test("context_access");
        for (int queue = 0; queue < 256; queue++) begin
            write_context(queue, {12'hABC, 12'(queue * 3 + 1), 8'h5A, 24'(queue * 4099), 8'(queue)});
        end
        for (int queue = 0; queue < 256; queue += 37) begin
            register_access(1'b0, 2'd0, queue[7:0], 64'd0, rdata, waited);
            if (rdata != context_model[queue]) begin
                fail($sformatf("context %0d reads %h", queue, rdata));
            end
        end
        write_qctl_all(8'h31);
        register_access(1'b0, 2'd1, 8'd77, 64'd0, rdata, waited);
        if (rdata != 64'h31) begin
            fail($sformatf("QCTL after QCTL_ALL reads %h", rdata));
        end
        write_qctl(77, 8'hFF);
        register_access(1'b0, 2'd1, 8'd77, 64'd0, rdata, waited);
        if (rdata != 64'hF1) begin
            fail($sformatf("QCTL[77] reads %h", rdata));
        end
        register_access(1'b0, 2'd1, 8'd78, 64'd0, rdata, waited);
        if (rdata != 64'h31) begin
            fail($sformatf("QCTL[78] reads %h", rdata));
        end
        register_access(1'b0, 2'd2, 8'd0, 64'd0, rdata, waited);
        if (rdata != 64'd0) begin
            fail("QCTL_ALL reads nonzero");
        end
        end_test("context_access");
    endtask

    // A store pushed while the test waits on a register access. Fork blocks are avoided, so
    // that the simulator can build the bench split.
    int late_store_cycle = -1;

    always @(negedge clk) begin
        if (cycle == late_store_cycle) begin
            push_store(1, 4, 5, 12'h456, 1'b0);
            late_store_cycle = -1;
        end
    end

    task automatic test_latency();
        logic [63:0] rdata;
        int          waited;
        begin_test("latency");
        do_reset();
        write_qctl(5, 8'hF1);
        wait_cycles(40);
        push_store(0, 3, 5, 12'h123, 1'b0);
        drain("latency", 200);
        $display("  write latency, engine port to fab_req: %0d cycles", maximum(write_latency));
        $display("  completion latency, fab_cpl to bank port: %0d cycles", maximum(completion_latency));
        if (write_latency.size() != 1 || write_latency[0] != 3) begin
            fail("write latency is not 3 cycles");
        end
        if (completion_latency.size() != 1 || completion_latency[0] != 1) begin
            fail("completion latency is not 1 cycle");
        end

        // A register access in flight does not delay a write
        write_latency.delete();
        late_store_cycle = cycle + 1;
        register_access(1'b0, 2'd0, 8'd9, 64'd0, rdata, waited);
        drain("latency", 200);
        if (write_latency.size() != 1 || write_latency[0] != 3) begin
            fail("write latency with a register access is not 3 cycles");
        end
        check_events("latency");
        end_test("latency");
    endtask

    task automatic test_arbitration();
        int counts [4];
        begin_test("arbitration");
        do_reset();
        write_qctl_all(8'hF1);
        bank_enable = 1'b0;
        for (int index = 0; index < 24; index++) begin
            for (int bank = 0; bank < 4; bank++) begin
                push_store(bank, index, (bank * 24 + index) % 200, index * 16, 1'b0);
            end
        end
        wait_cycles(1);
        bank_enable = 1'b1;
        drain("arbitration", 3000);

        // Round robin while every bank has writes
        for (int index = 0; index + 4 <= 64; index += 4) begin
            for (int bank = 0; bank < 4; bank++) begin
                counts[bank] = 0;
            end
            for (int offset = 0; offset < 4; offset++) begin
                counts[bank_order[index + offset]]++;
            end
            if (counts[0] != 1 || counts[1] != 1 || counts[2] != 1 || counts[3] != 1) begin
                fail($sformatf("writes %0d to %0d not one per bank", index, index + 3));
            end
        end
        if (bank_order.size() != 96) begin
            fail($sformatf("%0d of 96 writes sent", bank_order.size()));
        end
        check_events("arbitration");
        end_test("arbitration");
    endtask

    task automatic test_credits();
        begin_test("credits");
        fabric_depth = 3;
        do_reset();
        write_qctl_all(8'hF1);
        for (int index = 0; index < 20; index++) begin
            push_store(index % 4, index, index, index, 1'b0);
        end
        fabric_credit_delay = 15;
        drain("credits", 3000);
        fabric_credit_delay = 2;

        // One credit is short of a write
        fabric_depth = 1;
        do_reset();
        write_qctl_all(8'hF1);
        push_store(2, 9, 9, 9, 1'b0);
        wait_cycles(60);
        if (write_beats_total != 0) begin
            fail("write sent with one credit");
        end
        fabric_grant_pending = 1;
        drain("credits", 200);
        fabric_depth = 32;
        do_reset();
        check_events("credits");
        end_test("credits");
    endtask

    task automatic test_tags();
        begin_test("tags");
        do_reset();
        write_qctl_all(8'hF1);

        // Unknown tags are dropped
        injected_tag.push_back(9'd17);
        injected_tag.push_back(9'd300);
        wait_cycles(10);
        if (bank_cpl_total != 0) begin
            fail("unknown tag reached a bank");
        end

        // Retries clear their tag, and a late copy is then unknown
        fabric_retry_every = 2;
        for (int index = 0; index < 12; index++) begin
            push_store(index % 4, 20 + index, 40 + index, index, 1'b0);
        end
        drain("tags", 3000);
        fabric_retry_every = 0;
        injected_tag.push_back(9'd20);
        wait_cycles(10);

        // Every bank's slots in one burst
        for (int slot = 0; slot < 128; slot++) begin
            for (int bank = 0; bank < 4; bank++) begin
                push_store(bank, slot, slot, slot, 1'b0);
            end
        end
        fabric_round_trip = 200;
        drain("tags", 6000);
        fabric_round_trip = 20;
        if (maximum(completion_latency) != 1) begin
            fail("completion latency above 1 cycle");
        end
        check_events("tags");
        end_test("tags");
    endtask

    task automatic test_disabled();
        int pulses;
        int drop_waits;
        begin_test("disabled");
        do_reset();
        write_qctl_all(8'h00);
        write_qctl(8, 8'h01);
        push_store(0, 1, 7, 1, 1'b0);
        push_store(0, 2, 8, 2, 1'b0);
        push_store(0, 3, 8, 3, 1'b1);
        push_store(1, 4, 7, 4, 1'b1);
        push_store(2, 5, 7, 5, 1'b0);
        push_store(3, 6, 8, 6, 1'b0);
        drain("disabled", 500);
        if (write_beats_total != 4) begin
            fail($sformatf("%0d write beats for two enabled writes", write_beats_total));
        end
        pulses = credit_pulses[0] + credit_pulses[1] + credit_pulses[2] + credit_pulses[3];
        if (pulses != 12) begin
            fail($sformatf("%0d credit pulses for 12 beats", pulses));
        end

        // A drop that meets a fabric completion for its bank waits
        for (int trip = 1; trip < 16; trip++) begin
            fabric_round_trip = trip;
            for (int index = 0; index < 24; index++) begin
                push_store(index % 4, 10 + index, (index % 3 == 0) ? 8 : 7, index, 1'b0);
            end
            drain("disabled", 2000);
        end
        fabric_round_trip = 20;
        drop_waits = 0;
        foreach (drop_latency[index]) begin
            if (drop_latency[index] > minimum(drop_latency) && drop_after_completion[index] != 0) begin
                drop_waits++;
            end
        end
        $display("  drops held back by a completion: %0d, drop latency %0d to %0d cycles", drop_waits, minimum(drop_latency), maximum(drop_latency));
        if (drop_waits == 0) begin
            fail("no drop met a completion for its bank");
        end
        check_events("disabled");
        end_test("disabled");
    endtask

    task automatic test_doorbell_threshold();
        int start;
        begin_test("doorbell_threshold");
        do_reset();
        cfg_age_period = 16'd1000;
        write_qctl(12, 8'h31);
        push_store(0, 1, 12, 1, 1'b0);
        drain("doorbell_threshold", 200);
        wait_cycles(100);
        if (doorbell_cycles.size() != 0) begin
            fail("doorbell before its threshold");
        end
        push_store(3, 1, 12, 2, 1'b0);
        push_store(3, 2, 12, 3, 1'b0);
        start = cycle;
        drain("doorbell_threshold", 200);
        if (doorbell_cycles.size() == 0) begin
            fail("no doorbell at threshold");
        end else begin
            $display("  doorbell after %0d cycles covering %0d writes", doorbell_cycles[0] - start, doorbell_counts[0]);
            if (doorbell_queues[0] != 12 || doorbell_counts[0] != 3) begin
                fail("threshold doorbell wrong");
            end
        end
        check_events("doorbell_threshold");
        end_test("doorbell_threshold");
    endtask

    task automatic test_doorbell_age();
        int accept_cycle;
        int delay;
        int period;
        begin_test("doorbell_age");
        do_reset();
        period = 40;
        cfg_age_period = period[15:0];
        write_qctl(30, 8'hF1);
        push_store(1, 1, 30, 1, 1'b0);
        while (accepted[30] == 0) begin
            wait_cycles(1);
        end
        accept_cycle = cycle;
        while (doorbell_cycles.size() == 0 && cycle < accept_cycle + 10 * period) begin
            wait_cycles(1);
        end
        if (doorbell_cycles.size() == 0) begin
            fail("no doorbell by age");
        end else begin
            delay = doorbell_cycles[0] - accept_cycle;
            $display("  doorbell %0d cycles after the accept, age period %0d", delay, period);
            if (delay < 2 * period || delay > 3 * period + 12 || doorbell_counts[0] != 1) begin
                fail("age doorbell outside two to three periods");
            end
        end
        cfg_age_period = 16'd1000;
        drain("doorbell_age", 100);
        check_events("doorbell_age");
        end_test("doorbell_age");
    endtask

    // Register reads compete with issue lookups and doorbell reads
    task automatic read_contexts_under_load(int count);
        logic [63:0] rdata;
        int          waited;
        int          longest = 0;
        for (int index = 0; index < count; index++) begin
            register_access(1'b0, 2'd0, 8'(index * 53), 64'd0, rdata, waited);
            if (rdata != context_model[(index * 53) % 256]) begin
                fail($sformatf("context %0d reads %h under load", (index * 53) % 256, rdata));
            end
            if (waited > longest) begin
                longest = waited;
            end
            wait_cycles(20);
        end
        $display("  %0d context reads under load, longest %0d cycles to the response", count, longest);
    endtask

    task automatic test_doorbell_race();
        int doorbells;
        begin_test("doorbell_count_race");
        do_reset();
        cfg_age_period = 16'd1000;
        write_qctl(60, 8'h11);
        write_qctl(61, 8'h21);
        for (int trip = 3; trip < 40; trip++) begin
            fabric_round_trip = trip;
            for (int index = 0; index < 8; index++) begin
                for (int bank = 0; bank < 4; bank++) begin
                    push_store(bank, trip * 2 + index % 2 + 40 * (index / 2), 60 + (index + bank) % 2, index, 1'b0);
                end
            end
            drain("doorbell_count_race", 2000);
        end
        fabric_round_trip = 20;
        wait_doorbells("doorbell_count_race", 2000);
        for (int queue = 60; queue < 62; queue++) begin
            if (doorbell_total[queue] != accepted[queue]) begin
                fail($sformatf("queue %0d doorbells cover %0d of %0d accepts", queue, doorbell_total[queue], accepted[queue]));
            end
        end
        doorbells = doorbell_cycles.size();
        $display("  %0d doorbells for %0d accepts", doorbells, accepted[60] + accepted[61]);
        check_events("doorbell_count_race");
        end_test("doorbell_count_race");
    endtask

    task automatic test_full_port();
        int window_start;
        int window_end;
        int in_window;
        int spacing;
        int busy_start;
        begin_test("full_port_urgent_doorbell");
        cfg_age_period = 16'd8;
        fabric_depth = 48;
        fabric_round_trip = 500;
        do_reset();
        write_qctl_all(8'h41);
        traffic_on = 1'b1;
        wait_cycles(1000);
        window_start = cycle;
        busy_start = beats_total;
        read_contexts_under_load(40);
        wait_cycles(window_start + 3000 - cycle);
        window_end = cycle;
        $display("  fabric port busy in %0d of %0d cycles, round trip %0d", beats_total - busy_start, window_end - window_start, fabric_round_trip);
        if (beats_total - busy_start < window_end - window_start - 2) begin
            fail("port not full in the window");
        end
        traffic_on = 1'b0;
        drain("full_port", 6000);
        wait_doorbells("full_port", 6000);

        // Doorbells sent inside the window
        in_window = 0;
        spacing = 1 << 30;
        foreach (doorbell_cycles[index]) begin
            if (doorbell_cycles[index] >= window_start && doorbell_cycles[index] < window_end) begin
                in_window++;
                if (index > 0 && doorbell_cycles[index] - doorbell_cycles[index - 1] < spacing) begin
                    spacing = doorbell_cycles[index] - doorbell_cycles[index - 1];
                end
            end
        end
        $display("  %0d doorbells in the window, closest %0d cycles apart, largest batch %0d", in_window, spacing, maximum(doorbell_counts));
        if (in_window == 0) begin
            fail("doorbells held off by a full port");
        end
        if (spacing < 5) begin
            fail("urgent doorbells closer than five beats");
        end
        for (int queue = 0; queue < 256; queue++) begin
            if (doorbell_total[queue] != accepted[queue]) begin
                fail($sformatf("queue %0d doorbells cover %0d of %0d accepts", queue, doorbell_total[queue], accepted[queue]));
            end
        end
        fabric_round_trip = 20;
        fabric_depth = 32;
        cfg_age_period = 16'd1000;
        check_events("full_port");
        end_test("full_port_urgent_doorbell");
    endtask

    task automatic test_reset();
        begin_test("reset_in_traffic");
        do_reset();
        write_qctl_all(8'h21);
        for (int index = 0; index < 60; index++) begin
            push_store(index % 4, index, index, index, 1'b0);
        end
        wait_cycles(50);
        do_reset();
        write_qctl_all(8'h21);
        push_store(0, 0, 0, 0, 1'b0);
        push_store(3, 0, 0, 0, 1'b0);
        drain("reset_in_traffic", 500);
        check_events("reset_in_traffic");
        end_test("reset_in_traffic");
    endtask

    // The response register holds its value between register accesses
    logic [63:0] response_held;
    logic        response_seen = 1'b0;
    logic        request_was_valid = 1'b0;

    always @(negedge clk) begin
        if (ctx_rsp_valid) begin
            response_held = ctx_rsp_rdata;
            response_seen = 1'b1;
        end else if (response_seen && !ctx_req_valid && !request_was_valid && ctx_rsp_rdata !== response_held) begin
            fail("response data changed between register accesses");
            response_held = ctx_rsp_rdata;
        end
        request_was_valid = ctx_req_valid;
    end

    // Per-queue threshold pattern: flipping any one bit of the queue index changes it
    function automatic logic [3:0] threshold_of(int queue, logic invert);
        logic [7:0] index;
        index = queue[7:0];
        return (index[3:0] ^ index[7:4]) ^ {4{invert}};
    endfunction

    function automatic int batch_of(logic [3:0] threshold);
        return (threshold == 4'd0) ? 1 : int'(threshold);
    endfunction

    task automatic test_qctl_every_queue();
        logic [63:0] rdata;
        int          waited;
        begin_test("qctl_every_queue");
        do_reset();
        for (int pass = 0; pass < 2; pass++) begin
            write_qctl_all(8'h00);
            for (int queue = 0; queue < 256; queue++) begin
                write_qctl(queue, {threshold_of(queue, pass[0]), 4'h1});
            end
            for (int queue = 0; queue < 256; queue++) begin
                register_access(1'b0, 2'd1, queue[7:0], 64'd0, rdata, waited);
                if (rdata != {56'd0, qctl_model[queue]}) begin
                    fail($sformatf("QCTL[%0d] reads %h, written %h", queue, rdata, qctl_model[queue]));
                end
            end
        end
        end_test("qctl_every_queue");
    endtask

    // One doorbell per queue at its own threshold, queue by queue from the top, so the search
    // always wraps round from the last doorbell to find the one queue that is due
    task automatic wait_one_doorbell(string name, int queue, int count);
        int start;
        start = cycle;
        while (doorbell_cycles.size() == 0 && cycle < start + 300) begin
            wait_cycles(1);
        end
        wait_cycles(10);
        if (doorbell_cycles.size() != 1) begin
            fail($sformatf("%s: %0d doorbells for queue %0d", name, doorbell_cycles.size(), queue));
        end else if (doorbell_queues[0] != queue || doorbell_counts[0] != count) begin
            fail($sformatf("%s: doorbell for queue %0d covers %0d, expected queue %0d and %0d", name, doorbell_queues[0], doorbell_counts[0], queue, count));
        end
        count_doorbell -= doorbell_cycles.size();
        doorbell_cycles.delete();
        doorbell_counts.delete();
        doorbell_queues.delete();
    endtask

    task automatic test_threshold_every_queue();
        int batch;
        logic [3:0] threshold;
        begin_test("threshold_every_queue");
        cfg_age_period = 16'hFFFF;
        do_reset();
        // Thresholds of 0 on the queues of one index parity and of 1 to 15 on the others, so
        // that every queue differs from each neighbour one index bit away in both ways
        for (int parity = 0; parity < 2; parity++) begin
            for (int queue = 0; queue < 256; queue++) begin
                threshold = threshold_of(queue, 1'b0);
                if ($countones(queue[7:0]) % 2 == parity) begin
                    threshold = 4'd0;
                end else if (threshold == 4'd0) begin
                    threshold = 4'd15;
                end
                write_qctl(queue, {threshold, 4'h1});
            end
            for (int queue = 255; queue >= 0; queue--) begin
                batch = batch_of(qctl_model[queue][7:4]);
                for (int index = 0; index < batch; index++) begin
                    push_store(index % 4, queue % 32 * 4 + index / 4, queue, index, 1'b0);
                end
                drain("threshold_every_queue", 500);
                wait_one_doorbell("threshold_every_queue", queue, batch);
            end
        end

        // Single writes from the bottom up, so the one due queue is always above the last
        write_qctl_all(8'h11);
        for (int queue = 0; queue < 256; queue++) begin
            push_store(queue % 4, queue % 128, queue, queue, 1'b0);
            drain("threshold_every_queue", 200);
            wait_one_doorbell("threshold_every_queue", queue, 1);
        end
        cfg_age_period = 16'd1000;
        check_events("threshold_every_queue");
        end_test("threshold_every_queue");
    endtask

    // Doorbells by age for every queue, in two rounds by the parity of the queue index, so
    // that every queue that waits has idle neighbours one index bit away
    task automatic test_age_every_queue();
        int slot [4];
        begin_test("age_every_queue");
        cfg_age_period = 16'd32;
        do_reset();
        write_qctl_all(8'hF1);
        for (int parity = 0; parity < 2; parity++) begin
            for (int bank = 0; bank < 4; bank++) begin
                slot[bank] = 0;
            end
            for (int queue = 0; queue < 256; queue++) begin
                if ($countones(queue[7:0]) % 2 == parity) begin
                    push_store(queue % 4, slot[queue % 4], queue, queue, 1'b0);
                    slot[queue % 4]++;
                end
            end
            drain("age_every_queue", 3000);
            wait_doorbells("age_every_queue", 3000);
            for (int queue = 0; queue < 256; queue++) begin
                if (doorbell_total[queue] != accepted[queue]) begin
                    fail($sformatf("age_every_queue: queue %0d doorbells cover %0d of %0d accepts", queue, doorbell_total[queue], accepted[queue]));
                end
            end
        end
        cfg_age_period = 16'd1000;
        check_events("age_every_queue");
        end_test("age_every_queue");
    endtask

    // Two queues that come due by age on the same tick, one below and one above the queue of
    // the last doorbell. The search goes round from the last doorbell, so the upper one goes
    // first. A pair that came due on different ticks says nothing and is skipped.
    task automatic test_search_order();
        int pointer;
        int lower;
        int upper;
        int first;
        int judged = 0;
        begin_test("search_order");
        cfg_age_period = 16'd64;
        do_reset();
        write_qctl_all(8'hF1);
        for (int group = 1; group < 15; group++) begin
            pointer = group * 16 + 8;
            lower = pointer - 5 - (group % 2) * 16;
            upper = pointer + 20;
            write_qctl(pointer, 8'h11);
            push_store(0, group, pointer, 1, 1'b0);
            drain("search_order", 200);
            wait_one_doorbell("search_order", pointer, 1);
            write_qctl(pointer, 8'hF1);
            push_store(1, group, lower, 2, 1'b0);
            push_store(2, group, upper, 3, 1'b0);
            drain("search_order", 200);
            wait_doorbells("search_order", 600);
            if (doorbell_cycles.size() != 2) begin
                fail($sformatf("search_order: %0d doorbells for two queues", doorbell_cycles.size()));
            end else if (doorbell_cycles[1] - doorbell_cycles[0] < 16) begin
                judged++;
                first = doorbell_queues[0];
                if (first != upper) begin
                    fail($sformatf("search_order: queue %0d went before queue %0d after the doorbell of queue %0d", first, upper, pointer));
                end
            end
            count_doorbell -= doorbell_cycles.size();
            doorbell_cycles.delete();
            doorbell_counts.delete();
            doorbell_queues.delete();
        end
        $display("  %0d of 14 pairs came due together", judged);
        if (judged < 7) begin
            fail("search_order: too few pairs came due together");
        end
        cfg_age_period = 16'd1000;
        check_events("search_order");
        end_test("search_order");
    endtask

    // Sets of queues that come due by age together after a doorbell has set the search
    // pointer. Doorbells are split into bursts at gaps, since a set can straddle an age tick,
    // and each burst must go round from the queue of the doorbell before it.
    function automatic int round_key(int queue, int pointer);
        return (queue - pointer - 1 + 512) % 256;
    endfunction

    task automatic search_burst_trial(int pointer, int queues [$]);
        int last;
        int burst [$];
        int previous;
        write_qctl(pointer, 8'h11);
        push_store(0, 100, pointer, 1, 1'b0);
        drain("search_bursts", 200);
        wait_one_doorbell("search_bursts", pointer, 1);
        write_qctl(pointer, 8'hF1);
        foreach (queues[index]) begin
            push_store(index % 4, index / 4, queues[index], index, 1'b0);
        end
        drain("search_bursts", 400);
        wait_doorbells("search_bursts", 2000);
        if (doorbell_cycles.size() != queues.size()) begin
            fail($sformatf("search_bursts: %0d doorbells for %0d queues", doorbell_cycles.size(), queues.size()));
        end
        last = pointer;
        previous = -100;
        foreach (doorbell_cycles[index]) begin
            if (doorbell_cycles[index] - previous > 32) begin
                if (burst.size() > 0) begin
                    last = burst[$];
                end
                burst.delete();
            end
            if (burst.size() > 0 && round_key(doorbell_queues[index], last) < round_key(burst[$], last)) begin
                fail($sformatf("search_bursts: queue %0d went after queue %0d, searching round from queue %0d", doorbell_queues[index], burst[$], last));
            end
            burst.push_back(doorbell_queues[index]);
            previous = doorbell_cycles[index];
        end
        count_doorbell -= doorbell_cycles.size();
        doorbell_cycles.delete();
        doorbell_counts.delete();
        doorbell_queues.delete();
    endtask

    task automatic test_search_bursts();
        int queues [$];
        begin_test("search_bursts");
        cfg_age_period = 16'd256;
        do_reset();
        write_qctl_all(8'hF1);

        // Queues below the pointer, each half in eight sets, with one queue above it
        for (int half = 0; half < 2; half++) begin
            for (int set = 0; set < 8; set++) begin
                queues.delete();
                for (int queue = half * 128; queue < half * 128 + 126; queue++) begin
                    if (queue % 8 == set) begin
                        queues.push_back(queue);
                    end
                end
                queues.push_back(half * 128 + 127);
                search_burst_trial(half * 128 + 126, queues);
            end
        end

        // Queues of one group above the pointer at its first member, and one queue beyond
        for (int group = 0; group < 16; group++) begin
            queues.delete();
            for (int member = 1; member < 16; member++) begin
                queues.push_back(group * 16 + member);
            end
            if (group < 15) begin
                queues.push_back((group * 16 + 37) % 256);
            end
            search_burst_trial(group * 16, queues);
        end
        cfg_age_period = 16'd1000;
        check_events("search_bursts");
        end_test("search_bursts");
    endtask

    // Context SRAM starts empty in the model
    initial begin
        for (int queue = 0; queue < 256; queue++) begin
            context_model[queue] = 64'd0;
            qctl_model[queue] = 8'd0;
        end
        for (int tag = 0; tag < 512; tag++) begin
            tag_seq[tag] = 0;
            tag_state[tag] = 0;
        end
        for (int bank = 0; bank < 4; bank++) begin
            iss_valid[bank] = 1'b0;
            iss_last[bank] = 1'b0;
            iss_data[bank] = 256'd0;
            iss_addr[bank] = 12'd0;
            iss_queue[bank] = 8'd0;
            iss_slot[bank] = 7'd0;
            iss_reject[bank] = 1'b0;
        end
    end

    initial begin
        do_reset();
        test_context_access();
        test_latency();
        test_arbitration();
        test_credits();
        test_tags();
        test_disabled();
        test_doorbell_threshold();
        test_doorbell_age();
        test_doorbell_race();
        test_full_port();
        test_reset();
        test_qctl_every_queue();
        test_threshold_every_queue();
        test_age_every_queue();
        test_search_order();
        test_search_bursts();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        wait (cycle == 200000);
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $finish;
    end

endmodule
