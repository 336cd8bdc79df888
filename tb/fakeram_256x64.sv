// ============================================================================
// fakeram_256x64.sv  Simulation model of the 256x64 SRAM macro
// ============================================================================

// Last clock edge of each macro, read by the testbench's access check
package sram_access;

    localparam int MACROS = 8;

    longint      clock_count [MACROS];
    logic        chip_enable [MACROS];
    logic        write_enable [MACROS];
    logic [7:0]  address [MACROS];
    logic [63:0] write_data [MACROS];
    string       instance_name [MACROS];
    string       unplaced_name;

    // Macro 4h + 2b + m sits in the scopes half[h], bank[b] and part[m],
    // whose names the netlists keep as well
    function automatic int scope_index(string path, string scope);
        for (int i = 0; i + scope.len() + 1 < path.len(); i++) begin
            if (path.substr(i, i + scope.len() - 1) == scope && path[i + scope.len() + 1] == "]") begin
                if (path[i + scope.len()] == "0") return 0;
                if (path[i + scope.len()] == "1") return 1;
            end
        end
        return -1;
    endfunction

    function automatic int macro_number(string path);
        int half;
        int bank;
        int part;

        half = scope_index(path, "half[");
        bank = scope_index(path, "bank[");
        part = scope_index(path, "part[");
        if (half < 0 || bank < 0 || part < 0) begin
            return -1;
        end
        return 4 * half + 2 * bank + part;
    endfunction

endpackage

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:255];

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
    int number = -1;

    initial begin
        number = sram_access::macro_number($sformatf("%m"));
        if (number >= 0) begin
            sram_access::instance_name[number] = $sformatf("%m");
        end else begin
            sram_access::unplaced_name = $sformatf("%m");
        end
    end

    always @(posedge clk) begin
        if (number >= 0) begin
            sram_access::clock_count[number]++;
            sram_access::chip_enable[number]  = ce_in;
            sram_access::write_enable[number] = we_in;
            sram_access::address[number]      = addr_in;
            sram_access::write_data[number]   = wd_in;
        end
    end
    // synthesis translate_on

endmodule
