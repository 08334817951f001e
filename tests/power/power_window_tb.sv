module power_window_tb;

    timeunit 1ns;
    timeprecision 1ps;

    ixora_tdc_tb bench ();

    // the run ends with its power window, so that the activity covers the window alone
    real to_ns;
    initial begin
        if ($value$plusargs("window_to_ns=%f", to_ns)) begin
            #(to_ns);
            $display("power window ends at %0.0f ns", $realtime);
            $finish;
        end
    end

endmodule
