// Register stage that fans each FIFO sample out to every track pair.
module sample_dist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       fifo_valid,
    input  logic [3:0] fifo_data,
    input  logic       hold,
    output logic       dist_valid,
    output logic [1:0] dist_i,
    output logic [1:0] dist_q
);

    // Samples under hold are dropped, never delayed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dist_valid <= 1'b0;
        end else begin
            dist_valid <= fifo_valid & ~hold;
        end
    end

    // The gate also opens in reset, because a simulated flop whose reset is held from time 0
    // clears only on a clock edge.
    logic sample_enable;
    logic sample_clk;

    assign sample_enable = fifo_valid | !rst_n;

    clock_gate u_sample_gate (.clk(clk), .rst_n(rst_n), .enable(sample_enable), .test_enable(scan_en), .gclk(sample_clk));

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            dist_i <= '0;
            dist_q <= '0;
        end else begin
            dist_i <= fifo_data[3:2];
            dist_q <= fifo_data[1:0];
        end
    end

endmodule
