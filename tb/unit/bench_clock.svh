// Clock, reset and cycle count shared by the unit benches.

// CLOCK AND RESET
    real  period_ns = 7.142;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;
    int   half_periods = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 7.142;
        end
        forever begin
            half_periods++;
            #(real'(half_periods) * period_ns / 2.0 - $realtime);
            clk = ~clk;
        end
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
    end
