// Two-stage signed multiplier of the loop engine.
module loop_multiplier (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               operand_load,    // a and b load at this edge
    input  logic signed [16:0] a,
    input  logic signed [10:0] b,
    output logic signed [27:0] product,
    input  logic               scan_en
);

    // PIPELINE GATE
    // The stages run for two cycles after each operand load. With the operands held a stage
    // only reloads the value it holds, as in a free-running pipeline.
    logic operand_loaded;
    logic operand_aged;
    logic stage_enable;
    logic stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_loaded <= 1'b0;
            operand_aged   <= 1'b0;
        end else begin
            operand_loaded <= operand_load;
            operand_aged   <= operand_loaded;
        end
    end

    assign stage_enable = operand_loaded | operand_aged;

    clock_gate u_stage_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage_enable),
        .test_enable (scan_en),
        .gclk        (stage_clk)
    );

    // STAGE 1: TWO PARTIAL PRODUCTS
    logic signed [23:0] low_part;   // a x b[5:0]
    logic signed [21:0] high_part;  // a x b[10:6]
    logic signed [6:0]  b_low;
    logic signed [4:0]  b_high;

    assign b_low  = {1'b0, b[5:0]};
    assign b_high = b[10:6];

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_part  <= '0;
            high_part <= '0;
        end else begin
            low_part  <= 24'(a * b_low);
            high_part <= 22'(a * b_high);
        end
    end

    // STAGE 2: SUM
    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= (28'(high_part) <<< 6) + 28'(low_part);
        end
    end

endmodule
