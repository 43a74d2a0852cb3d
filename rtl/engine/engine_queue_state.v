// Per-queue state for the 256 queues.
// Each queue holds its QCTL fields, a count of accepted writes not yet
// covered by a doorbell, and a batch age in ticks of the age period. The
// search request (urgent queues alone while any is urgent, else due queues)
// and the urgent flag are registered for the doorbell search. A sent doorbell
// is applied a cycle late, and covers exactly the count it was sent with, so
// the count restarts from the accepts that arrived meanwhile.
module engine_queue_state (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [15:0]  cfg_age_period,

    input  wire         accept_valid,
    input  wire [7:0]   accept_queue,

    input  wire         sent_valid,
    input  wire [7:0]   sent_queue,
    input  wire         sent_extra,

    input  wire         qctl_write,
    input  wire         qctl_write_all,
    input  wire [7:0]   qctl_queue,
    input  wire [7:0]   qctl_wdata,

    input  wire [7:0]   issue_queue,
    output wire         issue_enabled,
    output wire [7:0]   qctl_rdata,
    input  wire [7:0]   doorbell_queue,
    output wire [9:0]   doorbell_count,
    output wire         doorbell_urgent,

    input  wire         urgent_only,
    output reg  [255:0] request,
    output reg  [255:0] urgent
);

    // Age period ticks. A period of 0 turns the batch age off: no tick
    // comes, so every age holds its value until the queue's doorbell clears it.
    reg [15:0] period;
    reg [15:0] period_last;
    reg [15:0] period_count;
    reg        tick;

    always @(posedge clk) begin
        period <= cfg_age_period;
        period_last <= (period == 16'd0) ? 16'd0 : period - 16'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            period_count <= 16'd0;
            tick <= 1'b0;
        end else if (period_count >= period_last) begin
            period_count <= 16'd0;
            tick <= period != 16'd0;
        end else begin
            period_count <= period_count + 16'd1;
            tick <= 1'b0;
        end
    end

    // Queue state
    reg [9:0] count [0:255];
    reg [2:0] age [0:255];
    reg       enable [0:255];
    reg [3:0] threshold [0:255];

    genvar q;
    generate
        for (q = 0; q < 256; q = q + 1) begin : g_queue
            localparam [7:0] INDEX = q;

            wire       accepted = accept_valid && accept_queue == INDEX;
            wire       cleared = sent_valid && sent_queue == INDEX;
            wire       empty = count[q] == 10'd0;
            wire [3:0] batch = (threshold[q] == 4'd0) ? 4'd1 : threshold[q];

            always @(posedge clk) begin
                if (!rst_n) begin
                    count[q] <= 10'd0;
                end else if (cleared) begin
                    count[q] <= {8'd0, sent_extra && accepted, sent_extra ^ accepted};
                end else begin
                    count[q] <= count[q] + {9'd0, accepted};
                end
            end

            always @(posedge clk) begin
                if (!rst_n || empty || cleared) begin
                    age[q] <= 3'd0;
                end else if (tick && age[q] != 3'd7) begin
                    age[q] <= age[q] + 3'd1;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable[q] <= 1'b0;
                    threshold[q] <= 4'd0;
                end else if (qctl_write_all || (qctl_write && qctl_queue == INDEX)) begin
                    enable[q] <= qctl_wdata[0];
                    threshold[q] <= qctl_wdata[7:4];
                end
            end

            wire due_now = age[q] >= 3'd3 || count[q][9:4] != 6'd0 || count[q][3:0] >= batch;
            wire urgent_now = age[q] >= 3'd5 || count[q][9:7] != 3'd0;

            always @(posedge clk) begin
                if (!rst_n) begin
                    request[q] <= 1'b0;
                    urgent[q] <= 1'b0;
                end else begin
                    request[q] <= urgent_only ? urgent_now : due_now;
                    urgent[q] <= urgent_now;
                end
            end
        end
    endgenerate

    // Lookups
    assign issue_enabled = enable[issue_queue];
    assign qctl_rdata = {threshold[qctl_queue], 3'd0, enable[qctl_queue]};
    // Count of the doorbell queue, two cycles late through 16 rows
    reg [9:0] count_row [0:15];
    reg [3:0] count_row_select;
    reg [9:0] count_lookup;

    integer row;

    always @(posedge clk) begin
        for (row = 0; row < 16; row = row + 1) begin
            count_row[row] <= count[{row[3:0], doorbell_queue[3:0]}];
        end
        count_row_select <= doorbell_queue[7:4];
        count_lookup <= count_row[count_row_select];
    end

    assign doorbell_count = count_lookup;
    assign doorbell_urgent = urgent[doorbell_queue];

endmodule
