// IEEE 1149.1 test access port

module ebc_top_tap (
    input  wire        tck,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    input  wire        bist_done,
    input  wire        bist_pass,
    input  wire        bist_refused,
    input  wire [19:0] bist_fail,
    output reg         start_toggle
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE = 4'd1;
    localparam [3:0] SELECT_DR = 4'd2;
    localparam [3:0] CAPTURE_DR = 4'd3;
    localparam [3:0] SHIFT_DR = 4'd4;
    localparam [3:0] EXIT1_DR = 4'd5;
    localparam [3:0] PAUSE_DR = 4'd6;
    localparam [3:0] EXIT2_DR = 4'd7;
    localparam [3:0] UPDATE_DR = 4'd8;
    localparam [3:0] SELECT_IR = 4'd9;
    localparam [3:0] CAPTURE_IR = 4'd10;
    localparam [3:0] SHIFT_IR = 4'd11;
    localparam [3:0] EXIT1_IR = 4'd12;
    localparam [3:0] PAUSE_IR = 4'd13;
    localparam [3:0] EXIT2_IR = 4'd14;
    localparam [3:0] UPDATE_IR = 4'd15;

    localparam [3:0] IDCODE = 4'b0001;
    localparam [3:0] BIST_START = 4'b1000;
    localparam [3:0] BIST_STATUS = 4'b1001;
    localparam [31:0] IDCODE_VALUE = 32'h1EBC0001;

    reg [3:0]  tap_state;
    reg [3:0]  tap_state_next;
    reg [3:0]  instruction;
    reg [3:0]  ir_shift;
    reg [31:0] dr_shift;

    // step the controller on tms
    always @(*) begin
        case (tap_state)
            TEST_LOGIC_RESET: tap_state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: tap_state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: tap_state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: tap_state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: tap_state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: tap_state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: tap_state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: tap_state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: tap_state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: tap_state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: tap_state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: tap_state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: tap_state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: tap_state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: tap_state_next = tms ? UPDATE_IR : SHIFT_IR;
            default: tap_state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tap_state <= TEST_LOGIC_RESET;
        end else begin
            tap_state <= tap_state_next;
        end
    end

    // capture, shift and update the instruction
    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift <= 4'd0;
            instruction <= IDCODE;
        end else begin
            if (tap_state == CAPTURE_IR) begin
                ir_shift <= 4'b0001;
            end else if (tap_state == SHIFT_IR) begin
                ir_shift <= {tdi, ir_shift[3:1]};
            end
            if (tap_state == TEST_LOGIC_RESET) begin
                instruction <= IDCODE;
            end else if (tap_state == UPDATE_IR) begin
                instruction <= ir_shift;
            end
        end
    end

    // qualify the static BIST result by its synchronized done flag
    wire done_tck;

    ebc_sync u_done_sync (
        .clk(tck),
        .rst_n(rst_n),
        .data_in(bist_done),
        .data_out(done_tck)
    );

    wire [22:0] status_capture = done_tck ? {bist_fail, bist_refused, bist_pass, 1'b1} : 23'd0;

    // capture and shift the selected data register, least significant bit first
    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift <= 32'd0;
        end else if (tap_state == CAPTURE_DR) begin
            case (instruction)
                IDCODE: dr_shift <= IDCODE_VALUE;
                BIST_STATUS: dr_shift <= {9'd0, status_capture};
                default: dr_shift <= 32'd0;
            endcase
        end else if (tap_state == SHIFT_DR) begin
            case (instruction)
                IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
                BIST_STATUS: dr_shift <= {9'd0, tdi, dr_shift[22:1]};
                default: dr_shift <= {31'd0, tdi};
            endcase
        end
    end

    // toggle the start request on Update-DR of BIST_START with bit 0 set
    // The toggle is cleared by the core reset and not by trst_n, so a TAP reset never looks like a request.
    always @(posedge tck or negedge core_rst_n) begin
        if (!core_rst_n) begin
            start_toggle <= 1'b0;
        end else if ((tap_state == UPDATE_DR) & (instruction == BIST_START) & dr_shift[0]) begin
            start_toggle <= ~start_toggle;
        end
    end

    // drive tdo from the falling edge, low outside the shift states
    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else if (tap_state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (tap_state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
