// Holds every level of the slow pad outputs for at least 1 us.
module slow_outputs (
    input  logic       clk,
    input  logic       rst_n,          // rst_n pad only, never the soft reset
    input  logic       scan_en,
    input  logic       test_mode,
    input  logic       irq_req,
    input  logic       epoch_req,      // one-cycle pulse
    input  logic [1:0] status_req,
    input  logic       fe_en_req,
    input  logic       fe_gain_req,
    output logic       irq,
    output logic       epoch,
    output logic [1:0] status,
    output logic       fe_en,
    output logic       fe_gain
);

    // A level lasts HOLD_CYCLES + 1 cycles, and 141 x 7.142 ns is the first count above 1 us
    localparam logic [7:0] HOLD_CYCLES = 8'd140;

    // Bit order: irq, epoch, status[1], status[0], fe_en, fe_gain
    localparam int NUM_OUTPUTS = 6;

    // EPOCH PULSE REQUEST
    logic epoch_pending;
    logic epoch_level;
    logic epoch_rise;

    assign epoch_level = epoch_req | epoch_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_pending <= 1'b0;
        end else if (epoch_rise) begin
            epoch_pending <= 1'b0;
        end else if (epoch_req) begin
            epoch_pending <= 1'b1;
        end
    end

    // STRETCHERS
    logic [NUM_OUTPUTS-1:0] request;
    logic [NUM_OUTPUTS-1:0] level;
    logic [7:0]             hold_count [NUM_OUTPUTS];
    logic [NUM_OUTPUTS-1:0] change;

    assign request = {irq_req, epoch_level & !level[4], status_req, fe_en_req, fe_gain_req};

    always_comb begin
        for (int k = 0; k < NUM_OUTPUTS; k++) begin
            change[k] = (hold_count[k] == 8'd0) && (request[k] != level[k]);
        end
    end

    assign epoch_rise = change[4] & !level[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= '0;
        end else begin
            for (int k = 0; k < NUM_OUTPUTS; k++) begin
                if (change[k]) begin
                    level[k] <= request[k];
                end
            end
        end
    end

    // HOLD COUNTERS
    // One gate per output, open while its counter runs, on the cycle of a change and in reset.
    // A simulated flop whose reset is held from time 0 clears only on a clock edge.
    for (genvar k = 0; k < NUM_OUTPUTS; k++) begin : g_hold
        logic hold_enable;
        logic hold_clk;

        assign hold_enable = change[k] | (hold_count[k] != 8'd0) | !rst_n;

        clock_gate u_hold_gate (.clk(clk), .rst_n(rst_n), .enable(hold_enable), .test_enable(scan_en), .gclk(hold_clk));

        always_ff @(posedge hold_clk or negedge rst_n) begin
            if (!rst_n) begin
                hold_count[k] <= 8'd0;
            end else begin
                hold_count[k] <= change[k] ? HOLD_CYCLES : hold_count[k] - 8'd1;
            end
        end
    end

    // PADS
    // Reset values are all 0, so test mode gates each output low after its register.
    assign irq     = level[5] & !test_mode;
    assign epoch   = level[4] & !test_mode;
    assign status  = level[3:2] & {2{!test_mode}};
    assign fe_en   = level[1] & !test_mode;
    assign fe_gain = level[0] & !test_mode;

endmodule
