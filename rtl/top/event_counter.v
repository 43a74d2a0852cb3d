// 32-bit event counter fed by pulses from the partitions.
// At most four pulses arrive per cycle, so we add them to the low byte only
// and step the upper bits on its carry. The upper bits keep a registered
// copy of their successor, which keeps the 24-bit increment off the path
// from the carry and lets the count be read whole in any cycle.
module event_counter #(
    parameter INPUTS = 1
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [INPUTS-1:0] events,
    output wire [31:0]       count
);

    reg [INPUTS-1:0] events_q;
    reg [2:0]        pulses;
    reg [2:0]        increment;
    reg [7:0]        low;
    reg [23:0]       high;
    reg [23:0]       high_next;

    wire [8:0] low_sum;

    integer i;

    // Partition outputs cross the die, so take them into flops first
    always @(posedge clk) begin
        if (!rst_n) begin
            events_q <= {INPUTS{1'b0}};
        end else begin
            events_q <= events;
        end
    end

    // Pulses this cycle
    always @(*) begin
        pulses = 3'd0;
        for (i = 0; i < INPUTS; i = i + 1) begin
            pulses = pulses + {2'b00, events_q[i]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            increment <= 3'd0;
        end else begin
            increment <= pulses;
        end
    end

    // Count
    assign low_sum = {1'b0, low} + {6'd0, increment};

    always @(posedge clk) begin
        if (!rst_n) begin
            low <= 8'd0;
            high <= 24'd0;
            high_next <= 24'd1;
        end else begin
            low <= low_sum[7:0];
            if (low_sum[8]) begin
                high <= high_next;
                high_next <= high_next + 24'd1;
            end
        end
    end

    assign count = {high, low};

endmodule
