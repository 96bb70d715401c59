// Serial unit: restoring division, and the shift-add multiply of wake propagation.
module loop_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        multiply,   // product = factor x count, else dividend / divisor
    input  logic [63:0] dividend,   // bits to divide at the top, steps of them
    input  logic [31:0] divisor,    // also the factor
    input  logic [32:0] count,
    input  logic [6:0]  steps,
    output logic        busy,
    output logic [63:0] quotient,   // in the low steps bits
    output logic [31:0] remainder,
    output logic [65:0] product,
    input  logic        scan_en
);

    logic [63:0] work;
    logic [32:0] partial;
    logic [6:0]  remaining;
    logic        multiplying;
    logic [32:0] shifted;
    logic [33:0] operand_a;
    logic [33:0] operand_b;
    logic [33:0] sum;

    // One adder serves both: subtract for a quotient bit, add for a multiplier bit
    assign shifted   = {partial[31:0], work[63]};
    assign operand_a = multiplying ? {1'b0, partial} : {1'b0, shifted};
    assign operand_b = multiplying ? {2'b00, work[0] ? divisor : 32'd0} : ~{2'b00, divisor};
    assign sum       = operand_a + operand_b + {33'd0, !multiplying};

    assign busy = (remaining != 7'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiplying <= 1'b0;
        end else if (start) begin
            multiplying <= multiply;
        end
    end

    // ITERATION
    logic serial_enable;
    logic serial_clk;

    assign serial_enable = start | busy;

    clock_gate u_serial_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (serial_enable),
        .test_enable (scan_en),
        .gclk        (serial_clk)
    );

    always_ff @(posedge serial_clk or negedge rst_n) begin
        if (!rst_n) begin
            work      <= '0;
            partial   <= '0;
            remaining <= '0;
        end else if (start) begin
            partial <= '0;
            if (multiply) begin
                work      <= {31'd0, count};
                remaining <= 7'd33;
            end else begin
                work      <= dividend;
                remaining <= steps;
            end
        end else begin
            remaining <= remaining - 7'd1;
            if (multiplying) begin
                // the count sits in work[32:0] and leaves at the bottom, product bits enter at bit 32
                partial <= sum[33:1];
                work    <= {31'd0, sum[0], work[32:1]};
            end else if (sum[33]) begin
                partial <= {1'b0, shifted[31:0]};
                work    <= {work[62:0], 1'b0};
            end else begin
                partial <= {1'b0, sum[31:0]};
                work    <= {work[62:0], 1'b1};
            end
        end
    end

    assign quotient  = work;
    assign remainder = partial[31:0];
    assign product   = {partial, work[32:0]};

endmodule
