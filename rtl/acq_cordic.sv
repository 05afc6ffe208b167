// Shared vectoring CORDIC for the DSSS and OFDM CFO estimates
//
// One request at a time is taken, in round-robin order between the two requesters. The vector
// is first turned into the right half-plane, then shifted left until it fills the datapath so
// that small inputs keep their precision, and then rotated onto the x axis in 16 iterations
// of one cycle each. The angle accumulates with 8 bits below the output code and is rounded to
// the nearest of 4096 codes per turn.
module acq_cordic (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [1:0]       req_valid,
    input  logic [1:0][15:0] req_x,
    input  logic [1:0][15:0] req_y,
    output logic [1:0]       req_ready,
    output logic [1:0]       resp_valid,
    output logic [11:0]      resp_angle
);

    localparam int WIDTH = 22;
    localparam int ANGLE_WIDTH = 20;
    localparam logic [3:0] LAST_STEP = 4'd15;

    // half a turn, the start angle of a vector taken from the left half-plane
    localparam logic [ANGLE_WIDTH-1:0] HALF_TURN = 20'h80000;

    typedef enum logic [1:0] {
        PHASE_IDLE,
        PHASE_NORMALIZE,
        PHASE_ROTATE
    } phase_t;

    phase_t                          phase;
    logic                            owner;
    logic                            last_owner;
    logic [3:0]                      step;
    logic signed [WIDTH-1:0]         x;
    logic signed [WIDTH-1:0]         y;
    logic [ANGLE_WIDTH-1:0]          z;

    // atan(2^-i) in 2^20 codes per turn
    logic [ANGLE_WIDTH-1:0] step_angle;

    always_comb begin
        case (step)
            4'd0: step_angle = 20'd131072;
            4'd1: step_angle = 20'd77376;
            4'd2: step_angle = 20'd40884;
            4'd3: step_angle = 20'd20753;
            4'd4: step_angle = 20'd10417;
            4'd5: step_angle = 20'd5213;
            4'd6: step_angle = 20'd2607;
            4'd7: step_angle = 20'd1304;
            4'd8: step_angle = 20'd652;
            4'd9: step_angle = 20'd326;
            4'd10: step_angle = 20'd163;
            4'd11: step_angle = 20'd81;
            4'd12: step_angle = 20'd41;
            4'd13: step_angle = 20'd20;
            4'd14: step_angle = 20'd10;
            default: step_angle = 20'd5;
        endcase
    end

    // round-robin grant
    logic [1:0] grant;
    logic       take;
    logic       take_owner;

    assign grant[0] = req_valid[0] && (!req_valid[1] || last_owner);
    assign grant[1] = req_valid[1] && (!req_valid[0] || !last_owner);
    assign req_ready = (phase == PHASE_IDLE) ? grant : 2'b00;
    assign take = |req_ready;
    assign take_owner = grant[1];

    // right half-plane
    logic signed [15:0] in_x;
    logic signed [15:0] in_y;
    logic               in_left;
    logic signed [16:0] start_x;
    logic signed [16:0] start_y;

    assign in_x = req_x[take_owner];
    assign in_y = req_y[take_owner];
    assign in_left = in_x[15];
    assign start_x = in_left ? -17'(in_x) : 17'(in_x);
    assign start_y = in_left ? -17'(in_y) : 17'(in_y);

    // normalization stops once either value reaches 2^17, which leaves room for the CORDIC
    // gain (1.65 times the vector length) below the sign bit
    logic shift_ok;
    logic zero;

    assign shift_ok = (x[WIDTH-1:17] == '0) && ((y[WIDTH-1:17] == '0) || (y[WIDTH-1:17] == '1));
    assign zero = (x == '0) && (y == '0);

    // one rotation
    logic signed [WIDTH-1:0] x_shift;
    logic signed [WIDTH-1:0] y_shift;
    logic                    y_negative;
    logic [ANGLE_WIDTH-1:0]  z_next;
    logic [11:0]             z_rounded;

    assign x_shift = x >>> step;
    assign y_shift = y >>> step;
    assign y_negative = y[WIDTH-1];
    assign z_next = y_negative ? z - step_angle : z + step_angle;
    assign z_rounded = 12'((z_next + 20'd128) >> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            owner <= 1'b0;
            last_owner <= 1'b1;
            step <= 4'd0;
            resp_valid <= 2'b00;
            resp_angle <= 12'd0;
        end else begin
            resp_valid <= 2'b00;
            case (phase)
                PHASE_IDLE: begin
                    if (take) begin
                        phase <= PHASE_NORMALIZE;
                        owner <= take_owner;
                        last_owner <= take_owner;
                        step <= 4'd0;
                    end
                end

                PHASE_NORMALIZE: begin
                    if (zero) begin
                        phase <= PHASE_IDLE;
                        resp_valid[owner] <= 1'b1;
                        resp_angle <= 12'd0;
                    end else if (!shift_ok) begin
                        phase <= PHASE_ROTATE;
                    end
                end

                PHASE_ROTATE: begin
                    step <= step + 4'd1;
                    if (step == LAST_STEP) begin
                        phase <= PHASE_IDLE;
                        resp_valid[owner] <= 1'b1;
                        resp_angle <= z_rounded;
                    end
                end

                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // datapath
    always_ff @(posedge clk) begin
        case (phase)
            PHASE_IDLE: begin
                x <= WIDTH'(start_x);
                y <= WIDTH'(start_y);
                z <= in_left ? HALF_TURN : '0;
            end

            PHASE_NORMALIZE: begin
                if (shift_ok) begin
                    x <= x <<< 1;
                    y <= y <<< 1;
                end
            end

            default: begin
                z <= z_next;
                if (y_negative) begin
                    x <= x - y_shift;
                    y <= y + x_shift;
                end else begin
                    x <= x + y_shift;
                    y <= y - x_shift;
                end
            end
        endcase
    end

endmodule
