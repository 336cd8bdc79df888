// ============================================================================
// kit_icg_model.sv  Own model of the kit's ICGx1_ASAP7_75t_L clock gate
// ============================================================================

`timescale 1ns / 1ps

// Replaces the kit cell in RTL simulation, where the kit's model is not read.
// The enable is latched while the clock is low, as in the cell.
module ICGx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
