// ============================================================================
// stall_power.sv  Activity dump of the block over one bench window
// ============================================================================

`timescale 1ns / 1ps

module stall_power_window;

    real   from_ns;
    real   to_ns;
    real   period_ns = 0.941;
    string file;

    // The window opens and closes a quarter period after the bench's edges,
    // so it holds whole cycles. The run ends with the window.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
            || !$value$plusargs("window_vcd=%s", file) || to_ns <= from_ns) begin
            $fatal(1, "WINDOW no window given");
        end
        #(from_ns + period_ns / 4);
        $dumpfile(file);
        $dumpvars(0, maunder_gemv_tb.dut);
        #(to_ns - from_ns);
        $dumpflush;
        $display("WINDOW %0.3f ns to %0.3f ns, %0d cycles", from_ns, to_ns, $rtoi((to_ns - from_ns) / period_ns + 0.5));
        $finish;
    end

endmodule
