// Top register map behind the SPI slave, with channel window, code loading and pad requests.
module reg_bank #(
    parameter int NUM_CHANNELS = 6
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    // spi requests
    input  logic                    req_valid,
    input  logic                    req_write,
    input  logic [6:0]              req_addr,
    input  logic [31:0]             req_wdata,
    output logic                    rd_valid,
    output logic [31:0]             rd_data,

    // pair-bus master
    output logic                    reg_req,
    output logic                    reg_write,
    output logic [3:0]              reg_chan,
    output logic                    reg_code,
    output logic [7:0]              reg_addr,
    output logic [31:0]             reg_wdata,
    input  logic [31:0]             reg_rdata,
    input  logic                    reg_ack,

    // settings
    output logic                    soft_reset,
    output logic                    test_feed,
    output logic                    fe_gain,
    output logic                    loop_enable,
    output logic [9:0]              chan_start,
    output logic [9:0]              reacq_clear,
    output logic [59:0]             beacon_id,
    output logic [2:0]              msg_index,
    output logic [3:0]              sym_chan,
    output logic [4:0]              sym_shift,
    output logic [3:0]              sync_fail_limit,
    output logic [31:0]             loop_gain,
    output logic [4:0]              ratio_log2,
    output logic [31:0]             sleep_limit,

    // state of the other units
    input  logic [31:0]             msg_data,
    input  logic                    msg_ready,
    input  logic                    id_mismatch,
    input  logic                    page_good,
    input  logic                    page_bad,
    input  logic                    sync,
    input  logic                    fe_en,
    input  logic [NUM_CHANNELS-1:0] chan_sleep,
    input  logic [NUM_CHANNELS-1:0] epoch_evt,
    input  logic [31:0]             ratio_cycles,
    input  logic [31:0]             sleep_cycles,
    input  logic [9:0]              reacq,
    input  logic [9:0]              lock_phase,
    input  logic [9:0]              lock_code,
    input  logic [9:0]              valid_flags,

    // slow output requests
    output logic                    irq_req,
    output logic                    epoch_req,
    output logic [1:0]              status_req
);

    localparam logic [31:0] ID_VALUE = 32'h544C_5231;
    localparam logic [31:0] LOOP_GAIN_RESET = 32'h086E_15DB;   // PLL 27, 23, FLL 33, DLL 27, bump 8
    localparam logic [31:0] SLEEP_LIMIT_RESET = 32'd210_000_000;
    localparam logic [9:0]  CHANNEL_MASK = 10'((1 << NUM_CHANNELS) - 1);

    localparam logic [5:0] ADDR_ID           = 6'h00;
    localparam logic [5:0] ADDR_CONTROL      = 6'h01;
    localparam logic [5:0] ADDR_STATUS       = 6'h02;
    localparam logic [5:0] ADDR_IRQ_ENABLE   = 6'h03;
    localparam logic [5:0] ADDR_CHAN_SEL     = 6'h04;
    localparam logic [5:0] ADDR_CHAN_START   = 6'h05;
    localparam logic [5:0] ADDR_CODE_ADDR    = 6'h06;
    localparam logic [5:0] ADDR_CODE_DATA    = 6'h07;
    localparam logic [5:0] ADDR_BEACON_LO    = 6'h08;
    localparam logic [5:0] ADDR_BEACON_HI    = 6'h09;
    localparam logic [5:0] ADDR_MSG_INDEX    = 6'h0A;
    localparam logic [5:0] ADDR_MSG_DATA     = 6'h0B;
    localparam logic [5:0] ADDR_SYM_CTRL     = 6'h0C;
    localparam logic [5:0] ADDR_LOOP_GAIN    = 6'h0D;
    localparam logic [5:0] ADDR_RATIO_LOG2   = 6'h0E;
    localparam logic [5:0] ADDR_RATIO_CYCLES = 6'h0F;
    localparam logic [5:0] ADDR_SLEEP_LIMIT  = 6'h10;
    localparam logic [5:0] ADDR_SLEEP_CYCLES = 6'h11;
    localparam logic [5:0] ADDR_REACQ        = 6'h12;
    localparam logic [5:0] ADDR_LOCK         = 6'h13;
    localparam logic [5:0] ADDR_EPOCH_SEL    = 6'h14;
    localparam logic [5:0] ADDR_PAGE_COUNT   = 6'h15;
    localparam logic [5:0] ADDR_VALID        = 6'h16;
    localparam logic [5:0] ADDR_STATUS_SEL   = 6'h17;

    // REQUEST DECODE
    logic       window;
    logic       code_data;
    logic       top_access;
    logic       top_write;
    logic       top_read;
    logic       bus_busy;
    logic [5:0] reg_index;

    assign reg_index  = req_addr[5:0];
    assign window     = req_addr[6];
    assign code_data  = !req_addr[6] && (reg_index == ADDR_CODE_DATA);
    assign top_access = req_valid && !window && !code_data;
    assign top_write  = top_access && req_write;
    assign top_read   = top_access && !req_write;

    // SETTINGS
    // One gate per register address, because a shared gate would leave a load enable on each setting
    logic [2:0]  irq_enable;
    logic [3:0]  chan_sel;
    logic [3:0]  code_chan;
    logic [6:0]  code_index;
    logic [3:0]  epoch_sel;
    logic [1:0]  status_sel;
    logic [63:0] write_select;
    logic        in_reset;

    // Every gate also opens in reset. A simulated flop whose reset is held from time 0 clears only
    // on a clock edge, and the testbench relies on that.
    assign in_reset = !rst_n;

    always_comb begin
        for (int k = 0; k < 64; k++) begin
            write_select[k] = top_write && (reg_index == 6'(k));
        end
    end

    // control
    logic control_enable;
    logic control_clk;

    assign control_enable = write_select[ADDR_CONTROL] | in_reset;

    clock_gate u_control_gate (.clk(clk), .rst_n(rst_n), .enable(control_enable), .test_enable(scan_en), .gclk(control_clk));

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            test_feed   <= 1'b0;
            fe_gain     <= 1'b0;
            loop_enable <= 1'b0;
        end else begin
            test_feed   <= req_wdata[1];
            fe_gain     <= req_wdata[2];
            loop_enable <= req_wdata[3];
        end
    end

    // interrupt mask
    logic interrupt_mask_enable;
    logic interrupt_mask_clk;

    assign interrupt_mask_enable = write_select[ADDR_IRQ_ENABLE] | in_reset;

    clock_gate u_interrupt_mask_gate (.clk(clk), .rst_n(rst_n), .enable(interrupt_mask_enable), .test_enable(scan_en), .gclk(interrupt_mask_clk));

    always_ff @(posedge interrupt_mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= '0;
        end else begin
            irq_enable <= req_wdata[2:0];
        end
    end

    // channel window select
    logic channel_select_enable;
    logic channel_select_clk;

    assign channel_select_enable = write_select[ADDR_CHAN_SEL] | in_reset;

    clock_gate u_channel_select_gate (.clk(clk), .rst_n(rst_n), .enable(channel_select_enable), .test_enable(scan_en), .gclk(channel_select_clk));

    always_ff @(posedge channel_select_clk or negedge rst_n) begin
        if (!rst_n) begin
            chan_sel <= '0;
        end else begin
            chan_sel <= req_wdata[3:0];
        end
    end

    // beacon identifier
    logic beacon_low_enable;
    logic beacon_low_clk;
    logic beacon_high_enable;
    logic beacon_high_clk;

    assign beacon_low_enable  = write_select[ADDR_BEACON_LO] | in_reset;
    assign beacon_high_enable = write_select[ADDR_BEACON_HI] | in_reset;

    clock_gate u_beacon_low_gate (.clk(clk), .rst_n(rst_n), .enable(beacon_low_enable), .test_enable(scan_en), .gclk(beacon_low_clk));
    clock_gate u_beacon_high_gate (.clk(clk), .rst_n(rst_n), .enable(beacon_high_enable), .test_enable(scan_en), .gclk(beacon_high_clk));

    always_ff @(posedge beacon_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            beacon_id[31:0] <= '0;
        end else begin
            beacon_id[31:0] <= req_wdata;
        end
    end

    always_ff @(posedge beacon_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            beacon_id[59:32] <= '0;
        end else begin
            beacon_id[59:32] <= req_wdata[27:0];
        end
    end

    // message readout index
    logic message_select_enable;
    logic message_select_clk;

    assign message_select_enable = write_select[ADDR_MSG_INDEX] | in_reset;

    clock_gate u_message_select_gate (.clk(clk), .rst_n(rst_n), .enable(message_select_enable), .test_enable(scan_en), .gclk(message_select_clk));

    always_ff @(posedge message_select_clk or negedge rst_n) begin
        if (!rst_n) begin
            msg_index <= '0;
        end else begin
            msg_index <= req_wdata[2:0];
        end
    end

    // symbol control
    logic symbol_control_enable;
    logic symbol_control_clk;

    assign symbol_control_enable = write_select[ADDR_SYM_CTRL] | in_reset;

    clock_gate u_symbol_control_gate (.clk(clk), .rst_n(rst_n), .enable(symbol_control_enable), .test_enable(scan_en), .gclk(symbol_control_clk));

    always_ff @(posedge symbol_control_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_chan        <= '0;
            sym_shift       <= 5'd8;
            sync_fail_limit <= 4'd3;
        end else begin
            sym_chan        <= req_wdata[3:0];
            sym_shift       <= req_wdata[8:4];
            sync_fail_limit <= req_wdata[15:12];
        end
    end

    // loop gains
    logic gain_enable;
    logic gain_clk;

    assign gain_enable = write_select[ADDR_LOOP_GAIN] | in_reset;

    clock_gate u_gain_gate (.clk(clk), .rst_n(rst_n), .enable(gain_enable), .test_enable(scan_en), .gclk(gain_clk));

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_gain <= LOOP_GAIN_RESET;
        end else begin
            loop_gain <= req_wdata;
        end
    end

    // ratio measurement length
    logic ratio_enable;
    logic ratio_clk;

    assign ratio_enable = write_select[ADDR_RATIO_LOG2] | in_reset;

    clock_gate u_ratio_gate (.clk(clk), .rst_n(rst_n), .enable(ratio_enable), .test_enable(scan_en), .gclk(ratio_clk));

    always_ff @(posedge ratio_clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_log2 <= 5'd20;
        end else begin
            ratio_log2 <= req_wdata[4:0];
        end
    end

    // sleep limit
    logic sleep_enable;
    logic sleep_clk;

    assign sleep_enable = write_select[ADDR_SLEEP_LIMIT] | in_reset;

    clock_gate u_sleep_gate (.clk(clk), .rst_n(rst_n), .enable(sleep_enable), .test_enable(scan_en), .gclk(sleep_clk));

    always_ff @(posedge sleep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sleep_limit <= SLEEP_LIMIT_RESET;
        end else begin
            sleep_limit <= req_wdata;
        end
    end

    // epoch and status pad selects
    logic epoch_select_enable;
    logic epoch_select_clk;
    logic status_select_enable;
    logic status_select_clk;

    assign epoch_select_enable  = write_select[ADDR_EPOCH_SEL] | in_reset;
    assign status_select_enable = write_select[ADDR_STATUS_SEL] | in_reset;

    clock_gate u_epoch_select_gate (.clk(clk), .rst_n(rst_n), .enable(epoch_select_enable), .test_enable(scan_en), .gclk(epoch_select_clk));
    clock_gate u_status_select_gate (.clk(clk), .rst_n(rst_n), .enable(status_select_enable), .test_enable(scan_en), .gclk(status_select_clk));

    always_ff @(posedge epoch_select_clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_sel <= '0;
        end else begin
            epoch_sel <= req_wdata[3:0];
        end
    end

    always_ff @(posedge status_select_clk or negedge rst_n) begin
        if (!rst_n) begin
            status_sel <= '0;
        end else begin
            status_sel <= req_wdata[1:0];
        end
    end

    // COMMAND PULSES
    // A pulse bit that is set holds the gate open for one more edge, which clears it
    logic command_enable;
    logic command_clk;

    assign command_enable = write_select[ADDR_CONTROL] | write_select[ADDR_CHAN_START] | write_select[ADDR_REACQ]
                            | soft_reset | (|chan_start) | (|reacq_clear) | in_reset;

    clock_gate u_command_gate (.clk(clk), .rst_n(rst_n), .enable(command_enable), .test_enable(scan_en), .gclk(command_clk));

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset  <= 1'b0;
            chan_start  <= '0;
            reacq_clear <= '0;
        end else begin
            soft_reset  <= write_select[ADDR_CONTROL] && req_wdata[0];
            chan_start  <= write_select[ADDR_CHAN_START] ? (req_wdata[9:0] & CHANNEL_MASK) : '0;
            reacq_clear <= write_select[ADDR_REACQ] ? (req_wdata[9:0] & CHANNEL_MASK) : '0;
        end
    end

    // PAIR-BUS ACCESSES
    logic        bus_read;
    logic        bus_code;
    logic [15:0] chan_sleep_wide;
    logic        window_write_dropped;
    logic        bus_start;
    logic        bus_request_enable;
    logic        bus_request_clk;

    assign chan_sleep_wide = 16'(chan_sleep);
    assign window_write_dropped = req_valid && window && req_write
                                  && (chan_sel < 4'(NUM_CHANNELS)) && chan_sleep_wide[chan_sel];

    assign bus_start          = req_valid && (window || code_data);
    assign bus_request_enable = bus_start | in_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_req  <= 1'b0;
            bus_busy <= 1'b0;
        end else begin
            reg_req <= bus_start;
            if (bus_start) begin
                bus_busy <= 1'b1;
            end else if (reg_ack) begin
                bus_busy <= 1'b0;
            end
        end
    end

    clock_gate u_bus_request_gate (.clk(clk), .rst_n(rst_n), .enable(bus_request_enable), .test_enable(scan_en), .gclk(bus_request_clk));

    always_ff @(posedge bus_request_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_write <= 1'b0;
            reg_chan  <= '0;
            reg_code  <= 1'b0;
            reg_addr  <= '0;
            reg_wdata <= '0;
            bus_read  <= 1'b0;
            bus_code  <= 1'b0;
        end else begin
            reg_write <= req_write;
            reg_chan  <= window ? chan_sel : code_chan;
            reg_code  <= code_data;
            reg_addr  <= window ? {2'b00, reg_index} : {1'b0, code_index};
            reg_wdata <= req_wdata;
            bus_read  <= !req_write;
            bus_code  <= code_data;
        end
    end

    // CODE ADDRESS
    logic code_write;
    logic code_channel_enable;
    logic code_channel_clk;
    logic code_step;
    logic code_index_enable;
    logic code_index_clk;

    assign code_write          = write_select[ADDR_CODE_ADDR];
    assign code_channel_enable = code_write | in_reset;
    assign code_step           = reg_ack && bus_busy && bus_code;

    clock_gate u_code_channel_gate (.clk(clk), .rst_n(rst_n), .enable(code_channel_enable), .test_enable(scan_en), .gclk(code_channel_clk));

    always_ff @(posedge code_channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_chan <= '0;
        end else begin
            code_chan <= req_wdata[3:0];
        end
    end

    // Index advances once per CODE_DATA access, read or write, 127 wraps to 0
    assign code_index_enable = code_write | code_step | in_reset;

    clock_gate u_code_index_gate (.clk(clk), .rst_n(rst_n), .enable(code_index_enable), .test_enable(scan_en), .gclk(code_index_clk));

    always_ff @(posedge code_index_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_index <= '0;
        end else begin
            code_index <= code_write ? req_wdata[14:8] : code_index + 7'd1;
        end
    end

    // STATUS
    logic msg_ready_seen;
    logic page_bad_seen;
    logic id_mismatch_seen;
    logic write_dropped;
    logic status_clear;
    logic [31:0] status_value;

    assign status_clear = write_select[ADDR_STATUS];

    // An event in the cycle of a write-1-to-clear wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            msg_ready_seen   <= 1'b0;
            page_bad_seen    <= 1'b0;
            id_mismatch_seen <= 1'b0;
            write_dropped    <= 1'b0;
        end else begin
            msg_ready_seen   <= msg_ready   | (msg_ready_seen   & !(status_clear & req_wdata[0]));
            page_bad_seen    <= page_bad    | (page_bad_seen    & !(status_clear & req_wdata[1]));
            id_mismatch_seen <= id_mismatch | (id_mismatch_seen & !(status_clear & req_wdata[2]));
            write_dropped    <= window_write_dropped | (write_dropped & !(status_clear & req_wdata[6]));
        end
    end

    assign status_value = {25'd0, write_dropped, fe_en, sync, |(reacq & CHANNEL_MASK),
                           id_mismatch_seen, page_bad_seen, msg_ready_seen};

    // PAGE COUNTERS
    logic [15:0] good_pages;
    logic [15:0] bad_pages;
    logic        good_count_enable;
    logic        good_count_clk;
    logic        bad_count_enable;
    logic        bad_count_clk;

    assign good_count_enable = page_good | in_reset;
    assign bad_count_enable  = page_bad | in_reset;

    clock_gate u_good_count_gate (.clk(clk), .rst_n(rst_n), .enable(good_count_enable), .test_enable(scan_en), .gclk(good_count_clk));
    clock_gate u_bad_count_gate (.clk(clk), .rst_n(rst_n), .enable(bad_count_enable), .test_enable(scan_en), .gclk(bad_count_clk));

    always_ff @(posedge good_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            good_pages <= '0;
        end else begin
            good_pages <= good_pages + 16'd1;
        end
    end

    always_ff @(posedge bad_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_pages <= '0;
        end else begin
            bad_pages <= bad_pages + 16'd1;
        end
    end

    // READ DATA
    logic [31:0] top_value;

    always_comb begin
        case (reg_index)
            ADDR_ID:           top_value = ID_VALUE;
            ADDR_CONTROL:      top_value = {28'd0, loop_enable, fe_gain, test_feed, 1'b0};
            ADDR_STATUS:       top_value = status_value;
            ADDR_IRQ_ENABLE:   top_value = {29'd0, irq_enable};
            ADDR_CHAN_SEL:     top_value = {28'd0, chan_sel};
            ADDR_CODE_ADDR:    top_value = {17'd0, code_index, 4'd0, code_chan};
            ADDR_BEACON_LO:    top_value = beacon_id[31:0];
            ADDR_BEACON_HI:    top_value = {4'd0, beacon_id[59:32]};
            ADDR_MSG_INDEX:    top_value = {29'd0, msg_index};
            ADDR_MSG_DATA:     top_value = msg_data;
            ADDR_SYM_CTRL:     top_value = {16'd0, sync_fail_limit, 3'd0, sym_shift, sym_chan};
            ADDR_LOOP_GAIN:    top_value = loop_gain;
            ADDR_RATIO_LOG2:   top_value = {27'd0, ratio_log2};
            ADDR_RATIO_CYCLES: top_value = ratio_cycles;
            ADDR_SLEEP_LIMIT:  top_value = sleep_limit;
            ADDR_SLEEP_CYCLES: top_value = sleep_cycles;
            ADDR_REACQ:        top_value = {22'd0, reacq & CHANNEL_MASK};
            ADDR_LOCK:         top_value = {6'd0, lock_code & CHANNEL_MASK, 6'd0, lock_phase & CHANNEL_MASK};
            ADDR_EPOCH_SEL:    top_value = {28'd0, epoch_sel};
            ADDR_PAGE_COUNT:   top_value = {bad_pages, good_pages};
            ADDR_VALID:        top_value = {22'd0, valid_flags & CHANNEL_MASK};
            ADDR_STATUS_SEL:   top_value = {30'd0, status_sel};
            default:           top_value = 32'd0;
        endcase
    end

    // rd_data must hold its word until the SPI side has read it, and it loads only on a read
    logic bus_read_done;
    logic read_load;
    logic read_enable;
    logic read_clk;

    assign bus_read_done = reg_ack && bus_busy && bus_read;
    assign read_load     = top_read | bus_read_done;
    assign read_enable   = read_load | in_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= read_load;
        end
    end

    clock_gate u_read_gate (.clk(clk), .rst_n(rst_n), .enable(read_enable), .test_enable(scan_en), .gclk(read_clk));

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= '0;
        end else begin
            rd_data <= top_read ? top_value : reg_rdata;
        end
    end

    // PAD REQUESTS
    logic [15:0] epoch_wide;
    logic [9:0]  lock_code_any;
    logic [9:0]  lock_phase_any;

    assign epoch_wide     = 16'(epoch_evt);
    assign lock_code_any  = lock_code & CHANNEL_MASK;
    assign lock_phase_any = lock_phase & CHANNEL_MASK;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_req    <= 1'b0;
            epoch_req  <= 1'b0;
            status_req <= '0;
        end else begin
            irq_req   <= |({id_mismatch_seen, page_bad_seen, msg_ready_seen} & irq_enable);
            epoch_req <= epoch_wide[epoch_sel];
            case (status_sel)
                2'd0:    status_req <= {sync, fe_en};
                2'd1:    status_req <= {|lock_code_any, |lock_phase_any};
                2'd2:    status_req <= 2'b00;
                default: status_req <= 2'b11;
            endcase
        end
    end

endmodule
