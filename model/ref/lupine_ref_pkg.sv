// Reference model of the bridge as seen at its ports
package lupine_ref_pkg;

  // Status results
  localparam int RESULT_ACCEPTED    = 0;
  localparam int RESULT_RETRY_LIMIT = 1;
  localparam int RESULT_DISABLED    = 2;
  localparam int RESULT_OUTSIDE     = 3;

  // Outcomes a store may still have, as a mask
  localparam int ALLOW_SENT     = 1;
  localparam int ALLOW_DISABLED = 2;
  localparam int ALLOW_OUTSIDE  = 4;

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
  localparam bit [15:0] REG_QCTL_BASE        = 16'h0400;
  localparam bit [15:0] REG_CTX_BASE         = 16'h0800;

  localparam bit [31:0] ID_VALUE = 32'h4C49_0002;

  // Cycles from the start of a BATCH access to the first age tick that it can give
  localparam int AGE_SLACK = 48;

  function automatic bit [15:0] qctl_address(int queue_index);
    return REG_QCTL_BASE + 16'(queue_index * 4);
  endfunction

  function automatic bit [15:0] ctx_lo_address(int queue_index);
    return REG_CTX_BASE + 16'(queue_index * 8);
  endfunction

  function automatic bit [15:0] ctx_hi_address(int queue_index);
    return REG_CTX_BASE + 16'(queue_index * 8 + 4);
  endfunction

  function automatic bit [15:0] status_word(int queue_index, int retries, int result);
    return {queue_index[7:0], retries[3:0], result[3:0]};
  endfunction

  class lupine_ref;

    // Registers
    bit [31:0] window;
    bit [31:0] retry;
    bit [31:0] batch;
    bit [31:0] ctx_high;
    bit [7:0]  qctl [256];
    bit [63:0] ctx [256];
    bit        ctx_known [256];
    bit [63:0] ctx_previous [256];
    bit        ctx_previous_known [256];

    // Counters
    bit [31:0] cnt_accepted;
    bit [31:0] cnt_retried;
    bit [31:0] cnt_doorbells;
    bit [31:0] cnt_cpl_dropped;
    bit [31:0] cnt_tail_dropped;
    bit [31:0] cnt_rejected;

    // BATCH values at the engine, with the cycle from which each counts
    int        batch_cycle [$];
    bit [15:0] batch_value [$];

    // Doorbell batches: accept cycles not yet covered, per queue
    int accept_cycle [256][$];
    int     accepts_total [256];
    int     covered_total [256];

    function new();
      for (int q = 0; q < 256; q++) begin
        ctx_known[q] = 0;
        ctx_previous_known[q] = 0;
        ctx[q] = '0;
        ctx_previous[q] = '0;
      end
      clk_reset();
    endfunction

    // A clk reset keeps the contexts
    function void clk_reset();
      window = 0;
      retry = 32'h0404;
      batch = 32'h0100;
      batch_cycle = '{-(1 << 30)};
      batch_value = '{16'h0100};
      ctx_high = 0;
      for (int q = 0; q < 256; q++) begin
        qctl[q] = 0;
        accept_cycle[q].delete();
        accepts_total[q] = 0;
        covered_total[q] = 0;
      end
      cnt_accepted = 0;
      cnt_retried = 0;
      cnt_doorbells = 0;
      cnt_cpl_dropped = 0;
      cnt_tail_dropped = 0;
      cnt_rejected = 0;
    endfunction

    // Register writes
    function void reg_write(bit [15:0] address, bit [31:0] data);
      int queue_index;
      if (address == REG_WINDOW) begin
        window = data;
      end else if (address == REG_RETRY) begin
        retry = data;
      end else if (address == REG_BATCH) begin
        batch = data;
      end else if (address == REG_QCTL_ALL) begin
        for (int q = 0; q < 256; q++)
          qctl[q] = data[7:0];
      end else if (address == REG_CTX_HIGH) begin
        ctx_high = data;
      end else if (address >= REG_QCTL_BASE && address < REG_CTX_BASE && address[1:0] == 0) begin
        queue_index = (int'(address) - int'(REG_QCTL_BASE)) / 4;
        qctl[queue_index] = data[7:0];
      end else if (address >= REG_CTX_BASE && address < 16'h1000 && address[2:0] == 0) begin
        queue_index = (int'(address) - int'(REG_CTX_BASE)) / 8;
        ctx_previous[queue_index] = ctx[queue_index];
        ctx_previous_known[queue_index] = ctx_known[queue_index];
        ctx[queue_index] = {ctx_high, data};
        ctx_known[queue_index] = 1;
      end
    endfunction

    // Expected read value, with the mask of bits that are defined
    function void reg_read(bit [15:0] address, output bit [31:0] value, output bit [31:0] mask);
      int queue_index;
      value = 0;
      mask = 32'hFFFF_FFFF;
      if (address == REG_ID) begin
        value = ID_VALUE;
      end else if (address == REG_WINDOW) begin
        value = window;
      end else if (address == REG_RETRY) begin
        value = retry & 32'h0000_FF0F;
        mask = 32'h0000_FF0F;
      end else if (address == REG_BATCH) begin
        value = batch & 32'h0000_FFFF;
        mask = 32'h0000_FFFF;
      end else if (address == REG_QCTL_ALL) begin
        value = 0;
      end else if (address == REG_CTX_HIGH) begin
        value = ctx_high;
      end else if (address == REG_CNT_ACCEPTED) begin
        value = cnt_accepted;
      end else if (address == REG_CNT_RETRIED) begin
        value = cnt_retried;
      end else if (address == REG_CNT_DOORBELLS) begin
        value = cnt_doorbells;
      end else if (address == REG_CNT_CPL_DROPPED) begin
        value = cnt_cpl_dropped;
      end else if (address == REG_CNT_TAIL_DROPPED) begin
        value = cnt_tail_dropped;
      end else if (address == REG_CNT_REJECTED) begin
        value = cnt_rejected;
      end else if (address >= REG_QCTL_BASE && address < REG_CTX_BASE && address[1:0] == 0) begin
        queue_index = (int'(address) - int'(REG_QCTL_BASE)) / 4;
        value = {24'b0, qctl[queue_index] & 8'hF1};
        mask = 32'h0000_00F1;
      end else if (address >= REG_CTX_BASE && address < 16'h1000 && address[1:0] == 0) begin
        queue_index = (int'(address) - int'(REG_CTX_BASE)) / 8;
        value = address[2] ? ctx[queue_index][63:32] : ctx[queue_index][31:0];
        if (!ctx_known[queue_index])
          mask = 0;
      end
    endfunction

    // Register fields
    function int retry_limit();
      return int'(retry[3:0]);
    endfunction

    function int backoff_cycles();
      return 8 * int'(retry[15:8]);
    endfunction

    // Age period in cycles; 0 while the batch age is off
    function int age_period();
      return int'(batch[15:0]);
    endfunction

    // A BATCH write is noted when its access starts
    function void batch_taken(int cycle);
      batch_cycle.push_back(cycle);
      batch_value.push_back(batch[15:0]);
    endfunction

    // Range of age ticks between two cycles. A period of 0 gives no tick, and a nonzero write after 0 gives
    // one tick at once and then one every period. The phase of the ticks is not known here, so the range
    // allows one more tick for each period and each change of the period.
    function void age_ticks(int first, int last, output int least, output int most);
      int period;
      int start;
      int stop;
      least = 0;
      most = 0;
      for (int i = 0; i < batch_cycle.size(); i++) begin
        period = int'(batch_value[i]);
        if (period == 0)
          continue;

        // Longest span of the period
        start = (batch_cycle[i] > first) ? batch_cycle[i] : first;
        stop = last;
        if (i + 1 < batch_cycle.size() && batch_cycle[i + 1] + AGE_SLACK < last)
          stop = batch_cycle[i + 1] + AGE_SLACK;
        if (stop >= start) begin
          most += (stop - start) / period + 1;
          if (i > 0 && batch_cycle[i] + AGE_SLACK >= first)
            most++;
        end

        // Shortest span, with the tick at once after a period of 0
        start = (i > 0 && batch_cycle[i] + AGE_SLACK > first) ? batch_cycle[i] + AGE_SLACK : first;
        stop = last;
        if (i + 1 < batch_cycle.size() && batch_cycle[i + 1] < last)
          stop = batch_cycle[i + 1];
        if (stop >= start) begin
          least += (stop - start) / period;
          if (i > 0 && batch_value[i - 1] == 0 && batch_cycle[i] >= first)
            least++;
        end
      end
    endfunction

    function int age_ticks_least(int first, int last);
      int least;
      int most;
      age_ticks(first, last, least, most);
      return least;
    endfunction

    function int age_ticks_most(int first, int last);
      int least;
      int most;
      age_ticks(first, last, least, most);
      return most;
    endfunction

    function int threshold(int queue_index);
      return (qctl[queue_index][7:4] == 0) ? 1 : int'(qctl[queue_index][7:4]);
    endfunction

    // Store outcome against one WINDOW value and one enable of its queue
    function int store_outcome(bit [51:0] address, bit [31:0] window_value, bit enable);
      if (address[51:20] != window_value)
        return ALLOW_OUTSIDE;
      if (!enable)
        return ALLOW_DISABLED;
      return ALLOW_SENT;
    endfunction

    // Fabric addresses
    function bit [51:0] write_address(int queue_index, bit [51:0] store_address);
      return {ctx[queue_index][39:0], store_address[11:0]};
    endfunction

    function bit [51:0] previous_write_address(int queue_index, bit [51:0] store_address);
      return {ctx_previous[queue_index][39:0], store_address[11:0]};
    endfunction

    function bit [51:0] doorbell_address(int queue_index);
      return {ctx[queue_index][39:0], ctx[queue_index][51:40]};
    endfunction

    function bit [51:0] previous_doorbell_address(int queue_index);
      return {ctx_previous[queue_index][39:0], ctx_previous[queue_index][51:40]};
    endfunction

    function bit [255:0] doorbell_data(int queue_index, int count);
      bit [255:0] data;
      data = '0;
      data[15:0] = count[15:0];
      data[23:16] = queue_index[7:0];
      return data;
    endfunction

    // A retry that arrives with the count at the limit ends the store
    function bit retry_ends(int count);
      return count >= retry_limit();
    endfunction

    // Completion events
    function void note_accept(int queue_index, int cycle);
      cnt_accepted++;
      accept_cycle[queue_index].push_back(cycle);
      accepts_total[queue_index]++;
    endfunction

    function void note_retry();
      cnt_retried++;
    endfunction

    function void note_cpl_dropped();
      cnt_cpl_dropped++;
    endfunction

    function void note_tail_dropped();
      cnt_tail_dropped++;
    endfunction

    function void note_rejected();
      cnt_rejected++;
    endfunction

    function int uncovered(int queue_index);
      return accept_cycle[queue_index].size();
    endfunction

    function int oldest_uncovered(int queue_index);
      return accept_cycle[queue_index][0];
    endfunction

    // A doorbell of queue q covering count writes, sent at cycle; returns an empty string when it is right
    function string doorbell(int queue_index, int count, int cycle, int include_cycles);
      string message;
      int first;
      message = "";
      cnt_doorbells++;
      if (count <= 0)
        return $sformatf("doorbell of queue %0d covers %0d writes", queue_index, count);
      if (count > accept_cycle[queue_index].size())
        return $sformatf("doorbell of queue %0d covers %0d writes, only %0d accepted since its last doorbell",
                         queue_index, count, accept_cycle[queue_index].size());
      first = accept_cycle[queue_index][0];
      if (count < threshold(queue_index) && age_ticks_most(first, cycle) < 3)
        message = $sformatf("doorbell of queue %0d with %0d writes (threshold %0d) sent %0d cycles after the batch began, before its age can be 3 (BATCH %0d)",
                            queue_index, count, threshold(queue_index), cycle - first, age_period());
      for (int i = 0; i < count; i++)
        void'(accept_cycle[queue_index].pop_front());
      covered_total[queue_index] += count;
      if (message == "" && accept_cycle[queue_index].size() > 0 && cycle - accept_cycle[queue_index][0] > include_cycles)
        message = $sformatf("doorbell of queue %0d leaves out a write accepted %0d cycles before it",
                            queue_index, cycle - accept_cycle[queue_index][0]);
      return message;
    endfunction

  endclass

endpackage
