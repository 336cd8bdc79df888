// ============================================================================
// fakeram_256x128.sv  Simulation model of the 256x128 SRAM macro
// ============================================================================

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    // Memory array
    logic [127:0] mem [0:255];

    // The kit's model ORs a write into the old word; this one overwrites it
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

    // Access record, for simulation alone
    // synthesis translate_off

    // The record counts 64-bit macros, so this macro fills two entries:
    // bits 63..0 as part 0 of its bank and bits 127..64 as part 1
    int half   = -1;
    int bank   = -1;
    int number = -1;

    // Record numbers from the scope names
    initial begin
        half = sram_access::scope_index($sformatf("%m"), "half[");
        bank = sram_access::scope_index($sformatf("%m"), "bank[");
        if (half >= 0 && bank >= 0) begin
            number = 4 * half + 2 * bank;
            sram_access::instance_name[number]     = $sformatf("%m");
            sram_access::instance_name[number + 1] = $sformatf("%m");
        end else begin
            sram_access::unplaced_name = $sformatf("%m");
        end
    end

    // Both parts at every clock edge
    always @(posedge clk) begin
        if (number >= 0) begin
            for (int part = 0; part < 2; part++) begin
                sram_access::clock_count[number + part]++;
                sram_access::chip_enable[number + part]  = ce_in;
                sram_access::write_enable[number + part] = we_in;
                sram_access::address[number + part]      = addr_in;
                sram_access::write_data[number + part]   = wd_in[64 * part +: 64];
            end
        end
    end
    // synthesis translate_on

endmodule
