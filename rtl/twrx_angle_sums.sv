// The four angle sums of one CORDIC stage, one for each pair of directions
module twrx_angle_sums #(
    parameter logic [15:0] FIRST_ANGLE = 16'd0,
    parameter logic [15:0] SECOND_ANGLE = 16'd0
) (
    input  logic [15:0] z,
    output logic [15:0] up_up,
    output logic [15:0] up_down,
    output logic [15:0] down_up,
    output logic [15:0] down_down
);

    assign up_up = z + FIRST_ANGLE + SECOND_ANGLE;
    assign up_down = z + FIRST_ANGLE - SECOND_ANGLE;
    assign down_up = z - FIRST_ANGLE + SECOND_ANGLE;
    assign down_down = z - FIRST_ANGLE - SECOND_ANGLE;

endmodule
