// Checker for the two-cycle paths that the constraints give the loop
// sequencer (LOOP SEQUENCER: TWO-CYCLE PATHS FROM THE TAP MAGNITUDES).
// The paths from the tap magnitudes to the discriminator's difference and
// total and to the bump counts are timed over two core cycles. That holds
// only if none of these registers loads in the cycle after a magnitude
// load: the capture edge one cycle after the launch must never take data.
// Bound into every loop sequencer, the checker counts the loads and ends
// the run with an error on the first capture in such a cycle.
module sequencer_multicycle_check (
    input logic clk,
    input logic rst_n,
    input logic magnitude_load,      // the magnitudes' clock gate is open
    input logic discriminator_load,  // difference and total
    input logic bump_count_load      // early and late counts
);
    logic   loaded_last;
    integer magnitude_loads;
    integer captures;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded_last     <= 1'b0;
            magnitude_loads <= 0;
            captures        <= 0;
        end else begin
            loaded_last <= magnitude_load;
            if (magnitude_load) begin
                magnitude_loads <= magnitude_loads + 1;
            end
            if (discriminator_load || bump_count_load) begin
                captures <= captures + 1;
            end
            if (loaded_last && (discriminator_load || bump_count_load)) begin
                $error("MULTICYCLE FAIL: %m loads the discriminator (%0b) or bump counts (%0b) one cycle after a magnitude load, at %0t",
                       discriminator_load, bump_count_load, $time);
                $fatal(1);
            end
        end
    end

    final begin
        $display("MULTICYCLE CHECKED: %m, %0d magnitude loads, %0d captures, none in the cycle after a load",
                 magnitude_loads, captures);
    end
endmodule

bind loop_sequencer sequencer_multicycle_check u_multicycle_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .magnitude_load     (magnitude_enable),
    .discriminator_load (discriminator_enable),
    .bump_count_load    (bump_count_enable)
);
