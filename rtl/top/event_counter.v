// 32-bit event counter fed by pulses from the partitions
module event_counter #(
    parameter INPUTS = 1
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [INPUTS-1:0] events,
    output reg  [31:0]       count
);

    reg [INPUTS-1:0] events_q;
    reg [2:0]        pulses;
    reg [2:0]        increment;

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

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else begin
            count <= count + {29'd0, increment};
        end
    end

endmodule
