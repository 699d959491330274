// Snohomish-BRD top level

module snohomish_brd #(
    parameter int NUM_LANES = 2
) (
    // Clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // Sample stream
    input  logic [63:0]  s_axis_smp_tdata,
    input  logic [15:0]  s_axis_smp_tuser,
    input  logic         s_axis_smp_tlast,
    input  logic         s_axis_smp_tvalid,
    output logic         s_axis_smp_tready,

    // Descriptors
    input  logic [63:0]  s_axis_dsc_tdata,
    input  logic         s_axis_dsc_tvalid,
    output logic         s_axis_dsc_tready,

    // Codewords
    output logic [127:0] m_axis_cw_tdata,
    output logic [10:0]  m_axis_cw_tuser,
    output logic         m_axis_cw_tlast,
    output logic         m_axis_cw_tvalid,
    input  logic         m_axis_cw_tready,

    // Configuration
    input  logic         s_axil_aresetn,
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready,
    output logic         axil_phase,

    // Scan
    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

endmodule
