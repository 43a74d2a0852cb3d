// Register slices between one mesh port of the top and its slot bank
module mesh_adapter (
    input  wire         clk,
    input  wire         rst_n,

    // Top mesh port
    input  wire         port_req_valid,
    output wire         port_req_ready,
    input  wire [255:0] port_req_data,
    input  wire [51:0]  port_req_addr,
    input  wire [5:0]   port_req_core,
    input  wire         port_req_last,
    output wire         port_rsp_valid,
    input  wire         port_rsp_ready,
    output wire [5:0]   port_rsp_core,
    output wire [15:0]  port_rsp_status,

    // Slot bank mesh port
    output wire         bank_req_valid,
    input  wire         bank_req_ready,
    output wire [255:0] bank_req_data,
    output wire [51:0]  bank_req_addr,
    output wire [5:0]   bank_req_core,
    output wire         bank_req_last,
    input  wire         bank_rsp_valid,
    output wire         bank_rsp_ready,
    input  wire [5:0]   bank_rsp_core,
    input  wire [15:0]  bank_rsp_status
);

    // Request toward the bank
    skid_buffer #(
        .WIDTH (315)
    ) u_request (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (port_req_valid),
        .in_ready  (port_req_ready),
        .in_data   ({port_req_data, port_req_addr, port_req_core, port_req_last}),
        .out_valid (bank_req_valid),
        .out_ready (bank_req_ready),
        .out_data  ({bank_req_data, bank_req_addr, bank_req_core, bank_req_last})
    );

    // Response toward the core
    skid_buffer #(
        .WIDTH (22)
    ) u_response (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (bank_rsp_valid),
        .in_ready  (bank_rsp_ready),
        .in_data   ({bank_rsp_core, bank_rsp_status}),
        .out_valid (port_rsp_valid),
        .out_ready (port_rsp_ready),
        .out_data  ({port_rsp_core, port_rsp_status})
    );

endmodule
