// Largest number of cycles from a sample's channel 0 history write to the last result of its sweep.
module regs_sweep_monitor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_valid,
    input  wire [1:0]  smp_channel,
    input  wire        res_valid,
    input  wire        ctl_sweeping,
    output reg  [15:0] sweep_max
);

    // A channel 0 write starts a measurement unless a sweep is still running. The sweep in
    // flight is then measured to its end, so an overrun shows in full.
    wire start = smp_valid && smp_channel == 2'd0;
    reg        measuring;
    reg        sweep_seen;
    reg [15:0] elapsed;
    reg [15:0] last_result;

    wire restart = start && !(measuring && ctl_sweeping);
    wire [15:0] result_time = res_valid ? elapsed : last_result;
    wire done = measuring && sweep_seen && !ctl_sweeping;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measuring <= 1'b0;
            sweep_seen <= 1'b0;
            elapsed <= 16'd0;
            last_result <= 16'd0;
        end else if (restart) begin
            measuring <= 1'b1;
            sweep_seen <= 1'b0;
            elapsed <= 16'd1;
            last_result <= 16'd0;
        end else if (done) begin
            measuring <= 1'b0;
        end else if (measuring) begin
            if (ctl_sweeping) begin
                sweep_seen <= 1'b1;
            end
            if (elapsed != 16'hFFFF) begin
                elapsed <= elapsed + 16'd1;
            end
            last_result <= result_time;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_max <= 16'd0;
        end else if (done && result_time > sweep_max) begin
            sweep_max <= result_time;
        end
    end

endmodule
