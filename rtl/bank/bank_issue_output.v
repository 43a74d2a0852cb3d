// Issue port registers: beat 0 the cycle after the SRAM read, beat 1 in the next
module bank_issue_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         read_grant,
    input  wire [6:0]   read_slot,
    input  wire [511:0] payload,
    input  wire [11:0]  offset,
    input  wire [7:0]   queue,
    input  wire         reject,
    output wire         iss_valid,
    output wire [255:0] iss_data,
    output wire [11:0]  iss_addr,
    output wire [7:0]   iss_queue,
    output wire [6:0]   iss_slot,
    output wire         iss_reject,
    output wire         iss_last
);

    reg       beat0;
    reg       beat1;
    reg [6:0] beat_slot;
    reg       valid;
    reg       last;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat0 <= 1'b0;
            beat1 <= 1'b0;
            valid <= 1'b0;
            last <= 1'b0;
        end else begin
            beat0 <= read_grant;
            beat1 <= beat0;
            valid <= beat0 | beat1;
            last <= beat1;
        end
        if (read_grant) begin
            beat_slot <= read_slot;
        end
    end

    // Write fields, loaded with beat 0
    wire        header_clk;
    reg  [11:0] header_offset;
    reg  [7:0]  header_queue;
    reg  [6:0]  header_slot;
    reg         header_reject;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (beat0),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        header_offset <= offset;
        header_queue <= queue;
        header_slot <= beat_slot;
        header_reject <= reject;
    end

    // Payload, one half per beat
    wire        data_clk;
    reg [255:0] data;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (beat0 | beat1),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data <= beat1 ? payload[511:256] : payload[255:0];
    end

    assign iss_valid = valid;
    assign iss_data = data;
    assign iss_addr = header_offset;
    assign iss_queue = header_queue;
    assign iss_slot = header_slot;
    assign iss_reject = header_reject;
    assign iss_last = last;

endmodule
