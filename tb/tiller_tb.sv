`timescale 1ns/1ps

module tiller_tb;

    // PADS
    logic       clk       = 1'b0;
    logic       smp_clk   = 1'b0;
    logic [1:0] smp_i     = 2'b00;
    logic [1:0] smp_q     = 2'b00;
    logic       rst_n     = 1'b1;
    logic       rx_en     = 1'b0;
    logic       spi_sclk  = 1'b0;
    logic       spi_cs_n  = 1'b0;
    logic       spi_mosi  = 1'b0;
    logic [3:0] scan_in   = 4'b0000;
    logic       scan_en   = 1'b0;
    logic       test_mode = 1'b0;
    wire        spi_miso;
    wire        irq;
    wire        epoch;
    wire  [1:0] status;
    wire        fe_en;
    wire        fe_gain;
    wire  [3:0] scan_out;

    tiller_rlr dut (
        .clk       (clk),
        .smp_clk   (smp_clk),
        .smp_i     (smp_i),
        .smp_q     (smp_q),
        .rst_n     (rst_n),
        .rx_en     (rx_en),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .epoch     (epoch),
        .status    (status),
        .fe_en     (fe_en),
        .fe_gain   (fe_gain),
        .scan_in   (scan_in),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_out  (scan_out)
    );

    `include "bench_support.sv"
    `include "spi_master.sv"
    `include "front_end.sv"
    `include "slow_output_check.sv"
    `include "registers.sv"
    `include "case_files.sv"
    `include "test_workload.sv"
    `include "test_pages.sv"
    `include "test_resets.sv"
    `include "test_sleep.sv"
    `include "test_channels.sv"
    `include "test_directed.sv"

    // POWER-ON
    // rst_n falls 2 ns in. While it is low, a frame of two edges is cut short and the front end
    // gives four clock edges, because a simulated register whose reset is held from time 0 keeps
    // its random start value until it sees an edge of that reset or of its clock, where silicon
    // clears on the level.
    initial begin
        #(2.0);
        rst_n = 1'b0;
        repeat (2) begin
            #(spi_half) spi_sclk = 1'b1;
            #(spi_half) spi_sclk = 1'b0;
        end
        #(spi_half) spi_cs_n = 1'b1;
        repeat (4) begin
            #(smp_period / 2.0) smp_clk = 1'b1;
            #(smp_period / 2.0) smp_clk = 1'b0;
        end
    end

    // TEST SELECTION
    initial begin
        string name;

        if (!$value$plusargs("test=%s", name)) begin
            name = "workload";
        end
        start_bench(name);

        case (name)
            "workload":     test_workload();
            "pages":        test_pages();
            "page_errors":  test_page_errors();
            "core_resets":  test_core_resets();
            "spi_frames":   test_spi_frames();
            "sleep":        test_sleep();
            "sleep_limits": test_sleep_limits();
            "restart":      test_restart();
            "sync_sleep":   test_sync_sleep();
            "channels":     test_channels();
            "bump":         test_bump();
            default:        fail($sformatf("unknown test %s", name));
        endcase

        finish_bench();
    end

endmodule
