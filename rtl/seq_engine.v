// Microcode engine of the sequencer: program counter, operand fetch and write-back.
module seq_engine (
    input  wire        clk,
    input  wire        rst_n,

    // program start and conditions
    input  wire        start_fix,
    input  wire        attitude_edge,
    input  wire        range_ok,
    input  wire        filter_enable,
    input  wire        sync_valid,
    output wire        idle,
    output reg         filter_ready,

    // operands of get
    input  wire [31:0] peak_time,
    input  wire [15:0] peak_u,
    input  wire [15:0] peak_v,
    input  wire [31:0] sound_speed,
    input  wire [31:0] r_range,
    input  wire [31:0] r_bearing,
    input  wire [31:0] q_accel,
    input  wire [31:0] q_clock,
    input  wire [31:0] p0_position,
    input  wire [31:0] p0_velocity,
    input  wire [31:0] p0_other,
    input  wire [31:0] beacon_north,
    input  wire [31:0] beacon_east,
    input  wire [31:0] beacon_down,
    input  wire [31:0] sync_local,
    input  wire [31:0] sync_host,
    input  wire [31:0] transmit_time,

    // microcode ROM, registered output
    output reg  [7:0]  rom_address,
    input  wire [44:0] instruction,
    input  wire [7:0]  initialize_entry,
    input  wire [7:0]  fix_entry,
    input  wire [7:0]  covariance_base,

    // filter memory requests, registered by the parent
    output wire        ram_read,
    output wire        ram_write,
    output reg  [7:0]  ram_address,
    output wire [31:0] ram_write_data,
    input  wire [31:0] ram_data,        // read data, registered, three cycles after the request

    // fix output
    output reg         out_valid,
    input  wire        out_ready,
    output reg  [31:0] out_time_host,
    output reg  [31:0] out_north,
    output reg  [31:0] out_east,
    output reg  [31:0] out_down,
    output reg  [31:0] out_range,
    output reg  [31:0] out_bias
);

    // OPCODES
    localparam [4:0] OP_I2F   = 5'h04;
    localparam [4:0] OP_IADD  = 5'h05;
    localparam [4:0] OP_ISUB  = 5'h06;
    localparam [4:0] OP_SEEDR = 5'h07;
    localparam [4:0] OP_SEEDQ = 5'h08;
    localparam [4:0] OP_MAX0  = 5'h09;
    localparam [4:0] OP_MOV   = 5'h0A;
    localparam [4:0] OP_GET   = 5'h0B;
    localparam [4:0] OP_OUT   = 5'h0C;
    localparam [4:0] OP_JUMP  = 5'h0D;
    localparam [4:0] OP_CALL  = 5'h0E;
    localparam [4:0] OP_RET   = 5'h0F;
    localparam [4:0] OP_SETI  = 5'h10;
    localparam [4:0] OP_SETJ  = 5'h11;
    localparam [4:0] OP_LOOPI = 5'h12;
    localparam [4:0] OP_LOOPJ = 5'h13;
    localparam [4:0] OP_FLAG  = 5'h14;
    localparam [4:0] OP_SEND  = 5'h15;
    localparam [4:0] OP_END   = 5'h16;

    localparam [31:0] SEED_RECIPROCAL = 32'h7EF3_11C3;
    localparam [31:0] SEED_RSQRT      = 32'h5F37_59DF;

    // STATE
    localparam [1:0] STATE_IDLE   = 2'd0;
    localparam [1:0] STATE_LAUNCH = 2'd1;
    localparam [1:0] STATE_RUN    = 2'd2;
    localparam [1:0] STATE_RESET  = 2'd3;

    reg  [1:0]  state;
    reg  [7:0]  launch_entry;
    reg  [7:0]  pc;
    reg  [3:0]  step;
    reg  [3:0]  index_i;
    reg  [3:0]  index_j;
    reg  [7:0]  return_pc_0;
    reg  [7:0]  return_pc_1;
    reg  [3:0]  return_i_0;
    reg  [3:0]  return_i_1;
    reg         position_set;
    reg         has_last;
    reg  [31:0] operand_a;
    reg  [31:0] operand_b;              // also the result of integer and get instructions

    // INSTRUCTION
    wire [4:0]  opcode = instruction[44:40];
    wire [9:0]  field_a = instruction[39:30];
    wire [9:0]  field_b = instruction[29:20];
    wire [9:0]  field_c = instruction[19:10];
    wire [9:0]  field_d = instruction[9:0];
    wire [7:0]  value_a = field_a[7:0];
    wire [7:0]  value_b = field_b[7:0];
    wire [7:0]  target = field_d[7:0];

    wire        running = (state == STATE_RUN);
    wire        class_float = (opcode[4:2] == 3'd0);
    wire        class_convert = (opcode == OP_I2F);
    wire        class_integer = (opcode >= OP_IADD) && (opcode <= OP_MOV);
    wire        class_get = (opcode == OP_GET);
    wire        class_out = (opcode == OP_OUT);

    // CONDITIONS
    reg         condition;
    always @(*) begin
        case (value_a[3:0])
            4'd0:    condition = 1'b1;
            4'd1:    condition = attitude_edge;
            4'd2:    condition = range_ok;
            4'd3:    condition = position_set;
            4'd4:    condition = has_last;
            4'd5:    condition = filter_enable;
            4'd6:    condition = sync_valid;
            default: condition = 1'b0;
        endcase
    end
    wire        jump_taken = condition ^ value_a[4];

    // MULTIPLY-ADD
    wire        fma_start = running && ((class_float && step == 4'd5) || (class_convert && step == 4'd4));
    wire [31:0] fma_result;
    wire        fma_done;

    seq_fma u_fma (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (fma_start),
        .convert        (class_convert),
        .convert_part   (value_b[6:5]),
        .convert_shift  (value_b[4:0]),
        .negate_product (opcode[1]),
        .negate_addend  (opcode[0]),
        .a              (operand_a),
        .b              (operand_b),
        .c              (ram_data),
        .result         (fma_result),
        .done           (fma_done)
    );

    // INTEGER UNIT
    reg  [31:0] integer_x;
    reg  [31:0] integer_y;
    reg         integer_carry;
    always @(*) begin
        integer_x = operand_a;
        integer_y = ram_data;
        integer_carry = 1'b0;
        case (opcode)
            OP_ISUB: begin
                integer_y = ~ram_data;
                integer_carry = 1'b1;
            end
            OP_SEEDR: begin
                integer_x = SEED_RECIPROCAL;
                integer_y = ~operand_a;
                integer_carry = 1'b1;
            end
            OP_SEEDQ: begin
                integer_x = SEED_RSQRT;
                integer_y = ~{1'b0, operand_a[31:1]};
                integer_carry = 1'b1;
            end
            default: begin
                integer_x = operand_a;
                integer_y = ram_data;
                integer_carry = 1'b0;
            end
        endcase
    end
    wire [31:0] integer_sum = integer_x + integer_y + {31'd0, integer_carry};

    reg  [31:0] integer_result;
    always @(*) begin
        case (opcode)
            OP_MAX0: integer_result = operand_a[31] ? 32'd0 : operand_a;
            OP_MOV:  integer_result = operand_a;
            default: integer_result = integer_sum;
        endcase
    end

    // SOURCES OF GET
    reg  [31:0] source_value;
    always @(*) begin
        case (value_a[4:0])
            5'd0:    source_value = peak_time;
            5'd1:    source_value = {peak_u, peak_v};
            5'd2:    source_value = sound_speed;
            5'd3:    source_value = r_range;
            5'd4:    source_value = r_bearing;
            5'd5:    source_value = q_accel;
            5'd6:    source_value = q_clock;
            5'd7:    source_value = p0_position;
            5'd8:    source_value = p0_velocity;
            5'd9:    source_value = p0_other;
            5'd10:   source_value = beacon_north;
            5'd11:   source_value = beacon_east;
            5'd12:   source_value = beacon_down;
            5'd13:   source_value = sync_local;
            5'd14:   source_value = sync_host;
            5'd15:   source_value = transmit_time;
            5'd17:   source_value = 32'h3F80_0000;     // 1.0
            5'd18:   source_value = 32'h4000_0000;     // 2.0
            5'd19:   source_value = 32'h3F00_0000;     // 0.5
            5'd20:   source_value = 32'h3FC0_0000;     // 1.5
            5'd21:   source_value = 32'h31F5_6D3C;     // 1 / 140e6
            default: source_value = 32'd0;
        endcase
    end

    // STEP PLAN
    // Reads are requested at steps 0 to 2 and their data is in ram_data at
    // steps 3 to 5. The multiply-add starts at step 5 and is done at step 11.
    wire        read_a = (class_float || class_convert || class_integer || class_out) && step == 4'd0;
    wire        read_b = (class_float || class_integer) && step == 4'd1;
    wire        read_c = class_float && step == 4'd2;
    wire        write_float = (class_float || class_convert) && fma_done;
    wire        write_integer = class_integer && step == 4'd5;
    wire        write_get = class_get && step == 4'd1;
    wire        write_any = write_float || write_integer || write_get;
    wire        send_done = out_valid && out_ready;

    reg         finish;
    always @(*) begin
        if (class_float || class_convert) begin
            finish = fma_done;
        end else if (class_integer) begin
            finish = (step == 4'd5);
        end else if (class_get) begin
            finish = (step == 4'd1);
        end else if (class_out) begin
            finish = (step == 4'd3);
        end else if (opcode == OP_SEND) begin
            finish = send_done;
        end else begin
            finish = 1'b1;
        end
    end
    wire        advance = running && finish;

    assign ram_read = running && (read_a || read_b || read_c);
    assign ram_write = running && write_any;
    assign ram_write_data = write_float ? fma_result : operand_b;
    assign idle = (state == STATE_IDLE);

    // ADDRESS GENERATION
    // Mode 1 adds i, mode 2 adds j, and mode 3 addresses the covariance
    // triangle at (i + row offset, j + column offset) in either order. Only
    // the first step of an instruction forms its address in the same cycle;
    // the address of every later step is formed a cycle ahead.
    function [7:0] operand_address;
        input [9:0] field;
        input [3:0] index_row;
        input [3:0] index_column;
        input [7:0] base;
        reg   [3:0] row;
        reg   [3:0] column;
        reg   [3:0] low;
        reg   [3:0] high;
        reg   [7:0] row_start;
        begin
            row = index_row + field[7:4];
            column = index_column + field[3:0];
            low = (row < column) ? row : column;
            high = (row < column) ? column : row;
            case (low)
                4'd0:    row_start = 8'd0;
                4'd1:    row_start = 8'd11;
                4'd2:    row_start = 8'd21;
                4'd3:    row_start = 8'd30;
                4'd4:    row_start = 8'd38;
                4'd5:    row_start = 8'd45;
                4'd6:    row_start = 8'd51;
                4'd7:    row_start = 8'd56;
                4'd8:    row_start = 8'd60;
                4'd9:    row_start = 8'd63;
                4'd10:   row_start = 8'd65;
                default: row_start = 8'd66;
            endcase
            case (field[9:8])
                2'd1:    operand_address = field[7:0] + {4'd0, index_row};
                2'd2:    operand_address = field[7:0] + {4'd0, index_column};
                2'd3:    operand_address = base + row_start + {4'd0, high};
                default: operand_address = field[7:0];
            endcase
        end
    endfunction

    // Reads use steps 0 to 2 and every write comes later, except that of
    // get at step 1.
    reg  [9:0]  following_field;
    always @(*) begin
        if (step == 4'd0) begin
            following_field = class_get ? field_d : field_b;
        end else if (step == 4'd1) begin
            following_field = field_c;
        end else begin
            following_field = field_d;
        end
    end

    reg  [7:0]  prepared_address;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prepared_address <= 8'd0;
        end else begin
            prepared_address <= operand_address(following_field, index_i, index_j, covariance_base);
        end
    end

    always @(*) begin
        if (step == 4'd0) begin
            ram_address = operand_address(field_a, index_i, index_j, covariance_base);
        end else begin
            ram_address = prepared_address;
        end
    end

    // NEXT INSTRUCTION
    reg  [7:0]  next_pc;
    always @(*) begin
        next_pc = pc + 8'd1;
        case (opcode)
            OP_JUMP:  next_pc = jump_taken ? target : pc + 8'd1;
            OP_CALL:  next_pc = target;
            OP_RET:   next_pc = return_pc_0;
            OP_LOOPI: next_pc = (index_i != value_a[3:0]) ? target : pc + 8'd1;
            OP_LOOPJ: next_pc = (index_j != value_a[3:0]) ? target : pc + 8'd1;
            default:  next_pc = pc + 8'd1;
        endcase
    end

    always @(*) begin
        if (state == STATE_RESET) begin
            rom_address = initialize_entry;
        end else if (state == STATE_LAUNCH) begin
            rom_address = launch_entry;
        end else if (advance) begin
            rom_address = next_pc;
        end else begin
            rom_address = pc;
        end
    end

    // The initialization program starts on its own after reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_RESET;
            launch_entry <= 8'd0;
            pc <= 8'd0;
            step <= 4'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    step <= 4'd0;
                    if (start_fix) begin
                        state <= STATE_LAUNCH;
                        launch_entry <= fix_entry;
                    end
                end
                STATE_RESET: begin
                    state <= STATE_RUN;
                    pc <= initialize_entry;
                    step <= 4'd0;
                end
                STATE_LAUNCH: begin
                    state <= STATE_RUN;
                    pc <= launch_entry;
                    step <= 4'd0;
                end
                default: begin
                    if (advance) begin
                        pc <= next_pc;
                        step <= 4'd0;
                        if (opcode == OP_END) begin
                            state <= STATE_IDLE;
                        end
                    end else begin
                        step <= step + 4'd1;
                    end
                end
            endcase
        end
    end

    // INDEX REGISTERS AND RETURN STACK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_i <= 4'd0;
            index_j <= 4'd0;
            return_pc_0 <= 8'd0;
            return_pc_1 <= 8'd0;
            return_i_0 <= 4'd0;
            return_i_1 <= 4'd0;
        end else if (advance) begin
            case (opcode)
                OP_SETI: begin
                    index_i <= value_a[3:0];
                end
                OP_SETJ: begin
                    index_j <= (field_a[8] ? index_i : 4'd0) + value_a[3:0];
                end
                OP_LOOPI: begin
                    if (index_i != value_a[3:0]) begin
                        index_i <= index_i + 4'd1;
                    end
                end
                OP_LOOPJ: begin
                    if (index_j != value_a[3:0]) begin
                        index_j <= index_j + 4'd1;
                    end
                end
                OP_CALL: begin
                    return_pc_0 <= pc + 8'd1;
                    return_i_0 <= index_i;
                    return_pc_1 <= return_pc_0;
                    return_i_1 <= return_i_0;
                end
                OP_RET: begin
                    index_i <= return_i_0;
                    return_pc_0 <= return_pc_1;
                    return_i_0 <= return_i_1;
                end
                default: begin
                end
            endcase
        end
    end

    // FLAGS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_ready <= 1'b0;
            position_set <= 1'b0;
            has_last <= 1'b0;
        end else if (advance && opcode == OP_FLAG) begin
            case (value_a[1:0])
                2'd0:    filter_ready <= value_a[7];
                2'd1:    position_set <= value_a[7];
                default: has_last <= value_a[7];
            endcase
        end
    end

    // OPERANDS AND RESULTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 32'd0;
            operand_b <= 32'd0;
        end else if (running) begin
            if (step == 4'd3) begin
                operand_a <= ram_data;
            end
            if (class_get && step == 4'd0) begin
                operand_b <= source_value;
            end else if (class_integer && step == 4'd4) begin
                operand_b <= integer_result;
            end else if (step == 4'd4) begin
                operand_b <= ram_data;
            end
        end
    end

    // FIX OUTPUT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_time_host <= 32'd0;
            out_north <= 32'd0;
            out_east <= 32'd0;
            out_down <= 32'd0;
            out_range <= 32'd0;
            out_bias <= 32'd0;
        end else begin
            if (send_done) begin
                out_valid <= 1'b0;
            end else if (running && opcode == OP_SEND) begin
                out_valid <= 1'b1;
            end
            if (running && class_out && step == 4'd3) begin
                case (value_b[2:0])
                    3'd0:    out_time_host <= ram_data;
                    3'd1:    out_north <= ram_data;
                    3'd2:    out_east <= ram_data;
                    3'd3:    out_down <= ram_data;
                    3'd4:    out_range <= ram_data;
                    default: out_bias <= ram_data;
                endcase
            end
        end
    end

endmodule
