// Mesh request port: pin registers, beat order and the ready flop.
// Ready stays high while a slot is free, so a first beat is never taken without a slot, and
// while the second beat of a store is still to come. A beat taken in this cycle is seen only
// through the capture gate, so the valid pin reaches the ready flop through a few gates.
module bank_mesh_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         mesh_req_valid,
    output wire         mesh_req_ready,
    input  wire [255:0] mesh_req_data,
    input  wire [51:0]  mesh_req_addr,
    input  wire [5:0]   mesh_req_core,
    input  wire         mesh_req_last,
    input  wire         slot_available_next,
    output wire         first_valid,
    output wire         second_valid,
    output wire [255:0] beat_data,
    output wire [51:0]  beat_address,
    output wire [5:0]   beat_core,
    output wire         evt_tail_drop
);

    reg         ready;
    reg         beat_valid;
    reg         expect_second;
    reg         tail_drop;
    reg [255:0] data;
    reg [51:0]  address;
    reg [5:0]   core;
    reg         last;

    wire capture;
    wire beat_clk;

    assign capture = mesh_req_valid & ready;

    // Beat registers
    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        data <= mesh_req_data;
        address <= mesh_req_addr;
        core <= mesh_req_core;
        last <= mesh_req_last;
    end

    // Beat order
    wire first_beat;
    wire second_beat;
    wire lone_last;
    wire expect_second_next;

    assign first_beat = beat_valid & ~expect_second & ~last;
    assign second_beat = beat_valid & expect_second;
    assign lone_last = beat_valid & ~expect_second & last;
    assign expect_second_next = first_beat | (expect_second & ~second_beat);

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            expect_second <= 1'b0;
            tail_drop <= 1'b0;
            ready <= 1'b0;
        end else begin
            beat_valid <= capture;
            expect_second <= expect_second_next;
            tail_drop <= lone_last;
            ready <= slot_available_next | (expect_second_next & ~capture);
        end
    end

    assign mesh_req_ready = ready;
    assign first_valid = first_beat;
    assign second_valid = second_beat;
    assign beat_data = data;
    assign beat_address = address;
    assign beat_core = core;
    assign evt_tail_drop = tail_drop;

endmodule
