// -----------------------------------------------------------------------------
// twiddle_table.sv : twiddle ROM, written by gen_twiddle_table.py
// -----------------------------------------------------------------------------

module twiddle_table (
    input  logic [7:0]  bin_index,
    output logic [15:0] cosine,
    output logic [15:0] sine
);

    logic [1:0]  quadrant;
    logic [5:0]  offset;
    logic [14:0] cosine_magnitude;
    logic [14:0] sine_magnitude;
    logic [15:0] cosine_unsigned;
    logic [15:0] sine_unsigned;

    function automatic logic [14:0] quarter_cosine(input logic [5:0] index);
        case (index)
            6'd0  : quarter_cosine = 15'd32736;
            6'd1  : quarter_cosine = 15'd32726;
            6'd2  : quarter_cosine = 15'd32697;
            6'd3  : quarter_cosine = 15'd32647;
            6'd4  : quarter_cosine = 15'd32578;
            6'd5  : quarter_cosine = 15'd32490;
            6'd6  : quarter_cosine = 15'd32382;
            6'd7  : quarter_cosine = 15'd32254;
            6'd8  : quarter_cosine = 15'd32107;
            6'd9  : quarter_cosine = 15'd31941;
            6'd10 : quarter_cosine = 15'd31755;
            6'd11 : quarter_cosine = 15'd31550;
            6'd12 : quarter_cosine = 15'd31326;
            6'd13 : quarter_cosine = 15'd31084;
            6'd14 : quarter_cosine = 15'd30822;
            6'd15 : quarter_cosine = 15'd30542;
            6'd16 : quarter_cosine = 15'd30244;
            6'd17 : quarter_cosine = 15'd29928;
            6'd18 : quarter_cosine = 15'd29593;
            6'd19 : quarter_cosine = 15'd29241;
            6'd20 : quarter_cosine = 15'd28871;
            6'd21 : quarter_cosine = 15'd28483;
            6'd22 : quarter_cosine = 15'd28079;
            6'd23 : quarter_cosine = 15'd27657;
            6'd24 : quarter_cosine = 15'd27219;
            6'd25 : quarter_cosine = 15'd26764;
            6'd26 : quarter_cosine = 15'd26294;
            6'd27 : quarter_cosine = 15'd25807;
            6'd28 : quarter_cosine = 15'd25305;
            6'd29 : quarter_cosine = 15'd24788;
            6'd30 : quarter_cosine = 15'd24256;
            6'd31 : quarter_cosine = 15'd23709;
            6'd32 : quarter_cosine = 15'd23148;
            6'd33 : quarter_cosine = 15'd22573;
            6'd34 : quarter_cosine = 15'd21984;
            6'd35 : quarter_cosine = 15'd21382;
            6'd36 : quarter_cosine = 15'd20767;
            6'd37 : quarter_cosine = 15'd20140;
            6'd38 : quarter_cosine = 15'd19501;
            6'd39 : quarter_cosine = 15'd18850;
            6'd40 : quarter_cosine = 15'd18187;
            6'd41 : quarter_cosine = 15'd17514;
            6'd42 : quarter_cosine = 15'd16830;
            6'd43 : quarter_cosine = 15'd16136;
            6'd44 : quarter_cosine = 15'd15432;
            6'd45 : quarter_cosine = 15'd14718;
            6'd46 : quarter_cosine = 15'd13996;
            6'd47 : quarter_cosine = 15'd13266;
            6'd48 : quarter_cosine = 15'd12528;
            6'd49 : quarter_cosine = 15'd11782;
            6'd50 : quarter_cosine = 15'd11028;
            6'd51 : quarter_cosine = 15'd10269;
            6'd52 : quarter_cosine = 15'd9503;
            6'd53 : quarter_cosine = 15'd8731;
            6'd54 : quarter_cosine = 15'd7954;
            6'd55 : quarter_cosine = 15'd7172;
            6'd56 : quarter_cosine = 15'd6386;
            6'd57 : quarter_cosine = 15'd5597;
            6'd58 : quarter_cosine = 15'd4803;
            6'd59 : quarter_cosine = 15'd4007;
            6'd60 : quarter_cosine = 15'd3209;
            6'd61 : quarter_cosine = 15'd2408;
            6'd62 : quarter_cosine = 15'd1606;
            6'd63 : quarter_cosine = 15'd803;
        endcase
    endfunction

    function automatic logic [14:0] quarter_sine(input logic [5:0] index);
        case (index)
            6'd0  : quarter_sine = 15'd0;
            6'd1  : quarter_sine = 15'd803;
            6'd2  : quarter_sine = 15'd1606;
            6'd3  : quarter_sine = 15'd2408;
            6'd4  : quarter_sine = 15'd3209;
            6'd5  : quarter_sine = 15'd4007;
            6'd6  : quarter_sine = 15'd4803;
            6'd7  : quarter_sine = 15'd5597;
            6'd8  : quarter_sine = 15'd6386;
            6'd9  : quarter_sine = 15'd7172;
            6'd10 : quarter_sine = 15'd7954;
            6'd11 : quarter_sine = 15'd8731;
            6'd12 : quarter_sine = 15'd9503;
            6'd13 : quarter_sine = 15'd10269;
            6'd14 : quarter_sine = 15'd11028;
            6'd15 : quarter_sine = 15'd11782;
            6'd16 : quarter_sine = 15'd12528;
            6'd17 : quarter_sine = 15'd13266;
            6'd18 : quarter_sine = 15'd13996;
            6'd19 : quarter_sine = 15'd14718;
            6'd20 : quarter_sine = 15'd15432;
            6'd21 : quarter_sine = 15'd16136;
            6'd22 : quarter_sine = 15'd16830;
            6'd23 : quarter_sine = 15'd17514;
            6'd24 : quarter_sine = 15'd18187;
            6'd25 : quarter_sine = 15'd18850;
            6'd26 : quarter_sine = 15'd19501;
            6'd27 : quarter_sine = 15'd20140;
            6'd28 : quarter_sine = 15'd20767;
            6'd29 : quarter_sine = 15'd21382;
            6'd30 : quarter_sine = 15'd21984;
            6'd31 : quarter_sine = 15'd22573;
            6'd32 : quarter_sine = 15'd23148;
            6'd33 : quarter_sine = 15'd23709;
            6'd34 : quarter_sine = 15'd24256;
            6'd35 : quarter_sine = 15'd24788;
            6'd36 : quarter_sine = 15'd25305;
            6'd37 : quarter_sine = 15'd25807;
            6'd38 : quarter_sine = 15'd26294;
            6'd39 : quarter_sine = 15'd26764;
            6'd40 : quarter_sine = 15'd27219;
            6'd41 : quarter_sine = 15'd27657;
            6'd42 : quarter_sine = 15'd28079;
            6'd43 : quarter_sine = 15'd28483;
            6'd44 : quarter_sine = 15'd28871;
            6'd45 : quarter_sine = 15'd29241;
            6'd46 : quarter_sine = 15'd29593;
            6'd47 : quarter_sine = 15'd29928;
            6'd48 : quarter_sine = 15'd30244;
            6'd49 : quarter_sine = 15'd30542;
            6'd50 : quarter_sine = 15'd30822;
            6'd51 : quarter_sine = 15'd31084;
            6'd52 : quarter_sine = 15'd31326;
            6'd53 : quarter_sine = 15'd31550;
            6'd54 : quarter_sine = 15'd31755;
            6'd55 : quarter_sine = 15'd31941;
            6'd56 : quarter_sine = 15'd32107;
            6'd57 : quarter_sine = 15'd32254;
            6'd58 : quarter_sine = 15'd32382;
            6'd59 : quarter_sine = 15'd32490;
            6'd60 : quarter_sine = 15'd32578;
            6'd61 : quarter_sine = 15'd32647;
            6'd62 : quarter_sine = 15'd32697;
            6'd63 : quarter_sine = 15'd32726;
        endcase
    endfunction

    assign quadrant = bin_index[7:6];
    assign offset   = bin_index[5:0];

    // Quadrant symmetry
    assign cosine_magnitude = quadrant[0] ? quarter_sine(offset) : quarter_cosine(offset);
    assign sine_magnitude   = quadrant[0] ? quarter_cosine(offset) : quarter_sine(offset);
    assign cosine_unsigned  = {1'b0, cosine_magnitude};
    assign sine_unsigned    = {1'b0, sine_magnitude};
    assign cosine = (quadrant[1] ^ quadrant[0]) ? -cosine_unsigned : cosine_unsigned;
    assign sine   = quadrant[1] ? -sine_unsigned : sine_unsigned;

endmodule
