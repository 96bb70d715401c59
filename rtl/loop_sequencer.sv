// Loop engine sequencer: channel services, start commands, sleep save and wake propagation.
module loop_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  last_channel,

    // scheduler
    input  logic        service_ready,
    input  logic [3:0]  service_chan,
    input  logic        start_ready,
    input  logic [3:0]  start_chan,
    output logic        take_service,
    output logic        take_start,
    output logic        accept_events,
    output logic [9:0]  start_block,

    // pair-bus master
    output logic        eng_req,
    output logic        eng_write,
    output logic [3:0]  eng_chan,
    output logic [7:0]  eng_addr,
    output logic [31:0] eng_wdata,
    input  logic [31:0] eng_rdata,
    input  logic        eng_ack,

    // channel-state memory, registered at the pins by the caller
    output logic        mem_read,
    output logic        mem_write,
    output logic [7:0]  mem_addr,
    output logic [63:0] mem_wdata,
    output logic [1:0]  mem_mask,       // 0 all, 1 low half, 2 high half, 3 bit 0
    input  logic        read_valid,
    input  logic [63:0] read_data,

    // sleep unit
    output logic        hold_set,
    output logic        timer_force,
    output logic        measure,
    output logic        waking,
    output logic        release_ready,
    output logic        cold_release,
    input  logic        wake_tick,
    input  logic        restarted,
    input  logic        over_limit,
    input  logic [31:0] sleep_cycles,
    input  logic [31:0] ratio_cycles,
    input  logic [4:0]  ratio_log2_used,

    // registers
    input  logic        rx_en,
    input  logic        loop_enable,
    input  logic [27:0] loop_gain,
    input  logic [3:0]  sym_chan,
    input  logic [9:0]  reacq_clear,

    // outputs
    output logic        fe_en,
    output logic [9:0]  chan_sleep,
    output logic [9:0]  valid_flags,
    output logic [9:0]  lock_phase,
    output logic [9:0]  lock_code,
    output logic [9:0]  reacq,
    output logic        sym_valid,
    output logic [20:0] sym_value,
    output logic        sleep_clear,

    input  logic        scan_en
);

    // CONSTANTS
    localparam logic [5:0]  REG_CTRL           = 6'h00;
    localparam logic [5:0]  REG_CARR_FREQ      = 6'h01;
    localparam logic [5:0]  REG_CODE_FREQ      = 6'h02;
    localparam logic [5:0]  REG_CARR_PHASE     = 6'h03;
    localparam logic [5:0]  REG_CODE_CHIP      = 6'h04;
    localparam logic [5:0]  REG_CODE_FRAC      = 6'h05;
    localparam logic [5:0]  REG_CARR_FREQ_NEXT = 6'h06;
    localparam logic [5:0]  REG_CODE_FREQ_NEXT = 6'h07;
    localparam logic [5:0]  REG_CODE_ADJ       = 6'h08;
    localparam logic [5:0]  REG_NEXT_VALID     = 6'h09;
    localparam logic [5:0]  REG_DUMP           = 6'h10;
    localparam logic [31:0] CODE_RATIO         = 32'd1540;
    localparam logic [31:0] CHIPS_PER_CODE     = 32'd4092;
    localparam logic [32:0] WAKE_LEAD          = 33'd1024;
    localparam logic [31:0] BUMP_EARLY         = 32'h7FFF_FFFF;
    localparam logic [31:0] BUMP_LATE          = 32'h8000_0001;

    localparam logic [1:0]  MASK_ALL  = 2'd0;
    localparam logic [1:0]  MASK_LOW  = 2'd1;
    localparam logic [1:0]  MASK_HIGH = 2'd2;
    localparam logic [1:0]  MASK_BIT0 = 2'd3;

    // tap slots
    localparam logic [2:0] SLOT_VE = 3'd0;
    localparam logic [2:0] SLOT_E  = 3'd1;
    localparam logic [2:0] SLOT_P  = 3'd2;
    localparam logic [2:0] SLOT_L  = 3'd3;
    localparam logic [2:0] SLOT_VL = 3'd4;
    localparam logic [2:0] SLOT_N  = 3'd5;

    typedef enum logic [4:0] {
        S_SLEEP,
        S_WAKE_WAIT,
        S_WAKE_DIVIDE,
        S_PROP_CHIP,
        S_PROP_CARRIER,
        S_PROP_CODE,
        S_PROP_FINISH,
        S_LEAD,
        S_IDLE,
        S_START,
        S_FREEZE,
        S_SAVE,
        S_RECORD_READ,
        S_FREQ_READ,
        S_DUMPS,
        S_FLL,
        S_DLL,
        S_GAINS,
        S_CODE,
        S_BUMP,
        S_FILTER,
        S_LOCK,
        S_NEXT_WRITE,
        S_WRITE_BACK
    } state_t;

    state_t state;
    state_t state_next;

    // Selects and load enables read in_state, one flop per state loaded from the next state,
    // instead of a decode of state. That decode fanned out to every select and set the worst
    // setup path of the chip.
    logic [23:0] in_state;

    // LOOP_GAIN FIELDS
    logic [5:0] pll_kp;
    logic [5:0] pll_ki;
    logic [5:0] fll_kf;
    logic [5:0] dll_kd;
    logic [3:0] bump_limit;

    assign pll_kp     = loop_gain[5:0];
    assign pll_ki     = loop_gain[11:6];
    assign fll_kf     = loop_gain[17:12];
    assign dll_kd     = loop_gain[23:18];
    assign bump_limit = loop_gain[27:24];

    // SEQUENCE STATE
    logic [3:0]  chan;
    logic [4:0]  item;                  // bus or memory accesses issued or done
    logic [2:0]  captured;              // memory words captured
    logic [3:0]  step;
    logic [3:0]  wait_count;
    logic        bus_busy;
    logic        saved;                 // records hold a sleep save

    // SERVICE DATAPATH
    logic signed [20:0] stage_i;        // tap waiting for the CORDIC
    logic signed [20:0] stage_q;
    logic               staged;
    logic        [2:0]  staged_slot;
    logic        [2:0]  cordic_slot;
    logic        [2:0]  runs;           // CORDIC runs done
    logic signed [20:0] prompt_i;
    logic signed [20:0] prompt_q;
    logic        [21:0] magnitude [6];
    logic signed [15:0] phase_error;
    logic signed [15:0] freq_error;
    logic        [3:0]  fll_shift;
    logic signed [21:0] fll_cross;
    logic signed [21:0] fll_dot;
    logic signed [22:0] difference;
    logic        [22:0] total;
    logic signed [16:0] code_error;
    logic signed [13:0] carrier_step;
    logic signed [11:0] code_step;
    logic        [31:0] code_next;
    logic signed [23:0] doppler;
    logic               jump;
    logic               jump_late;
    logic signed [24:0] filter_term;
    logic signed [16:0] mul_a;
    logic signed [10:0] mul_b;
    logic signed [27:0] product;

    // channel record
    logic               fll_valid;
    logic        [3:0]  phase_count;
    logic        [3:0]  code_count;
    logic        [4:0]  early_count;
    logic        [4:0]  late_count;
    logic               jumped;
    logic               phase_lock_bit;
    logic               code_lock_bit;
    logic signed [47:0] integrator;
    logic        [31:0] carr_start;
    logic        [31:0] code_start;

    // Record word 2 is read last and stays in the read register for the rest of the service
    assign carr_start = read_data[31:0];
    assign code_start = read_data[63:32];
    logic signed [20:0] prev_i;
    logic signed [20:0] prev_q;
    logic signed [21:0] filter_i;
    logic signed [21:0] filter_q;
    logic signed [23:0] filter_p;
    logic signed [23:0] filter_n;

    // propagation
    logic [32:0] count;                 // elapsed samples plus the lead
    logic [11:0] saved_chip;
    logic        saved_enable;
    logic        frac_carry;

    // ARITHMETIC UNITS
    logic               cordic_start;
    logic signed [21:0] cordic_x;
    logic signed [21:0] cordic_y;
    logic               cordic_busy;
    logic               cordic_done;
    logic        [23:0] cordic_magnitude;
    logic signed [15:0] cordic_angle;
    logic               divider_start;
    logic               divider_multiply;
    logic        [63:0] divider_dividend;
    logic        [31:0] divider_divisor;
    logic        [6:0]  divider_steps;
    logic               divider_busy;
    logic        [63:0] divider_quotient;
    logic        [31:0] divider_remainder;
    logic        [65:0] divider_product;

    logic               operand_enable;

    loop_multiplier u_multiplier (
        .clk          (clk),
        .rst_n        (rst_n),
        .operand_load (operand_enable),
        .a            (mul_a),
        .b            (mul_b),
        .product      (product),
        .scan_en      (scan_en)
    );

    loop_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (cordic_start),
        .x_in      (cordic_x),
        .y_in      (cordic_y),
        .busy      (cordic_busy),
        .done      (cordic_done),
        .magnitude (cordic_magnitude),
        .angle     (cordic_angle),
        .scan_en   (scan_en)
    );

    loop_divider u_divider (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (divider_start),
        .multiply  (divider_multiply),
        .dividend  (divider_dividend),
        .divisor   (divider_divisor),
        .count     (count),
        .steps     (divider_steps),
        .busy      (divider_busy),
        .quotient  (divider_quotient),
        .remainder (divider_remainder),
        .product   (divider_product),
        .scan_en   (scan_en)
    );

    // UNIT OPERANDS
    logic [22:0] difference_size;
    logic [23:0] doppler_size;
    logic [32:0] frac_sum;
    logic [33:0] chips_total;

    assign difference_size = difference[22] ? 23'(-difference) : 23'(difference);
    assign doppler_size    = doppler[23] ? 24'(-doppler) : 24'(doppler);
    assign frac_sum        = {1'b0, divider_product[31:0]} + {1'b0, read_data[31:0]};
    assign chips_total     = divider_product[65:32] + {22'd0, saved_chip} + {33'd0, frac_carry};

    always_comb begin
        if (in_state[S_FLL]) begin
            cordic_x = fll_dot;
            cordic_y = fll_cross;
        end else begin
            cordic_x = 22'(stage_i);
            cordic_y = 22'(stage_q);
        end
    end

    always_comb begin
        divider_multiply = 1'b0;
        divider_dividend = {difference_size, 41'd0};
        divider_divisor  = {9'd0, total};
        divider_steps    = 7'd38;
        if (in_state[S_WAKE_DIVIDE]) begin
            divider_dividend = {sleep_cycles, 32'd0};
            divider_divisor  = ratio_cycles;
            divider_steps    = 7'd32 + 7'(ratio_log2_used);
        end
        if (in_state[S_PROP_CARRIER] || in_state[S_PROP_CODE]) begin
            divider_multiply = 1'b1;
            divider_divisor  = read_data[63:32];
        end
        if (in_state[S_PROP_FINISH]) begin
            divider_dividend = {chips_total, 30'd0};
            divider_divisor  = CHIPS_PER_CODE;
            divider_steps    = 7'd34;
        end
        if (in_state[S_CODE]) begin
            divider_dividend = {doppler_size, 40'd0};
            divider_divisor  = CODE_RATIO;
            divider_steps    = 7'd24;
        end
    end

    // FLL PROMPT SCALING
    // The four prompt components are shifted alike until each fits 11 bits, so that the cross
    // and dot products fit the 22-bit CORDIC input.
    logic [19:0] sign_changes;
    logic [3:0]  scale_needed;
    logic signed [20:0] last_component;
    logic signed [20:0] this_component;
    logic signed [10:0] scaled_last;
    logic signed [10:0] scaled_this;

    assign sign_changes = (prev_i[20:1] ^ prev_i[19:0]) | (prev_q[20:1] ^ prev_q[19:0])
                        | (prompt_i[20:1] ^ prompt_i[19:0]) | (prompt_q[20:1] ^ prompt_q[19:0]);

    always_comb begin
        scale_needed = '0;
        for (int k = 10; k <= 19; k++) begin
            if (sign_changes[k]) begin
                scale_needed = 4'(k - 9);
            end
        end
    end

    // products in order: last I x this Q, last Q x this I, last I x this I, last Q x this Q
    assign last_component = (step == 4'd2 || step == 4'd4) ? prev_q : prev_i;
    assign this_component = (step == 4'd2 || step == 4'd3) ? prompt_i : prompt_q;
    assign scaled_last    = 11'(last_component >>> fll_shift);
    assign scaled_this    = 11'(this_component >>> fll_shift);

    // FILTER AND CONDITION OPERANDS
    logic signed [24:0] filter_input;
    logic signed [24:0] filter_state;

    always_comb begin
        case (step[3:2])
            2'd0: begin
                filter_input = 25'(prompt_i);
                filter_state = 25'(filter_i);
            end
            2'd1: begin
                filter_input = 25'(prompt_q);
                filter_state = 25'(filter_q);
            end
            2'd2: begin
                filter_input = $signed({3'd0, magnitude[SLOT_P]});
                filter_state = 25'(filter_p);
            end
            default: begin
                filter_input = $signed({3'd0, magnitude[SLOT_N]});
                filter_state = 25'(filter_n);
            end
        endcase
    end

    logic signed [24:0] filter_next;

    assign filter_next = filter_state + (filter_term >>> 3);

    logic early_wins;
    logic late_wins;
    logic phase_condition;
    logic code_condition;

    assign early_wins      = (magnitude[SLOT_VE] > magnitude[SLOT_P]) && (magnitude[SLOT_VE] > magnitude[SLOT_VL]);
    assign late_wins       = (magnitude[SLOT_VL] > magnitude[SLOT_P]) && (magnitude[SLOT_VL] > magnitude[SLOT_VE]);
    assign phase_condition = (24'(filter_i) <<< 1) > (24'(filter_q) + (24'(filter_q) <<< 1));
    assign code_condition  = 26'(filter_p) > (26'(filter_n) <<< 1);

    // MEMORY REQUESTS
    assign mem_read  = (in_state[S_RECORD_READ] & (item < 5'd6))
                     | (in_state[S_FREQ_READ] & (item == 5'd2))
                     | (in_state[S_PROP_CHIP] & (item == 5'd0))
                     | ((in_state[S_PROP_CARRIER] | in_state[S_PROP_CODE]) & (step == 4'd0));
    assign mem_write = (in_state[S_FREQ_READ] & eng_ack)
                     | (in_state[S_PROP_FINISH] & (step == 4'd2) & !bus_busy)
                     | (in_state[S_SAVE] & eng_ack & (item != 5'd0))
                     | (in_state[S_WRITE_BACK] & (item < 5'd6));

    always_comb begin
        mem_addr  = {chan, 4'd0};
        mem_wdata = {eng_rdata, eng_rdata};
        mem_mask  = MASK_ALL;
        if (in_state[S_RECORD_READ]) begin
            case (item[2:0])
                3'd0:    mem_addr = {chan, 4'd0};
                3'd1:    mem_addr = {chan, 4'd1};
                3'd2:    mem_addr = {chan, 4'd3};
                3'd3:    mem_addr = {chan, 4'd4};
                3'd4:    mem_addr = {chan, 4'd5};
                default: mem_addr = {chan, 4'd2};
            endcase
        end
        if (in_state[S_FREQ_READ]) begin
            // the programmed frequencies become record word 2 and are read back
            mem_addr  = {chan, 4'd2};
            mem_mask  = (item == 5'd0) ? MASK_LOW : MASK_HIGH;
        end
        if (in_state[S_PROP_CHIP]) begin
            mem_addr = {chan, 4'd8};
        end
        if (in_state[S_PROP_CARRIER]) begin
            mem_addr = {chan, 4'd6};
        end
        if (in_state[S_PROP_CODE]) begin
            mem_addr = {chan, 4'd7};
        end
        if (in_state[S_PROP_FINISH]) begin
            mem_wdata = '0;
            mem_mask  = MASK_BIT0;
        end
        if (in_state[S_SAVE]) begin
            // each saved register goes straight into its half of the record word
            case (item[2:0])
                3'd1: begin
                    mem_addr = {chan, 4'd6};
                    mem_mask = MASK_HIGH;
                end
                3'd2: begin
                    mem_addr = {chan, 4'd7};
                    mem_mask = MASK_HIGH;
                end
                3'd3: begin
                    mem_addr = {chan, 4'd6};
                    mem_mask = MASK_LOW;
                end
                3'd4: begin
                    mem_addr  = {chan, 4'd8};
                    mem_wdata = {47'd0, saved_enable, 4'd0, eng_rdata[11:0]};
                end
                default: begin
                    mem_addr = {chan, 4'd7};
                    mem_mask = MASK_LOW;
                end
            endcase
        end
        if (in_state[S_WRITE_BACK]) begin
            mem_addr  = {chan, item[3:0]};
            case (item[2:0])
                3'd0: mem_wdata = {42'd0, jumped, code_lock_bit, phase_lock_bit, late_count, early_count,
                                   code_count, phase_count, fll_valid};
                3'd1: mem_wdata = {16'd0, integrator};
                3'd2: mem_wdata = read_data;
                3'd3: mem_wdata = {11'd0, prompt_q, 11'd0, prompt_i};
                3'd4: mem_wdata = {10'd0, filter_q, 10'd0, filter_i};
                default: mem_wdata = {8'd0, filter_n, 8'd0, filter_p};
            endcase
        end
    end

    // SCHEDULER AND SLEEP UNIT CONTROLS
    // measure and waking are registered with the state, since they reach gate enables
    assign accept_events = measure & loop_enable;
    assign release_ready = in_state[S_LEAD];

    always_comb begin
        start_block = '0;
        if (in_state[S_START]) begin
            start_block[chan] = 1'b1;
        end
    end

    logic [9:0]  all_channels;
    logic [15:0] valid_wide;

    assign valid_wide = {6'd0, valid_flags};

    always_comb begin
        for (int k = 0; k < 10; k++) begin
            all_channels[k] = (4'(k) <= last_channel);
        end
    end

    // HELPERS
    function automatic logic [4:0] count_step5(input logic [4:0] value, input logic up);
        if (up) begin
            count_step5 = (value == 5'd31) ? value : value + 5'd1;
        end else begin
            count_step5 = (value == 5'd0) ? value : value - 5'd1;
        end
    endfunction

    function automatic logic [3:0] count_step4(input logic [3:0] value, input logic up);
        if (up) begin
            count_step4 = (value == 4'd15) ? value : value + 4'd1;
        end else begin
            count_step4 = (value == 4'd0) ? value : value - 4'd1;
        end
    endfunction

    function automatic logic lock_step(input logic [3:0] value, input logic lock);
        if (value == 4'd15) begin
            lock_step = 1'b1;
        end else if (value == 4'd0) begin
            lock_step = 1'b0;
        end else begin
            lock_step = lock;
        end
    endfunction

    function automatic logic signed [23:0] saturate24(input logic signed [32:0] value);
        if (value > 33'sd8388607) begin
            saturate24 = 24'sd8388607;
        end else if (value < -33'sd8388608) begin
            saturate24 = -24'sd8388608;
        end else begin
            saturate24 = value[23:0];
        end
    endfunction

    // dump register to tap slot; EI and LI are read but not used
    logic [2:0] dump_slot;
    logic       dump_used;

    always_comb begin
        dump_used = 1'b1;
        case (item[3:1])
            3'd0:    dump_slot = SLOT_VE;
            3'd2:    dump_slot = SLOT_E;
            3'd3:    dump_slot = SLOT_P;
            3'd4:    dump_slot = SLOT_L;
            3'd6:    dump_slot = SLOT_VL;
            3'd7:    dump_slot = SLOT_N;
            default: begin
                dump_slot = 3'd0;
                dump_used = 1'b0;
            end
        endcase
    end

    // a read that would overwrite a staged tap waits for the CORDIC to take it
    logic dump_read_ok;

    assign dump_read_ok = (item < 5'd16) && !(staged && dump_used && !item[0]);

    // BUS REQUESTS
    logic        unit_idle;             // divider free and not just started
    logic        read_request;
    logic        write_request;
    logic        request;
    logic [7:0]  request_addr;
    logic [31:0] request_data;

    assign unit_idle = !divider_busy && !divider_start;

    assign write_request = !bus_busy
                         & ((in_state[S_PROP_CARRIER] & (step > 4'd1) & unit_idle)
                          | (in_state[S_PROP_CODE] & (step > 4'd1) & unit_idle)
                          | (in_state[S_PROP_FINISH] & (step == 4'd0) & unit_idle)
                          | (in_state[S_PROP_FINISH] & (step == 4'd1))
                          | (in_state[S_START] & ((item == 5'd0) | (item == 5'd2)))
                          | (in_state[S_NEXT_WRITE] & (item < 5'd3)));
    assign read_request  = !bus_busy
                         & ((in_state[S_SAVE] & (item < 5'd6))
                          | (in_state[S_FREQ_READ] & (item < 5'd2))
                          | (in_state[S_DUMPS] & dump_read_ok));

    always_comb begin
        request_addr = {2'b00, REG_CTRL};
        request_data = '0;
        if (in_state[S_PROP_CARRIER]) begin
            request_addr = {2'b00, REG_CARR_PHASE};
            request_data = frac_sum[31:0];
        end
        if (in_state[S_PROP_CODE]) begin
            request_addr = {2'b00, REG_CODE_FRAC};
            request_data = frac_sum[31:0];
        end
        if (in_state[S_PROP_FINISH]) begin
            if (step == 4'd0) begin
                request_addr = {2'b00, REG_CODE_CHIP};
                request_data = {20'd0, divider_remainder[11:0]};
            end else begin
                request_addr = {2'b00, REG_CTRL};
                request_data = {30'd0, 1'b1, saved_enable};
            end
        end
        if (in_state[S_START]) begin
            if (item == 5'd0) begin
                request_addr = {2'b00, REG_CTRL};
                request_data = 32'd3;
            end else begin
                request_addr = {2'b00, REG_NEXT_VALID};
                request_data = 32'd0;
            end
        end
        if (in_state[S_NEXT_WRITE]) begin
            case (item[1:0])
                2'd0: begin
                    request_addr = {2'b00, REG_CARR_FREQ_NEXT};
                    request_data = integrator[47:16] + 32'(carrier_step);
                end
                2'd1: begin
                    request_addr = {2'b00, REG_CODE_FREQ_NEXT};
                    request_data = code_next;
                end
                default: begin
                    request_addr = {2'b00, REG_CODE_ADJ};
                    request_data = jump_late ? BUMP_LATE : BUMP_EARLY;
                end
            endcase
        end
        if (in_state[S_SAVE]) begin
            request_addr = {3'd0, item};
        end
        if (in_state[S_FREQ_READ]) begin
            request_addr = (item == 5'd0) ? {2'b00, REG_CARR_FREQ} : {2'b00, REG_CODE_FREQ};
        end
        if (in_state[S_DUMPS]) begin
            request_addr = {2'b00, REG_DUMP | {2'b00, item[3:0]}};
        end
    end

    assign request = read_request | write_request;

    // Every request loads the address, and only a write loads the data
    logic request_enable;
    logic request_clk;
    logic write_data_enable;
    logic write_data_clk;

    assign request_enable    = request;
    assign write_data_enable = write_request;

    clock_gate u_request_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (request_enable),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    clock_gate u_write_data_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (write_data_enable),
        .test_enable (scan_en),
        .gclk        (write_data_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_write <= 1'b0;
            eng_chan  <= '0;
            eng_addr  <= '0;
        end else begin
            eng_write <= write_request;
            eng_chan  <= chan;
            eng_addr  <= request_addr;
        end
    end

    always_ff @(posedge write_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_wdata <= '0;
        end else begin
            eng_wdata <= request_data;
        end
    end

    // SEQUENCE CONTROL
    // The quiet waits (settled sleep, wake wait, lead, idle) have no hold branch here. The
    // control gate opens in them only on the event that ends the wait.
    logic [3:0]  chan_next;
    logic [4:0]  item_next;
    logic [2:0]  captured_next;
    logic [3:0]  step_next;
    logic [3:0]  wait_count_next;
    logic        bus_busy_next;
    logic        saved_next;
    logic        take_service_next;
    logic        take_start_next;
    logic        hold_set_next;
    logic        timer_force_next;
    logic        fe_en_next;
    logic [9:0]  chan_sleep_next;
    logic [9:0]  valid_flags_next;
    logic [9:0]  lock_phase_next;
    logic [9:0]  lock_code_next;
    logic        sleep_clear_next;
    logic        cordic_start_next;
    logic        divider_start_next;
    logic        staged_next;
    logic [2:0]  cordic_slot_next;
    logic [2:0]  runs_next;
    logic        saved_enable_next;
    logic        frac_carry_next;
    logic        jump_next;
    logic        jump_late_next;

    always_comb begin
        state_next         = state;
        chan_next          = chan;
        item_next          = item;
        captured_next      = captured;
        step_next          = step;
        wait_count_next    = wait_count;
        bus_busy_next      = request | (bus_busy & !eng_ack);
        saved_next         = saved;
        take_service_next  = 1'b0;
        take_start_next    = 1'b0;
        hold_set_next      = 1'b0;
        timer_force_next   = 1'b0;
        fe_en_next         = fe_en;
        chan_sleep_next    = chan_sleep;
        valid_flags_next   = valid_flags;
        lock_phase_next    = lock_phase;
        lock_code_next     = lock_code;
        sleep_clear_next   = 1'b0;
        cordic_start_next  = 1'b0;
        divider_start_next = 1'b0;
        staged_next        = staged;
        cordic_slot_next   = cordic_slot;
        runs_next          = runs;
        saved_enable_next  = saved_enable;
        frac_carry_next    = frac_carry;
        jump_next          = jump;
        jump_late_next     = jump_late;

        case (state)

            // SLEEP AND WAKE
            S_SLEEP: begin
                if (wait_count != 4'd15) begin
                    wait_count_next = wait_count + 4'd1;
                end else begin
                    fe_en_next      = 1'b1;
                    chan_sleep_next = '0;
                    if (saved) begin
                        state_next = S_WAKE_WAIT;
                    end else begin
                        state_next = S_IDLE;
                    end
                end
            end

            S_WAKE_WAIT: begin
                step_next = '0;
                if (wake_tick) begin
                    state_next = S_WAKE_DIVIDE;
                end else begin
                    fe_en_next      = 1'b0;
                    chan_sleep_next = all_channels;
                    wait_count_next = '0;
                    state_next      = S_SLEEP;
                end
            end

            S_WAKE_DIVIDE: begin
                chan_next = '0;
                item_next = '0;
                if (step == 4'd0) begin
                    if (ratio_cycles == 32'd0) begin
                        state_next = S_PROP_CHIP;
                    end else begin
                        divider_start_next = 1'b1;
                        step_next          = 4'd1;
                    end
                end else if (unit_idle) begin
                    state_next = S_PROP_CHIP;
                end
            end

            S_PROP_CHIP: begin
                step_next = '0;
                if (item == 5'd0) begin
                    item_next = 5'd1;
                end
                if (read_valid) begin
                    saved_enable_next = read_data[16];
                    state_next        = S_PROP_CARRIER;
                end
            end

            S_PROP_CARRIER: begin
                case (step)
                    4'd0: step_next = 4'd1;
                    4'd1: begin
                        if (read_valid) begin
                            divider_start_next = 1'b1;
                            step_next          = 4'd2;
                        end
                    end
                    default: begin
                        if (unit_idle && !bus_busy) begin
                            step_next  = '0;
                            state_next = S_PROP_CODE;
                        end
                    end
                endcase
            end

            S_PROP_CODE: begin
                case (step)
                    4'd0: step_next = 4'd1;
                    4'd1: begin
                        if (read_valid) begin
                            divider_start_next = 1'b1;
                            step_next          = 4'd2;
                        end
                    end
                    default: begin
                        if (unit_idle && !bus_busy) begin
                            frac_carry_next    = frac_sum[32];
                            divider_start_next = 1'b1;
                            step_next          = '0;
                            state_next         = S_PROP_FINISH;
                        end
                    end
                endcase
            end

            S_PROP_FINISH: begin
                case (step)
                    4'd0: begin
                        if (unit_idle && !bus_busy) begin
                            step_next = 4'd1;
                        end
                    end
                    4'd1: begin
                        if (!bus_busy) begin
                            step_next = 4'd2;
                        end
                    end
                    default: begin
                        // FLL history of the record is cleared by a masked write
                        if (!bus_busy) begin
                            item_next = '0;
                            step_next = '0;
                            if (chan == last_channel) begin
                                state_next = S_LEAD;
                            end else begin
                                chan_next  = chan + 4'd1;
                                state_next = S_PROP_CHIP;
                            end
                        end
                    end
                endcase
            end

            S_LEAD: begin
                state_next = S_IDLE;
            end

            // BETWEEN SERVICES
            S_IDLE: begin
                item_next     = '0;
                captured_next = '0;
                step_next     = '0;
                runs_next     = '0;
                staged_next   = 1'b0;
                if (!rx_en) begin
                    hold_set_next    = 1'b1;
                    sleep_clear_next = 1'b1;
                    wait_count_next  = '0;
                    state_next       = S_FREEZE;
                end else if (start_ready) begin
                    take_start_next              = 1'b1;
                    chan_next                    = start_chan;
                    valid_flags_next[start_chan] = 1'b0;
                    lock_phase_next[start_chan]  = 1'b0;
                    lock_code_next[start_chan]   = 1'b0;
                    wait_count_next              = '0;
                    state_next                   = S_START;
                end else begin
                    take_service_next = 1'b1;
                    chan_next         = service_chan;
                    if (valid_wide[service_chan]) begin
                        state_next = S_RECORD_READ;
                    end else begin
                        state_next = S_FREQ_READ;
                    end
                end
            end

            S_START: begin
                if (item == 5'd0 && !bus_busy) begin
                    item_next = 5'd1;
                end
                if (eng_ack && item == 5'd1) begin
                    item_next = 5'd2;
                end
                // Values staged by the old loop must not overwrite the new start values
                if (item == 5'd2 && !bus_busy) begin
                    item_next = 5'd3;
                end
                if (eng_ack && item == 5'd3) begin
                    item_next = 5'd4;
                end
                // events already on their way when CLEAR lands are dropped as well
                if (item == 5'd4) begin
                    wait_count_next = wait_count + 4'd1;
                    if (wait_count == 4'd7) begin
                        state_next = S_IDLE;
                    end
                end
            end

            // SLEEP SAVE
            S_FREEZE: begin
                wait_count_next = wait_count + 4'd1;
                if (wait_count == 4'd7) begin
                    chan_next  = '0;
                    item_next  = '0;
                    state_next = S_SAVE;
                end
            end

            S_SAVE: begin
                if (eng_ack) begin
                    item_next = item + 5'd1;
                    if (item == 5'd0) begin
                        saved_enable_next = eng_rdata[0];
                    end
                    if (item == 5'd5) begin
                        item_next = '0;
                        if (chan == last_channel) begin
                            timer_force_next = 1'b1;
                            fe_en_next       = 1'b0;
                            chan_sleep_next  = all_channels;
                            saved_next       = 1'b1;
                            wait_count_next  = '0;
                            state_next       = S_SLEEP;
                        end else begin
                            chan_next = chan + 4'd1;
                        end
                    end
                end
            end

            // SERVICE: RECORD AND DUMPS
            S_RECORD_READ: begin
                if (item < 5'd6) begin
                    item_next = item + 5'd1;
                end
                if (read_valid) begin
                    captured_next = captured + 3'd1;
                    if (captured > 3'd4) begin
                        item_next  = '0;
                        state_next = S_DUMPS;
                    end
                end
            end

            S_FREQ_READ: begin
                if (eng_ack) begin
                    item_next = item + 5'd1;
                end
                if (item == 5'd2) begin
                    item_next = 5'd3;
                end
                if (read_valid) begin
                    item_next  = '0;
                    state_next = S_DUMPS;
                end
            end

            S_DUMPS: begin
                if (eng_ack) begin
                    item_next = item + 5'd1;
                    if (dump_used && item[0]) begin
                        staged_next = 1'b1;
                    end
                end

                // the CORDIC takes the staged tap in the cycle cordic_start is high
                if (staged && !cordic_busy && !cordic_start) begin
                    cordic_start_next = 1'b1;
                    cordic_slot_next  = staged_slot;
                end
                if (cordic_start) begin
                    staged_next = 1'b0;
                end
                if (cordic_done) begin
                    runs_next = runs + 3'd1;
                end
                if (runs == 3'd6) begin
                    step_next = '0;
                    if (fll_valid) begin
                        state_next = S_FLL;
                    end else begin
                        state_next = S_DLL;
                    end
                end
            end

            // SERVICE: FLL DISCRIMINATOR
            S_FLL: begin
                step_next = step + 4'd1;
                if (step == 4'd8) begin
                    cordic_start_next = 1'b1;
                end
                if (step > 4'd8) begin
                    step_next = step;
                    if (cordic_done) begin
                        step_next  = '0;
                        state_next = S_DLL;
                    end
                end
            end

            // SERVICE: DLL DISCRIMINATOR
            S_DLL: begin
                step_next = step + 4'd1;
                if (step == 4'd1) begin
                    if (total == '0) begin
                        step_next  = '0;
                        state_next = S_GAINS;
                    end else begin
                        divider_start_next = 1'b1;
                    end
                end
                if (step > 4'd1) begin
                    step_next = step;
                    if (unit_idle) begin
                        step_next  = '0;
                        state_next = S_GAINS;
                    end
                end
            end

            // SERVICE: CARRIER FILTER
            S_GAINS: begin
                step_next = step + 4'd1;
                if (step > 4'd6) begin
                    step_next  = '0;
                    state_next = S_CODE;
                end
            end

            // SERVICE: CODE FILTER WITH CARRIER AIDING
            S_CODE: begin
                step_next = step + 4'd1;
                case (step)
                    4'd0: divider_start_next = 1'b1;
                    4'd1: begin
                        step_next = step;
                        if (unit_idle) begin
                            step_next = 4'd2;
                        end
                    end
                    default: begin
                        step_next  = '0;
                        state_next = S_BUMP;
                    end
                endcase
            end

            // SERVICE: BUMP-JUMPING
            S_BUMP: begin
                step_next = step + 4'd1;
                if (step != 4'd0) begin
                    jump_next      = 1'b0;
                    jump_late_next = 1'b0;
                    if (bump_limit != 4'd0 && early_count >= 5'(bump_limit)) begin
                        jump_next = 1'b1;
                    end else if (bump_limit != 4'd0 && late_count >= 5'(bump_limit)) begin
                        jump_next      = 1'b1;
                        jump_late_next = 1'b1;
                    end
                    step_next  = '0;
                    state_next = S_FILTER;
                end
            end

            // SERVICE: LOCK FILTERS, THREE STEPS EACH
            S_FILTER: begin
                step_next = step + 4'd1;
                if (step[1]) begin
                    if (step[3:2] == 2'd3) begin
                        step_next  = '0;
                        state_next = S_LOCK;
                    end else begin
                        step_next = {step[3:2] + 2'd1, 2'd0};
                    end
                end
            end

            S_LOCK: begin
                if (step == 4'd0) begin
                    step_next = 4'd1;
                end else begin
                    item_next  = '0;
                    state_next = S_NEXT_WRITE;
                end
            end

            // SERVICE: WRITES
            S_NEXT_WRITE: begin
                if (eng_ack) begin
                    item_next = item + 5'd1;
                    if (item == 5'd2 || (item == 5'd1 && !jump)) begin
                        item_next  = '0;
                        state_next = S_WRITE_BACK;
                    end
                end
            end

            S_WRITE_BACK: begin
                item_next = item + 5'd1;
                if (item == 5'd5) begin
                    valid_flags_next[chan] = 1'b1;
                    lock_phase_next[chan]  = phase_lock_bit;
                    lock_code_next[chan]   = code_lock_bit;
                    state_next             = S_IDLE;
                end
            end

            default: begin
                state_next = S_IDLE;
            end
        endcase

        // The idle state may not be clocked in its first cycle, so its clears happen on entry
        if (state_next == S_IDLE && state != S_IDLE) begin
            item_next     = '0;
            captured_next = '0;
            step_next     = '0;
            runs_next     = '0;
            staged_next   = 1'b0;
        end
    end

    // CONTROL REGISTERS
    logic quiet;
    logic control_enable;
    logic control_clk;

    assign quiet          = in_state[S_SLEEP] | in_state[S_WAKE_WAIT] | in_state[S_LEAD] | in_state[S_IDLE];
    assign control_enable = !quiet
                          | (in_state[S_SLEEP] & ((wait_count != 4'd15) | rx_en))
                          | (in_state[S_WAKE_WAIT] & (wake_tick | !rx_en))
                          | (in_state[S_LEAD] & restarted)
                          | (in_state[S_IDLE] & (!rx_en | start_ready | (loop_enable & service_ready)));

    clock_gate u_control_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= S_SLEEP;
            in_state      <= 24'd1 << S_SLEEP;
            measure       <= 1'b0;
            waking        <= 1'b0;
            chan          <= '0;
            item          <= '0;
            captured      <= '0;
            step          <= '0;
            wait_count    <= '0;
            bus_busy      <= 1'b0;
            saved         <= 1'b0;
            eng_req       <= 1'b0;
            take_service  <= 1'b0;
            take_start    <= 1'b0;
            hold_set      <= 1'b0;
            timer_force   <= 1'b0;
            fe_en         <= 1'b0;
            chan_sleep    <= '1;
            valid_flags   <= '0;
            lock_phase    <= '0;
            lock_code     <= '0;
            sleep_clear   <= 1'b0;
            cordic_start  <= 1'b0;
            divider_start <= 1'b0;
            staged        <= 1'b0;
            cordic_slot   <= '0;
            runs          <= '0;
            saved_enable  <= 1'b0;
            frac_carry    <= 1'b0;
            jump          <= 1'b0;
            jump_late     <= 1'b0;
        end else begin
            state         <= state_next;
            in_state      <= 24'd1 << state_next;
            measure       <= (state_next >= S_IDLE) && (state_next != S_FREEZE) && (state_next != S_SAVE);
            waking        <= (state_next >= S_WAKE_WAIT) && (state_next <= S_LEAD);
            chan          <= chan_next;
            item          <= item_next;
            captured      <= captured_next;
            step          <= step_next;
            wait_count    <= wait_count_next;
            bus_busy      <= bus_busy_next;
            saved         <= saved_next;
            eng_req       <= request;
            take_service  <= take_service_next;
            take_start    <= take_start_next;
            hold_set      <= hold_set_next;
            timer_force   <= timer_force_next;
            fe_en         <= fe_en_next;
            chan_sleep    <= chan_sleep_next;
            valid_flags   <= valid_flags_next;
            lock_phase    <= lock_phase_next;
            lock_code     <= lock_code_next;
            sleep_clear   <= sleep_clear_next;
            cordic_start  <= cordic_start_next;
            divider_start <= divider_start_next;
            staged        <= staged_next;
            cordic_slot   <= cordic_slot_next;
            runs          <= runs_next;
            saved_enable  <= saved_enable_next;
            frac_carry    <= frac_carry_next;
            jump          <= jump_next;
            jump_late     <= jump_late_next;
        end
    end

    // LOAD CONDITIONS
    logic fresh;                        // service of a channel without a valid record
    logic record_load;
    logic dump_load;
    logic cordic_load;

    assign fresh       = in_state[S_IDLE] & rx_en & !start_ready & loop_enable & service_ready
                       & !valid_wide[service_chan];
    assign record_load = in_state[S_RECORD_READ] & read_valid;
    assign dump_load   = in_state[S_DUMPS] & eng_ack & dump_used;
    assign cordic_load = in_state[S_DUMPS] & cordic_done;

    // RECORD WORD 0: COUNTS AND FLAGS
    logic bump_jump;
    logic bump_count_enable;
    logic bump_count_clk;
    logic lock_count_enable;
    logic lock_count_clk;

    assign bump_jump         = (bump_limit != 4'd0)
                             & ((early_count >= 5'(bump_limit)) | (late_count >= 5'(bump_limit)));
    assign bump_count_enable = fresh | (record_load & (captured == 3'd0))
                             | (in_state[S_BUMP] & ((step == 4'd0) | bump_jump));
    assign lock_count_enable = fresh | (record_load & (captured == 3'd0)) | (in_state[S_LOCK] & (step == 4'd0));

    clock_gate u_bump_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bump_count_enable),
        .test_enable (scan_en),
        .gclk        (bump_count_clk)
    );

    clock_gate u_lock_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (lock_count_enable),
        .test_enable (scan_en),
        .gclk        (lock_count_clk)
    );

    // The service after a jump counts for neither side: its dumps were taken at the code phase
    // before the jump. A jump clears both counts and sets the flag; a start clears both.
    always_ff @(posedge bump_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            early_count <= '0;
            late_count  <= '0;
            jumped      <= 1'b0;
        end else if (in_state[S_RECORD_READ]) begin
            early_count <= read_data[13:9];
            late_count  <= read_data[18:14];
            jumped      <= read_data[21];
        end else if (in_state[S_BUMP] && step == 4'd0) begin
            if (!jumped) begin
                early_count <= count_step5(early_count, early_wins);
                late_count  <= count_step5(late_count, late_wins);
            end
            jumped <= 1'b0;
        end else begin
            early_count <= '0;
            late_count  <= '0;
            jumped      <= in_state[S_BUMP];
        end
    end

    always_ff @(posedge lock_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_count <= '0;
            code_count  <= '0;
        end else if (in_state[S_RECORD_READ]) begin
            phase_count <= read_data[4:1];
            code_count  <= read_data[8:5];
        end else if (in_state[S_LOCK]) begin
            phase_count <= count_step4(phase_count, phase_condition);
            code_count  <= count_step4(code_count, code_condition);
        end else begin
            phase_count <= '0;
            code_count  <= '0;
        end
    end

    // Three flags are too few for a gate of their own
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fll_valid      <= 1'b0;
            phase_lock_bit <= 1'b0;
            code_lock_bit  <= 1'b0;
        end else if (record_load && captured == 3'd0) begin
            fll_valid      <= read_data[0];
            phase_lock_bit <= read_data[19];
            code_lock_bit  <= read_data[20];
        end else if (in_state[S_LOCK] && step != 4'd0) begin
            fll_valid      <= 1'b1;
            phase_lock_bit <= lock_step(phase_count, phase_lock_bit);
            code_lock_bit  <= lock_step(code_count, code_lock_bit);
        end else if (fresh) begin
            fll_valid      <= 1'b0;
            phase_lock_bit <= 1'b0;
            code_lock_bit  <= 1'b0;
        end
    end

    // CARRIER INTEGRATOR
    logic integrator_enable;
    logic integrator_clk;

    assign integrator_enable = (record_load & (captured == 3'd1))
                             | (in_state[S_FREQ_READ] & eng_ack & (item == 5'd0))
                             | (in_state[S_GAINS] & ((step == 4'd3) | (step == 4'd4)));

    clock_gate u_integrator_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (integrator_enable),
        .test_enable (scan_en),
        .gclk        (integrator_clk)
    );

    always_ff @(posedge integrator_clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator <= '0;
        end else if (in_state[S_RECORD_READ]) begin
            integrator <= read_data[47:0];
        end else if (in_state[S_FREQ_READ]) begin
            integrator <= {eng_rdata, 16'd0};
        end else if (step == 4'd3) begin
            integrator <= integrator + (48'(product) <<< 4);
        end else begin
            integrator <= integrator + (48'(product) <<< 6);
        end
    end

    // LAST PROMPT AND LOCK FILTERS
    logic previous_enable;
    logic previous_clk;
    logic filter_i_enable;
    logic filter_i_clk;
    logic filter_q_enable;
    logic filter_q_clk;
    logic filter_p_enable;
    logic filter_p_clk;
    logic filter_n_enable;
    logic filter_n_clk;
    logic filter_store;

    assign filter_store    = in_state[S_FILTER] & step[1];
    assign previous_enable = fresh | (record_load & (captured == 3'd2));
    assign filter_i_enable = fresh | (record_load & (captured == 3'd3)) | (filter_store & (step[3:2] == 2'd0));
    assign filter_q_enable = fresh | (record_load & (captured == 3'd3)) | (filter_store & (step[3:2] == 2'd1));
    assign filter_p_enable = fresh | (record_load & (captured == 3'd4)) | (filter_store & (step[3:2] == 2'd2));
    assign filter_n_enable = fresh | (record_load & (captured == 3'd4)) | (filter_store & (step[3:2] == 2'd3));

    clock_gate u_previous_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (previous_enable),
        .test_enable (scan_en),
        .gclk        (previous_clk)
    );

    clock_gate u_filter_i_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (filter_i_enable),
        .test_enable (scan_en),
        .gclk        (filter_i_clk)
    );

    clock_gate u_filter_q_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (filter_q_enable),
        .test_enable (scan_en),
        .gclk        (filter_q_clk)
    );

    clock_gate u_filter_p_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (filter_p_enable),
        .test_enable (scan_en),
        .gclk        (filter_p_clk)
    );

    clock_gate u_filter_n_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (filter_n_enable),
        .test_enable (scan_en),
        .gclk        (filter_n_clk)
    );

    always_ff @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_i <= '0;
            prev_q <= '0;
        end else if (in_state[S_RECORD_READ]) begin
            prev_i <= read_data[20:0];
            prev_q <= read_data[52:32];
        end else begin
            prev_i <= '0;
            prev_q <= '0;
        end
    end

    always_ff @(posedge filter_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_i <= '0;
        end else if (in_state[S_RECORD_READ]) begin
            filter_i <= read_data[21:0];
        end else if (in_state[S_FILTER]) begin
            filter_i <= 22'(filter_next);
        end else begin
            filter_i <= '0;
        end
    end

    always_ff @(posedge filter_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_q <= '0;
        end else if (in_state[S_RECORD_READ]) begin
            filter_q <= read_data[53:32];
        end else if (in_state[S_FILTER]) begin
            filter_q <= 22'(filter_next);
        end else begin
            filter_q <= '0;
        end
    end

    always_ff @(posedge filter_p_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_p <= '0;
        end else if (in_state[S_RECORD_READ]) begin
            filter_p <= read_data[23:0];
        end else if (in_state[S_FILTER]) begin
            filter_p <= 24'(filter_next);
        end else begin
            filter_p <= '0;
        end
    end

    always_ff @(posedge filter_n_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_n <= '0;
        end else if (in_state[S_RECORD_READ]) begin
            filter_n <= read_data[55:32];
        end else if (in_state[S_FILTER]) begin
            filter_n <= 24'(filter_next);
        end else begin
            filter_n <= '0;
        end
    end

    // DUMPS
    logic stage_i_enable;
    logic stage_i_clk;
    logic stage_q_enable;
    logic stage_q_clk;
    logic prompt_enable;
    logic prompt_clk;

    assign stage_i_enable = dump_load & !item[0];
    assign stage_q_enable = dump_load & item[0];

    // The prompt is copied from the staged tap when its CORDIC run starts. No read can replace
    // a staged tap before that, and nothing uses the prompt before the dumps are done.
    assign prompt_enable = in_state[S_DUMPS] & cordic_start & (cordic_slot == SLOT_P);

    clock_gate u_stage_i_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage_i_enable),
        .test_enable (scan_en),
        .gclk        (stage_i_clk)
    );

    clock_gate u_stage_q_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage_q_enable),
        .test_enable (scan_en),
        .gclk        (stage_q_clk)
    );

    clock_gate u_prompt_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (prompt_enable),
        .test_enable (scan_en),
        .gclk        (prompt_clk)
    );

    always_ff @(posedge stage_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_i <= '0;
        end else begin
            stage_i <= eng_rdata[20:0];
        end
    end

    always_ff @(posedge stage_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q     <= '0;
            staged_slot <= '0;
        end else begin
            stage_q     <= eng_rdata[20:0];
            staged_slot <= dump_slot;
        end
    end

    always_ff @(posedge prompt_clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt_i <= '0;
            prompt_q <= '0;
        end else begin
            prompt_i <= stage_i;
            prompt_q <= stage_q;
        end
    end

    // TAP MAGNITUDES
    // The six runs of a service end in slot order (VE, E, P, L, VL, N), so the results shift in
    // from the top and one gate serves every slot. They are read only after the sixth run.
    logic magnitude_enable;
    logic magnitude_clk;
    logic phase_error_enable;
    logic phase_error_clk;

    assign magnitude_enable   = cordic_load;
    assign phase_error_enable = cordic_load & (cordic_slot == SLOT_P);

    clock_gate u_magnitude_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (magnitude_enable),
        .test_enable (scan_en),
        .gclk        (magnitude_clk)
    );

    clock_gate u_phase_error_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (phase_error_enable),
        .test_enable (scan_en),
        .gclk        (phase_error_clk)
    );

    always_ff @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 6; k++) begin
                magnitude[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 5; k++) begin
                magnitude[k] <= magnitude[k + 1];
            end
            magnitude[5] <= cordic_magnitude[21:0];
        end
    end

    always_ff @(posedge phase_error_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_error <= '0;
        end else begin
            phase_error <= cordic_angle;
        end
    end

    // FLL DISCRIMINATOR
    logic freq_error_enable;
    logic freq_error_clk;
    logic fll_cross_enable;
    logic fll_cross_clk;
    logic fll_dot_enable;
    logic fll_dot_clk;

    assign freq_error_enable = (in_state[S_DUMPS] & (runs == 3'd6) & !fll_valid)
                             | (in_state[S_FLL] & (step > 4'd8) & cordic_done);
    assign fll_cross_enable  = in_state[S_FLL] & ((step == 4'd4) | (step == 4'd5));
    assign fll_dot_enable    = in_state[S_FLL] & ((step == 4'd6) | (step == 4'd7));

    clock_gate u_freq_error_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (freq_error_enable),
        .test_enable (scan_en),
        .gclk        (freq_error_clk)
    );

    clock_gate u_fll_cross_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (fll_cross_enable),
        .test_enable (scan_en),
        .gclk        (fll_cross_clk)
    );

    clock_gate u_fll_dot_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (fll_dot_enable),
        .test_enable (scan_en),
        .gclk        (fll_dot_clk)
    );

    always_ff @(posedge freq_error_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq_error <= '0;
        end else if (in_state[S_FLL]) begin
            freq_error <= cordic_angle;
        end else begin
            freq_error <= '0;
        end
    end

    // Four bits are too few for a gate of their own
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fll_shift <= '0;
        end else if (in_state[S_FLL] && step == 4'd0) begin
            fll_shift <= scale_needed;
        end
    end

    always_ff @(posedge fll_cross_clk or negedge rst_n) begin
        if (!rst_n) begin
            fll_cross <= '0;
        end else if (step[0]) begin
            fll_cross <= fll_cross - 22'(product);
        end else begin
            fll_cross <= 22'(product);
        end
    end

    always_ff @(posedge fll_dot_clk or negedge rst_n) begin
        if (!rst_n) begin
            fll_dot <= '0;
        end else if (step[0]) begin
            fll_dot <= fll_dot + 22'(product);
        end else begin
            fll_dot <= 22'(product);
        end
    end

    // MULTIPLIER OPERANDS
    // FLL steps 1 to 4 take the scaled prompts, gain steps 0 to 3 an error and its gain
    logic operand_clk;

    assign operand_enable = (in_state[S_FLL] & (step >= 4'd1) & (step <= 4'd4))
                          | (in_state[S_GAINS] & (step <= 4'd3));

    clock_gate u_operand_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (operand_enable),
        .test_enable (scan_en),
        .gclk        (operand_clk)
    );

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_a <= '0;
            mul_b <= '0;
        end else if (in_state[S_FLL]) begin
            mul_a <= 17'(scaled_last);
            mul_b <= scaled_this;
        end else begin
            case (step[1:0])
                2'd0: begin
                    mul_a <= 17'(phase_error);
                    mul_b <= $signed({5'd0, pll_ki});
                end
                2'd1: begin
                    mul_a <= 17'(freq_error);
                    mul_b <= $signed({5'd0, fll_kf});
                end
                2'd2: begin
                    mul_a <= 17'(phase_error);
                    mul_b <= $signed({5'd0, pll_kp});
                end
                default: begin
                    mul_a <= code_error;
                    mul_b <= $signed({5'd0, dll_kd});
                end
            endcase
        end
    end

    // DLL DISCRIMINATOR
    logic discriminator_enable;
    logic discriminator_clk;
    logic code_error_enable;
    logic code_error_clk;

    assign discriminator_enable = in_state[S_DLL] & (step == 4'd0);
    assign code_error_enable    = in_state[S_DLL] & (((step == 4'd1) & (total == '0)) | ((step > 4'd1) & unit_idle));

    clock_gate u_discriminator_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (discriminator_enable),
        .test_enable (scan_en),
        .gclk        (discriminator_clk)
    );

    clock_gate u_code_error_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (code_error_enable),
        .test_enable (scan_en),
        .gclk        (code_error_clk)
    );

    always_ff @(posedge discriminator_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference <= '0;
            total      <= '0;
        end else begin
            difference <= $signed({1'b0, magnitude[SLOT_E]}) - $signed({1'b0, magnitude[SLOT_L]});
            total      <= {1'b0, magnitude[SLOT_E]} + {1'b0, magnitude[SLOT_L]};
        end
    end

    always_ff @(posedge code_error_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_error <= '0;
        end else if (step == 4'd1) begin
            code_error <= '0;
        end else begin
            code_error <= difference[22] ? -$signed({1'b0, divider_quotient[15:0]})
                                         : $signed({1'b0, divider_quotient[15:0]});
        end
    end

    // CARRIER FILTER OUTPUTS
    // The code gain's product is ready in step 6 and still held in step 7, so the code step
    // loads with the Doppler there.
    logic carrier_step_enable;
    logic carrier_step_clk;
    logic doppler_enable;
    logic doppler_clk;

    assign carrier_step_enable = in_state[S_GAINS] & (step == 4'd5);
    assign doppler_enable      = in_state[S_GAINS] & (step > 4'd6);

    clock_gate u_carrier_step_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (carrier_step_enable),
        .test_enable (scan_en),
        .gclk        (carrier_step_clk)
    );

    clock_gate u_doppler_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (doppler_enable),
        .test_enable (scan_en),
        .gclk        (doppler_clk)
    );

    always_ff @(posedge carrier_step_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_step <= '0;
        end else begin
            carrier_step <= 14'(product >>> 8);
        end
    end

    always_ff @(posedge doppler_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_step <= '0;
            doppler   <= '0;
        end else begin
            code_step <= 12'(product >>> 12);
            doppler   <= saturate24(33'($signed(integrator[47:16])) - 33'($signed(carr_start)));
        end
    end

    // AIDED CODE FREQUENCY
    logic code_next_enable;
    logic code_next_clk;

    assign code_next_enable = in_state[S_CODE] & (((step == 4'd1) & unit_idle) | (step > 4'd1));

    clock_gate u_code_next_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (code_next_enable),
        .test_enable (scan_en),
        .gclk        (code_next_clk)
    );

    always_ff @(posedge code_next_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_next <= '0;
        end else if (step == 4'd1) begin
            code_next <= code_start + 32'(code_step);
        end else begin
            code_next <= doppler[23] ? code_next - divider_quotient[31:0]
                                     : code_next + divider_quotient[31:0];
        end
    end

    // FILTER TERM
    logic filter_term_enable;
    logic filter_term_clk;

    assign filter_term_enable = in_state[S_FILTER] & !step[1];

    clock_gate u_filter_term_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (filter_term_enable),
        .test_enable (scan_en),
        .gclk        (filter_term_clk)
    );

    always_ff @(posedge filter_term_clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_term <= '0;
        end else if (step[0]) begin
            filter_term <= filter_term - filter_state;
        end else begin
            filter_term <= filter_input[24] ? -filter_input : filter_input;
        end
    end

    // WAKE PROPAGATION
    logic count_enable;
    logic count_clk;
    logic saved_chip_enable;
    logic saved_chip_clk;

    assign count_enable      = in_state[S_WAKE_DIVIDE]
                             & (((step == 4'd0) & (ratio_cycles == 32'd0)) | ((step != 4'd0) & unit_idle));
    assign saved_chip_enable = in_state[S_PROP_CHIP] & read_valid;

    clock_gate u_count_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (count_enable),
        .test_enable (scan_en),
        .gclk        (count_clk)
    );

    clock_gate u_saved_chip_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (saved_chip_enable),
        .test_enable (scan_en),
        .gclk        (saved_chip_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (step == 4'd0) begin
            count <= WAKE_LEAD;
        end else begin
            count <= {1'b0, divider_quotient[31:0]} + WAKE_LEAD;
        end
    end

    always_ff @(posedge saved_chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            saved_chip <= '0;
        end else begin
            saved_chip <= read_data[11:0];
        end
    end

    // SYMBOL OUTPUT
    logic symbol_enable;
    logic symbol_clk;

    assign symbol_enable = in_state[S_WRITE_BACK] & (item == 5'd5) & (chan == sym_chan);

    clock_gate u_symbol_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (symbol_enable),
        .test_enable (scan_en),
        .gclk        (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_value <= '0;
        end else begin
            sym_value <= prompt_i;
        end
    end

    // ONE-CYCLE PULSES AND REACQ
    // These stay on the free clock. The two pulses end in the idle state, whose gate may stay
    // closed, and REACQ is cleared by register writes in any state.
    logic reacq_set;

    assign reacq_set = in_state[S_WAKE_DIVIDE] & (step == 4'd0) & (over_limit | (ratio_cycles == 32'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cold_release <= 1'b0;
            sym_valid    <= 1'b0;
            reacq        <= '0;
        end else begin
            cold_release <= in_state[S_SLEEP] & (wait_count == 4'd15) & rx_en & !saved;
            sym_valid    <= symbol_enable;
            reacq        <= reacq_set ? all_channels : (reacq & ~reacq_clear);
        end
    end

endmodule
