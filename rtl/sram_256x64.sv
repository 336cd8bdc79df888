// ============================================================================
// sram_256x64.sv  One 256x64 SRAM macro and its clock gate
// ============================================================================

module sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic macro_clk;

    // The macro is clocked only with chip enable, so an idle macro keeps its
    // output word and never drives an unknown one
    clock_gate gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (macro_clk)
    );

    fakeram_256x64 macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (macro_clk),
        .ce_in   (enable)
    );

endmodule
