// Reset check tasks

    // Count an unknown output
    task check(input [8*16-1:0] name, input value);
        if (value === 1'bx) begin
            unknown = unknown + 1;
            $display("reset_x: unknown %0s at cycle %0d", name, cycle);
        end
    endtask

    // Report the count and stop
    task finish_check;
        begin
            $display("reset_x: checked %0d samples from cycle %0d, %0d unknown", samples, CHECK_FROM, unknown);
            $finish;
        end
    endtask
