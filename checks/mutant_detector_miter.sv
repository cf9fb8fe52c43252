// The divider of the peak interpolation beside a mutant of it, from reset, with the same inputs.
module mutant_detector_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        start,
    input wire [19:0] left,
    input wire [19:0] peak,
    input wire [19:0] right
);

    wire        busy_original;
    wire        busy_mutant;
    wire        done_original;
    wire        done_mutant;
    wire [12:0] offset_original;
    wire [12:0] offset_mutant;

    detector_interp u_original (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (start),
        .left   (left),
        .peak   (peak),
        .right  (right),
        .busy   (busy_original),
        .done   (done_original),
        .offset (offset_original)
    );

    detector_interp_mutant u_mutant (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (start),
        .left   (left),
        .peak   (peak),
        .right  (right),
        .busy   (busy_mutant),
        .done   (done_mutant),
        .offset (offset_mutant)
    );

    // RESET
    reg first_cycle = 1'b1;

    always @(posedge clk)
        first_cycle <= 1'b0;

    always @*
        if (first_cycle)
            assume (!rst_n);

    // OUTPUTS
    always @* begin
        assert (busy_original == busy_mutant);
        assert (done_original == done_mutant);
        assert (offset_original == offset_mutant);
    end

    // REGISTERS
    // Every register but the count is equal in every state. The count may differ only in the idle
    // and prepare states, where the divider does not read it.
    always @* begin
        assert (u_original.state == u_mutant.state);
        assert (u_original.remainder == u_mutant.remainder);
        assert (u_original.divisor == u_mutant.divisor);
        assert (u_original.quotient == u_mutant.quotient);
        assert (u_original.negative == u_mutant.negative);
        assert (u_original.zero == u_mutant.zero);
        assert (u_original.clamp == u_mutant.clamp);
        if (u_original.state == u_original.STATE_DIVIDE || u_original.state == u_original.STATE_FINISH)
            assert (u_original.count == u_mutant.count);
    end

endmodule
