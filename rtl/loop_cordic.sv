// Iterative CORDIC in vectoring mode: magnitude and two-quadrant angle.
module loop_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [21:0] x_in,
    input  logic signed [21:0] y_in,
    output logic               busy,
    output logic               done,
    output logic        [23:0] magnitude,
    output logic signed [15:0] angle,
    input  logic               scan_en
);

    localparam int STEPS = 14;

    // ARCTANGENT TABLE, 2^-16 CYCLES
    localparam logic [15:0] ATAN [STEPS] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
        16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
    };

    logic signed [23:0]  x;
    logic signed [23:0]  y;
    logic signed [15:0]  z;
    logic [STEPS-1:0]    index;         // one-hot step, so the shifters need no decoder
    logic signed [23:0]  x_start;
    logic signed [23:0]  y_start;
    logic signed [23:0]  x_shifted;
    logic signed [23:0]  y_shifted;
    logic signed [15:0]  z_step;

    // Costas folding: a vector in the left half-plane is turned by 180 degrees
    assign x_start = x_in[21] ? -24'(x_in) : 24'(x_in);
    assign y_start = x_in[21] ? -24'(y_in) : 24'(y_in);

    always_comb begin
        x_shifted = '0;
        y_shifted = '0;
        z_step    = '0;
        for (int i = 0; i < STEPS; i++) begin
            if (index[i]) begin
                x_shifted = x_shifted | (x >>> i);
                y_shifted = y_shifted | (y >>> i);
                z_step    = z_step | ATAN[i];
            end
        end
    end

    assign busy = |index;

    // ITERATION
    logic rotate_enable;
    logic rotate_clk;

    assign rotate_enable = start | busy;

    clock_gate u_rotate_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (rotate_enable),
        .test_enable (scan_en),
        .gclk        (rotate_clk)
    );

    always_ff @(posedge rotate_clk or negedge rst_n) begin
        if (!rst_n) begin
            x     <= '0;
            y     <= '0;
            z     <= '0;
            index <= '0;
        end else if (start) begin
            x     <= x_start;
            y     <= y_start;
            z     <= '0;
            index <= STEPS'(1);
        end else if (y[23]) begin
            x     <= x - y_shifted;
            y     <= y + x_shifted;
            z     <= z - z_step;
            index <= index << 1;
        end else begin
            x     <= x + y_shifted;
            y     <= y - x_shifted;
            z     <= z + z_step;
            index <= index << 1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= index[STEPS-1];
        end
    end

    assign magnitude = x;
    assign angle     = z;

endmodule
